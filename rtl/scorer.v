// Scorer: sums the four residuals and drops seeds with an empty window.
module scorer #(
  parameter SLOTS = 6
) (
  input  wire             clk,
  input  wire             rst_n,

  // MINIMUM STAGE
  input  wire             match_valid,
  input  wire             match_seed,
  input  wire             match_last,
  input  wire             match_bank,
  input  wire [2:0]       match_first_slot,
  input  wire [2:0]       match_last_slot,
  input  wire [39:0]      match_record,
  input  wire [3:0]       match_found,
  input  wire [11:0]      match_slot,
  input  wire [35:0]      match_residual,

  // CANDIDATE REGISTER OF THE FILTER
  output reg              cand_valid,
  output reg              cand_finish,
  output reg              cand_bank,
  output reg  [5:0]       cand_index,
  output reg  [SLOTS-1:0] cand_first_select,
  output reg  [SLOTS-1:0] cand_last_select,
  output reg  [11:0]      cand_slot,
  output reg  [10:0]      cand_score,
  output reg  [39:0]      cand_record
);

  wire [10:0] score = {2'd0, match_residual[8:0]}
                    + {2'd0, match_residual[17:9]}
                    + {2'd0, match_residual[26:18]}
                    + {2'd0, match_residual[35:27]};

  wire [5:0] index = match_first_slot * SLOTS + {3'd0, match_last_slot};

  // The filter compares first and last slots as one-hot words, so they are decoded here
  wire [SLOTS-1:0] first_select;
  wire [SLOTS-1:0] last_select;

  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_select
      assign first_select[slot] = match_first_slot == slot;
      assign last_select[slot] = match_last_slot == slot;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_finish <= 1'b0;
      cand_bank <= 1'b0;
      cand_index <= 6'd0;
      cand_first_select <= {SLOTS{1'b0}};
      cand_last_select <= {SLOTS{1'b0}};
      cand_slot <= 12'd0;
      cand_score <= 11'd0;
      cand_record <= 40'd0;
    end else begin
      cand_valid <= match_valid & match_seed & (&match_found);
      cand_finish <= match_valid & match_last;
      cand_bank <= match_bank;
      cand_index <= index;
      cand_first_select <= first_select;
      cand_last_select <= last_select;
      cand_slot <= match_slot;
      cand_score <= score;
      cand_record <= match_record;
    end
  end

endmodule
