`timescale 1ns/1ps

module reset_x_tb;

  // CLOCKS
  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  always #3.7035 clk = ~clk;
  always #25 reg_clk = ~reg_clk;

  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg bist_mode = 1'b0;

  wire [5:0]  hit_ready;
  wire [63:0] trk_data;
  wire        trk_valid;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        bist_done;
  wire        bist_fail;
  wire [8:0]  scan_out_top;
  wire [7:0]  scan_out_eng0;
  wire [7:0]  scan_out_eng1;
  wire [7:0]  scan_out_eng2;
  wire [7:0]  scan_out_eng3;

  savu_tf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hit0_data     (32'd0),
    .hit0_valid    (1'b0),
    .hit0_ready    (hit_ready[0]),
    .hit1_data     (32'd0),
    .hit1_valid    (1'b0),
    .hit1_ready    (hit_ready[1]),
    .hit2_data     (32'd0),
    .hit2_valid    (1'b0),
    .hit2_ready    (hit_ready[2]),
    .hit3_data     (32'd0),
    .hit3_valid    (1'b0),
    .hit3_ready    (hit_ready[3]),
    .hit4_data     (32'd0),
    .hit4_valid    (1'b0),
    .hit4_ready    (hit_ready[4]),
    .hit5_data     (32'd0),
    .hit5_valid    (1'b0),
    .hit5_ready    (hit_ready[5]),
    .trk_data      (trk_data),
    .trk_valid     (trk_valid),
    .trk_ready     (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .bist_mode     (bist_mode),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_in_top   (9'd0),
    .scan_out_top  (scan_out_top),
    .scan_in_eng0  (8'd0),
    .scan_in_eng1  (8'd0),
    .scan_in_eng2  (8'd0),
    .scan_in_eng3  (8'd0),
    .scan_out_eng0 (scan_out_eng0),
    .scan_out_eng1 (scan_out_eng1),
    .scan_out_eng2 (scan_out_eng2),
    .scan_out_eng3 (scan_out_eng3)
  );

  // CONTROL OUTPUTS
  wire [10:0] control = {hit_ready, trk_valid, reg_ack, bist_done, bist_fail};
  wire [40:0] scan_outputs = {scan_out_top, scan_out_eng0, scan_out_eng1, scan_out_eng2, scan_out_eng3};

  integer cycle;
  integer errors = 0;
  integer skip_reset = 0;

  task check_known;
    input [8*16-1:0] label;
    begin
      if ((^control) === 1'bx) begin
        $display("XCHECK FAIL %0s: control outputs %b at %0t", label, control, $time);
        errors = errors + 1;
      end
      if ((^scan_outputs) === 1'bx) begin
        $display("XCHECK FAIL %0s: scan outputs unknown at %0t", label, $time);
        errors = errors + 1;
      end
    end
  endtask

  // Each mode that resets differently: functional, then BIST
  initial begin
    if ($test$plusargs("skip_reset")) begin
      skip_reset = 1;
    end
    repeat (2) begin
      rst_n = skip_reset ? 1'b1 : 1'b0;
      reg_rst_n = skip_reset ? 1'b1 : 1'b0;
      repeat (8) @(posedge reg_clk);
      check_known(bist_mode ? "bist, in reset" : "func, in reset");
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
        @(negedge clk);
        check_known(bist_mode ? "bist, after" : "func, after");
      end
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      repeat (2) @(posedge reg_clk);
      bist_mode = 1'b1;
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown samples", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
