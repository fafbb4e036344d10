// Single-port 256x64 SRAM with its read data registered at the macro.
module sram_1p_256x64 (
  input  wire        clk,

  // FUNCTIONAL PORT
  input  wire        en,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output reg  [63:0] rdata,

  // BIST PORT
  input  wire        bist_en,
  input  wire        bist_men,
  input  wire        bist_wen,
  input  wire        bist_ren,
  input  wire [7:0]  bist_addr,
  input  wire [63:0] bist_wdata
);

  wire [63:0] dout;
  wire        read = en & ~we;

  // Read data flop at DOUT, loaded every cycle
  always @(posedge clk) begin
    rdata <= dout;
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
