// Savu-TF top: hit links, bucket sorter, bins, dispatcher, four engines, track merger and register port.
module savu_tf (
  input  wire        clk,
  input  wire        rst_n,

  // HIT LINKS
  input  wire [31:0] hit0_data,
  input  wire        hit0_valid,
  output wire        hit0_ready,
  input  wire [31:0] hit1_data,
  input  wire        hit1_valid,
  output wire        hit1_ready,
  input  wire [31:0] hit2_data,
  input  wire        hit2_valid,
  output wire        hit2_ready,
  input  wire [31:0] hit3_data,
  input  wire        hit3_valid,
  output wire        hit3_ready,
  input  wire [31:0] hit4_data,
  input  wire        hit4_valid,
  output wire        hit4_ready,
  input  wire [31:0] hit5_data,
  input  wire        hit5_valid,
  output wire        hit5_ready,

  // TRACK LINK
  output wire [63:0] trk_data,
  output wire        trk_valid,
  input  wire        trk_ready,

  // REGISTER PORT
  input  wire        reg_clk,
  input  wire        reg_rst_n,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,

  // TEST
  input  wire        scan_clk,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        bist_mode,
  output wire        bist_done,
  output wire        bist_fail,
  input  wire [8:0]  scan_in_top,
  output wire [8:0]  scan_out_top,
  input  wire [7:0]  scan_in_eng0,
  input  wire [7:0]  scan_in_eng1,
  input  wire [7:0]  scan_in_eng2,
  input  wire [7:0]  scan_in_eng3,
  output wire [7:0]  scan_out_eng0,
  output wire [7:0]  scan_out_eng1,
  output wire [7:0]  scan_out_eng2,
  output wire [7:0]  scan_out_eng3
);

  // CLOCKS AND RESETS
  wire clk_main;
  wire clk_reg;
  wire rst_main_n;
  wire rst_reg_n;
  wire srst_main_n;
  wire srst_reg_n;
  wire srst_main_sync_n;
  wire srst_reg_sync_n;

  clk_mux u_clk_mux_main (
    .func_clk    (clk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_main)
  );

  clk_mux u_clk_mux_reg (
    .func_clk    (reg_clk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_reg)
  );

  rst_sync u_rst_sync_main (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_main_n)
  );

  rst_sync u_rst_sync_reg (
    .clk       (clk_reg),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_n)
  );

  sync_2ff u_srst_main (
    .clk   (clk_main),
    .rst_n (1'b1),
    .d     (rst_main_n),
    .q     (srst_main_sync_n)
  );

  sync_2ff u_srst_reg (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (rst_reg_n),
    .q     (srst_reg_sync_n)
  );

  // The synchronous resets are scan flops too, so shift mode takes the reset
  // pins straight through, as rst_sync does.
  assign srst_main_n = test_mode ? rst_main_n : srst_main_sync_n;
  assign srst_reg_n = test_mode ? rst_reg_n : srst_reg_sync_n;

  // UNIT RESETS
  // Each unit takes the main reset through a two-flop pipeline placed beside it.
  // The pin asserts every pipeline at once, and all of them release two edges
  // after the main synchronizer, so every unit leaves reset on the same edge.
  wire hit_port0_rst_n;
  wire hit_port1_rst_n;
  wire hit_port2_rst_n;
  wire hit_port3_rst_n;
  wire hit_port4_rst_n;
  wire hit_port5_rst_n;
  wire sorter_rst_n;
  wire bin0_rst_n;
  wire bin1_rst_n;
  wire bin2_rst_n;
  wire bin3_rst_n;
  wire bin4_rst_n;
  wire bin5_rst_n;
  wire dispatcher_rst_n;
  wire merger_rst_n;
  wire fifo_rst_n;
  wire bist_rst_n;
  wire bist_north_rst_n;
  wire bist_south_rst_n;
  wire bist_fifo_rst_n;
  wire repeat_eng0_rst_n;
  wire repeat_eng1_rst_n;
  wire repeat_eng2_rst_n;
  wire repeat_eng3_rst_n;
  wire engine0_rst_n;
  wire engine1_rst_n;
  wire engine2_rst_n;
  wire engine3_rst_n;

  rst_pipe u_reset_hit_port0 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (hit_port0_rst_n)
  );

  rst_pipe u_reset_hit_port1 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (hit_port1_rst_n)
  );

  rst_pipe u_reset_hit_port2 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (hit_port2_rst_n)
  );

  rst_pipe u_reset_hit_port3 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (hit_port3_rst_n)
  );

  rst_pipe u_reset_hit_port4 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (hit_port4_rst_n)
  );

  rst_pipe u_reset_hit_port5 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (hit_port5_rst_n)
  );

  rst_pipe u_reset_sorter (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (sorter_rst_n)
  );

  rst_pipe u_reset_bin0 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (bin0_rst_n)
  );

  rst_pipe u_reset_bin1 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (bin1_rst_n)
  );

  rst_pipe u_reset_bin2 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (bin2_rst_n)
  );

  rst_pipe u_reset_bin3 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (bin3_rst_n)
  );

  rst_pipe u_reset_bin4 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (bin4_rst_n)
  );

  rst_pipe u_reset_bin5 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (bin5_rst_n)
  );

  rst_pipe u_reset_dispatcher (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (dispatcher_rst_n)
  );

  rst_pipe u_reset_merger (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (merger_rst_n)
  );

  rst_pipe u_reset_fifo (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_rst_n)
  );

  rst_pipe u_reset_bist (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (bist_rst_n)
  );

  rst_pipe u_reset_bist_north (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (bist_north_rst_n)
  );

  rst_pipe u_reset_bist_south (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (bist_south_rst_n)
  );

  rst_pipe u_reset_bist_fifo (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (bist_fifo_rst_n)
  );

  rst_pipe u_reset_repeat_eng0 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (repeat_eng0_rst_n)
  );

  rst_pipe u_reset_repeat_eng1 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (repeat_eng1_rst_n)
  );

  rst_pipe u_reset_repeat_eng2 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (repeat_eng2_rst_n)
  );

  rst_pipe u_reset_repeat_eng3 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (repeat_eng3_rst_n)
  );

  rst_pipe u_reset_engine0 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (engine0_rst_n)
  );

  rst_pipe u_reset_engine1 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (engine1_rst_n)
  );

  rst_pipe u_reset_engine2 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (engine2_rst_n)
  );

  rst_pipe u_reset_engine3 (
    .clk       (clk_main),
    .rst_in_n  (rst_n),
    .release_n (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (engine3_rst_n)
  );

  // CONFIGURATION AND STATUS
  wire [56:0]  shadow_image;
  wire [307:0] status_reg;
  wire [307:0] status_main;
  wire [31:0]  cfg_frac;
  wire [23:0]  cfg_win;
  wire         cfg_bist_run;
  wire         image_valid;

  reg_port u_reg_port (
    .clk          (clk_reg),
    .rst_n        (rst_reg_n),
    .srst_n       (srst_reg_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .shadow_image (shadow_image),
    .status_reg   (status_reg)
  );

  cfg_sync u_cfg_sync (
    .reg_clk      (clk_reg),
    .reg_rst_n    (rst_reg_n),
    .reg_srst_n   (srst_reg_n),
    .shadow_image (shadow_image),
    .status_reg   (status_reg),
    .clk          (clk_main),
    .rst_n        (rst_main_n),
    .srst_n       (srst_main_n),
    .cfg_frac     (cfg_frac),
    .cfg_win      (cfg_win),
    .cfg_bist_run (cfg_bist_run),
    .image_valid  (image_valid),
    .status_main  (status_main)
  );

  // Links and dispatcher hold off until the image has arrived, and stay idle in BIST mode.
  wire front_enable = image_valid & ~bist_mode;

  // BIST CONTROL
  wire        bist_en;
  wire [4:0]  bist_cmd;
  wire [7:0]  bist_addr;
  wire [15:0] macro_fail;
  wire        bist_busy;
  wire [15:0] bist_result;

  bist_ctrl u_bist_ctrl (
    .clk        (clk_main),
    .rst_n      (bist_rst_n),
    .bist_mode  (bist_mode),
    .run        (cfg_bist_run),
    .bist_en    (bist_en),
    .bist_cmd   (bist_cmd),
    .bist_addr  (bist_addr),
    .macro_fail (macro_fail),
    .done       (bist_done),
    .fail       (bist_fail),
    .busy       (bist_busy),
    .result     (bist_result)
  );

  // BIST pipeline of the spine macros: one shared stage, then one per group
  wire       spine_bist_en;
  wire [4:0] spine_bist_cmd;
  wire [7:0] spine_bist_addr;
  wire       north_bist_en;
  wire [4:0] north_bist_cmd;
  wire [7:0] north_bist_addr;
  wire       south_bist_en;
  wire [4:0] south_bist_cmd;
  wire [7:0] south_bist_addr;
  wire       fifo_bist_en;
  wire [4:0] fifo_bist_cmd;
  wire [7:0] fifo_bist_addr;

  bist_repeat u_bist_repeat_spine (
    .clk      (clk_main),
    .rst_n    (bist_rst_n),
    .en_in    (bist_en),
    .cmd_in   (bist_cmd),
    .addr_in  (bist_addr),
    .en_out   (spine_bist_en),
    .cmd_out  (spine_bist_cmd),
    .addr_out (spine_bist_addr)
  );

  bist_repeat u_bist_repeat_north (
    .clk      (clk_main),
    .rst_n    (bist_north_rst_n),
    .en_in    (spine_bist_en),
    .cmd_in   (spine_bist_cmd),
    .addr_in  (spine_bist_addr),
    .en_out   (north_bist_en),
    .cmd_out  (north_bist_cmd),
    .addr_out (north_bist_addr)
  );

  bist_repeat u_bist_repeat_south (
    .clk      (clk_main),
    .rst_n    (bist_south_rst_n),
    .en_in    (spine_bist_en),
    .cmd_in   (spine_bist_cmd),
    .addr_in  (spine_bist_addr),
    .en_out   (south_bist_en),
    .cmd_out  (south_bist_cmd),
    .addr_out (south_bist_addr)
  );

  bist_repeat u_bist_repeat_fifo (
    .clk      (clk_main),
    .rst_n    (bist_fifo_rst_n),
    .en_in    (spine_bist_en),
    .cmd_in   (spine_bist_cmd),
    .addr_in  (spine_bist_addr),
    .en_out   (fifo_bist_en),
    .cmd_out  (fifo_bist_cmd),
    .addr_out (fifo_bist_addr)
  );

  // HIT PORTS
  wire [191:0] word_data;
  wire [5:0]   word_valid;
  wire [5:0]   word_take;

  hit_port u_hit_port0 (
    .clk        (clk_main),
    .rst_n      (hit_port0_rst_n),
    .enable     (front_enable),
    .link_data  (hit0_data),
    .link_valid (hit0_valid),
    .link_ready (hit0_ready),
    .out_data   (word_data[31:0]),
    .out_valid  (word_valid[0]),
    .out_take   (word_take[0])
  );

  hit_port u_hit_port1 (
    .clk        (clk_main),
    .rst_n      (hit_port1_rst_n),
    .enable     (front_enable),
    .link_data  (hit1_data),
    .link_valid (hit1_valid),
    .link_ready (hit1_ready),
    .out_data   (word_data[63:32]),
    .out_valid  (word_valid[1]),
    .out_take   (word_take[1])
  );

  hit_port u_hit_port2 (
    .clk        (clk_main),
    .rst_n      (hit_port2_rst_n),
    .enable     (front_enable),
    .link_data  (hit2_data),
    .link_valid (hit2_valid),
    .link_ready (hit2_ready),
    .out_data   (word_data[95:64]),
    .out_valid  (word_valid[2]),
    .out_take   (word_take[2])
  );

  hit_port u_hit_port3 (
    .clk        (clk_main),
    .rst_n      (hit_port3_rst_n),
    .enable     (front_enable),
    .link_data  (hit3_data),
    .link_valid (hit3_valid),
    .link_ready (hit3_ready),
    .out_data   (word_data[127:96]),
    .out_valid  (word_valid[3]),
    .out_take   (word_take[3])
  );

  hit_port u_hit_port4 (
    .clk        (clk_main),
    .rst_n      (hit_port4_rst_n),
    .enable     (front_enable),
    .link_data  (hit4_data),
    .link_valid (hit4_valid),
    .link_ready (hit4_ready),
    .out_data   (word_data[159:128]),
    .out_valid  (word_valid[4]),
    .out_take   (word_take[4])
  );

  hit_port u_hit_port5 (
    .clk        (clk_main),
    .rst_n      (hit_port5_rst_n),
    .enable     (front_enable),
    .link_data  (hit5_data),
    .link_valid (hit5_valid),
    .link_ready (hit5_ready),
    .out_data   (word_data[191:160]),
    .out_valid  (word_valid[5]),
    .out_take   (word_take[5])
  );

  // SORTER
  wire [5:0]   bin_write;
  wire [47:0]  bin_write_addr;
  wire [191:0] bin_write_data;
  wire         close_valid;
  wire [15:0]  close_time;
  wire [4:0]   count_slot;
  wire [23:0]  count_data;
  wire [31:0]  free_mask;
  wire [95:0]  drop_count;
  wire [95:0]  overflow_count;
  wire [95:0]  linkerr_count;

  bucket_sorter u_bucket_sorter (
    .clk            (clk_main),
    .rst_n          (sorter_rst_n),
    .word_data      (word_data),
    .word_valid     (word_valid),
    .word_take      (word_take),
    .bin_write      (bin_write),
    .bin_write_addr (bin_write_addr),
    .bin_write_data (bin_write_data),
    .close_valid    (close_valid),
    .close_time     (close_time),
    .count_slot     (count_slot),
    .count_data     (count_data),
    .free_mask      (free_mask),
    .drop_count     (drop_count),
    .overflow_count (overflow_count),
    .linkerr_count  (linkerr_count)
  );

  // BINS
  wire [5:0]   bin_read;
  wire [47:0]  bin_read_addr;
  wire [191:0] bin_read_data;

  bin_ram u_bin0 (
    .clk        (clk_main),
    .rst_n      (bin0_rst_n),
    .write      (bin_write[0]),
    .write_addr (bin_write_addr[7:0]),
    .write_data (bin_write_data[31:0]),
    .read       (bin_read[0]),
    .read_addr  (bin_read_addr[7:0]),
    .read_data  (bin_read_data[31:0]),
    .bist_en    (north_bist_en),
    .bist_cmd   (north_bist_cmd),
    .bist_addr  (north_bist_addr),
    .bist_fail  (macro_fail[0])
  );

  bin_ram u_bin1 (
    .clk        (clk_main),
    .rst_n      (bin1_rst_n),
    .write      (bin_write[1]),
    .write_addr (bin_write_addr[15:8]),
    .write_data (bin_write_data[63:32]),
    .read       (bin_read[1]),
    .read_addr  (bin_read_addr[15:8]),
    .read_data  (bin_read_data[63:32]),
    .bist_en    (north_bist_en),
    .bist_cmd   (north_bist_cmd),
    .bist_addr  (north_bist_addr),
    .bist_fail  (macro_fail[1])
  );

  bin_ram u_bin2 (
    .clk        (clk_main),
    .rst_n      (bin2_rst_n),
    .write      (bin_write[2]),
    .write_addr (bin_write_addr[23:16]),
    .write_data (bin_write_data[95:64]),
    .read       (bin_read[2]),
    .read_addr  (bin_read_addr[23:16]),
    .read_data  (bin_read_data[95:64]),
    .bist_en    (north_bist_en),
    .bist_cmd   (north_bist_cmd),
    .bist_addr  (north_bist_addr),
    .bist_fail  (macro_fail[2])
  );

  bin_ram u_bin3 (
    .clk        (clk_main),
    .rst_n      (bin3_rst_n),
    .write      (bin_write[3]),
    .write_addr (bin_write_addr[31:24]),
    .write_data (bin_write_data[127:96]),
    .read       (bin_read[3]),
    .read_addr  (bin_read_addr[31:24]),
    .read_data  (bin_read_data[127:96]),
    .bist_en    (south_bist_en),
    .bist_cmd   (south_bist_cmd),
    .bist_addr  (south_bist_addr),
    .bist_fail  (macro_fail[3])
  );

  bin_ram u_bin4 (
    .clk        (clk_main),
    .rst_n      (bin4_rst_n),
    .write      (bin_write[4]),
    .write_addr (bin_write_addr[39:32]),
    .write_data (bin_write_data[159:128]),
    .read       (bin_read[4]),
    .read_addr  (bin_read_addr[39:32]),
    .read_data  (bin_read_data[159:128]),
    .bist_en    (south_bist_en),
    .bist_cmd   (south_bist_cmd),
    .bist_addr  (south_bist_addr),
    .bist_fail  (macro_fail[4])
  );

  bin_ram u_bin5 (
    .clk        (clk_main),
    .rst_n      (bin5_rst_n),
    .write      (bin_write[5]),
    .write_addr (bin_write_addr[47:40]),
    .write_data (bin_write_data[191:160]),
    .read       (bin_read[5]),
    .read_addr  (bin_read_addr[47:40]),
    .read_data  (bin_read_data[191:160]),
    .bist_en    (south_bist_en),
    .bist_cmd   (south_bist_cmd),
    .bist_addr  (south_bist_addr),
    .bist_fail  (macro_fail[5])
  );

  // DISPATCHER
  wire [127:0] lane_data;
  wire [3:0]   lane_valid;
  wire [3:0]   lane_first;
  wire [3:0]   lane_credit;
  wire         order_push;
  wire [1:0]   order_engine;
  wire         order_full;

  dispatcher u_dispatcher (
    .clk           (clk_main),
    .rst_n         (dispatcher_rst_n),
    .enable        (front_enable),
    .close_valid   (close_valid),
    .close_time    (close_time),
    .count_slot    (count_slot),
    .count_data    (count_data),
    .free_mask     (free_mask),
    .bin_read      (bin_read),
    .bin_read_addr (bin_read_addr),
    .bin_read_data (bin_read_data),
    .bkt_data      (lane_data),
    .bkt_valid     (lane_valid),
    .bkt_first     (lane_first),
    .bkt_credit    (lane_credit),
    .order_push    (order_push),
    .order_engine  (order_engine),
    .order_full    (order_full)
  );

  // ENGINES AND THEIR REPEATERS
  wire [255:0] merger_trk_data;
  wire [3:0]   merger_trk_last;
  wire [3:0]   merger_trk_empty;
  wire [3:0]   merger_trk_valid;
  wire [3:0]   merger_trk_credit;

  wire [31:0] eng0_bkt_data;
  wire        eng0_bkt_valid;
  wire        eng0_bkt_first;
  wire        eng0_bkt_credit;
  wire [63:0] eng0_trk_data;
  wire        eng0_trk_last;
  wire        eng0_trk_empty;
  wire        eng0_trk_valid;
  wire        eng0_trk_credit;
  wire [31:0] eng0_cfg_frac;
  wire [23:0] eng0_cfg_win;
  wire        eng0_bist_en;
  wire [4:0]  eng0_bist_cmd;
  wire [7:0]  eng0_bist_addr;

  engine_repeat u_repeat_eng0 (
    .clk            (clk_main),
    .rst_n          (repeat_eng0_rst_n),
    .lane_data      (lane_data[31:0]),
    .lane_valid     (lane_valid[0]),
    .lane_first     (lane_first[0]),
    .bkt_data       (eng0_bkt_data),
    .bkt_valid      (eng0_bkt_valid),
    .bkt_first      (eng0_bkt_first),
    .bkt_credit_in  (eng0_bkt_credit),
    .bkt_credit_out (lane_credit[0]),
    .trk_data_in    (eng0_trk_data),
    .trk_last_in    (eng0_trk_last),
    .trk_empty_in   (eng0_trk_empty),
    .trk_valid_in   (eng0_trk_valid),
    .trk_data_out   (merger_trk_data[63:0]),
    .trk_last_out   (merger_trk_last[0]),
    .trk_empty_out  (merger_trk_empty[0]),
    .trk_valid_out  (merger_trk_valid[0]),
    .trk_credit_in  (merger_trk_credit[0]),
    .trk_credit_out (eng0_trk_credit),
    .cfg_frac_in    (cfg_frac),
    .cfg_win_in     (cfg_win),
    .cfg_frac_out   (eng0_cfg_frac),
    .cfg_win_out    (eng0_cfg_win)
  );

  bist_repeat u_repeat_eng0_bist (
    .clk      (clk_main),
    .rst_n    (repeat_eng0_rst_n),
    .en_in    (bist_en),
    .cmd_in   (bist_cmd),
    .addr_in  (bist_addr),
    .en_out   (eng0_bist_en),
    .cmd_out  (eng0_bist_cmd),
    .addr_out (eng0_bist_addr)
  );

  savu_engine u_engine0 (
    .clk        (clk_main),
    .rst_n      (engine0_rst_n),
    .bkt_data   (eng0_bkt_data),
    .bkt_valid  (eng0_bkt_valid),
    .bkt_first  (eng0_bkt_first),
    .bkt_credit (eng0_bkt_credit),
    .trk_data   (eng0_trk_data),
    .trk_last   (eng0_trk_last),
    .trk_empty  (eng0_trk_empty),
    .trk_valid  (eng0_trk_valid),
    .trk_credit (eng0_trk_credit),
    .cfg_frac   (eng0_cfg_frac),
    .cfg_win    (eng0_cfg_win),
    .bist_en    (eng0_bist_en),
    .bist_cmd   (eng0_bist_cmd),
    .bist_addr  (eng0_bist_addr),
    .bist_fail  (macro_fail[9:8]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in_eng0),
    .scan_out   (scan_out_eng0)
  );

  wire [31:0] eng1_bkt_data;
  wire        eng1_bkt_valid;
  wire        eng1_bkt_first;
  wire        eng1_bkt_credit;
  wire [63:0] eng1_trk_data;
  wire        eng1_trk_last;
  wire        eng1_trk_empty;
  wire        eng1_trk_valid;
  wire        eng1_trk_credit;
  wire [31:0] eng1_cfg_frac;
  wire [23:0] eng1_cfg_win;
  wire        eng1_bist_en;
  wire [4:0]  eng1_bist_cmd;
  wire [7:0]  eng1_bist_addr;

  engine_repeat u_repeat_eng1 (
    .clk            (clk_main),
    .rst_n          (repeat_eng1_rst_n),
    .lane_data      (lane_data[63:32]),
    .lane_valid     (lane_valid[1]),
    .lane_first     (lane_first[1]),
    .bkt_data       (eng1_bkt_data),
    .bkt_valid      (eng1_bkt_valid),
    .bkt_first      (eng1_bkt_first),
    .bkt_credit_in  (eng1_bkt_credit),
    .bkt_credit_out (lane_credit[1]),
    .trk_data_in    (eng1_trk_data),
    .trk_last_in    (eng1_trk_last),
    .trk_empty_in   (eng1_trk_empty),
    .trk_valid_in   (eng1_trk_valid),
    .trk_data_out   (merger_trk_data[127:64]),
    .trk_last_out   (merger_trk_last[1]),
    .trk_empty_out  (merger_trk_empty[1]),
    .trk_valid_out  (merger_trk_valid[1]),
    .trk_credit_in  (merger_trk_credit[1]),
    .trk_credit_out (eng1_trk_credit),
    .cfg_frac_in    (cfg_frac),
    .cfg_win_in     (cfg_win),
    .cfg_frac_out   (eng1_cfg_frac),
    .cfg_win_out    (eng1_cfg_win)
  );

  bist_repeat u_repeat_eng1_bist (
    .clk      (clk_main),
    .rst_n    (repeat_eng1_rst_n),
    .en_in    (bist_en),
    .cmd_in   (bist_cmd),
    .addr_in  (bist_addr),
    .en_out   (eng1_bist_en),
    .cmd_out  (eng1_bist_cmd),
    .addr_out (eng1_bist_addr)
  );

  savu_engine u_engine1 (
    .clk        (clk_main),
    .rst_n      (engine1_rst_n),
    .bkt_data   (eng1_bkt_data),
    .bkt_valid  (eng1_bkt_valid),
    .bkt_first  (eng1_bkt_first),
    .bkt_credit (eng1_bkt_credit),
    .trk_data   (eng1_trk_data),
    .trk_last   (eng1_trk_last),
    .trk_empty  (eng1_trk_empty),
    .trk_valid  (eng1_trk_valid),
    .trk_credit (eng1_trk_credit),
    .cfg_frac   (eng1_cfg_frac),
    .cfg_win    (eng1_cfg_win),
    .bist_en    (eng1_bist_en),
    .bist_cmd   (eng1_bist_cmd),
    .bist_addr  (eng1_bist_addr),
    .bist_fail  (macro_fail[11:10]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in_eng1),
    .scan_out   (scan_out_eng1)
  );

  wire [31:0] eng2_bkt_data;
  wire        eng2_bkt_valid;
  wire        eng2_bkt_first;
  wire        eng2_bkt_credit;
  wire [63:0] eng2_trk_data;
  wire        eng2_trk_last;
  wire        eng2_trk_empty;
  wire        eng2_trk_valid;
  wire        eng2_trk_credit;
  wire [31:0] eng2_cfg_frac;
  wire [23:0] eng2_cfg_win;
  wire        eng2_bist_en;
  wire [4:0]  eng2_bist_cmd;
  wire [7:0]  eng2_bist_addr;

  engine_repeat u_repeat_eng2 (
    .clk            (clk_main),
    .rst_n          (repeat_eng2_rst_n),
    .lane_data      (lane_data[95:64]),
    .lane_valid     (lane_valid[2]),
    .lane_first     (lane_first[2]),
    .bkt_data       (eng2_bkt_data),
    .bkt_valid      (eng2_bkt_valid),
    .bkt_first      (eng2_bkt_first),
    .bkt_credit_in  (eng2_bkt_credit),
    .bkt_credit_out (lane_credit[2]),
    .trk_data_in    (eng2_trk_data),
    .trk_last_in    (eng2_trk_last),
    .trk_empty_in   (eng2_trk_empty),
    .trk_valid_in   (eng2_trk_valid),
    .trk_data_out   (merger_trk_data[191:128]),
    .trk_last_out   (merger_trk_last[2]),
    .trk_empty_out  (merger_trk_empty[2]),
    .trk_valid_out  (merger_trk_valid[2]),
    .trk_credit_in  (merger_trk_credit[2]),
    .trk_credit_out (eng2_trk_credit),
    .cfg_frac_in    (cfg_frac),
    .cfg_win_in     (cfg_win),
    .cfg_frac_out   (eng2_cfg_frac),
    .cfg_win_out    (eng2_cfg_win)
  );

  bist_repeat u_repeat_eng2_bist (
    .clk      (clk_main),
    .rst_n    (repeat_eng2_rst_n),
    .en_in    (bist_en),
    .cmd_in   (bist_cmd),
    .addr_in  (bist_addr),
    .en_out   (eng2_bist_en),
    .cmd_out  (eng2_bist_cmd),
    .addr_out (eng2_bist_addr)
  );

  savu_engine u_engine2 (
    .clk        (clk_main),
    .rst_n      (engine2_rst_n),
    .bkt_data   (eng2_bkt_data),
    .bkt_valid  (eng2_bkt_valid),
    .bkt_first  (eng2_bkt_first),
    .bkt_credit (eng2_bkt_credit),
    .trk_data   (eng2_trk_data),
    .trk_last   (eng2_trk_last),
    .trk_empty  (eng2_trk_empty),
    .trk_valid  (eng2_trk_valid),
    .trk_credit (eng2_trk_credit),
    .cfg_frac   (eng2_cfg_frac),
    .cfg_win    (eng2_cfg_win),
    .bist_en    (eng2_bist_en),
    .bist_cmd   (eng2_bist_cmd),
    .bist_addr  (eng2_bist_addr),
    .bist_fail  (macro_fail[13:12]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in_eng2),
    .scan_out   (scan_out_eng2)
  );

  wire [31:0] eng3_bkt_data;
  wire        eng3_bkt_valid;
  wire        eng3_bkt_first;
  wire        eng3_bkt_credit;
  wire [63:0] eng3_trk_data;
  wire        eng3_trk_last;
  wire        eng3_trk_empty;
  wire        eng3_trk_valid;
  wire        eng3_trk_credit;
  wire [31:0] eng3_cfg_frac;
  wire [23:0] eng3_cfg_win;
  wire        eng3_bist_en;
  wire [4:0]  eng3_bist_cmd;
  wire [7:0]  eng3_bist_addr;

  engine_repeat u_repeat_eng3 (
    .clk            (clk_main),
    .rst_n          (repeat_eng3_rst_n),
    .lane_data      (lane_data[127:96]),
    .lane_valid     (lane_valid[3]),
    .lane_first     (lane_first[3]),
    .bkt_data       (eng3_bkt_data),
    .bkt_valid      (eng3_bkt_valid),
    .bkt_first      (eng3_bkt_first),
    .bkt_credit_in  (eng3_bkt_credit),
    .bkt_credit_out (lane_credit[3]),
    .trk_data_in    (eng3_trk_data),
    .trk_last_in    (eng3_trk_last),
    .trk_empty_in   (eng3_trk_empty),
    .trk_valid_in   (eng3_trk_valid),
    .trk_data_out   (merger_trk_data[255:192]),
    .trk_last_out   (merger_trk_last[3]),
    .trk_empty_out  (merger_trk_empty[3]),
    .trk_valid_out  (merger_trk_valid[3]),
    .trk_credit_in  (merger_trk_credit[3]),
    .trk_credit_out (eng3_trk_credit),
    .cfg_frac_in    (cfg_frac),
    .cfg_win_in     (cfg_win),
    .cfg_frac_out   (eng3_cfg_frac),
    .cfg_win_out    (eng3_cfg_win)
  );

  bist_repeat u_repeat_eng3_bist (
    .clk      (clk_main),
    .rst_n    (repeat_eng3_rst_n),
    .en_in    (bist_en),
    .cmd_in   (bist_cmd),
    .addr_in  (bist_addr),
    .en_out   (eng3_bist_en),
    .cmd_out  (eng3_bist_cmd),
    .addr_out (eng3_bist_addr)
  );

  savu_engine u_engine3 (
    .clk        (clk_main),
    .rst_n      (engine3_rst_n),
    .bkt_data   (eng3_bkt_data),
    .bkt_valid  (eng3_bkt_valid),
    .bkt_first  (eng3_bkt_first),
    .bkt_credit (eng3_bkt_credit),
    .trk_data   (eng3_trk_data),
    .trk_last   (eng3_trk_last),
    .trk_empty  (eng3_trk_empty),
    .trk_valid  (eng3_trk_valid),
    .trk_credit (eng3_trk_credit),
    .cfg_frac   (eng3_cfg_frac),
    .cfg_win    (eng3_cfg_win),
    .bist_en    (eng3_bist_en),
    .bist_cmd   (eng3_bist_cmd),
    .bist_addr  (eng3_bist_addr),
    .bist_fail  (macro_fail[15:14]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in_eng3),
    .scan_out   (scan_out_eng3)
  );

  // TRACK MERGER AND FIFO
  wire [63:0] rec_data;
  wire        rec_valid;
  wire        rec_ready;

  track_merger u_track_merger (
    .clk            (clk_main),
    .rst_n          (merger_rst_n),
    .order_push     (order_push),
    .order_engine   (order_engine),
    .order_full     (order_full),
    .eng_trk_data   (merger_trk_data),
    .eng_trk_last   (merger_trk_last),
    .eng_trk_empty  (merger_trk_empty),
    .eng_trk_valid  (merger_trk_valid),
    .eng_trk_credit (merger_trk_credit),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready)
  );

  track_fifo u_track_fifo (
    .clk       (clk_main),
    .rst_n     (fifo_rst_n),
    .in_data   (rec_data),
    .in_valid  (rec_valid),
    .in_ready  (rec_ready),
    .trk_data  (trk_data),
    .trk_valid (trk_valid),
    .trk_ready (trk_ready),
    .bist_en   (fifo_bist_en),
    .bist_cmd  (fifo_bist_cmd),
    .bist_addr (fifo_bist_addr),
    .bist_fail (macro_fail[7:6])
  );

  // STATUS
  assign status_main = {bist_result, bist_busy, bist_fail, bist_done, image_valid, linkerr_count, overflow_count, drop_count};

  // SCAN
  // Chains are stitched in the layout.
  assign scan_out_top = 9'd0;

endmodule
