// Interpolation of each seed onto the four middle planes.
module interp (
  input  wire        clk,
  input  wire        rst_n,

  // SELECT STAGE
  input  wire        select_valid,
  input  wire        select_seed,
  input  wire        select_last,
  input  wire        select_bank,
  input  wire [2:0]  select_first_slot,
  input  wire [2:0]  select_last_slot,
  input  wire [26:0] select_first_hit,
  input  wire [26:0] select_last_hit,
  input  wire [63:0] bank_frac,

  // PREDICTION STAGE
  output reg         predict_valid,
  output reg         predict_seed,
  output reg         predict_last,
  output reg         predict_bank,
  output reg  [2:0]  predict_first_slot,
  output reg  [2:0]  predict_last_slot,
  output reg  [39:0] predict_record,
  output reg  [107:0] predict_position
);

  wire [31:0] frac = select_bank ? bank_frac[63:32] : bank_frac[31:0];

  // Column, row and fine time of the two seed hits
  wire [9:0] first_col = select_first_hit[26:17];
  wire [9:0] first_row = select_first_hit[16:7];
  wire [9:0] first_time = {3'd0, select_first_hit[6:0]};
  wire [9:0] last_col = select_last_hit[26:17];
  wire [9:0] last_row = select_last_hit[16:7];
  wire [9:0] last_time = {3'd0, select_last_hit[6:0]};

  // BLEND
  // x_f + floor((x_l - x_f) * F / 256) equals (x_f * (256 - F) + x_l * F) / 256, and
  // bit k of F picks x_l or x_f for row k, so the sum takes nine unsigned rows and no sign.
  function [9:0] blend;
    input [9:0] first;
    input [9:0] last;
    input [7:0] fraction;
    reg   [17:0] row0;
    reg   [17:0] row1;
    reg   [17:0] row2;
    reg   [17:0] row3;
    reg   [17:0] row4;
    reg   [17:0] row5;
    reg   [17:0] row6;
    reg   [17:0] row7;
    reg   [17:0] sum;
    begin
      row0 = fraction[0] ? {8'd0, last} : {8'd0, first};
      row1 = (fraction[1] ? {8'd0, last} : {8'd0, first}) << 1;
      row2 = (fraction[2] ? {8'd0, last} : {8'd0, first}) << 2;
      row3 = (fraction[3] ? {8'd0, last} : {8'd0, first}) << 3;
      row4 = (fraction[4] ? {8'd0, last} : {8'd0, first}) << 4;
      row5 = (fraction[5] ? {8'd0, last} : {8'd0, first}) << 5;
      row6 = (fraction[6] ? {8'd0, last} : {8'd0, first}) << 6;
      row7 = (fraction[7] ? {8'd0, last} : {8'd0, first}) << 7;
      sum = {8'd0, first} + row0 + row1 + row2 + row3 + row4 + row5 + row6 + row7;
      blend = sum[17:8];
    end
  endfunction

  wire [107:0] prediction;

  genvar plane;
  generate
    for (plane = 0; plane < 4; plane = plane + 1) begin : g_plane
      wire [7:0] fraction = frac[plane*8 +: 8];
      wire [9:0] col = blend(first_col, last_col, fraction);
      wire [9:0] row = blend(first_row, last_row, fraction);
      wire [9:0] time_full = blend(first_time, last_time, fraction);

      assign prediction[plane*27 +: 27] = {col, row, time_full[6:0]};
    end
  endgenerate

  // PREDICTION STAGE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_valid <= 1'b0;
      predict_seed <= 1'b0;
      predict_last <= 1'b0;
      predict_bank <= 1'b0;
      predict_first_slot <= 3'd0;
      predict_last_slot <= 3'd0;
      predict_record <= 40'd0;
      predict_position <= 108'd0;
    end else begin
      predict_valid <= select_valid;
      predict_seed <= select_seed;
      predict_last <= select_last;
      predict_bank <= select_bank;
      predict_first_slot <= select_first_slot;
      predict_last_slot <= select_last_slot;
      predict_record <= {first_col, first_row, last_col, last_row};
      predict_position <= prediction;
    end
  end

endmodule
