// Dispatcher: sends closed buckets to the engines, one transfer lane per engine bus.
module dispatcher (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         enable,          // image valid and not in BIST mode

  // CLOSED BUCKETS
  input  wire         close_valid,
  input  wire [15:0]  close_time,      // close pointer of the sorter
  output wire [4:0]   count_slot,
  input  wire [23:0]  count_data,
  output wire [31:0]  free_mask,

  // BIN READS
  output wire [5:0]   bin_read,
  output wire [47:0]  bin_read_addr,
  input  wire [191:0] bin_read_data,

  // BUCKET BUSES
  output wire [127:0] bkt_data,
  output wire [3:0]   bkt_valid,
  output wire [3:0]   bkt_first,
  input  wire [3:0]   bkt_credit,

  // DISPATCH ORDER
  output wire         order_push,
  output wire [1:0]   order_engine,
  input  wire         order_full
);

  // One-hot pick of the first request after the pointer, in ring order
  // It is written as one flat term per pointer value, because a search over
  // the candidates in turn maps to a long chain.
  function [3:0] round_robin;
    input [3:0] request;
    input [1:0] pointer;
    reg         clear;
    integer     last;
    integer     step;
    begin
      round_robin = 4'd0;
      for (last = 0; last < 4; last = last + 1) begin
        clear = pointer == last[1:0];
        for (step = 1; step <= 4; step = step + 1) begin
          round_robin[(last + step) % 4] = round_robin[(last + step) % 4] | (clear & request[(last + step) % 4]);
          clear = clear & ~request[(last + step) % 4];
        end
      end
    end
  endfunction

  // Lowest set bit of a plane mask
  function [5:0] lowest;
    input [5:0] mask;
    integer     i;
    begin
      for (i = 0; i < 6; i = i + 1) begin
        lowest[i] = mask[i] & ~|(mask & ((6'd1 << i) - 6'd1));
      end
    end
  endfunction

  function [1:0] encode;
    input [3:0] onehot;
    begin
      encode = {onehot[3] | onehot[2], onehot[3] | onehot[1]};
    end
  endfunction

  // Hits of the plane at a bus position, from counts held in bus order
  function [3:0] plane_count;
    input [23:0] count;
    input [5:0]  position;
    integer      i;
    begin
      plane_count = 4'd0;
      for (i = 0; i < 6; i = i + 1) begin
        plane_count = plane_count | ({4{position[i]}} & count[4*i +: 4]);
      end
    end
  endfunction

  // Bin memory of the plane at a bus position, bus order 0 5 1 2 3 4
  function [5:0] bin_of;
    input [5:0] position;
    begin
      bin_of = {position[1], position[5], position[4], position[3], position[2], position[0]};
    end
  endfunction

  // BUCKET QUEUE
  // Closed buckets lie in the ring in coarse-time order, so the queue is a
  // flag per ring slot and a head that steps over the slots without one.
  reg  [31:0] queued;
  reg  [15:0] head;
  reg  [1:0]  last_engine;
  reg         enabled;              // enable, registered away from the bist_mode pin

  wire [3:0]  lane_busy;
  wire [3:0]  lane_ready;
  wire [5:0]  empty_plane;

  genvar k;
  genvar p;
  generate
    for (p = 0; p < 6; p = p + 1) begin : empty_decode
      assign empty_plane[p] = count_data[4*p +: 4] == 4'd0;
    end
  endgenerate

  // LAUNCH STAGE
  // A start is registered here and loads its lane one cycle later, so the
  // lane, its header and the order push all start from flops. Starts are
  // never back to back, because order_full does not yet count the push of
  // the previous start.
  reg         launch_valid;
  reg  [3:0]  launch_lane;
  reg  [3:0]  load_lane;            // copy of launch_lane for the wide lane loads
  reg  [15:0] launch_time;
  reg  [5:0]  launch_empty;
  reg  [23:0] launch_count;         // bus order
  reg  [5:0]  launch_first;         // first plane to read, bus order
  reg  [5:0]  launch_rest;          // planes after it

  wire [31:0] head_mask = 32'd1 << head[4:0];
  wire        head_queued = |(queued & head_mask);
  wire        others_queued = |(queued & ~head_mask);
  wire [3:0]  engine_pick = round_robin(lane_ready, last_engine);
  wire        start = enabled & head_queued & ~order_full & ~launch_valid & |lane_ready;
  wire [31:0] push_mask = close_valid ? (32'd1 << close_time[4:0]) : 32'd0;
  wire        head_stays = head_queued & ~start;
  wire        queue_drains = ~others_queued & ~head_stays;

  wire [5:0]  nonempty = ~empty_plane;
  wire [5:0]  bus_planes = {nonempty[4], nonempty[3], nonempty[2], nonempty[1], nonempty[5], nonempty[0]};
  wire [5:0]  bus_first = lowest(bus_planes);
  wire [23:0] bus_count = {count_data[19:4], count_data[23:20], count_data[3:0]};

  assign count_slot = head[4:0];
  assign order_push = launch_valid;
  assign order_engine = encode(launch_lane);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 32'd0;
      head <= 16'd0;
    end else begin
      queued <= (queued & ~(start ? head_mask : 32'd0)) | push_mask;
      // An empty queue keeps its head on the close pointer, so a bucket
      // that closes is at the head in the next cycle without waiting for
      // the late close_valid.
      if (queue_drains) begin
        head <= close_time;
      end else if (~head_stays) begin
        head <= head + 16'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      launch_valid <= 1'b0;
      launch_lane <= 4'd0;
      load_lane <= 4'd0;
      launch_time <= 16'd0;
      launch_empty <= 6'd0;
      launch_count <= 24'd0;
      launch_first <= 6'd0;
      launch_rest <= 6'd0;
    end else begin
      enabled <= enable;
      launch_valid <= start;
      launch_lane <= start ? engine_pick : 4'd0;
      load_lane <= start ? engine_pick : 4'd0;
      launch_time <= head;
      launch_empty <= empty_plane;
      launch_count <= bus_count;
      launch_first <= bus_first;
      launch_rest <= bus_planes & ~bus_first;
    end
  end

  // ENGINE CHOICE AND CREDITS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_engine <= 2'd3;
    end else if (start) begin
      last_engine <= encode(engine_pick);
    end
  end

  generate
    for (k = 0; k < 4; k = k + 1) begin : credits
      reg [2:0] credit;

      assign lane_ready[k] = ~lane_busy[k] & (credit != 3'd0);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          credit <= 3'd5;
        end else if (launch_lane[k] & ~bkt_credit[k]) begin
          credit <= credit - 3'd1;
        end else if (~launch_lane[k] & bkt_credit[k]) begin
          credit <= credit + 3'd1;
        end
      end
    end
  endgenerate

  // LANES
  // Bin grants are registered. Each lane asks for the bin that it will read
  // in the next cycle, taken from its next state, so a lone lane still reads
  // every cycle and moves to its next plane without a gap.
  wire [23:0] request;              // lane k asks bin p at bit 6k+p
  wire [23:0] grant;
  wire [127:0] lane_free;
  wire [31:0] lane_address;         // 8 bits a lane
  wire [31:0] header = {10'd0, launch_empty, launch_time};

  generate
    for (k = 0; k < 4; k = k + 1) begin : lane
      reg  [5:0]  position;         // plane being read, bus order, zero when idle
      reg  [5:0]  next_position;    // plane after it
      reg  [5:0]  rest;             // planes after it, next_position included
      reg  [4:0]  slot;
      reg  [23:0] count;            // hits a plane, bus order
      reg  [2:0]  index;
      reg  [2:0]  left;             // hits of the plane after this one
      reg         last_plane;       // this hit is the last of its plane
      reg         granted;

      // Read pipeline: address register, macro, read data register
      reg         stage1_valid;
      reg  [5:0]  stage1_plane;
      reg         stage1_last_plane;
      reg         stage1_last_bucket;
      reg         stage2_valid;
      reg  [5:0]  stage2_plane;
      reg         stage2_last_plane;
      reg         stage2_last_bucket;
      reg         stage3_valid;
      reg  [5:0]  stage3_plane;
      reg         stage3_last_plane;

      reg  [31:0] out_data;
      reg         out_valid;
      reg         out_first;

      wire [3:0]  first_count = plane_count(launch_count, launch_first);
      wire [3:0]  next_count = plane_count(count, next_position);
      wire        last_bucket = last_plane & ~|rest;
      wire        move = granted & last_plane;
      wire [5:0]  after = rest & ~next_position;
      wire [5:0]  position_next = ({6{launch_lane[k]}} & launch_first)
                                | (move ? next_position : position);

      wire [31:0] selected = ({32{stage3_plane[0]}} & bin_read_data[31:0])
                           | ({32{stage3_plane[1]}} & bin_read_data[63:32])
                           | ({32{stage3_plane[2]}} & bin_read_data[95:64])
                           | ({32{stage3_plane[3]}} & bin_read_data[127:96])
                           | ({32{stage3_plane[4]}} & bin_read_data[159:128])
                           | ({32{stage3_plane[5]}} & bin_read_data[191:160]);

      assign lane_busy[k] = launch_lane[k] | (|position) | stage1_valid | stage2_valid | stage3_valid;
      assign request[6*k +: 6] = bin_of(position_next);
      assign lane_address[8*k +: 8] = {slot, index};

      // The bucket is freed in the cycle after the macro has taken its last address.
      assign lane_free[32*k +: 32] = (stage2_valid & stage2_last_bucket) ? (32'd1 << slot) : 32'd0;

      assign bkt_data[32*k +: 32] = out_data;
      assign bkt_valid[k] = out_valid;
      assign bkt_first[k] = out_first;

      // TRANSFER STATE
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          position <= 6'd0;
          next_position <= 6'd0;
          rest <= 6'd0;
          slot <= 5'd0;
          count <= 24'd0;
          index <= 3'd0;
          left <= 3'd0;
          last_plane <= 1'b0;
          granted <= 1'b0;
        end else begin
          position <= position_next;
          granted <= |grant[6*k +: 6];
          if (load_lane[k]) begin
            next_position <= lowest(launch_rest);
            rest <= launch_rest;
            slot <= launch_time[4:0];
            count <= launch_count;
            index <= 3'd0;
            left <= first_count[2:0] - 3'd1;
            last_plane <= first_count == 4'd1;
          end else if (move) begin
            next_position <= lowest(after);
            rest <= after;
            index <= 3'd0;
            left <= next_count[2:0] - 3'd1;
            last_plane <= next_count == 4'd1;
          end else if (granted) begin
            index <= index + 3'd1;
            left <= left - 3'd1;
            last_plane <= left == 3'd1;
          end
        end
      end

      // READ PIPELINE
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage1_valid <= 1'b0;
          stage1_plane <= 6'd0;
          stage1_last_plane <= 1'b0;
          stage1_last_bucket <= 1'b0;
          stage2_valid <= 1'b0;
          stage2_plane <= 6'd0;
          stage2_last_plane <= 1'b0;
          stage2_last_bucket <= 1'b0;
          stage3_valid <= 1'b0;
          stage3_plane <= 6'd0;
          stage3_last_plane <= 1'b0;
        end else begin
          stage1_valid <= granted;
          stage1_plane <= bin_of(position);
          stage1_last_plane <= last_plane;
          stage1_last_bucket <= last_bucket;
          stage2_valid <= stage1_valid;
          stage2_plane <= stage1_plane;
          stage2_last_plane <= stage1_last_plane;
          stage2_last_bucket <= stage1_last_bucket;
          stage3_valid <= stage2_valid;
          stage3_plane <= stage2_plane;
          stage3_last_plane <= stage2_last_plane;
        end
      end

      // BUS REGISTER
      // The header goes out as the lane loads, ahead of the reads, because a
      // lane is launched only with its read pipeline empty.
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          out_data <= 32'd0;
          out_valid <= 1'b0;
          out_first <= 1'b0;
        end else if (load_lane[k]) begin
          out_data <= header;
          out_valid <= 1'b1;
          out_first <= 1'b1;
        end else begin
          out_valid <= stage3_valid;
          out_first <= 1'b0;
          if (stage3_valid) begin
            out_data <= {stage3_last_plane, selected[30:0]};
          end
        end
      end
    end
  endgenerate

  assign free_mask = lane_free[31:0] | lane_free[63:32] | lane_free[95:64] | lane_free[127:96];

  // BIN ARBITERS
  // The owner register holds the lane whose address the bin reads this cycle.
  generate
    for (p = 0; p < 6; p = p + 1) begin : arbiter
      reg  [1:0] pointer;
      reg  [3:0] owner;
      wire [3:0] asking = {request[18 + p], request[12 + p], request[6 + p], request[p]};
      wire [3:0] winner = round_robin(asking, pointer);

      assign grant[p] = winner[0];
      assign grant[6 + p] = winner[1];
      assign grant[12 + p] = winner[2];
      assign grant[18 + p] = winner[3];
      assign bin_read[p] = |owner;
      assign bin_read_addr[8*p +: 8] = ({8{owner[0]}} & lane_address[7:0])
                                     | ({8{owner[1]}} & lane_address[15:8])
                                     | ({8{owner[2]}} & lane_address[23:16])
                                     | ({8{owner[3]}} & lane_address[31:24]);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pointer <= 2'd3;
          owner <= 4'd0;
        end else begin
          owner <= winner;
          if (|asking) begin
            pointer <= encode(winner);
          end
        end
      end
    end
  endgenerate

endmodule
