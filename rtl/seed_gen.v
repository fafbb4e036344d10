// Seed generator: one first-plane and last-plane hit pair a cycle, first slot major.
module seed_gen #(
  parameter SLOTS = 6
) (
  input  wire                clk,
  input  wire                rst_n,

  // BUCKET FROM THE LOADER
  input  wire                bucket_read,
  input  wire                bucket_bank,
  input  wire                bucket_void,
  input  wire [3:0]          first_count,
  input  wire [3:0]          last_count,
  input  wire [SLOTS*27-1:0] first_hits,
  input  wire [SLOTS*27-1:0] last_hits,

  // ISSUE STATE
  output wire                seeds_closing,
  output reg                 issue_valid,

  // SELECT STAGE
  output reg                 select_valid,
  output reg                 select_seed,
  output reg                 select_last,
  output reg                 select_bank,
  output reg  [2:0]          select_first_slot,
  output reg  [2:0]          select_last_slot,
  output reg  [26:0]         select_first_hit,
  output reg  [26:0]         select_last_hit
);

  // SEED COUNTER
  // A bucket with an empty plane sends one void token, so its bank and region still close.
  // The loader holds the bucket's counts, bank and void flag until its next last read.
  reg [2:0] first_slot;
  reg [2:0] last_slot;

  wire last_in_row = {1'b0, last_slot} == last_count - 4'd1;
  wire last_row = {1'b0, first_slot} == first_count - 4'd1;
  wire issue_last = bucket_void | (last_in_row & last_row);

  assign seeds_closing = ~issue_valid | issue_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      first_slot <= 3'd0;
      last_slot <= 3'd0;
    end else if (bucket_read) begin
      issue_valid <= 1'b1;
      first_slot <= 3'd0;
      last_slot <= 3'd0;
    end else if (issue_valid) begin
      if (issue_last) begin
        issue_valid <= 1'b0;
      end else if (last_in_row) begin
        first_slot <= first_slot + 3'd1;
        last_slot <= 3'd0;
      end else begin
        last_slot <= last_slot + 3'd1;
      end
    end
  end

  // SELECT STAGE
  // The slot counters are three bits wide for every SLOTS, so the select
  // stays inside the hit vectors and never reads past their end.
  reg  [26:0] first_hit;
  reg  [26:0] last_hit;
  integer     slot;

  always @(*) begin
    first_hit = 27'd0;
    last_hit = 27'd0;
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      if (first_slot == slot) begin
        first_hit = first_hits[slot*27 +: 27];
      end
      if (last_slot == slot) begin
        last_hit = last_hits[slot*27 +: 27];
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_seed <= 1'b0;
      select_last <= 1'b0;
      select_bank <= 1'b0;
      select_first_slot <= 3'd0;
      select_last_slot <= 3'd0;
      select_first_hit <= 27'd0;
      select_last_hit <= 27'd0;
    end else begin
      select_valid <= issue_valid;
      select_seed <= issue_valid & ~bucket_void;
      select_last <= issue_valid & issue_last;
      select_bank <= bucket_bank;
      select_first_slot <= first_slot;
      select_last_slot <= last_slot;
      select_first_hit <= first_hit;
      select_last_hit <= last_hit;
    end
  end

endmodule
