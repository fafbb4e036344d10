// Track output: sends the kept records of the oldest finished bucket, one for each credit.
module track_out #(
  parameter SLOTS = 6
) (
  input  wire                   clk,
  input  wire                   rst_n,

  // TRACK BUS CREDITS
  input  wire                   credit_return,

  // CANDIDATE STORE
  input  wire                   port_busy,
  input  wire                   head_done,
  input  wire [SLOTS*SLOTS-1:0] head_kept,
  output wire                   read_request,
  output wire [5:0]             read_index,
  output wire [SLOTS*SLOTS-1:0] read_remaining,
  output wire                   region_free,

  // TRANSFER, ALIGNED WITH THE STORE READ DATA
  output reg                    out_valid,
  output reg                    out_last,
  output reg                    out_empty
);

  localparam ENTRIES = SLOTS * SLOTS;

  // CREDITS
  reg [2:0] credits;

  // NEXT RECORD
  wire [ENTRIES-1:0] lowest = head_kept & (~head_kept + {{ENTRIES-1{1'b0}}, 1'b1});
  wire               empty = ~|head_kept;

  function [5:0] encode;
    input [ENTRIES-1:0] select;
    integer position;
    begin
      encode = 6'd0;
      for (position = 0; position < ENTRIES; position = position + 1) begin
        encode = encode | (select[position] ? position[5:0] : 6'd0);
      end
    end
  endfunction

  assign read_index = encode(lowest);
  assign read_remaining = head_kept & ~lowest;

  // A bucket without a track needs no store read, so it does not wait for the port
  wire issue = head_done & (credits != 3'd0) & (empty | ~port_busy);
  wire last = ~|read_remaining;

  assign read_request = issue & ~empty;
  assign region_free = issue & last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'd4;
    end else begin
      credits <= credits - {2'd0, issue} + {2'd0, credit_return};
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(credit_return && !issue && credits == 3'd4));
    end
  end

  // READ PIPELINE TAGS
  // Port registers, then the macro access, then the data flop at the macro.
  reg issue_valid;
  reg issue_last;
  reg issue_empty;
  reg access_valid;
  reg access_last;
  reg access_empty;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
      issue_empty <= 1'b0;
      access_valid <= 1'b0;
      access_last <= 1'b0;
      access_empty <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_empty <= 1'b0;
    end else begin
      issue_valid <= issue;
      issue_last <= last;
      issue_empty <= empty;
      access_valid <= issue_valid;
      access_last <= issue_last;
      access_empty <= issue_empty;
      out_valid <= access_valid;
      out_last <= access_last;
      out_empty <= access_empty;
    end
  end

endmodule
