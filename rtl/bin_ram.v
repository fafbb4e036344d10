// Bin memory of one plane: 32 buckets of 8 hit slots, written on port A and read on port B.
module bin_ram (
  input  wire        clk,
  input  wire        rst_n,

  // WRITE FROM THE SORTER
  input  wire        write,
  input  wire [7:0]  write_addr,
  input  wire [31:0] write_data,

  // READ FROM THE DISPATCHER
  input  wire        read,
  input  wire [7:0]  read_addr,
  output wire [31:0] read_data,

  // BIST
  input  wire        bist_en,
  input  wire [4:0]  bist_cmd,
  input  wire [7:0]  bist_addr,
  output wire        bist_fail
);

  // PORT REGISTERS AT THE MACRO
  reg        write_q;
  reg  [7:0] write_addr_q;
  reg [31:0] write_data_q;
  reg        read_q;
  reg  [7:0] read_addr_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      write_addr_q <= 8'd0;
      write_data_q <= 32'd0;
      read_q <= 1'b0;
      read_addr_q <= 8'd0;
    end else begin
      write_q <= write;
      write_addr_q <= write_addr;
      write_data_q <= write_data;
      read_q <= read;
      read_addr_q <= read_addr;
    end
  end

  // The two ports never meet on one address, because a bucket is only read
  // after it has closed and only written again after it has been freed.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_q & read_q & (write_addr_q == read_addr_q)));
    end
  end

  // MACRO AND COLLAR
  wire [31:0] a_rdata;
  wire        mem_bist_en;
  wire        a_men;
  wire        a_wen;
  wire        a_ren;
  wire        b_men;
  wire        b_wen;
  wire        b_ren;
  wire  [7:0] mem_addr;
  wire [31:0] mem_wdata;

  sram_2p_256x32 u_sram (
    .clk        (clk),
    .a_we       (write_q),
    .a_addr     (write_addr_q),
    .a_wdata    (write_data_q),
    .a_rdata    (a_rdata),
    .b_re       (read_q),
    .b_addr     (read_addr_q),
    .b_rdata    (read_data),
    .bist_en    (mem_bist_en),
    .bist_a_men (a_men),
    .bist_a_wen (a_wen),
    .bist_a_ren (a_ren),
    .bist_b_men (b_men),
    .bist_b_wen (b_wen),
    .bist_b_ren (b_ren),
    .bist_addr  (mem_addr),
    .bist_wdata (mem_wdata)
  );

  bist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1)
  ) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_en     (bist_en),
    .bist_cmd    (bist_cmd),
    .bist_addr   (bist_addr),
    .a_rdata     (a_rdata),
    .b_rdata     (read_data),
    .mem_bist_en (mem_bist_en),
    .a_men       (a_men),
    .a_wen       (a_wen),
    .a_ren       (a_ren),
    .b_men       (b_men),
    .b_wen       (b_wen),
    .b_ren       (b_ren),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .fail        (bist_fail)
  );

endmodule
