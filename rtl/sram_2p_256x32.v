// Two-port 256x32 SRAM with the read data of each port registered at the macro.
module sram_2p_256x32 (
  input  wire        clk,

  // PORT A, functional write
  input  wire        a_we,
  input  wire [7:0]  a_addr,
  input  wire [31:0] a_wdata,
  output reg  [31:0] a_rdata,     // BIST reads only

  // PORT B, functional read
  input  wire        b_re,
  input  wire [7:0]  b_addr,
  output reg  [31:0] b_rdata,

  // BIST PORTS
  input  wire        bist_en,
  input  wire        bist_a_men,
  input  wire        bist_a_wen,
  input  wire        bist_a_ren,
  input  wire        bist_b_men,
  input  wire        bist_b_wen,
  input  wire        bist_b_ren,
  input  wire [7:0]  bist_addr,
  input  wire [31:0] bist_wdata
);

  wire [31:0] a_dout;
  wire [31:0] b_dout;

  // The read data flops stand right at DOUT and load every cycle, because the
  // access takes most of the period and leaves no room for an enable mux.
  always @(posedge clk) begin
    a_rdata <= a_dout;
  end

  always @(posedge clk) begin
    b_rdata <= b_dout;
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_we),
    .A_WEN       (a_we),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_re),
    .B_WEN       (1'b0),
    .B_REN       (b_re),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_wdata),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
