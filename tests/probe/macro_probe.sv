`timescale 1ns/1ps

package macro_probe_state;

  localparam int BIN_TO_QUEUE_LIMIT = 5;
  localparam int LOST_AFTER = 64;         // a read older than this is taken as lost

  // Outstanding bin reads, in a fixed table of slots a bin. A read lives
  // at most LOST_AFTER cycles, and a bin starts at most one read a cycle.
  localparam int READ_SLOTS = LOST_AFTER + 8;
  longint read_cycle [6][READ_SLOTS];
  logic [31:0] read_data [6][READ_SLOTS];
  bit read_live [6][READ_SLOTS];
  bit read_late [6][READ_SLOTS];
  longint reset_cycle = -1;               // last cycle in which an engine's reset was seen
  int worst_latency = -1;
  longint matched = 0;
  longint march_operations = 0;
  int errors = 0;

  // header flag of the word at each engine's pins, two cycles deep
  bit pin_header [4][2];
  longint pin_cycle [4][2];

  // the first failures say all there is to say
  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("PROBE FAIL at %0t: %s", $realtime, message);
      $error("%s", message);
    end
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() > text.len())
      return 0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // digit after the first occurrence of a word, or -1
  function automatic int number_after(string text, string word);
    for (int i = 0; i + word.len() < text.len(); i++)
      if (text.substr(i, i + word.len() - 1) == word) begin
        byte digit;
        digit = text[i + word.len()];
        if (digit >= "0" && digit <= "9")
          return digit - "0";
      end
    return -1;
  endfunction

  function automatic void clear_reads(longint cycle);
    reset_cycle = cycle;
    for (int p = 0; p < 6; p++)
      for (int i = 0; i < READ_SLOTS; i++)
        read_live[p][i] = 0;
  endfunction

  // A read is entered once its data has left the macro, one cycle after it
  // was sampled, unless a reset has come in between.
  function automatic void bin_read(int bin, longint cycle, logic [31:0] data);
    int slot;
    if (reset_cycle >= cycle)
      return;
    slot = int'(cycle % READ_SLOTS);
    if (read_live[bin][slot])
      fail($sformatf("bin %0d: no free slot for the read of cycle %0d", bin, cycle));
    read_cycle[bin][slot] = cycle;
    read_data[bin][slot] = data;
    read_live[bin][slot] = 1;
    read_late[bin][slot] = 0;
  endfunction

  // A queue write of engine e carries the plane in bits 2:0 and the hit in
  // bits 30:4; the oldest outstanding read of that bin with the same hit is
  // the one it came from.
  function automatic void queue_write(int engine, longint cycle, logic [31:0] word);
    int plane;
    int oldest;
    plane = int'(word[2:0]);
    if (word[3] !== 1'b0 || plane > 5) begin
      fail($sformatf("engine %0d queue write 0x%08h has no plane tag", engine, word));
      return;
    end
    oldest = -1;
    for (int i = 0; i < READ_SLOTS; i++) begin
      logic [31:0] data;
      data = read_data[plane][i];
      if (read_live[plane][i] && data[30:4] === word[30:4])
        if (oldest < 0 || read_cycle[plane][i] < read_cycle[plane][oldest])
          oldest = i;
    end
    if (oldest < 0) begin
      fail($sformatf("engine %0d queue write 0x%08h matches no read of bin %0d", engine, word, plane));
    end else begin
      int latency;
      latency = int'(cycle - read_cycle[plane][oldest]);
      if (latency > worst_latency)
        worst_latency = latency;
      matched++;
      if (latency > BIN_TO_QUEUE_LIMIT && !read_late[plane][oldest])
        fail($sformatf("bin-to-queue latency over %0d cycles: bin %0d word 0x%08h written into engine %0d's queue %0d cycles after its read",
                       BIN_TO_QUEUE_LIMIT, plane, read_data[plane][oldest], engine, latency));
      read_live[plane][oldest] = 0;
    end
  endfunction

  function automatic void age_reads(int bin, longint cycle);
    for (int i = 0; i < READ_SLOTS; i++) begin
      longint age;
      if (!read_live[bin][i])
        continue;
      age = cycle - read_cycle[bin][i];
      if (age > BIN_TO_QUEUE_LIMIT && !read_late[bin][i]) begin
        read_late[bin][i] = 1;
        fail($sformatf("bin-to-queue latency over %0d cycles: bin %0d word 0x%08h not written into a queue %0d cycles after its read",
                       BIN_TO_QUEUE_LIMIT, bin, read_data[bin][i], BIN_TO_QUEUE_LIMIT));
      end
      if (age > LOST_AFTER) begin
        fail($sformatf("bin %0d word 0x%08h never reached a queue", bin, read_data[bin][i]));
        read_live[bin][i] = 0;
      end
    end
  endfunction

endpackage

// MARCH PATTERN
// March C- gives every address of a port five writes and five reads, with
// data 0, 1, 0, 1, 0 in each, and one operation a cycle.
module march_port #(
  parameter int WIDTH = 32
) (
  input wire             clk,
  input wire             bist_en,
  input wire             men,
  input wire             wen,
  input wire             ren,
  input wire [7:0]       addr,
  input wire [WIDTH-1:0] din,
  input wire [WIDTH-1:0] dout
);

  import macro_probe_state::*;

  string macro;
  int writes [256];
  int reads [256];
  bit started = 0;
  bit read_pending = 0;
  int read_expect;
  int read_addr;

  initial begin
    macro = $sformatf("%m");
    foreach (writes[a]) begin
      writes[a] = 0;
      reads[a] = 0;
    end
  end

  function automatic bit complete();
    foreach (writes[a])
      if (writes[a] != 5 || reads[a] != 5)
        return 0;
    return 1;
  endfunction

  function automatic void restart();
    foreach (writes[a]) begin
      writes[a] = 0;
      reads[a] = 0;
    end
  endfunction

  // Pins are read at the falling edge, half a cycle before the macro samples them.
  always @(negedge clk) begin
    if (read_pending) begin
      read_pending = 0;
      if (dout !== {WIDTH{read_expect[0]}})
        fail($sformatf("march: %s read %0d of address %0d gave 0x%0h, expected all %0d",
                       macro, reads[read_addr], read_addr, dout, read_expect));
    end
    if (bist_en === 1'b1 && men === 1'b1) begin
      int a;
      a = int'(addr);
      if (wen === 1'b1 && ren === 1'b1)
        fail($sformatf("march: %s reads and writes address %0d in one cycle", macro, a));
      if (wen === 1'b1) begin
        if (started && complete())
          restart();
        started = 1;
        if (writes[a] >= 5)
          fail($sformatf("march: %s writes address %0d a sixth time", macro, a));
        else if (din !== {WIDTH{writes[a][0]}})
          fail($sformatf("march: %s write %0d of address %0d carries 0x%0h, expected all %0d",
                         macro, writes[a], a, din, writes[a] % 2));
        writes[a]++;
        march_operations++;
      end else if (ren === 1'b1) begin
        if (reads[a] >= 5)
          fail($sformatf("march: %s reads address %0d a sixth time", macro, a));
        read_pending = 1;
        read_expect = reads[a] % 2;
        read_addr = a;
        reads[a]++;
        march_operations++;
      end
    end
  end

  final
    if (started && !complete())
      fail($sformatf("march: %s ended with addresses short of five writes and five reads", macro));

endmodule

// TWO-PORT MACROS
// Bins read on port B, bucket queues write on port A; the FIFO halves only
// take the march check.
module macro_probe_2p (
  input wire        A_CLK,
  input wire        A_MEN,
  input wire        A_WEN,
  input wire [31:0] A_DIN,
  input wire [31:0] A_DOUT,
  input wire        A_BIST_EN,
  input wire        A_BIST_MEN,
  input wire        A_BIST_WEN,
  input wire        A_BIST_REN,
  input wire [7:0]  A_BIST_ADDR,
  input wire [31:0] A_BIST_DIN,
  input wire        B_MEN,
  input wire        B_REN,
  input wire [31:0] B_DOUT,
  input wire        B_BIST_EN,
  input wire        B_BIST_MEN,
  input wire        B_BIST_WEN,
  input wire        B_BIST_REN,
  input wire [7:0]  B_BIST_ADDR,
  input wire [31:0] B_BIST_DIN
);

  import macro_probe_state::*;

  string path;
  int bin = -1;
  int engine = -1;
  longint cycle = 0;
  bit read_pending = 0;

  initial begin
    path = $sformatf("%m");
    engine = number_after(path, "engine");
    if (contains(path, "bucket_queue")) begin
      if (engine < 0)
        fail($sformatf("no engine number in %s", path));
    end else begin
      engine = -1;
      bin = number_after(path, "bin");
    end
  end

  march_port #(.WIDTH(32)) march_a (
    .clk     (A_CLK),
    .bist_en (A_BIST_EN),
    .men     (A_BIST_MEN),
    .wen     (A_BIST_WEN),
    .ren     (A_BIST_REN),
    .addr    (A_BIST_ADDR),
    .din     (A_BIST_DIN),
    .dout    (A_DOUT)
  );

  march_port #(.WIDTH(32)) march_b (
    .clk     (A_CLK),
    .bist_en (B_BIST_EN),
    .men     (B_BIST_MEN),
    .wen     (B_BIST_WEN),
    .ren     (B_BIST_REN),
    .addr    (B_BIST_ADDR),
    .din     (B_BIST_DIN),
    .dout    (B_DOUT)
  );

  // BIN READS AND QUEUE WRITES
  // A cycle is counted at each falling edge, and an access seen there is the
  // one the macro samples at the next rising edge.
  always @(negedge A_CLK) begin
    cycle++;
    if (bin >= 0) begin
      if (read_pending)
        bin_read(bin, cycle - 1, B_DOUT);
      read_pending = B_BIST_EN !== 1'b1 && B_MEN === 1'b1 && B_REN === 1'b1;
      age_reads(bin, cycle);
    end
    if (engine >= 0 && A_BIST_EN !== 1'b1 && A_MEN === 1'b1 && A_WEN === 1'b1) begin
      int slot;
      slot = int'((cycle - 1) % 2);
      if (pin_cycle[engine][slot] != cycle - 1)
        fail($sformatf("engine %0d pins not seen in the cycle before a queue write", engine));
      else if (!pin_header[engine][slot])
        queue_write(engine, cycle, A_DIN);
    end
  end

  final
    if (bin == 0) begin
      $display("FIGURE bin_to_queue_cycles %0d", worst_latency);
      $display("PROBE %0d bin reads matched to queue writes, %0d march operations checked, %0d probe failures",
               matched, march_operations, errors);
      if (matched == 0)
        fail("no bin read reached a queue");
    end

endmodule

// SINGLE-PORT MACROS
module macro_probe_1p (
  input wire        A_CLK,
  input wire [63:0] A_DOUT,
  input wire        A_BIST_EN,
  input wire        A_BIST_MEN,
  input wire        A_BIST_WEN,
  input wire        A_BIST_REN,
  input wire [7:0]  A_BIST_ADDR,
  input wire [63:0] A_BIST_DIN
);

  march_port #(.WIDTH(64)) march_a (
    .clk     (A_CLK),
    .bist_en (A_BIST_EN),
    .men     (A_BIST_MEN),
    .wen     (A_BIST_WEN),
    .ren     (A_BIST_REN),
    .addr    (A_BIST_ADDR),
    .din     (A_BIST_DIN),
    .dout    (A_DOUT)
  );

endmodule

// ENGINE PINS
// A word at the engine's pins is written into its queue two edges later.
// Reset reaches every unit from the rst_n pin at once, so a read that was in
// flight when an engine's reset fell will never land.
module engine_probe (
  input wire clk,
  input wire rst_n,
  input wire bkt_valid,
  input wire bkt_first
);

  import macro_probe_state::*;

  string path;
  int engine;
  longint cycle = 0;

  initial begin
    path = $sformatf("%m");
    engine = number_after(path, "engine");
    if (engine < 0)
      fail($sformatf("no engine number in %s", path));
  end

  always @(negedge clk) begin
    cycle++;
    if (engine >= 0) begin
      pin_header[engine][cycle % 2] = bkt_valid === 1'b1 && bkt_first === 1'b1;
      pin_cycle[engine][cycle % 2] = cycle;
      if (rst_n !== 1'b1)
        clear_reads(cycle);
    end
  end

endmodule

// BINDINGS
// The monitors sit on the kit's SRAM models and the engine module, which keep
// their pin names in the RTL and in every netlist, so one probe serves both.
bind RM_IHPSG13_2P_256x32_c2_bm_bist macro_probe_2p probe (.*);
bind RM_IHPSG13_1P_256x64_c2_bm_bist macro_probe_1p probe (.*);
bind savu_engine engine_probe probe (.*);
