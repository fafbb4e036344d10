// Clock multiplexer that hands a domain to the scan clock in test mode.
module clk_mux (
  input  wire func_clk,
  input  wire test_clk,
  input  wire select_test,
  output wire clk_out
);

  sg13g2_mux2_2 u_mux (
    .A0 (func_clk),
    .A1 (test_clk),
    .S  (select_test),
    .X  (clk_out)
  );

endmodule
