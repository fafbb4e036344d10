`timescale 1ns/1ps

module savu_tf_tb;

  import track_model::*;
  import track_scoreboard::*;

  // LATENCY AT THE PORTS
  localparam int LAT_IN = 8;          // closing marker to the engine's first queue read
  localparam int LAT_OUT = 7;         // last filter decision to the first record offered

  // LIMITS
  localparam real REG_PERIOD = 50.0;
  localparam int RESET_REG_CYCLES = 8;
  localparam int BIST_LIMIT = 8000;
  localparam logic [31:0] ID_VALUE = 32'h53565446;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_FRAC = 8'h02;
  localparam logic [7:0] ADDR_WIN = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h05;
  localparam logic [7:0] ADDR_DROP = 8'h08;
  localparam logic [7:0] ADDR_OVERFLOW = 8'h10;
  localparam logic [7:0] ADDR_LINKERR = 8'h18;
  localparam logic [7:0] ADDR_UNUSED [5] = '{8'h06, 8'h07, 8'h0F, 8'h20, 8'hFF};

  // CLOCKS
  real period_ns = 7.407;
  logic clk = 0;
  logic reg_clk = 0;
  longint cycle = 0;
  longint reg_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts at an odd offset so that the two clocks drift through every
  // phase. With reg_locked set it is derived from clk instead, at
  // REG_LOCK_RATIO clk periods (59.3 ns, slower than its 50 ns limit), with
  // its edges on clk's falling edges: clocks from one reference keep one phase.
  localparam int REG_LOCK_RATIO = 8;
  bit reg_locked = 0;
  initial begin
    #(13.3);
    forever begin
      if (reg_locked)
        repeat (REG_LOCK_RATIO / 2)
          @(negedge clk);
      else
        #(REG_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  // DUT
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic [31:0] hit_data [PLANES];
  logic [PLANES-1:0] hit_valid = '0;
  wire [PLANES-1:0] hit_ready;
  wire [63:0] trk_data;
  wire trk_valid;
  logic trk_ready = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic bist_mode = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  wire bist_done;
  wire bist_fail;
  wire [8:0] scan_out_top;
  wire [7:0] scan_out_eng0;
  wire [7:0] scan_out_eng1;
  wire [7:0] scan_out_eng2;
  wire [7:0] scan_out_eng3;

  initial
    for (int k = 0; k < PLANES; k++)
      hit_data[k] = '0;

  // PIN DRIVERS
  // Class code that writes a variable does not wake the design in Verilator, so the
  // sequences' values reach the pins through this module-level copy, at most
  // 0.25 ns late.
  // The resets start high and fall at the first copy, so that the flops see
  // an edge on their asynchronous reset whatever state they start in.
  logic rst_n_pin = 1;
  logic reg_rst_n_pin = 1;
  logic reg_req_pin = 0;
  logic reg_write_pin = 0;
  logic [7:0] reg_addr_pin = '0;
  logic [31:0] reg_wdata_pin = '0;
  logic bist_mode_pin = 0;
  logic test_mode_pin = 0;
  logic scan_en_pin = 0;

  always begin
    #0.25;
    rst_n_pin = rst_n;
    reg_rst_n_pin = reg_rst_n;
    reg_req_pin = reg_req;
    reg_write_pin = reg_write;
    reg_addr_pin = reg_addr;
    reg_wdata_pin = reg_wdata;
    bist_mode_pin = bist_mode;
    test_mode_pin = test_mode;
    scan_en_pin = scan_en;
  end

  // In test mode scan_clk is a copy of clk, so that both domains capture at
  // the functional rate.
  wire scan_clk_pin = test_mode_pin & clk;

  savu_tf dut (
    .clk(clk),
    .rst_n(rst_n_pin),
    .hit0_data(hit_data[0]),
    .hit0_valid(hit_valid[0]),
    .hit0_ready(hit_ready[0]),
    .hit1_data(hit_data[1]),
    .hit1_valid(hit_valid[1]),
    .hit1_ready(hit_ready[1]),
    .hit2_data(hit_data[2]),
    .hit2_valid(hit_valid[2]),
    .hit2_ready(hit_ready[2]),
    .hit3_data(hit_data[3]),
    .hit3_valid(hit_valid[3]),
    .hit3_ready(hit_ready[3]),
    .hit4_data(hit_data[4]),
    .hit4_valid(hit_valid[4]),
    .hit4_ready(hit_ready[4]),
    .hit5_data(hit_data[5]),
    .hit5_valid(hit_valid[5]),
    .hit5_ready(hit_ready[5]),
    .trk_data(trk_data),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n_pin),
    .reg_req(reg_req_pin),
    .reg_write(reg_write_pin),
    .reg_addr(reg_addr_pin),
    .reg_wdata(reg_wdata_pin),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_clk(scan_clk_pin),
    .test_mode(test_mode_pin),
    .scan_en(scan_en_pin),
    .bist_mode(bist_mode_pin),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_in_top(9'h000),
    .scan_out_top(scan_out_top),
    .scan_in_eng0(8'h00),
    .scan_out_eng0(scan_out_eng0),
    .scan_in_eng1(8'h00),
    .scan_out_eng1(scan_out_eng1),
    .scan_in_eng2(8'h00),
    .scan_out_eng2(scan_out_eng2),
    .scan_in_eng3(8'h00),
    .scan_out_eng3(scan_out_eng3)
  );

  // RANDOM NUMBERS
  // A generator of our own keeps the stimulus the same in every simulator.
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int uniform(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return uniform(1, 100) <= percent;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // MODEL AND SCOREBOARD
  sorter model = new();
  scoreboard board = new();
  int errors = 0;
  string test_name = "workload";
  int seed = 1;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $realtime, message);
  endfunction

  function automatic int total_errors();
    return errors + board.errors;
  endfunction

  // HIT LINKS
  word_list stream [PLANES];

  initial
    for (int k = 0; k < PLANES; k++)
      stream[k] = new();
  bit [PLANES-1:0] offered = '0;
  int link_rate = 100;                // percent of cycles a link offers its next word
  longint marker_cycle [PLANES];
  longint last_progress = 0;
  longint words_taken = 0;
  longint hits_taken_in_bist = 0;

  // A link that has its first marker holds back its next marker until the
  // base is set, because the rules leave that case open.
  function automatic bit may_offer(int k);
    if (stream[k].size() == 0)
      return 0;
    if (stream[k].at(0)[31] && model.have_first[k] && !model.base_set)
      return 0;
    return 1;
  endfunction

  // The bench drives and samples on the falling edge. A port of the design
  // can change a delta after the rising edge of its own clock, behind a clock
  // mux or gate, so values read at the rising edge are not safe.
  bit [PLANES-1:0] booked = '0;       // transfer at the coming rising edge

  always @(negedge clk) begin
    for (int k = 0; k < PLANES; k++) begin
      if (booked[k]) begin
        void'(stream[k].pop());
        offered[k] = 0;
        booked[k] = 0;
      end
      if (!offered[k]) begin
        if (may_offer(k) && chance(link_rate)) begin
          hit_data[k] = stream[k].at(0);
          hit_valid[k] = 1;
          offered[k] = 1;
        end else begin
          hit_data[k] = next_random();
          hit_valid[k] = 0;
        end
      end
      if (offered[k] && hit_ready[k] === 1'b1 && rst_n_pin) begin
        booked[k] = 1;
        if (bist_mode)
          hits_taken_in_bist++;
        model.take(k, hit_data[k], $realtime, board.base_floor(model.close_next));
        if (hit_data[k][31])
          marker_cycle[k] = cycle + 1;
        words_taken++;
        last_progress = cycle;
      end
    end

    while (model.closed.size() > 0)
      board.add(model.closed.pop_front());
    if (model.fault != "") begin
      fail(model.fault);
      model.fault = "";
    end
  end

  int feed_left = 0;                  // buckets still to send in the background
  int feed_mix = 0;

  // TRACK LINK
  int ready_rate = 100;
  bit ready_hold = 0;
  bit held = 0;
  logic [63:0] held_data;
  longint records_taken = 0;

  always @(negedge clk) begin
    if (held && rst_n_pin && (trk_valid !== 1'b1 || trk_data !== held_data))
      fail($sformatf("track link dropped or changed a record before it was taken (%s)",
                     record_text(held_data)));
    trk_ready = !ready_hold && chance(ready_rate);
    if (trk_valid === 1'b1 && trk_ready && rst_n_pin) begin
      board.check(trk_data, $realtime, cycle + 1);
      records_taken++;
      last_progress = cycle;
    end
    held = trk_valid === 1'b1 && !trk_ready && rst_n_pin;
    held_data = trk_data;
  end

  // PORT STATE CHECKS
  bit done_seen = 0;
  bit rerun_pending = 0;              // a new run was started and bist_done has not fallen yet

  // a run that has failed this often has said all it can
  always @(negedge clk)
    if (total_errors() > 200) begin
      $display("BENCH FAIL");
      $error("stopped after %0d errors", total_errors());
      $finish;
    end

  always @(negedge clk) begin
    if (!rst_n_pin) begin
      if (hit_ready !== '0)
        fail($sformatf("hit_ready %b while rst_n is low", hit_ready));
      if (trk_valid !== 1'b0)
        fail("trk_valid high while rst_n is low");
      if (bist_done !== 1'b0 || bist_fail !== 1'b0)
        fail("bist_done or bist_fail high while rst_n is low");
      done_seen = 0;
    end else if (bist_mode_pin) begin
      if (hit_ready !== '0)
        fail($sformatf("hit_ready %b in BIST mode", hit_ready));
      if (trk_valid !== 1'b0)
        fail("trk_valid high in BIST mode");
      if (rerun_pending) begin
        done_seen = 0;
        if (bist_done === 1'b0)
          rerun_pending = 0;
      end else begin
        if (done_seen && bist_done !== 1'b1)
          fail("bist_done fell before rst_n or a new run");
        if (bist_done === 1'b1)
          done_seen = 1;
      end
    end else begin
      if (bist_done !== 1'b0 || bist_fail !== 1'b0)
        fail("bist_done or bist_fail high outside BIST mode");
      if (^hit_ready === 1'bx || trk_valid === 1'bx)
        fail("unknown hit_ready or trk_valid after reset");
    end
  end

  // REGISTER PORT
  logic [31:0] shadow_ctrl = 0;
  logic [31:0] shadow_frac = FRAC_RESET;
  logic [23:0] shadow_win = WIN_RESET;
  bit reg_busy = 0;
  bit reg_chained = 0;
  bit reg_reset_seen = 0;             // reg_rst_n was low while an access waited
  longint reg_release_cycle = 0;
  realtime ack_rise_time = 0;
  bit last_ack = 0;
  bit req_at_edge = 0;

  realtime done_rise_time = 0;
  realtime clk_rise_time = 0;
  realtime reg_clk_rise_time = 0;

  // A write takes effect at the edge that raises reg_ack, even when a
  // register reset follows before the master has seen the ack.
  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (reg_req_pin && reg_write_pin && reg_rst_n_pin) begin
      case (reg_addr)
        ADDR_CTRL: begin
          // a new run of BIST lowers bist_done until it ends
          if (reg_wdata[0] && !shadow_ctrl[0] && bist_mode_pin)
            rerun_pending = 1;
          shadow_ctrl = {31'd0, reg_wdata[0]};
        end
        ADDR_FRAC: shadow_frac = reg_wdata;
        ADDR_WIN: shadow_win = reg_wdata[23:0];
        default: ;
      endcase
      if (reg_addr == ADDR_FRAC || reg_addr == ADDR_WIN) begin
        board.timeline.change(shadow_image(), $realtime);
        board.timeline.settle($realtime + 8 * REG_PERIOD);
      end
    end
  end

  always @(posedge bist_done)
    done_rise_time = $realtime;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(posedge reg_clk)
    reg_clk_rise_time = $realtime;

  always @(posedge reg_clk)
    req_at_edge = reg_req_pin;

  always @(negedge reg_clk) begin
    if (!reg_rst_n_pin && reg_ack !== 1'b0)
      fail("reg_ack high while reg_rst_n is low");
    if (reg_ack === 1'b1 && last_ack)
      fail("reg_ack high for two cycles");
    if (reg_ack === 1'b1 && !req_at_edge)
      fail("reg_ack without a request");
    last_ack = reg_ack === 1'b1;
  end

  function automatic image_t shadow_image();
    image_t image;
    image.frac = shadow_frac;
    image.win = shadow_win;
    return image;
  endfunction

  // SEQUENCES
  // The sequences live in a class so that the simulator builds each of them
  // once instead of inlining it at every call.
  class bench;

    // The master lowers reg_req in the ack cycle or in the cycle after it, or
    // with chain_next set presents the next access in the cycle after it. A
    // chained access is the caller's very next call.
    task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                              output logic [31:0] result, input bit chain_next = 0);
      int waited;
      if (!reg_chained) begin
        while (reg_busy)
          @(posedge reg_clk);
        reg_busy = 1;
        @(negedge reg_clk);
      end
      reg_chained = 0;
      reg_reset_seen = 0;
      reg_req = 1;
      reg_write = write;
      reg_addr = addr;
      reg_wdata = data;
      if (reg_cycle - reg_release_cycle < 3)
        reg_reset_seen = 1;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
        if (!reg_rst_n)
          reg_reset_seen = 1;
        if (waited > 400) begin
          fail($sformatf("no reg_ack for address 0x%02h", addr));
          break;
        end
      end while (reg_ack !== 1'b1);
      result = reg_rdata;
      if (chain_next) begin
        @(negedge reg_clk);
        reg_chained = 1;
      end else begin
        if (chance(50))
          @(negedge reg_clk);
        reg_req = 0;
      end

      // The request is seen at the first rising edge after it is raised, and
      // the ack is read in the middle of its cycle.
      if (reg_reset_seen) begin
        longint after;
        after = reg_cycle - reg_release_cycle;
        if (after < 3 || after > 7)
          fail($sformatf("access held over reg_rst_n acknowledged %0d cycles after the release", after));
      end else if (waited < 1 || waited > 4) begin
        fail($sformatf("reg_ack %0d cycles after the request (address 0x%02h)", waited, addr));
      end

      if (!chain_next)
        reg_busy = 0;
    endtask

    task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
      logic [31:0] ignored;
      reg_access(1, addr, data, ignored);
    endtask

    task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
      reg_access(0, addr, 0, data);
    endtask

    task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
      logic [31:0] data;
      reg_read(addr, data);
      if (data !== expected)
        fail($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, addr, data, expected));
    endtask

    // The counter snapshot is renewed within 16 reg_clk cycles. The reads go
    // back to back, each presented in the cycle after the last ack.
    task automatic check_counters(input string what);
      repeat (40)
        @(posedge reg_clk);
      for (int i = 0; i < 3 * PLANES; i++) begin
        int k;
        int low;
        int high;
        logic [7:0] addr;
        logic [31:0] data;
        string name;
        k = i % PLANES;
        case (i / PLANES)
          0: begin
            addr = ADDR_DROP + 8'(k);
            low = model.drop_low[k];
            high = model.drop_high[k];
            name = "DROP";
          end
          1: begin
            addr = ADDR_OVERFLOW + 8'(k);
            low = model.overflow[k];
            high = model.overflow[k];
            name = "OVERFLOW";
          end
          default: begin
            addr = ADDR_LINKERR + 8'(k);
            low = model.linkerr[k];
            high = model.linkerr[k];
            name = "LINKERR";
          end
        endcase
        reg_access(0, addr, 0, data, i < 3 * PLANES - 1);
        low = low > 65535 ? 65535 : low;
        high = high > 65535 ? 65535 : high;
        if (data[31:16] !== 0 || int'(data[15:0]) < low || int'(data[15:0]) > high)
          fail($sformatf("%s %s%0d read %0d, expected %0d to %0d", what, name, k, data, low, high));
      end
    endtask

    // STIMULUS
    logic [15:0] next_coarse = 16'd1000;
    logic [15:0] pushed_marker [PLANES];
    int empty_marker_percent = 100;     // links without hits that still send the bucket's marker
    int gap_percent = 0;                // buckets followed by skipped coarse times
    logic [31:0] track_frac = FRAC_RESET;   // plane fractions the tracks are laid out with
    int time_jitter = 1;                // fine-time spread of jittered middle-plane hits

    function automatic int geometry(int p);
      if (p == 0)
        return 0;
      if (p == PLANES - 1)
        return 256;
      return int'(track_frac[8*(p-1) +: 8]);
    endfunction

    function automatic void add_track(bucket b, int col, int row, int fine,
                                      int col_slope, int row_slope, int time_slope, int jitter);
      for (int p = 0; p < PLANES; p++) begin
        int col_p;
        int row_p;
        int time_p;
        col_p = predict(col, col + col_slope, geometry(p));
        row_p = predict(row, row + row_slope, geometry(p));
        time_p = predict(fine, fine + time_slope, geometry(p));
        if (p > 0 && p < PLANES - 1 && jitter > 0) begin
          col_p += uniform(-jitter, jitter);
          row_p += uniform(-jitter, jitter);
          time_p += uniform(-time_jitter, time_jitter);
        end
        b.hits[p].push(make_hit(clamp(col_p, 0, 1023), clamp(row_p, 0, 1023),
                                     clamp(time_p, 0, 127), uniform(0, 15)));
      end
    endfunction

    function automatic void shuffle_plane(bucket b, int p);
      for (int i = b.hits[p].size() - 1; i > 0; i--) begin
        int j;
        logic [31:0] word;
        j = uniform(0, i);
        word = b.hits[p].at(i);
        b.hits[p].put(i, b.hits[p].at(j));
        b.hits[p].put(j, word);
      end
    endfunction

    function automatic void shuffle_planes(bucket b);
      for (int p = 0; p < PLANES; p++)
        shuffle_plane(b, p);
    endfunction

    function automatic bucket copy_bucket(bucket b);
      bucket result;
      result = new(b.coarse);
      for (int p = 0; p < PLANES; p++)
        result.hits[p].copy_from(b.hits[p]);
      return result;
    endfunction

    // Tracks lie in separate column lanes, so seeds across lanes find no hits.
    function automatic bucket straight_bucket(int count, int jitter);
      bucket b;
      int lane [8];
      b = new(0);
      for (int i = 0; i < 8; i++)
        lane[i] = i;
      for (int i = 7; i > 0; i--) begin
        int j;
        int swap;
        j = uniform(0, i);
        swap = lane[i];
        lane[i] = lane[j];
        lane[j] = swap;
      end
      for (int i = 0; i < count && i < 8; i++)
        add_track(b, lane[i] * 128 + uniform(14, 100), uniform(50, 970), uniform(10, 117),
                  uniform(-12, 12), uniform(-40, 40), uniform(-6, 6), jitter);
      shuffle_planes(b);
      return b;
    endfunction

    // A tight cluster, so that many seeds share middle-plane hits.
    function automatic bucket cluster_bucket();
      bucket b;
      int col;
      int row;
      int fine;
      int col_slope;
      int row_slope;
      b = new(0);
      col = uniform(40, 960);
      row = uniform(40, 960);
      fine = uniform(20, 100);
      col_slope = uniform(-10, 10);
      row_slope = uniform(-10, 10);
      for (int p = 0; p < PLANES; p++) begin
        int count;
        count = (p == 0) ? uniform(1, 4) : (p == PLANES - 1) ? uniform(1, 3) : uniform(1, 3);
        for (int i = 0; i < count; i++) begin
          int spread;
          spread = (p == 0 || p == PLANES - 1) ? 2 : 3;
          b.hits[p].push(make_hit(
            clamp(predict(col, col + col_slope, geometry(p)) + uniform(-spread, spread), 0, 1023),
            clamp(predict(row, row + row_slope, geometry(p)) + uniform(-spread, spread), 0, 1023),
            clamp(fine + uniform(-1, 1), 0, 127), uniform(0, 15)));
        end
      end
      // an identical first-plane hit in another slot gives tied scores
      if (chance(25))
        b.hits[0].push(b.hits[0].at(0));
      shuffle_planes(b);
      return b;
    endfunction

    // SLOTS hits on every plane around one line, so that most of the 36
    // seeds find hits and the candidates are duplicates of each other with
    // scores that differ by a few counts. The hits nearest the line sit in
    // the end slots of seed best, which then usually survives the later
    // duplicates. A repeated hit gives tied scores.
    function automatic bucket crowd_bucket(int best);
      bucket b;
      int col;
      int row;
      int fine;
      int col_slope;
      int row_slope;
      int spread;
      b = new(0);
      col = uniform(40, 960);
      row = uniform(40, 960);
      fine = uniform(20, 100);
      col_slope = uniform(-10, 10);
      row_slope = uniform(-10, 10);
      spread = uniform(2, 6);
      for (int p = 0; p < PLANES; p++) begin
        for (int i = 0; i < SLOTS; i++) begin
          int near;
          int offset;
          near = (p == 0 && i == best / SLOTS) || (p == PLANES - 1 && i == best % SLOTS) ||
                 (p > 0 && p < PLANES - 1 && i == 0);
          offset = near ? 1 : spread;
          b.hits[p].push(make_hit(
            clamp(predict(col, col + col_slope, geometry(p)) + uniform(-offset, offset), 0, 1023),
            clamp(predict(row, row + row_slope, geometry(p)) + uniform(-offset, offset), 0, 1023),
            clamp(fine + uniform(-1, 1), 0, 127), uniform(0, 15)));
        end
        if (p > 0 && p < PLANES - 1)
          shuffle_plane(b, p);
      end
      if (chance(30)) begin
        int p;
        int from;
        int to;
        p = uniform(0, PLANES - 1);
        from = uniform(0, SLOTS - 1);
        to = uniform(0, SLOTS - 1);
        b.hits[p].put(to, b.hits[p].at(from));
      end
      return b;
    endfunction

    // Two parallel lines a few columns apart, three end hits on each. A
    // middle plane has either a hit on each line or one hit between them,
    // so candidates from different end hits often share exactly three
    // planes, one short of a duplicate.
    function automatic bucket pair_bucket();
      bucket b;
      int col;
      int row;
      int fine;
      int col_slope;
      int row_slope;
      int gap;
      b = new(0);
      col = uniform(40, 960);
      row = uniform(40, 960);
      fine = uniform(20, 100);
      col_slope = uniform(-10, 10);
      row_slope = uniform(-10, 10);
      gap = uniform(3, 8);
      for (int p = 0; p < PLANES; p++) begin
        int col_p;
        int row_p;
        col_p = predict(col, col + col_slope, geometry(p));
        row_p = predict(row, row + row_slope, geometry(p));
        if (p == 0 || p == PLANES - 1) begin
          for (int i = 0; i < SLOTS; i++)
            b.hits[p].push(make_hit(clamp(col_p + (i % 2) * gap + uniform(-1, 1), 0, 1023),
                                    clamp(row_p + uniform(-1, 1), 0, 1023), fine, uniform(0, 15)));
        end else if (chance(50)) begin
          b.hits[p].push(make_hit(clamp(col_p, 0, 1023), row_p, fine, uniform(0, 15)));
          b.hits[p].push(make_hit(clamp(col_p + gap, 0, 1023), row_p, fine, uniform(0, 15)));
        end else begin
          b.hits[p].push(make_hit(clamp(col_p + gap / 2, 0, 1023), row_p, fine, uniform(0, 15)));
        end
      end
      shuffle_planes(b);
      return b;
    endfunction

    // Fine times of the end planes drawn apart, so the time prediction
    // differs from plane to plane. Some middle planes get a hit on the
    // predicted place but outside the time window, and some tracks lose their
    // own middle hit to it.
    function automatic bucket fine_time_bucket(int count, int win_time);
      bucket b;
      b = new(0);
      for (int i = 0; i < count; i++) begin
        int first_time;
        first_time = uniform(0, 127);
        add_track(b, i * 128 + uniform(14, 100), uniform(50, 970), first_time,
                  uniform(-12, 12), uniform(-40, 40), uniform(0, 127) - first_time, 1);
      end
      for (int i = 0; i < count; i++) begin
        if (chance(40)) begin
          int p;
          int offset;
          logic [31:0] first;
          logic [31:0] last;
          logic [31:0] word;
          p = uniform(1, PLANES - 2);
          first = b.hits[0].at(i);
          last = b.hits[PLANES-1].at(i);
          offset = win_time + uniform(1, 50);
          if (chance(50))
            offset = -offset;
          word = make_hit(predict(hit_col(first), hit_col(last), geometry(p)),
                          predict(hit_row(first), hit_row(last), geometry(p)),
                          clamp(predict(hit_time(first), hit_time(last), geometry(p)) + offset, 0, 127),
                          uniform(0, 15));
          if (chance(30))
            b.hits[p].put(i, word);
          else
            b.hits[p].push(word);
        end
      end
      shuffle_planes(b);
      return b;
    endfunction

    function automatic bucket noise_bucket(int most);
      bucket b;
      b = new(0);
      for (int p = 0; p < PLANES; p++) begin
        int count;
        count = uniform(0, most);
        for (int i = 0; i < count; i++)
          b.hits[p].push(make_hit(uniform(0, 1023), uniform(0, 1023), uniform(0, 127), uniform(0, 15)));
      end
      return b;
    endfunction

    function automatic bucket overflow_bucket();
      bucket b;
      b = straight_bucket(8, 1);
      for (int p = 0; p < PLANES; p++)
        if (chance(40)) begin
          int extra;
          extra = uniform(1, 4);
          for (int i = 0; i < extra; i++)
            b.hits[p].push(make_hit(uniform(0, 1023), uniform(0, 1023), uniform(0, 127), uniform(0, 15)));
          shuffle_plane(b, p);
        end
      return b;
    endfunction

    function automatic bucket random_bucket();
      bucket b;
      int kind;
      kind = uniform(0, 99);
      if (kind < 8) begin
        b = new(0);
      end else if (kind < 45) begin
        b = straight_bucket(uniform(1, 8), uniform(0, 2));
      end else if (kind < 60) begin
        b = cluster_bucket();
      end else if (kind < 68) begin
        b = noise_bucket(uniform(1, 11));
      end else if (kind < 80) begin
        b = straight_bucket(uniform(1, 6), 1);
        for (int p = 0; p < PLANES; p++)
          if (chance(25))
            b.hits[p].clear();
      end else if (kind < 90) begin
        b = overflow_bucket();
      end else begin
        b = straight_bucket(1, uniform(0, 1));
      end
      return b;
    endfunction

    function automatic void push_marker(int k, logic [15:0] coarse);
      stream[k].push(make_marker(coarse));
      pushed_marker[k] = coarse;
    endfunction

    function automatic void emit(bucket b);
      for (int k = 0; k < PLANES; k++) begin
        if (b.hits[k].size() > 0 || chance(empty_marker_percent)) begin
          push_marker(k, next_coarse);
          for (int i = 0; i < b.hits[k].size(); i++)
            stream[k].push(b.hits[k].at(i));
        end
      end
      next_coarse = next_coarse + 16'd1;
      if (chance(gap_percent))
        next_coarse = next_coarse + 16'(uniform(1, 3));
    endfunction

    // one marker on every link closes all that was sent
    function automatic void close_all();
      for (int k = 0; k < PLANES; k++)
        push_marker(k, next_coarse);
      next_coarse = next_coarse + 16'd1;
    endfunction

    // a word already offered stays on its link until taken
    function automatic void clear_streams();
      for (int k = 0; k < PLANES; k++) begin
        if (offered[k])
          stream[k].keep_first();
        else
          stream[k].clear();
      end
    endfunction

    function automatic int longest_stream();
      int most;
      most = 0;
      for (int k = 0; k < PLANES; k++)
        if (stream[k].size() > most)
          most = stream[k].size();
      return most;
    endfunction

    function automatic bit streams_empty();
      return longest_stream() == 0 && offered == '0;
    endfunction

    function automatic bucket fed_bucket();
      if (feed_mix == 0)
        return random_bucket();
      case (uniform(0, 3))
        0: return straight_bucket(8, 1);
        1: return straight_bucket(1, 0);
        2: return random_bucket();
        default: begin
          bucket b;
          b = straight_bucket(uniform(1, 8), 1);
          b.hits[uniform(0, 5)].clear();
          return b;
        end
      endcase
    endfunction

    // STIMULUS FILTERS
    // A filter that compares a new candidate only with kept entries, in
    // arrival order, keeps a worse duplicate in some buckets. Such buckets are
    // the ones worth sending.
    function automatic bit shortcut_differs(bucket b);
      candidate_set cands;
      bit kept[];
      logic [63:0] pairwise[$];
      logic [63:0] shortcut[$];
      cands = find_candidates(b, IMAGE_RESET);
      kept = new[cands.seeds];
      for (int seed = 0; seed < cands.seeds; seed++) begin
        bit keep;
        kept[seed] = 0;
        if (!cands.valid[seed])
          continue;
        keep = 1;
        for (int other = 0; other < seed; other++)
          if (kept[other] && shared_planes(cands, seed, other) >= 4 && cands.score[other] <= cands.score[seed])
            keep = 0;
        if (keep)
          for (int other = 0; other < seed; other++)
            if (kept[other] && shared_planes(cands, seed, other) >= 4 && cands.score[other] > cands.score[seed])
              kept[other] = 0;
        kept[seed] = keep;
      end
      for (int seed = 0; seed < cands.seeds; seed++)
        if (kept[seed])
          shortcut.push_back(make_record(b.coarse, b.hits[0].at(seed / SLOTS),
                                         b.hits[PLANES-1].at(seed % SLOTS), cands.score[seed]));
      pairwise = find_tracks(b, IMAGE_RESET);
      return pairwise != shortcut;
    endfunction

    function automatic bit tied_duplicates(bucket b);
      candidate_set cands;
      cands = find_candidates(b, IMAGE_RESET);
      for (int a = 0; a < cands.seeds; a++)
        for (int other = a + 1; other < cands.seeds; other++)
          if (cands.valid[a] && cands.valid[other] && shared_planes(cands, a, other) >= 4 &&
              cands.score[a] == cands.score[other])
            return 1;
      return 0;
    endfunction

    function automatic bit has_tracks(bucket b);
      logic [63:0] records[$];
      records = find_tracks(b, IMAGE_RESET);
      return records.size() > 0;
    endfunction

    // RESETS
    task automatic between_edges();
      @(posedge clk);
      #(period_ns * (0.05 + 0.35 * (uniform(0, 99) / 100.0)));
    endtask

    function automatic void register_domain_cleared();
      shadow_ctrl = 0;
      shadow_frac = FRAC_RESET;
      shadow_win = WIN_RESET;
      board.timeline.change(IMAGE_RESET, $realtime);
    endfunction

    function automatic void main_domain_cleared();
      model.reset();
      board.flush();
      held = 0;
    endfunction

    // hit links stay not ready until the image arrives, at most 10 reg_clk cycles after the release
    task automatic check_links_return(longint released);
      int waited;
      waited = 0;
      while (hit_ready === '0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (hit_ready === '0) begin
        fail("hit links not ready 2000 cycles after rst_n");
      end else begin
        longint edges;
        edges = reg_cycle - released;
        if (edges > 11)
          fail($sformatf("hit links ready %0d reg_clk cycles after rst_n, expected at most 10", edges));
      end
    endtask

    task automatic reset_both(realtime length);
      between_edges();
      rst_n = 0;
      reg_rst_n = 0;
      main_domain_cleared();
      register_domain_cleared();
      #(length);
      reg_rst_n = 1;
      rst_n = 1;
      reg_release_cycle = reg_cycle;
      board.timeline.settle($realtime + 16 * REG_PERIOD);
      fork
        reg_expect(ADDR_ID, ID_VALUE, "access in the first cycle after both resets");
      join_none
      if (!bist_mode)
        check_links_return(reg_cycle);
    endtask

    // Resets are asserted in the first half of a clk cycle, because the bench
    // books a link transfer at the falling edge. A reset that lands on a
    // clock edge is a race in the simulator, so it moves off by 0.2 ns.
    task automatic off_clock_edges();
      if ($realtime - clk_rise_time > 0.45 * period_ns) begin
        @(posedge clk);
        #0.2;
      end
      if ($realtime - clk_rise_time < 0.05)
        #0.2;
      if ($realtime - reg_clk_rise_time < 0.05 || reg_clk_rise_time + REG_PERIOD - $realtime < 0.05)
        #0.2;
    endtask

    task automatic main_reset(realtime length);
      longint released;
      off_clock_edges();
      rst_n = 0;
      main_domain_cleared();
      #(length);
      rst_n = 1;
      released = reg_cycle;
      fork
        reg_expect(ADDR_ID, ID_VALUE, "access in the first cycle after rst_n");
      join_none
      check_links_return(released);
    endtask

    // With test_mode high and scan_en low, scan_clk clocks both domains and
    // the resets act directly. The register port then runs on scan_clk too,
    // so the section makes no register access. Every clock gate is open in
    // test mode, so the gated hit and candidate registers load in every cycle
    // and only traffic without filed hits gives the functional result: words
    // dropped before the first marker, then markers alone.
    task automatic test_mode_traffic(int count);
      longint words_before;
      while (reg_busy)
        @(posedge reg_clk);
      between_edges();
      rst_n = 0;
      reg_rst_n = 0;
      main_domain_cleared();
      register_domain_cleared();
      repeat (2)
        @(posedge reg_clk);
      test_mode = 1;
      scan_en = 0;
      repeat (RESET_REG_CYCLES)
        @(posedge reg_clk);
      off_clock_edges();
      rst_n = 1;
      reg_rst_n = 1;
      reg_release_cycle = reg_cycle;
      board.timeline.settle($realtime + 16 * REG_PERIOD);
      words_before = words_taken;
      check_links_return(reg_cycle);
      for (int k = 0; k < PLANES; k++)
        for (int i = 0; i <= k; i++)
          stream[k].push(make_hit(uniform(0, 1023), uniform(0, 1023), uniform(0, 127), k));
      for (int i = 0; i < count; i++)
        close_all();
      drain("test mode");
      if (words_taken - words_before != count * PLANES + PLANES * (PLANES + 1) / 2 + PLANES)
        fail($sformatf("%0d words taken in test mode", words_taken - words_before));

      between_edges();
      rst_n = 0;
      reg_rst_n = 0;
      main_domain_cleared();
      register_domain_cleared();
      repeat (2)
        @(posedge reg_clk);
      test_mode = 0;
      reset_both(RESET_REG_CYCLES * REG_PERIOD);
    endtask

    bit register_reset_done = 0;

    task automatic register_reset(realtime length, bit held_access, bit wait_idle);
      register_reset_done = 0;
      while (wait_idle && reg_busy)
        @(posedge reg_clk);
      off_clock_edges();
      reg_rst_n = 0;
      register_domain_cleared();
      if (held_access) begin
        fork
          begin
            #(length / 3.0);
            reg_expect(ADDR_ID, ID_VALUE, "access held over reg_rst_n");
          end
        join_none
      end
      #(length);
      reg_rst_n = 1;
      reg_release_cycle = reg_cycle;
      board.timeline.settle($realtime + 16 * REG_PERIOD);
      // a write held over the reset may land first, so compare after the read
      if (!held_access) begin
        logic [31:0] data;
        reg_read(ADDR_FRAC, data);
        if (data !== shadow_frac)
          fail($sformatf("FRAC read 0x%08h in the first access after reg_rst_n, expected 0x%08h", data, shadow_frac));
      end
      register_reset_done = 1;
    endtask

    task automatic check_reset_values(string what);
      logic [31:0] data;
      int waited;
      reg_expect(ADDR_ID, ID_VALUE, what);
      reg_expect(ADDR_CTRL, 0, what);
      reg_expect(ADDR_FRAC, FRAC_RESET, what);
      reg_expect(ADDR_WIN, {8'd0, WIN_RESET}, what);
      reg_expect(ADDR_BIST_RESULT, 0, what);
      waited = 0;
      do begin
        reg_read(ADDR_STATUS, data);
        waited++;
      end while (data[0] !== 1'b1 && waited < 20);
      if (data !== 32'h1)
        fail($sformatf("%s: STATUS 0x%08h, expected IMAGE_VALID alone", what, data));
      foreach (ADDR_UNUSED[i])
        reg_expect(ADDR_UNUSED[i], 0, {what, " unlisted address"});
      for (int k = 0; k < PLANES; k++) begin
        reg_expect(ADDR_DROP + 8'(k), 0, what);
        reg_expect(ADDR_OVERFLOW + 8'(k), 0, what);
        reg_expect(ADDR_LINKERR + 8'(k), 0, what);
      end
    endtask

    task automatic start_block(bit bist);
      bist_mode = bist;
      rst_n = 0;
      reg_rst_n = 0;
      repeat (3)
        @(posedge reg_clk);
      reset_both(RESET_REG_CYCLES * REG_PERIOD);
      while (reg_busy)
        @(posedge reg_clk);
      if (!bist)
        check_reset_values("after reset");
    endtask

    // END OF A RUN
    task automatic finish_run();
      $display("records %0d, buckets %0d (%0d with a choice of image), words %0d, errors %0d",
               board.records_checked, board.buckets_checked, board.buckets_with_choice,
               words_taken, total_errors());
      if (total_errors() == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $error("%0d errors", total_errors());
      end
      $finish;
    endtask

    task automatic hang(string what);
      fail($sformatf("%s: no progress, %0d buckets owe records, longest link queue %0d, hit_ready %b, trk_valid %b",
                     what, board.outstanding($realtime), longest_stream(), hit_ready, trk_valid));
      finish_run();
    endtask

    // Every bucket sent so far closes and leaves, then the scoreboard must be empty.
    task automatic drain(string what);
      close_all();
      last_progress = cycle;
      forever begin
        repeat (16)
          @(posedge clk);
        if (streams_empty() && board.outstanding($realtime) == 0)
          break;
        if (cycle - last_progress > 20000)
          hang(what);
      end
      repeat (300)
        @(posedge clk);
      board.finish($realtime);
    endtask

    task automatic wait_backed_up(int quiet, string what);
      longint start;
      start = cycle;
      while (cycle - last_progress < quiet) begin
        @(posedge clk);
        if (cycle - start > 50000)
          hang(what);
      end
    endtask

    function automatic real steady_rate();
      int count;
      int first;
      int last;
      count = board.retire_cycle.size();
      if (count < 20)
        return -1.0;
      first = count / 5;
      last = count - count / 10 - 1;
      return real'(board.retire_cycle[last] - board.retire_cycle[first]) / real'(last - first);
    endfunction

    // TESTS

    task automatic test_workload();
      start_block(0);
      for (int i = 0; i < 600; i++)
        emit(straight_bucket(3, 1));
      drain("workload");
      $display("FIGURE cycles_per_bucket %0.2f", steady_rate());
      check_counters("workload");
    endtask

    task automatic test_full();
      bucket lone;
      longint marker_at;
      longint offered_at;
      start_block(0);
      for (int i = 0; i < 200; i++)
        emit(straight_bucket(8, 1));
      drain("full workload");
      $display("FIGURE full_cycles_per_bucket %0.2f", steady_rate());

      // one full bucket in an idle block, closed by one late marker
      lone = straight_bucket(8, 0);
      emit(lone);
      for (int k = 0; k < PLANES - 1; k++)
        push_marker(k, next_coarse);
      while (!streams_empty() || trk_valid)
        @(posedge clk);
      repeat (200)
        @(posedge clk);
      if (trk_valid)
        fail("records left before the lone bucket closed");
      push_marker(PLANES - 1, next_coarse);
      next_coarse = next_coarse + 16'd1;
      while (stream[PLANES-1].size() > 0 || booked[PLANES-1])
        @(negedge clk);
      marker_at = marker_cycle[PLANES-1];
      while (trk_valid !== 1'b1) begin
        @(negedge clk);
        if (cycle - marker_at > 5000)
          hang("lone full bucket");
      end
      // trk_valid seen in the middle of a cycle rose at the edge that began it
      offered_at = cycle;
      $display("FIGURE engine_bucket_cycles %0d", offered_at - marker_at - LAT_IN - LAT_OUT);
      drain("lone full bucket");
      check_counters("full");
    endtask

    task automatic test_bist();
      logic [31:0] data;
      realtime started;
      int waited;
      start_block(1);
      for (int i = 0; i < 50; i++)
        emit(random_bucket());
      repeat (30)
        @(posedge reg_clk);
      reg_expect(ADDR_STATUS, 32'h1, "BIST mode before the run");
      reg_write_word(ADDR_CTRL, 1);
      started = ack_rise_time;
      waited = 0;
      while (bist_done !== 1'b1 && waited < 3 * BIST_LIMIT) begin
        @(posedge clk);
        waited++;
        if (waited == 1000) begin
          reg_read(ADDR_STATUS, data);
          if (data[3] !== 1'b1 || data[1] !== 1'b0)
            fail($sformatf("STATUS 0x%08h during BIST, expected BIST_BUSY", data));
        end
      end
      if (bist_done !== 1'b1) begin
        fail("bist_done did not rise");
      end else begin
        int cycles;
        cycles = int'((done_rise_time - started) / period_ns);
        $display("FIGURE bist_cycles %0d", cycles);
        if (cycles > BIST_LIMIT)
          fail($sformatf("BIST took %0d cycles, limit %0d", cycles, BIST_LIMIT));
      end
      if (bist_fail !== 1'b0)
        fail("bist_fail high");
      repeat (40)
        @(posedge reg_clk);
      reg_expect(ADDR_STATUS, 32'h3, "STATUS after BIST");
      reg_expect(ADDR_BIST_RESULT, 0, "BIST_RESULT");

      // a second run from a new rising edge of BIST_RUN
      reg_write_word(ADDR_CTRL, 0);
      reg_write_word(ADDR_CTRL, 1);
      waited = 0;
      do begin
        reg_read(ADDR_STATUS, data);
        waited++;
      end while (data[3] !== 1'b1 && waited < 40);
      if (data[3] !== 1'b1)
        fail("second BIST run did not start");
      waited = 0;
      do begin
        repeat (50)
          @(posedge reg_clk);
        reg_read(ADDR_STATUS, data);
        waited++;
      end while (data[3] !== 1'b0 && waited < 40);
      if (data[3:0] !== 4'h3)
        fail($sformatf("STATUS 0x%08h after the second BIST run", data));
      reg_expect(ADDR_BIST_RESULT, 0, "BIST_RESULT after the second run");
      if (hits_taken_in_bist != 0)
        fail($sformatf("%0d hit words taken in BIST mode", hits_taken_in_bist));

      // functional use after BIST needs both resets
      clear_streams();
      rst_n = 0;
      reg_rst_n = 0;
      main_domain_cleared();
      repeat (2)
        @(posedge reg_clk);
      bist_mode = 0;
      reset_both(RESET_REG_CYCLES * REG_PERIOD);
      check_reset_values("after BIST");
      for (int i = 0; i < 40; i++)
        emit(random_bucket());
      drain("after BIST");
      check_counters("after BIST");
    endtask

    task automatic test_dup();
      int order_cases;
      int tie_cases;
      int tries;
      start_block(0);
      link_rate = 80;
      ready_rate = 70;
      order_cases = 0;
      tie_cases = 0;
      tries = 0;
      while ((order_cases < 40 || tie_cases < 40) && tries < 20000) begin
        bucket b;
        bucket reversed;
        bit order;
        bit tie;
        tries++;
        b = cluster_bucket();
        reversed = copy_bucket(b);
        reversed.hits[0].reverse();
        order = shortcut_differs(b) || shortcut_differs(reversed);
        tie = tied_duplicates(b);
        if ((order && order_cases < 40) || (tie && tie_cases < 40)) begin
          if (order)
            order_cases++;
          if (tie)
            tie_cases++;
          emit(b);
          emit(reversed);
          if (chance(30))
            emit(straight_bucket(uniform(1, 8), 1));
        end
        while (longest_stream() > 150)
          @(posedge clk);
      end
      $display("duplicate cases: %0d order-sensitive, %0d tied, from %0d clusters", order_cases, tie_cases, tries);
      if (order_cases < 40 || tie_cases < 40)
        fail("too few duplicate cases found");
      drain("duplicates");

      // Full buckets back to back, so every engine fills its whole filter
      // list. Engines take buckets in turn, so the best seed moves on every
      // fourth bucket and each engine sees it at every index.
      for (int i = 0; i < 4 * SLOTS * SLOTS; i++) begin
        emit(crowd_bucket((i / 4) % (SLOTS * SLOTS)));
        while (longest_stream() > 150)
          @(posedge clk);
      end
      for (int i = 0; i < 80; i++) begin
        emit(pair_bucket());
        while (longest_stream() > 150)
          @(posedge clk);
      end
      drain("crowded buckets");
      check_counters("duplicates");
    endtask

    task automatic test_edges();
      // coarse time wrapping through zero
      start_block(0);
      next_coarse = 16'd65500;
      link_rate = 85;
      ready_rate = 80;
      empty_marker_percent = 50;
      for (int i = 0; i < 80; i++)
        emit(random_bucket());
      drain("wrap");

      // carries into bits 12 and 13 of the coarse time
      next_coarse = 16'd4090;
      for (int i = 0; i < 16; i++)
        emit(random_bucket());
      next_coarse = 16'd12282;
      for (int i = 0; i < 16; i++)
        emit(random_bucket());
      drain("coarse time carries");

      // Skipped coarse times must not hold the links, so a gap of most of
      // half the range has to pass well within the drain's progress limit.
      next_coarse = next_coarse + 16'd28000;
      for (int i = 0; i < 10; i++)
        emit(straight_bucket(3, 1));
      drain("long gap");

      // overflow, empty planes and one-hit planes
      for (int i = 0; i < 60; i++) begin
        bucket b;
        case (i % 4)
          0: b = overflow_bucket();
          1: begin
            b = straight_bucket(uniform(1, 8), 1);
            for (int p = 0; p < PLANES; p++)
              if (chance(30))
                b.hits[p].clear();
          end
          2: b = straight_bucket(1, 0);
          default: b = noise_bucket(11);
        endcase
        emit(b);
      end
      drain("overflow and empty planes");
      check_counters("overflow and empty planes");

      // bad markers: backward, repeated, far ahead, and one in the drop state
      for (int i = 0; i < 10; i++)
        emit(straight_bucket(3, 1));
      begin
        logic [15:0] good_marker [PLANES];
        good_marker = pushed_marker;
        push_marker(2, good_marker[2] - 16'd5);
        stream[2].push(make_hit(10, 10, 10, 1));
        push_marker(2, good_marker[2]);
        stream[2].push(make_hit(11, 11, 11, 1));
        push_marker(0, good_marker[0]);
        stream[0].push(make_hit(12, 12, 12, 1));
        push_marker(4, good_marker[4] + 16'd40000);
        stream[4].push(make_hit(13, 13, 13, 1));
        stream[4].push(make_hit(14, 14, 14, 1));
      end
      for (int i = 0; i < 10; i++)
        emit(straight_bucket(3, 1));
      drain("bad markers");
      check_counters("bad markers");

      // a late link, and a marker that is ahead of its link but too far past the base
      main_reset(RESET_REG_CYCLES * REG_PERIOD);
      clear_streams();
      for (int k = 0; k < PLANES - 1; k++) begin
        push_marker(k, 16'd200);
        stream[k].push(make_hit(100 + k, 100, 50, 1));
      end
      repeat (500)
        @(posedge clk);
      push_marker(PLANES - 1, 16'd190);
      stream[PLANES-1].push(make_hit(105, 100, 50, 1));
      repeat (100)
        @(posedge clk);
      push_marker(1, 16'd200 + 16'd32766);
      stream[1].push(make_hit(300, 300, 30, 2));
      push_marker(1, 16'd201);
      // the far marker must meet the base at 190, before the other links close that bucket
      while (stream[1].size() > 2)
        @(negedge clk);
      for (int k = 0; k < PLANES; k++)
        if (k != 1)
          push_marker(k, 16'd201);
      next_coarse = 16'd202;
      for (int i = 0; i < 20; i++)
        emit(straight_bucket(4, 1));
      drain("late link");
      check_counters("late link");

      // a silent plane while the others run a full ring ahead
      main_reset(RESET_REG_CYCLES * REG_PERIOD);
      clear_streams();
      next_coarse = 16'd100;
      begin
        bucket b;
        b = straight_bucket(3, 1);
        emit(b);
      end
      for (int t = 101; t <= 132; t++) begin
        bucket b;
        b = straight_bucket(3, 1);
        b.hits[3].clear();
        for (int k = 0; k < PLANES; k++) begin
          if (k == 3)
            continue;
          push_marker(k, 16'(t));
          for (int i = 0; i < b.hits[k].size(); i++)
            stream[k].push(b.hits[k].at(i));
        end
      end
      wait_backed_up(500, "silent plane");
      if (streams_empty())
        fail("links did not back up behind the silent plane");
      push_marker(3, 16'd140);
      next_coarse = 16'd141;
      for (int i = 0; i < 20; i++)
        emit(straight_bucket(3, 1));

      // a link that sends only markers for a while
      for (int i = 0; i < 30; i++) begin
        bucket b;
        b = straight_bucket(3, 1);
        b.hits[2].clear();
        empty_marker_percent = 100;
        emit(b);
      end
      for (int i = 0; i < 10; i++)
        emit(straight_bucket(3, 1));
      drain("silent plane");
      check_counters("silent plane");

      // first markers that span half the time range leave one link behind the base
      main_reset(RESET_REG_CYCLES * REG_PERIOD);
      clear_streams();
      push_marker(0, 16'd100);
      push_marker(1, 16'd20100);
      for (int k = 2; k < PLANES; k++)
        push_marker(k, 16'd40100);
      for (int k = 0; k < PLANES; k++)
        for (int i = 0; i < 3; i++)
          stream[k].push(make_hit(200 + i, 200, 40, 1));
      repeat (400)
        @(posedge clk);
      check_counters("first marker behind the base");
      main_reset(RESET_REG_CYCLES * REG_PERIOD);
      clear_streams();
      next_coarse = 16'd5000;
      for (int i = 0; i < 20; i++)
        emit(random_bucket());
      drain("after the span");
      check_counters("edges");
    endtask

    task automatic test_stall();
      start_block(0);

      // ring held full by a stalled track link
      ready_hold = 1;
      for (int i = 0; i < 300; i++)
        emit(straight_bucket(8, 1));
      wait_backed_up(2000, "ring full");
      if (streams_empty())
        fail("links did not stall behind a stalled track link");
      if (trk_valid !== 1'b1)
        fail("no record offered while the track link stalls");
      ready_hold = 0;
      drain("ring full");

      // full and one-hit buckets with long stalls
      feed_mix = 1;
      feed_left = 400;
      while (feed_left > 0) begin
        ready_hold = 1;
        repeat (uniform(100, 900))
          @(posedge clk);
        ready_hold = 0;
        ready_rate = uniform(20, 100);
        repeat (uniform(5, 200))
          @(posedge clk);
      end
      ready_rate = 100;
      drain("long stalls");
      check_counters("stall");
    endtask

    image_t image_choice [4];
    image_t time_images [4];

    task automatic write_image(image_t image);
      reg_write_word(ADDR_FRAC, image.frac);
      reg_write_word(ADDR_WIN, {8'hA5, image.win});
    endtask

    task automatic test_config();
      logic [31:0] data;
      int last_drop [PLANES];
      image_choice[0] = IMAGE_RESET;
      image_choice[1] = '{frac: 32'hD0966A30, win: 24'h060303};
      image_choice[2] = '{frac: 32'hC89E6236, win: 24'h040505};
      image_choice[3] = '{frac: FRAC_RESET, win: 24'h080202};
      start_block(0);

      // fine time across the planes under tight time windows, with every
      // fraction bit both set and clear
      time_images[0] = '{frac: FRAC_RESET, win: 24'h000404};
      time_images[1] = '{frac: ~FRAC_RESET, win: 24'h010404};
      time_images[2] = '{frac: 32'hE0C0684C, win: 24'h020505};
      time_images[3] = '{frac: 32'hC89E6236, win: 24'h010303};
      foreach (time_images[i]) begin
        write_image(time_images[i]);
        repeat (10)
          @(posedge reg_clk);
        track_frac = time_images[i].frac;
        time_jitter = int'(time_images[i].win[23:16]);
        for (int j = 0; j < 40; j++)
          emit(fine_time_bucket(uniform(1, 5), int'(time_images[i].win[23:16])));
        drain("fine time");
      end
      track_frac = FRAC_RESET;
      time_jitter = 1;
      write_image(IMAGE_RESET);
      repeat (10)
        @(posedge reg_clk);

      link_rate = 90;
      ready_rate = 90;
      for (int k = 0; k < PLANES; k++)
        last_drop[k] = 0;
      feed_left = 700;
      while (feed_left > 0) begin
        image_t next;
        repeat (uniform(2, 30))
          @(posedge reg_clk);
        case (uniform(0, 5))
          0, 1: begin
            next = image_choice[uniform(0, 3)];
            write_image(next);
          end
          2: begin
            reg_write_word(ADDR_FRAC, image_choice[uniform(0, 3)].frac);
          end
          3: begin
            reg_expect(ADDR_FRAC, shadow_frac, "FRAC read back");
            reg_expect(ADDR_WIN, {8'd0, shadow_win}, "WIN read back");
          end
          4: begin
            reg_write_word(ADDR_ID, 32'hFFFFFFFF);
            reg_write_word(ADDR_STATUS, 32'hFFFFFFFF);
            reg_write_word(8'h06 + 8'(uniform(0, 1)), 32'h12345678);
            reg_write_word(ADDR_DROP + 8'(uniform(0, 5)), 32'h0000FFFF);
            reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
            reg_expect(8'h06, 0, "unlisted address after a write");
            reg_write_word(ADDR_CTRL, 32'hFFFFFFFE);
            reg_expect(ADDR_CTRL, 0, "CTRL high bits");
            reg_write_word(ADDR_CTRL, 32'hFFFFFFFF);
            reg_expect(ADDR_CTRL, 1, "CTRL in functional mode");
            reg_write_word(ADDR_CTRL, 0);
          end
          default: begin
            // counters only grow between resets, and never past the model
            int k;
            k = uniform(0, 5);
            reg_read(ADDR_DROP + 8'(k), data);
            if (int'(data) < last_drop[k] || int'(data) > model.drop_high[k])
              fail($sformatf("DROP%0d read %0d under traffic, earlier %0d, model at most %0d",
                             k, data, last_drop[k], model.drop_high[k]));
            last_drop[k] = int'(data);
            reg_read(ADDR_STATUS, data);
            if (data !== 32'h1)
              fail($sformatf("STATUS 0x%08h under traffic", data));
          end
        endcase
      end
      drain("configuration under load");
      if (board.buckets_with_choice == 0)
        fail("no bucket met a configuration change");
      check_counters("configuration");

      // LOCKED CLOCKS
      // With reg_clk at an even multiple of clk and one phase, the register
      // side samples the main side's handshake at the same point of every
      // cycle. The snapshot must still be renewed within 16 reg_clk cycles, so
      // the counters follow the traffic sent after the lock.
      reg_locked = 1;
      repeat (4)
        @(posedge reg_clk);
      for (int i = 0; i < 60; i++)
        emit(i % 4 == 0 ? overflow_bucket() : random_bucket());
      drain("locked clocks");
      check_counters("locked clocks");
      reg_expect(ADDR_STATUS, 32'h1, "STATUS with locked clocks");
      reg_locked = 0;
      repeat (4)
        @(posedge reg_clk);
    endtask

    task automatic test_resets();
      start_block(0);
      link_rate = 90;
      ready_rate = 85;
      empty_marker_percent = 80;
      feed_left = 1000000;
      repeat (300)
        @(posedge clk);

      // main reset alone at random points
      for (int i = 0; i < 6; i++) begin
        repeat (uniform(100, 600))
          @(posedge clk);
        main_reset(RESET_REG_CYCLES * REG_PERIOD);
      end

      // main reset swept over an image transfer after a write
      for (int i = 0; i < 14; i++) begin
        repeat (uniform(100, 300))
          @(posedge clk);
        fork
          begin
            @(posedge reg_ack);
            #(i * 31.7 + 0.3);
            main_reset(RESET_REG_CYCLES * REG_PERIOD);
          end
        join_none
        reg_write_word(ADDR_FRAC, (i % 2) ? FRAC_RESET : 32'hD0966A30);
        repeat (30)
          @(posedge reg_clk);
      end

      // main reset swept over the image transfer that follows its own release
      for (int i = 0; i < 12; i++) begin
        repeat (uniform(100, 300))
          @(posedge clk);
        between_edges();
        rst_n = 0;
        main_domain_cleared();
        #(RESET_REG_CYCLES * REG_PERIOD);
        rst_n = 1;
        #(i * 41.3);
        main_reset(RESET_REG_CYCLES * REG_PERIOD);
      end

      // register reset swept over an image transfer, with traffic running
      for (int i = 0; i < 40; i++) begin
        repeat (uniform(60, 200))
          @(posedge clk);
        register_reset_done = 0;
        fork
          begin
            @(posedge reg_ack);
            #(i * 12.1 + 0.3);
            register_reset(RESET_REG_CYCLES * REG_PERIOD, 0, 0);
          end
        join_none
        write_image((i % 2) ? '{frac: 32'hD0966A30, win: 24'h060303} : '{frac: 32'hC89E6236, win: 24'h040505});
        while (!register_reset_done)
          @(posedge reg_clk);
        reg_expect(ADDR_FRAC, shadow_frac, "FRAC after reg_rst_n");
        reg_expect(ADDR_WIN, {8'd0, shadow_win}, "WIN after reg_rst_n");
        reg_expect(ADDR_CTRL, 0, "CTRL after reg_rst_n");
      end

      // an access held over a register reset
      for (int i = 0; i < 4; i++) begin
        repeat (uniform(60, 200))
          @(posedge clk);
        register_reset(RESET_REG_CYCLES * REG_PERIOD, 1, 1);
        repeat (20)
          @(posedge reg_clk);
      end

      // both resets together
      for (int i = 0; i < 4; i++) begin
        repeat (uniform(100, 400))
          @(posedge clk);
        reset_both(RESET_REG_CYCLES * REG_PERIOD);
      end

      feed_left = 0;
      repeat (20)
        @(posedge clk);
      drain("resets");
      check_counters("resets");

      // capture in test mode, then functional mode again
      test_mode_traffic(40);
      for (int i = 0; i < 40; i++)
        emit(random_bucket());
      drain("after test mode");
      check_counters("after test mode");
    endtask

    // Engines take buckets in turn, so runs of four give every engine a full
    // bucket, then one without tracks, then a full one again.
    task automatic test_banks();
      start_block(0);
      for (int pass = 0; pass < 2; pass++) begin
        ready_rate = pass == 0 ? 100 : 60;
        link_rate = pass == 0 ? 100 : 85;
        for (int run = 1; run <= 5; run++) begin
          for (int kind = 0; kind < 5; kind++) begin
            for (int i = 0; i < run; i++)
              emit(straight_bucket(8, 1));
            for (int i = 0; i < run; i++) begin
              bucket b;
              b = straight_bucket(uniform(1, 8), 1);
              case (kind)
                0: b.hits[0].clear();
                1: b.hits[PLANES-1].clear();
                2: b.hits[uniform(1, 4)].clear();
                3: begin
                  b = noise_bucket(3);
                  b.hits[0].clear();
                  b.hits[0].push(make_hit(5, 5, 5, 5));
                end
                default: begin
                  b.hits[0].clear();
                  b.hits[PLANES-1].clear();
                end
              endcase
              emit(b);
            end
            for (int i = 0; i < run; i++)
              emit(straight_bucket(8, 1));
          end
        end
        drain("bucket banks");
      end

      // A bank keeps its hits until its next bucket overwrites them. The same
      // tracks come back with one end-plane hit fewer on every second bucket
      // of an engine, so a slot count one too high meets a stale hit that
      // completes a real track. With eight buckets ahead of it, each series
      // starts two places from the last in every engine's eight bucket info
      // entries.
      ready_rate = 100;
      link_rate = 100;
      for (int series = 0; series < 8; series++) begin
        bucket full;
        int plane;
        plane = series < 4 ? 0 : PLANES - 1;
        for (int i = 0; i < 8; i++)
          emit(straight_bucket(2, 1));
        full = straight_bucket(SLOTS, 0);
        for (int count = SLOTS; count > 0; count--) begin
          for (int i = 0; i < 8; i++) begin
            bucket b;
            b = copy_bucket(full);
            b.hits[plane].clear();
            for (int slot = 0; slot < count; slot++)
              b.hits[plane].push(full.hits[plane].at(slot));
            emit(b);
          end
        end
      end
      drain("stale slots");
      check_counters("banks");
    endtask

    task automatic test_random();
      start_block(0);
      link_rate = uniform(40, 100);
      ready_rate = uniform(30, 100);
      empty_marker_percent = uniform(20, 100);
      gap_percent = uniform(0, 30);
      feed_left = 500;
      while (feed_left > 0) begin
        repeat (uniform(200, 1500))
          @(posedge clk);
        case (uniform(0, 9))
          0: main_reset(RESET_REG_CYCLES * REG_PERIOD + uniform(0, 200));
          1: register_reset(RESET_REG_CYCLES * REG_PERIOD, chance(50), 1);
          2, 3: write_image('{frac: FRAC_RESET + 32'(uniform(0, 3)) * 32'h01010101, win: 24'(uniform(0, 24'hFFFFFF)) | 24'h020202});
          4: begin
            ready_hold = 1;
            repeat (uniform(200, 2000))
              @(posedge clk);
            ready_hold = 0;
          end
          default: ;
        endcase
      end
      drain("random");
      check_counters("random");
    endtask

  endclass

  // BACKGROUND TRAFFIC
  bench run = new();

  always @(posedge clk)
    if (feed_left > 0 && run.longest_stream() <= 120) begin
      run.emit(run.fed_bucket());
      feed_left--;
    end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 1;
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run.test_workload();
      "full": run.test_full();
      "bist": run.test_bist();
      "dup": run.test_dup();
      "edges": run.test_edges();
      "stall": run.test_stall();
      "config": run.test_config();
      "resets": run.test_resets();
      "banks": run.test_banks();
      "random": run.test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    run.finish_run();
  end

  // whole-run limit, far above any run's length
  initial begin
    #(5ms);
    fail("watchdog: run did not finish in 5 ms");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end
endmodule
