// Reset pipeline of one unit: asserts with the reset pin, releases after the synchronized reset.
module rst_pipe (
  input  wire clk,
  input  wire rst_in_n,      // reset pin, asynchronous
  input  wire release_n,     // the same reset after its synchronizer
  input  wire test_mode,
  output wire rst_out_n
);

  reg stage1;
  reg stage2;

  // The pin clears the pipeline at once, and the release comes two edges
  // after the synchronizer's, so every pipeline leaves reset on one edge.
  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= release_n;
      stage2 <= stage1;
    end
  end

  // Scan takes the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
