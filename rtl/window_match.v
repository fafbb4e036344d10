// Window match: on every middle plane, the held hit nearest to the prediction within the windows.
module window_match #(
  parameter SLOTS = 6
) (
  input  wire                  clk,
  input  wire                  rst_n,

  // PREDICTION STAGE
  input  wire                  predict_valid,
  input  wire                  predict_seed,
  input  wire                  predict_last,
  input  wire                  predict_bank,
  input  wire [2:0]            predict_first_slot,
  input  wire [2:0]            predict_last_slot,
  input  wire [39:0]           predict_record,
  input  wire [107:0]          predict_position,
  input  wire [47:0]           bank_win,

  // MIDDLE-PLANE HIT REGISTERS
  input  wire [4*SLOTS*27-1:0] middle_hits,
  input  wire [4*SLOTS-1:0]    middle_valid,

  // MINIMUM STAGE
  output reg                   match_valid,
  output reg                   match_seed,
  output reg                   match_last,
  output reg                   match_bank,
  output reg  [2:0]            match_first_slot,
  output reg  [2:0]            match_last_slot,
  output reg  [39:0]           match_record,
  output reg  [3:0]            match_found,
  output reg  [11:0]           match_slot,
  output reg  [35:0]           match_residual
);

  wire [23:0] win = predict_bank ? bank_win[47:24] : bank_win[23:0];
  wire [7:0]  win_col = win[7:0];
  wire [7:0]  win_row = win[15:8];
  wire [7:0]  win_time = win[23:16];

  // COMPARE STAGE
  // For a negative difference d the inverted bits give |d| - 1, so |d| <= w becomes a strict
  // compare of the inverted bits, and the residual takes both signs as carries.
  // Each hit gets a key of {outside, residual}, so the smallest key is the best hit in window.
  reg         compare_valid;
  reg         compare_seed;
  reg         compare_last;
  reg         compare_bank;
  reg  [2:0]  compare_first_slot;
  reg  [2:0]  compare_last_slot;
  reg  [39:0] compare_record;
  wire [4*SLOTS*10-1:0] key;
  reg  [4*SLOTS*10-1:0] compare_key;

  genvar plane;
  genvar index;
  generate
    for (plane = 0; plane < 4; plane = plane + 1) begin : g_compare_plane
      wire [9:0] predict_col = predict_position[plane*27+17 +: 10];
      wire [9:0] predict_row = predict_position[plane*27+7 +: 10];
      wire [6:0] predict_time = predict_position[plane*27 +: 7];

      for (index = 0; index < SLOTS; index = index + 1) begin : g_slot
        wire [26:0] hit = middle_hits[(plane*SLOTS + index)*27 +: 27];

        wire [10:0] col_difference = {1'b0, hit[26:17]} - {1'b0, predict_col};
        wire [10:0] row_difference = {1'b0, hit[16:7]} - {1'b0, predict_row};
        wire [7:0]  time_difference = {1'b0, hit[6:0]} - {1'b0, predict_time};

        wire        col_negative = col_difference[10];
        wire        row_negative = row_difference[10];
        wire        time_negative = time_difference[7];
        wire [7:0]  col_magnitude = col_difference[7:0] ^ {8{col_negative}};
        wire [7:0]  row_magnitude = row_difference[7:0] ^ {8{row_negative}};
        wire [6:0]  time_magnitude = time_difference[6:0] ^ {7{time_negative}};

        wire        col_near = (col_difference[9:8] == {2{col_negative}})
                             & ((col_magnitude < win_col) | (~col_negative & (col_magnitude == win_col)));
        wire        row_near = (row_difference[9:8] == {2{row_negative}})
                             & ((row_magnitude < win_row) | (~row_negative & (row_magnitude == win_row)));
        wire        time_near = ({1'b0, time_magnitude} < win_time)
                              | (~time_negative & ({1'b0, time_magnitude} == win_time));

        wire        in_window = middle_valid[plane*SLOTS + index] & col_near & row_near & time_near;
        wire [8:0]  residual = {1'b0, col_magnitude} + {1'b0, row_magnitude}
                             + {8'd0, col_negative} + {8'd0, row_negative};

        assign key[(plane*SLOTS + index)*10 +: 10] = {~in_window, residual};
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_seed <= 1'b0;
      compare_last <= 1'b0;
      compare_bank <= 1'b0;
      compare_first_slot <= 3'd0;
      compare_last_slot <= 3'd0;
      compare_record <= 40'd0;
      compare_key <= {4*SLOTS*10{1'b0}};
    end else begin
      compare_valid <= predict_valid;
      compare_seed <= predict_seed;
      compare_last <= predict_last;
      compare_bank <= predict_bank;
      compare_first_slot <= predict_first_slot;
      compare_last_slot <= predict_last_slot;
      compare_record <= predict_record;
      compare_key <= key;
    end
  end

  // MINIMUM STAGE
  // A tree of eight leaves, lower slot on a tie; leaves beyond SLOTS are never in window.
  wire [3:0]  best_found;
  wire [11:0] best_slot;
  wire [35:0] best_residual;

  generate
    for (plane = 0; plane < 4; plane = plane + 1) begin : g_minimum_plane
      wire [9:0] leaf [0:7];

      for (index = 0; index < 8; index = index + 1) begin : g_leaf
        if (index < SLOTS) begin : g_held
          assign leaf[index] = compare_key[(plane*SLOTS + index)*10 +: 10];
        end else begin : g_absent
          assign leaf[index] = 10'h3ff;
        end
      end

      wire       pick_1 = leaf[1] < leaf[0];
      wire       pick_3 = leaf[3] < leaf[2];
      wire       pick_5 = leaf[5] < leaf[4];
      wire       pick_7 = leaf[7] < leaf[6];
      wire [9:0] pair_0 = pick_1 ? leaf[1] : leaf[0];
      wire [9:0] pair_1 = pick_3 ? leaf[3] : leaf[2];
      wire [9:0] pair_2 = pick_5 ? leaf[5] : leaf[4];
      wire [9:0] pair_3 = pick_7 ? leaf[7] : leaf[6];

      wire       pick_upper_0 = pair_1 < pair_0;
      wire       pick_upper_1 = pair_3 < pair_2;
      wire [9:0] quad_0 = pick_upper_0 ? pair_1 : pair_0;
      wire [9:0] quad_1 = pick_upper_1 ? pair_3 : pair_2;
      wire [1:0] quad_0_slot = pick_upper_0 ? {1'b1, pick_3} : {1'b0, pick_1};
      wire [1:0] quad_1_slot = pick_upper_1 ? {1'b1, pick_7} : {1'b0, pick_5};

      wire       pick_high = quad_1 < quad_0;
      wire [9:0] best = pick_high ? quad_1 : quad_0;

      assign best_found[plane] = ~best[9];
      assign best_slot[plane*3 +: 3] = pick_high ? {1'b1, quad_1_slot} : {1'b0, quad_0_slot};
      assign best_residual[plane*9 +: 9] = best[8:0];
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match_seed <= 1'b0;
      match_last <= 1'b0;
      match_bank <= 1'b0;
      match_first_slot <= 3'd0;
      match_last_slot <= 3'd0;
      match_record <= 40'd0;
      match_found <= 4'd0;
      match_slot <= 12'd0;
      match_residual <= 36'd0;
    end else begin
      match_valid <= compare_valid;
      match_seed <= compare_seed;
      match_last <= compare_last;
      match_bank <= compare_bank;
      match_first_slot <= compare_first_slot;
      match_last_slot <= compare_last_slot;
      match_record <= compare_record;
      match_found <= best_found;
      match_slot <= best_slot;
      match_residual <= best_residual;
    end
  end

endmodule
