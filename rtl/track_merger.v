// Merges the engines' track buses into one record stream in dispatch order.
module track_merger (
  input  wire         clk,
  input  wire         rst_n,

  // DISPATCH ORDER
  input  wire         order_push,
  input  wire [1:0]   order_engine,
  output wire         order_full,

  // ENGINE TRACK BUSES
  input  wire [255:0] eng_trk_data,
  input  wire [3:0]   eng_trk_last,
  input  wire [3:0]   eng_trk_empty,
  input  wire [3:0]   eng_trk_valid,
  output reg  [3:0]   eng_trk_credit,

  // RECORDS TO THE TRACK FIFO
  output reg  [63:0]  rec_data,
  output reg          rec_valid,
  input  wire         rec_ready
);

  // DISPATCH ORDER FIFO
  reg  [1:0]  order_entry [0:31];
  reg  [4:0]  order_write;
  reg  [4:0]  order_read;
  reg  [5:0]  order_count;

  wire [1:0]  head_engine = order_entry[order_read];
  wire        order_pending = order_count != 6'd0;
  wire        order_pop;

  assign order_full = order_count[5];

  always @(posedge clk) begin
    if (order_push) begin
      order_entry[order_write] <= order_engine;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_write <= 5'd0;
      order_read <= 5'd0;
      order_count <= 6'd0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 5'd1;
      end
      if (order_pop) begin
        order_read <= order_read + 5'd1;
      end
      order_count <= order_count + {5'd0, order_push} - {5'd0, order_pop};
    end
  end

  // ENGINE BUFFERS
  wire [3:0]  head_valid;
  wire [65:0] head_data [0:3];
  wire [3:0]  pop;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : engine
      track_buffer u_buffer (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (eng_trk_valid[k]),
        .in_data    ({eng_trk_last[k], eng_trk_empty[k], eng_trk_data[64 * k +: 64]}),
        .head_valid (head_valid[k]),
        .head_data  (head_data[k]),
        .pop        (pop[k])
      );
    end
  endgenerate

  // SELECT AND FORWARD
  wire [65:0] selected = head_data[head_engine];
  wire        slot_free = ~rec_valid | rec_ready;
  wire        take = slot_free & order_pending & head_valid[head_engine];

  assign pop[0] = take & (head_engine == 2'd0);
  assign pop[1] = take & (head_engine == 2'd1);
  assign pop[2] = take & (head_engine == 2'd2);
  assign pop[3] = take & (head_engine == 2'd3);
  assign order_pop = take & selected[65];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_data <= 64'd0;
      eng_trk_credit <= 4'd0;
    end else begin
      if (slot_free) begin
        rec_valid <= take & ~selected[64];
      end
      if (take) begin
        rec_data <= selected[63:0];
      end
      eng_trk_credit <= pop;
    end
  end

endmodule
