// BIST collar at one macro: drives its BIST ports and keeps a sticky fail flag.
module bist_collar #(
  parameter WIDTH = 32,
  parameter TWO_PORT = 1
) (
  input  wire             clk,
  input  wire             rst_n,

  // COMMAND FROM THE BIST PIPELINE
  input  wire             bist_en,
  input  wire [4:0]       bist_cmd,     // clear, port B, polarity, write, read
  input  wire [7:0]       bist_addr,

  // REGISTERED READ DATA OF THE WRAPPER
  input  wire [WIDTH-1:0] a_rdata,
  input  wire [WIDTH-1:0] b_rdata,

  // MACRO BIST PINS
  output reg              mem_bist_en,
  output wire             a_men,
  output wire             a_wen,
  output wire             a_ren,
  output wire             b_men,
  output wire             b_wen,
  output wire             b_ren,
  output reg  [7:0]       mem_addr,
  output wire [WIDTH-1:0] mem_wdata,

  output reg              fail
);

  localparam READ = 0;
  localparam WRITE = 1;
  localparam POLARITY = 2;
  localparam PORT_B = 3;
  localparam CLEAR = 4;

  reg        op_read;
  reg        op_write;
  reg        op_polarity;
  reg        op_port_b;
  reg        op_clear;

  // Read pipeline: macro access, then the wrapper's data flop
  reg        check_1;
  reg        check_2;
  reg        port_b_1;
  reg        port_b_2;
  reg        expect_1;
  reg        expect_2;

  wire       port_ok = TWO_PORT ? 1'b1 : ~bist_cmd[PORT_B];

  // COMMAND STAGE AT THE MACRO
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_bist_en <= 1'b0;
      op_read <= 1'b0;
      op_write <= 1'b0;
      op_polarity <= 1'b0;
      op_port_b <= 1'b0;
      op_clear <= 1'b0;
      mem_addr <= 8'd0;
    end else begin
      mem_bist_en <= bist_en;
      op_read <= bist_en & bist_cmd[READ] & port_ok;
      op_write <= bist_en & bist_cmd[WRITE] & port_ok;
      op_polarity <= bist_cmd[POLARITY];
      op_port_b <= bist_cmd[PORT_B];
      op_clear <= bist_en & bist_cmd[CLEAR];
      mem_addr <= bist_addr;
    end
  end

  assign a_men = (op_read | op_write) & ~op_port_b;
  assign a_wen = op_write & ~op_port_b;
  assign a_ren = op_read & ~op_port_b;
  assign b_men = (op_read | op_write) & op_port_b;
  assign b_wen = op_write & op_port_b;
  assign b_ren = op_read & op_port_b;
  assign mem_wdata = {WIDTH{op_polarity}};

  // COMPARE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
      port_b_1 <= 1'b0;
      port_b_2 <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
    end else begin
      check_1 <= op_read;
      check_2 <= check_1;
      port_b_1 <= op_port_b;
      port_b_2 <= port_b_1;
      expect_1 <= op_polarity;
      expect_2 <= expect_1;
    end
  end

  wire [WIDTH-1:0] read_data = port_b_2 ? b_rdata : a_rdata;
  wire             mismatch = read_data != {WIDTH{expect_2}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (op_clear) begin
      fail <= 1'b0;
    end else if (check_2 & mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
