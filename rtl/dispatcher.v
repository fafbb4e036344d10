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
  function [3:0] round_robin;
    input [3:0] request;
    input [1:0] pointer;
    reg   [1:0] candidate;
    reg         taken;
    integer     i;
    begin
      round_robin = 4'd0;
      taken = 1'b0;
      for (i = 1; i <= 4; i = i + 1) begin
        candidate = pointer + i[1:0];
        if (request[candidate] & ~taken) begin
          round_robin[candidate] = 1'b1;
          taken = 1'b1;
        end
      end
    end
  endfunction

  // Lowest set bit of a plane mask
  function [5:0] lowest;
    input [5:0] mask;
    reg         taken;
    integer     i;
    begin
      lowest = 6'd0;
      taken = 1'b0;
      for (i = 0; i < 6; i = i + 1) begin
        if (mask[i] & ~taken) begin
          lowest[i] = 1'b1;
          taken = 1'b1;
        end
      end
    end
  endfunction

  function [1:0] encode;
    input [3:0] onehot;
    begin
      encode = {onehot[3] | onehot[2], onehot[3] | onehot[1]};
    end
  endfunction

  // BUCKET QUEUE
  // Closed buckets lie in the ring in coarse-time order, so the queue is a
  // flag per ring slot and a head that steps over the slots without one.
  reg  [31:0] queued;
  reg  [15:0] head;
  reg  [1:0]  last_engine;

  wire [3:0]  lane_busy;
  wire [3:0]  lane_ready;
  wire [3:0]  lane_start;
  wire [5:0]  empty_plane;

  genvar k;
  genvar p;
  generate
    for (p = 0; p < 6; p = p + 1) begin : empty_decode
      assign empty_plane[p] = count_data[4*p +: 4] == 4'd0;
    end
  endgenerate

  wire [31:0] head_mask = 32'd1 << head[4:0];
  wire        head_queued = |(queued & head_mask);
  wire        others_queued = |(queued & ~head_mask);
  wire [3:0]  engine_pick = round_robin(lane_ready, last_engine);
  wire        start = enable & head_queued & ~order_full & |lane_ready;
  wire [31:0] push_mask = close_valid ? (32'd1 << close_time[4:0]) : 32'd0;
  wire        head_stays = head_queued & ~start;
  wire        queue_drains = ~others_queued & ~head_stays;
  wire [31:0] header = {10'd0, empty_plane, head};

  assign lane_start = start ? engine_pick : 4'd0;
  assign count_slot = head[4:0];
  assign order_push = start;
  assign order_engine = encode(engine_pick);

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
        end else if (lane_start[k] & ~bkt_credit[k]) begin
          credit <= credit - 3'd1;
        end else if (~lane_start[k] & bkt_credit[k]) begin
          credit <= credit + 3'd1;
        end
      end
    end
  endgenerate

  // LANES
  wire [23:0] request;              // lane k asks bin p at bit 6k+p
  wire [23:0] grant;
  wire [127:0] lane_free;
  wire [31:0] lane_address;         // 8 bits a lane

  generate
    for (k = 0; k < 4; k = k + 1) begin : lane
      reg         active;
      reg  [4:0]  slot;
      reg  [23:0] count;
      reg  [5:0]  remaining;        // planes left, in bus order 0 5 1 2 3 4
      reg  [5:0]  position;         // plane being read, in bus order
      reg  [2:0]  index;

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

      wire [5:0]  after = remaining & ~position;
      wire [5:0]  plane = {position[1], position[5], position[4], position[3], position[2], position[0]};
      wire [3:0]  plane_count = ({4{plane[0]}} & count[3:0])
                              | ({4{plane[1]}} & count[7:4])
                              | ({4{plane[2]}} & count[11:8])
                              | ({4{plane[3]}} & count[15:12])
                              | ({4{plane[4]}} & count[19:16])
                              | ({4{plane[5]}} & count[23:20]);
      wire        last_plane = ({1'b0, index} + 4'd1) == plane_count;
      wire        last_bucket = last_plane & ~|after;
      wire        granted = |grant[6*k +: 6];
      wire [5:0]  nonempty = ~empty_plane;
      wire [5:0]  first_planes = {nonempty[4], nonempty[3], nonempty[2], nonempty[1], nonempty[5], nonempty[0]};

      wire [31:0] selected = ({32{stage3_plane[0]}} & bin_read_data[31:0])
                           | ({32{stage3_plane[1]}} & bin_read_data[63:32])
                           | ({32{stage3_plane[2]}} & bin_read_data[95:64])
                           | ({32{stage3_plane[3]}} & bin_read_data[127:96])
                           | ({32{stage3_plane[4]}} & bin_read_data[159:128])
                           | ({32{stage3_plane[5]}} & bin_read_data[191:160]);

      assign lane_busy[k] = active | stage1_valid | stage2_valid | stage3_valid;
      assign request[6*k +: 6] = active ? plane : 6'd0;
      assign lane_address[8*k +: 8] = {slot, index};

      // The bucket is freed in the cycle after the macro has taken its last address.
      assign lane_free[32*k +: 32] = (stage2_valid & stage2_last_bucket) ? (32'd1 << slot) : 32'd0;

      assign bkt_data[32*k +: 32] = out_data;
      assign bkt_valid[k] = out_valid;
      assign bkt_first[k] = out_first;

      // TRANSFER STATE
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          active <= 1'b0;
          slot <= 5'd0;
          count <= 24'd0;
          remaining <= 6'd0;
          position <= 6'd0;
          index <= 3'd0;
        end else if (lane_start[k]) begin
          active <= 1'b1;
          slot <= head[4:0];
          count <= count_data;
          remaining <= first_planes;
          position <= lowest(first_planes);
          index <= 3'd0;
        end else if (granted) begin
          if (last_plane) begin
            index <= 3'd0;
            remaining <= after;
            position <= lowest(after);
            if (last_bucket) begin
              active <= 1'b0;
            end
          end else begin
            index <= index + 3'd1;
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
          stage1_plane <= plane;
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
      // The header goes out at the start, ahead of the reads, because a lane
      // starts only with its read pipeline empty.
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          out_data <= 32'd0;
          out_valid <= 1'b0;
          out_first <= 1'b0;
        end else if (lane_start[k]) begin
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
  generate
    for (p = 0; p < 6; p = p + 1) begin : arbiter
      reg  [1:0] pointer;
      wire [3:0] asking = {request[18 + p], request[12 + p], request[6 + p], request[p]};
      wire [3:0] winner = round_robin(asking, pointer);

      assign grant[p] = winner[0];
      assign grant[6 + p] = winner[1];
      assign grant[12 + p] = winner[2];
      assign grant[18 + p] = winner[3];
      assign bin_read[p] = |asking;
      assign bin_read_addr[8*p +: 8] = ({8{winner[0]}} & lane_address[7:0])
                                     | ({8{winner[1]}} & lane_address[15:8])
                                     | ({8{winner[2]}} & lane_address[23:16])
                                     | ({8{winner[3]}} & lane_address[31:24]);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pointer <= 2'd3;
        end else if (|asking) begin
          pointer <= encode(winner);
        end
      end
    end
  endgenerate

endmodule
