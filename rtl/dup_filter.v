// Duplicate filter: the candidate list of one bucket, decided one candidate a cycle.
module dup_filter #(
  parameter SLOTS = 6
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,

  // CANDIDATE REGISTER
  input  wire                   cand_valid,
  input  wire                   cand_finish,
  input  wire                   cand_bank,
  input  wire [5:0]             cand_index,
  input  wire [SLOTS-1:0]       cand_first_select,
  input  wire [SLOTS-1:0]       cand_last_select,
  input  wire [11:0]            cand_slot,
  input  wire [10:0]            cand_score,
  input  wire [39:0]            cand_record,

  // BUCKET CONTEXT
  input  wire [23:0]            bank_coarse,
  input  wire [3:0]             bank_region,

  // STORE WRITE
  output wire                   write_request,
  output wire                   write_keep,
  output wire [7:0]             write_addr,
  output wire [63:0]            write_data,

  // BUCKET DECISION
  output wire                   finish,
  output wire                   finish_bank,
  output wire [1:0]             finish_region,
  output wire [SLOTS*SLOTS-1:0] finish_kept
);

  localparam ENTRIES = SLOTS * SLOTS;

  wire [1:0]  region = cand_bank ? bank_region[3:2] : bank_region[1:0];
  wire [11:0] coarse = cand_bank ? bank_coarse[23:12] : bank_coarse[11:0];

  // ENTRY COMPARE
  // The entry compares run in parallel from the candidate register and the list, so only
  // the wide OR of the blocking entries stands in series before the kept bits.
  wire [ENTRIES-1:0] blocks;
  wire [ENTRIES-1:0] beaten;
  wire [ENTRIES-1:0] target;
  wire [ENTRIES-1:0] kept;
  wire               keep_new = ~|blocks;

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      reg        seen_bit;
      reg        kept_bit;
      reg [11:0] slot;
      reg [10:0] score;

      // First and last slots of an entry are fixed by its seed index
      wire first_same = cand_first_select[entry / SLOTS];
      wire last_same = cand_last_select[entry % SLOTS];
      wire [3:0] middle_same;
      assign middle_same[0] = slot[2:0] == cand_slot[2:0];
      assign middle_same[1] = slot[5:3] == cand_slot[5:3];
      assign middle_same[2] = slot[8:6] == cand_slot[8:6];
      assign middle_same[3] = slot[11:9] == cand_slot[11:9];

      // A seen entry never has both end slots equal to the candidate's, because that is its own index
      wire middle_three = (middle_same[0] & middle_same[1] & middle_same[2])
                        | (middle_same[0] & middle_same[1] & middle_same[3])
                        | (middle_same[0] & middle_same[2] & middle_same[3])
                        | (middle_same[1] & middle_same[2] & middle_same[3]);
      wire shared = (&middle_same) | ((first_same | last_same) & middle_three);
      wire duplicate = seen_bit & shared;
      wire lower_or_equal = score <= cand_score;

      assign blocks[entry] = duplicate & lower_or_equal;
      assign beaten[entry] = duplicate & ~lower_or_equal;
      assign target[entry] = first_same & last_same;
      assign kept[entry] = (cand_valid & target[entry]) ? keep_new : kept_bit & ~(cand_valid & beaten[entry]);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          seen_bit <= 1'b0;
          kept_bit <= 1'b0;
        end else if (cand_finish) begin
          seen_bit <= 1'b0;
          kept_bit <= 1'b0;
        end else begin
          seen_bit <= seen_bit | (cand_valid & target[entry]);
          kept_bit <= kept[entry];
        end
      end

      // Entry contents load through a clock gate in place of 23 load muxes
      wire entry_clk;

      clk_gate u_gate (
        .clk         (clk),
        .enable      (cand_valid & target[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot <= 12'd0;
          score <= 11'd0;
        end else begin
          slot <= cand_slot;
          score <= cand_score;
        end
      end

      always @(posedge clk) begin
        if (rst_n) begin
          assert (!(cand_valid && target[entry] && seen_bit));
        end
      end
    end
  endgenerate

  // STORE WRITE
  assign write_request = cand_valid;
  assign write_keep = keep_new;
  assign write_addr = {region, cand_index};
  assign write_data = {coarse, cand_record, 1'b0, cand_score};

  // BUCKET DECISION
  // The kept bits of the last decision go straight to the store region, and the list
  // clears in the same edge, so the next bucket's first candidate finds it empty.
  assign finish = cand_finish;
  assign finish_bank = cand_bank;
  assign finish_region = region;
  assign finish_kept = kept;

endmodule
