// Bucket sorter: files link hits by coarse time into the bins and closes buckets in order.
module bucket_sorter #(
  parameter SLOTS = 6
) (
  input  wire         clk,
  input  wire         rst_n,

  // WORDS OF THE SIX LINKS
  input  wire [191:0] word_data,
  input  wire [5:0]   word_valid,
  output wire [5:0]   word_take,

  // BIN WRITES
  output wire [5:0]   bin_write,
  output wire [47:0]  bin_write_addr,
  output wire [191:0] bin_write_data,

  // CLOSED BUCKETS
  output wire         close_valid,
  output wire [15:0]  close_time,
  input  wire [4:0]   count_slot,
  output wire [23:0]  count_data,
  input  wire [31:0]  free_mask,

  // ERROR COUNTERS
  output wire [95:0]  drop_count,
  output wire [95:0]  overflow_count,
  output wire [95:0]  linkerr_count
);

  // MODULO 2^16 ORDER
  // The compares are written as a lookahead tree over the bits, because a
  // 16-bit subtract maps to a ripple chain that fills most of the period.
  function lower15;
    input [14:0] a;
    input [14:0] b;
    reg   [15:0] less;
    reg   [15:0] same;
    integer      step;
    integer      i;
    begin
      less = {1'b0, ~a & b};
      same = {1'b1, ~(a ^ b)};
      for (step = 1; step < 16; step = step * 2) begin
        for (i = 2 * step - 1; i < 16; i = i + 2 * step) begin
          less[i] = less[i] | (same[i] & less[i - step]);
          same[i] = same[i] & same[i - step];
        end
      end
      lower15 = less[15];
    end
  endfunction

  // a - b is negative
  function precedes;
    input [15:0] a;
    input [15:0] b;
    begin
      precedes = a[15] ^ b[15] ^ lower15(a[14:0], b[14:0]);
    end
  endfunction

  function later;
    input [15:0] a;
    input [15:0] b;
    begin
      later = (a != b) & ~precedes(a, b);
    end
  endfunction

  // 0 <= a - b < 32, given b_next = b[15:5] + 1
  function near;
    input [15:0] a;
    input [15:0] b;
    input [10:0] b_next;
    reg          borrow;
    begin
      borrow = lower15({10'd0, a[4:0]}, {10'd0, b[4:0]});
      near = borrow ? (a[15:5] == b_next) : (a[15:5] == b[15:5]);
    end
  endfunction

  // a + 1 with the carries from a lookahead tree
  function [15:0] step_time;
    input [15:0] a;
    reg   [15:0] ones;
    integer      step;
    integer      i;
    begin
      ones = a;
      for (step = 1; step < 16; step = step * 2) begin
        for (i = 15; i >= step; i = i - 1) begin
          ones[i] = ones[i] & ones[i - step];
        end
      end
      step_time = a ^ {ones[14:0], 1'b1};
    end
  endfunction

  function [15:0] earlier;
    input [15:0] a;
    input [15:0] b;
    begin
      earlier = later(a, b) ? b : a;
    end
  endfunction

  // RING STATE
  reg  [15:0] base;
  reg         base_set;
  reg  [2:0]  fold_step;
  reg  [15:0] close_pointer;
  reg  [15:0] base_delay;
  reg  [10:0] base_high_next;      // base_delay[15:5] + 1
  reg  [31:0] occupied;
  reg  [31:0] pending;

  wire [5:0]  first_seen;
  wire [5:0]  ahead;
  wire [5:0]  behind_any;
  wire [95:0] last_all;

  // LINKS
  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : link
      wire [31:0] word = word_data[32*k +: 32];
      wire        marker = word[31];

      reg         first;           // first marker seen since reset
      reg         drop;
      reg  [15:0] last;            // bucket of the link's last good marker
      reg  [3:0]  fill;            // hits of this plane in bucket last
      reg         window;          // last lies in the ring
      reg         behind;          // last lies behind the base
      reg  [127:0] slot_count;     // 4 bits a ring slot
      reg  [15:0] drops;
      reg  [15:0] overflows;
      reg  [15:0] errors;

      wire        marker_behind = precedes(word[15:0], base);
      wire        marker_later = later(word[15:0], last);
      wire        good = ~first | (marker_later & (~base_set | ~marker_behind));

      // Markers and dropped hits never wait. A hit to be filed waits for the
      // base and for its bucket to enter the ring.
      wire take = word_valid[k] & (marker | drop | (base_set & (behind | window)));
      wire take_hit = take & ~marker;
      wire marker_good = take & marker & good;
      wire marker_bad = take & marker & ~good;
      wire hit_drop = take_hit & (drop | behind);
      wire full = fill >= SLOTS;
      wire hit_overflow = take_hit & ~drop & ~behind & full;
      wire hit_write = take_hit & ~drop & ~behind & ~full;

      // The window flag is two cycles late against the base, which only
      // moves forward, so a stale flag can stall a hit but never misfile it.
      wire        window_marker = near(word[15:0], base_delay, base_high_next);
      wire        window_last = near(last, base_delay, base_high_next);

      // Counter events are registered ahead of the adders
      reg         drop_event;
      reg         overflow_event;
      reg         error_event;

      assign word_take[k] = take;
      assign first_seen[k] = first;
      assign ahead[k] = later(last, close_pointer);
      assign behind_any[k] = behind;
      assign last_all[16*k +: 16] = last;

      assign bin_write[k] = hit_write;
      assign bin_write_addr[8*k +: 8] = {last[4:0], fill[2:0]};
      assign bin_write_data[32*k +: 32] = word;
      assign count_data[4*k +: 4] = slot_count[4*count_slot +: 4];

      assign drop_count[16*k +: 16] = drops;
      assign overflow_count[16*k +: 16] = overflows;
      assign linkerr_count[16*k +: 16] = errors;

      // LAST MARKER
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          first <= 1'b0;
          drop <= 1'b1;
          last <= 16'd0;
          fill <= 4'd0;
        end else if (marker_good) begin
          first <= 1'b1;
          drop <= 1'b0;
          last <= word[15:0];
          fill <= 4'd0;
        end else if (marker_bad) begin
          drop <= 1'b1;
        end else if (hit_write) begin
          fill <= fill + 4'd1;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          window <= 1'b0;
          behind <= 1'b0;
        end else begin
          window <= marker_good ? window_marker : window_last;
          behind <= marker_good ? marker_behind : precedes(last, base);
        end
      end

      // HIT COUNTS
      integer slot;
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_count <= 128'd0;
        end else begin
          for (slot = 0; slot < 32; slot = slot + 1) begin
            if (free_mask[slot]) begin
              slot_count[4*slot +: 4] <= 4'd0;
            end else if (hit_write & (last[4:0] == slot[4:0])) begin
              slot_count[4*slot +: 4] <= fill + 4'd1;
            end
          end
        end
      end

      // ERROR COUNTERS
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          drop_event <= 1'b0;
          overflow_event <= 1'b0;
          error_event <= 1'b0;
        end else begin
          drop_event <= hit_drop;
          overflow_event <= hit_overflow;
          error_event <= marker_bad;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          drops <= 16'd0;
          overflows <= 16'd0;
          errors <= 16'd0;
        end else begin
          if (drop_event & ~&drops) begin
            drops <= drops + 16'd1;
          end
          if (overflow_event & ~&overflows) begin
            overflows <= overflows + 16'd1;
          end
          if (error_event & ~&errors) begin
            errors <= errors + 16'd1;
          end
        end
      end

      // A bucket from its close to its free is being read by a transfer.
      always @(posedge clk) begin
        if (rst_n) begin
          assert (!(hit_write & pending[last[4:0]]));
        end
      end
    end
  endgenerate

  // SLOT DECODE OF THE WRITES
  reg [31:0] write_slots;
  integer plane;
  always @(*) begin
    write_slots = 32'd0;
    for (plane = 0; plane < 6; plane = plane + 1) begin
      if (bin_write[plane]) begin
        write_slots = write_slots | (32'd1 << bin_write_addr[8*plane+3 +: 5]);
      end
    end
  end

  // EARLIEST LAST MARKER
  // A three-stage tree, so the estimate lags; markers only move forward,
  // so it never passes the true earliest marker.
  reg [15:0] earliest_01;
  reg [15:0] earliest_23;
  reg [15:0] earliest_45;
  reg [15:0] earliest_0123;
  reg [15:0] earliest_45_delay;
  reg [15:0] estimate;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      earliest_01 <= 16'd0;
      earliest_23 <= 16'd0;
      earliest_45 <= 16'd0;
      earliest_0123 <= 16'd0;
      earliest_45_delay <= 16'd0;
      estimate <= 16'd0;
    end else begin
      earliest_01 <= earlier(last_all[15:0], last_all[31:16]);
      earliest_23 <= earlier(last_all[47:32], last_all[63:48]);
      earliest_45 <= earlier(last_all[79:64], last_all[95:80]);
      earliest_0123 <= earlier(earliest_01, earliest_23);
      earliest_45_delay <= earliest_45;
      estimate <= earlier(earliest_0123, earliest_45_delay);
    end
  end

  // CLOSING
  reg  [5:0]  ring_count;          // buckets from the base to the close pointer
  reg         jump_ready;
  reg  [15:0] jump_target;

  wire        room = ~ring_count[5];
  reg         estimate_near;
  reg  [15:0] estimate_delay;
  wire [31:0] estimate_slot = estimate_near ? (32'd1 << estimate_delay[4:0]) : 32'd0;

  // With nothing closed awaiting its free and nothing filed before the
  // earliest marker, the ring moves straight to that marker instead of
  // stepping through the skipped coarse times one a cycle. The test is
  // registered; a close in between moves the pointer by one at most and
  // files nothing, and later writes only go to buckets after the target.
  wire        jump_test = ~|behind_any & later(estimate_delay, close_pointer) & ~|(occupied & ~estimate_slot);
  wire        jump = base_set & jump_ready & ~|pending;
  wire        close_fire = base_set & (&ahead) & room & ~jump;
  wire        base_follow = ~|pending;
  wire        base_step = ~pending[base[4:0]] & (ring_count != 6'd0);

  assign close_valid = close_fire & occupied[close_pointer[4:0]];
  assign close_time = close_pointer;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_delay <= 16'd0;
      base_high_next <= 11'd1;
      estimate_near <= 1'b0;
      estimate_delay <= 16'd0;
      jump_ready <= 1'b0;
      jump_target <= 16'd0;
    end else begin
      base_delay <= base;
      base_high_next <= base[15:5] + 11'd1;
      estimate_near <= near(estimate, base_delay, base_high_next);
      estimate_delay <= estimate;
      jump_ready <= base_set & jump_test & ~jump;
      jump_target <= estimate_delay;
    end
  end

  // SLOT STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= 32'd0;
      pending <= 32'd0;
    end else begin
      occupied <= (occupied | write_slots) & ~free_mask;
      pending <= (pending | (close_valid ? (32'd1 << close_pointer[4:0]) : 32'd0)) & ~free_mask;
    end
  end

  // BASE AND CLOSE POINTER
  reg  [15:0] fold_value;
  always @(*) begin
    case (fold_step)
      3'd1: fold_value = last_all[31:16];
      3'd2: fold_value = last_all[47:32];
      3'd3: fold_value = last_all[63:48];
      3'd4: fold_value = last_all[79:64];
      default: fold_value = last_all[95:80];
    endcase
  end


  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= 16'd0;
      base_set <= 1'b0;
      fold_step <= 3'd0;
      close_pointer <= 16'd0;
    end else if (!base_set) begin
      // Base from the links' first markers, folded one link a cycle
      if (fold_step == 3'd0) begin
        if (&first_seen) begin
          base <= last_all[15:0];
          fold_step <= 3'd1;
        end
      end else if (fold_step != 3'd7) begin
        // Steps 6 and 7 only wait for the delayed copy of the base
        if ((fold_step != 3'd6) & precedes(fold_value, base)) begin
          base <= fold_value;
        end
        fold_step <= fold_step + 3'd1;
      end else begin
        base_set <= 1'b1;
        close_pointer <= base;
      end
    end else if (jump) begin
      base <= jump_target;
      close_pointer <= jump_target;
    end else begin
      if (close_fire) begin
        close_pointer <= step_time(close_pointer);
      end
      if (base_follow) begin
        base <= close_pointer;
      end else if (base_step) begin
        base <= step_time(base);
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count <= 6'd0;
    end else if (!base_set | jump) begin
      ring_count <= 6'd0;
    end else if (base_follow) begin
      ring_count <= {5'd0, close_fire};
    end else if (close_fire & ~base_step) begin
      ring_count <= ring_count + 6'd1;
    end else if (~close_fire & base_step) begin
      ring_count <= ring_count - 6'd1;
    end
  end

endmodule
