// Bucket context: coarse time, store region and configuration of two buckets in flight.
module bucket_context (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // CONFIGURATION FROM THE PORT REGISTERS
  input  wire [31:0] cfg_frac,
  input  wire [23:0] cfg_win,

  // BUCKET EVENTS
  input  wire        header_issue,
  input  wire        header_bank,
  input  wire [1:0]  header_region,
  input  wire        header_land,
  input  wire        header_land_bank,
  input  wire [11:0] header_coarse,
  input  wire        snapshot,
  input  wire        snapshot_bank,
  input  wire        finish,
  input  wire        finish_bank,

  // BANKS
  output wire [1:0]  bank_busy,
  output wire [63:0] bank_frac,
  output wire [47:0] bank_win,
  output wire [23:0] bank_coarse,
  output wire [3:0]  bank_region
);

  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
      reg        busy;
      reg [1:0]  region;
      reg [11:0] coarse;
      reg [31:0] frac;
      reg [23:0] win;

      // A bank is held from its header read until the filter has decided its last seed
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          busy <= 1'b0;
          region <= 2'd0;
        end else if (header_issue && header_bank == bank) begin
          busy <= 1'b1;
          region <= header_region;
        end else if (finish && finish_bank == bank) begin
          busy <= 1'b0;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          coarse <= 12'd0;
        end else if (header_land && header_land_bank == bank) begin
          coarse <= header_coarse;
        end
      end

      wire snapshot_clk;

      clk_gate u_gate (
        .clk         (clk),
        .enable      (snapshot & (snapshot_bank == bank)),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
      );

      always @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
          frac <= 32'd0;
          win <= 24'd0;
        end else begin
          frac <= cfg_frac;
          win <= cfg_win;
        end
      end

      always @(posedge clk) begin
        if (rst_n) begin
          assert (!(header_issue && header_bank == bank && busy));
          assert (!(finish && finish_bank == bank && !busy));
        end
      end

      assign bank_busy[bank] = busy;
      assign bank_region[bank*2 +: 2] = region;
      assign bank_coarse[bank*12 +: 12] = coarse;
      assign bank_frac[bank*32 +: 32] = frac;
      assign bank_win[bank*24 +: 24] = win;
    end
  endgenerate

endmodule
