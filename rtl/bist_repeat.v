// One register stage of the BIST command pipeline.
module bist_repeat (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       en_in,
  input  wire [4:0] cmd_in,
  input  wire [7:0] addr_in,
  output reg        en_out,
  output reg  [4:0] cmd_out,
  output reg  [7:0] addr_out
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_out <= 1'b0;
      cmd_out <= 5'd0;
      addr_out <= 8'd0;
    end else begin
      en_out <= en_in;
      cmd_out <= cmd_in;
      addr_out <= addr_in;
    end
  end

endmodule
