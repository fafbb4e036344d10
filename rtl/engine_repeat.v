// Repeater registers of one engine bus, placed at the engine's pin edge.
module engine_repeat (
  input  wire        clk,
  input  wire        rst_n,

  // BUCKET BUS
  input  wire [31:0] lane_data,
  input  wire        lane_valid,
  input  wire        lane_first,
  output reg  [31:0] bkt_data,
  output reg         bkt_valid,
  output reg         bkt_first,
  input  wire        bkt_credit_in,
  output reg         bkt_credit_out,

  // TRACK BUS
  input  wire [63:0] trk_data_in,
  input  wire        trk_last_in,
  input  wire        trk_empty_in,
  input  wire        trk_valid_in,
  output reg  [63:0] trk_data_out,
  output reg         trk_last_out,
  output reg         trk_empty_out,
  output reg         trk_valid_out,
  input  wire        trk_credit_in,
  output reg         trk_credit_out,

  // CONFIGURATION
  input  wire [31:0] cfg_frac_in,
  input  wire [23:0] cfg_win_in,
  output reg  [31:0] cfg_frac_out,
  output reg  [23:0] cfg_win_out
);

  // TOWARD THE ENGINE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bkt_data <= 32'd0;
      bkt_valid <= 1'b0;
      bkt_first <= 1'b0;
      trk_credit_out <= 1'b0;
      cfg_frac_out <= 32'd0;
      cfg_win_out <= 24'd0;
    end else begin
      bkt_data <= lane_data;
      bkt_valid <= lane_valid;
      bkt_first <= lane_first;
      trk_credit_out <= trk_credit_in;
      cfg_frac_out <= cfg_frac_in;
      cfg_win_out <= cfg_win_in;
    end
  end

  // FROM THE ENGINE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bkt_credit_out <= 1'b0;
      trk_data_out <= 64'd0;
      trk_last_out <= 1'b0;
      trk_empty_out <= 1'b0;
      trk_valid_out <= 1'b0;
    end else begin
      bkt_credit_out <= bkt_credit_in;
      trk_data_out <= trk_data_in;
      trk_last_out <= trk_last_in;
      trk_empty_out <= trk_empty_in;
      trk_valid_out <= trk_valid_in;
    end
  end

endmodule
