// Request/acknowledge slave and register file of the register clock domain.
module reg_port (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         srst_n,

  // REGISTER PORT
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output reg          reg_ack,
  output reg  [31:0]  reg_rdata,

  // IMAGE AND STATUS
  output wire [56:0]  shadow_image,   // {BIST_RUN, WIN, FRAC}
  input  wire [307:0] status_reg
);

  localparam [31:0] IDENTIFIER = 32'h53565446;
  localparam [31:0] FRAC_RESET = 32'hCD9A6633;
  localparam [23:0] WIN_RESET = 24'h080404;

  reg         access_done;
  reg         bist_run;
  reg  [31:0] frac;
  reg  [23:0] win;
  reg  [31:0] read_value;

  wire        access = reg_req & ~access_done & srst_n;
  wire        write = access & reg_write;

  assign shadow_image = {bist_run, win, frac};

  // READ MUX
  always @(*) begin
    read_value = 32'd0;
    case (reg_addr[7:3])
      5'h00: begin
        case (reg_addr[2:0])
          3'd0: read_value = IDENTIFIER;
          3'd1: read_value = {31'd0, bist_run};
          3'd2: read_value = frac;
          3'd3: read_value = {8'd0, win};
          3'd4: read_value = {28'd0, status_reg[291:288]};
          3'd5: read_value = {16'd0, status_reg[307:292]};
          default: read_value = 32'd0;
        endcase
      end
      5'h01: begin
        if (reg_addr[2:0] < 3'd6) begin
          read_value = {16'd0, status_reg[16 * reg_addr[2:0] +: 16]};
        end
      end
      5'h02: begin
        if (reg_addr[2:0] < 3'd6) begin
          read_value = {16'd0, status_reg[96 + 16 * reg_addr[2:0] +: 16]};
        end
      end
      5'h03: begin
        if (reg_addr[2:0] < 3'd6) begin
          read_value = {16'd0, status_reg[192 + 16 * reg_addr[2:0] +: 16]};
        end
      end
      default: read_value = 32'd0;
    endcase
  end

  // HANDSHAKE
  // The access state and the shadow registers take the synchronously asserted
  // reset, so an early edge of reg_rst_n can never let a write in halfway.
  // reg_ack is a copy on the asynchronous reset, so it drops at once.
  always @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      access_done <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      access_done <= access;
      if (access) begin
        reg_rdata <= read_value;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= access;
    end
  end

  // SHADOW REGISTERS
  always @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      bist_run <= 1'b0;
      frac <= FRAC_RESET;
      win <= WIN_RESET;
    end else if (write) begin
      case (reg_addr)
        8'h01: bist_run <= reg_wdata[0];
        8'h02: frac <= reg_wdata;
        8'h03: win <= reg_wdata[23:0];
        default: ;
      endcase
    end
  end

endmodule
