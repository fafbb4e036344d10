diff -ruN a/rtl/bucket_sorter.v b/rtl/bucket_sorter.v
--- a/rtl/bucket_sorter.v
+++ b/rtl/bucket_sorter.v
@@ -25,7 +25,8 @@
   // ERROR COUNTERS
   output wire [95:0]  drop_count,
   output wire [95:0]  overflow_count,
-  output wire [95:0]  linkerr_count
+  output wire [95:0]  linkerr_count,
+  input  wire         count_clear
 );
 
   // MODULO 2^16 ORDER
@@ -241,6 +242,10 @@
           drops <= 16'd0;
           overflows <= 16'd0;
           errors <= 16'd0;
+        end else if (count_clear) begin
+          drops <= 16'd0;
+          overflows <= 16'd0;
+          errors <= 16'd0;
         end else begin
           if (drop_event & ~&drops) begin
             drops <= drops + 16'd1;
@@ -254,6 +259,11 @@
         end
       end
 
+      // A clear wins over an event registered in its cycle, on all 18
+      // counters alike.
+      assert property (@(posedge clk) disable iff (!rst_n)
+        count_clear |=> drops == 16'd0 && overflows == 16'd0 && errors == 16'd0);
+
       // A bucket from its close to its free is being read by a transfer.
       always @(posedge clk) begin
         if (rst_n) begin
diff -ruN a/rtl/cfg_sync.v b/rtl/cfg_sync.v
--- a/rtl/cfg_sync.v
+++ b/rtl/cfg_sync.v
@@ -6,6 +6,8 @@
   input  wire         reg_srst_n,
   input  wire [56:0]  shadow_image,   // {BIST_RUN, WIN, FRAC}
   output reg  [307:0] status_reg,
+  input  wire         clear_write,
+  output wire         clear_busy,
 
   // MAIN DOMAIN
   input  wire         clk,
@@ -15,7 +17,8 @@
   output reg  [23:0]  cfg_win,
   output reg          cfg_bist_run,
   output reg          image_valid,
-  input  wire [307:0] status_main
+  input  wire [307:0] status_main,
+  output wire         count_clear
 );
 
   localparam [31:0] FRAC_RESET = 32'hCD9A6633;
@@ -44,6 +47,14 @@
   wire         status_request_sync;
   reg          status_acknowledge;
 
+  // COUNTER CLEAR
+  reg          clear_pending;
+  reg          clear_request;
+  reg          clear_seen;          // acknowledge as the snapshot shows it
+  wire         clear_request_sync;
+  reg          clear_acknowledge;
+  reg          clear_snapshot;
+
   // SYNCHRONIZERS INTO THE REGISTER DOMAIN
   sync_2ff u_image_acknowledge_sync (
     .clk   (reg_clk),
@@ -69,6 +80,15 @@
   );
 
   // SYNCHRONIZERS INTO THE MAIN DOMAIN
+  // Not reset, so that the main side finds the request's level when its own
+  // reset ends.
+  sync_2ff u_clear_request_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (clear_request),
+    .q     (clear_request_sync)
+  );
+
   sync_2ff u_image_request_sync (
     .clk   (clk),
     .rst_n (rst_n),
@@ -158,6 +178,7 @@
   always @(posedge clk) begin
     if (status_load) begin
       status_snapshot <= status_main;
+      clear_snapshot <= clear_acknowledge;
     end
   end
 
@@ -168,9 +189,44 @@
     if (!reg_rst_n) begin
       status_acknowledge <= 1'b0;
       status_reg <= 308'd0;
+      clear_seen <= 1'b0;
     end else if (status_capture) begin
       status_acknowledge <= status_request_sync;
       status_reg <= status_snapshot;
+      clear_seen <= clear_snapshot;
+    end
+  end
+
+  // CLEAR REQUEST
+  // A four-phase handshake whose acknowledge returns inside the status
+  // snapshot, so that a snapshot showing it also holds the cleared counters.
+  // A write while a request waits to be sent merges into it. A register reset
+  // returns the request to idle, and the request rises again only once the
+  // snapshot shows the acknowledge low.
+  wire clear_send = clear_pending & ~clear_request & ~clear_seen;
+
+  always @(posedge reg_clk or negedge reg_srst_n) begin
+    if (!reg_srst_n) begin
+      clear_pending <= 1'b0;
+      clear_request <= 1'b0;
+    end else begin
+      clear_pending <= clear_write | (clear_pending & ~clear_send);
+      clear_request <= ~clear_seen & (clear_pending | clear_request);
+    end
+  end
+
+  assign clear_busy = clear_pending | clear_request;
+
+  // CLEAR ACKNOWLEDGE
+  // The first cycle after a reset acknowledges the level that it finds
+  // without a clear, because the reset has just cleared the counters.
+  assign count_clear = image_armed & clear_request_sync & ~clear_acknowledge;
+
+  always @(posedge clk or negedge srst_n) begin
+    if (!srst_n) begin
+      clear_acknowledge <= 1'b0;
+    end else begin
+      clear_acknowledge <= clear_request_sync;
     end
   end
 
diff -ruN a/rtl/reg_port.v b/rtl/reg_port.v
--- a/rtl/reg_port.v
+++ b/rtl/reg_port.v
@@ -14,7 +14,11 @@
 
   // IMAGE AND STATUS
   output wire [56:0]  shadow_image,   // {BIST_RUN, WIN, FRAC}
-  input  wire [307:0] status_reg
+  input  wire [307:0] status_reg,
+
+  // COUNTER CLEAR
+  output wire         clear_write,
+  input  wire         clear_busy
 );
 
   localparam [31:0] IDENTIFIER = 32'h53565446;
@@ -31,6 +35,7 @@
   wire        write = access & reg_write;
 
   assign shadow_image = {bist_run, win, frac};
+  assign clear_write = write & (reg_addr == 8'h06) & reg_wdata[0];
 
   // READ MUX
   always @(*) begin
@@ -44,6 +49,7 @@
           3'd3: read_value = {8'd0, win};
           3'd4: read_value = {28'd0, status_reg[291:288]};
           3'd5: read_value = {16'd0, status_reg[307:292]};
+          3'd6: read_value = {31'd0, clear_busy};
           default: read_value = 32'd0;
         endcase
       end
diff -ruN a/rtl/savu_tf.v b/rtl/savu_tf.v
--- a/rtl/savu_tf.v
+++ b/rtl/savu_tf.v
@@ -379,6 +379,9 @@
   wire [23:0]  cfg_win;
   wire         cfg_bist_run;
   wire         image_valid;
+  wire         clear_write;
+  wire         clear_busy;
+  wire         count_clear;
 
   reg_port u_reg_port (
     .clk          (clk_reg),
@@ -391,7 +394,9 @@
     .reg_ack      (reg_ack),
     .reg_rdata    (reg_rdata),
     .shadow_image (shadow_image),
-    .status_reg   (status_reg)
+    .status_reg   (status_reg),
+    .clear_write  (clear_write),
+    .clear_busy   (clear_busy)
   );
 
   cfg_sync u_cfg_sync (
@@ -407,7 +412,10 @@
     .cfg_win      (cfg_win),
     .cfg_bist_run (cfg_bist_run),
     .image_valid  (image_valid),
-    .status_main  (status_main)
+    .status_main  (status_main),
+    .clear_write  (clear_write),
+    .clear_busy   (clear_busy),
+    .count_clear  (count_clear)
   );
 
   // Links and dispatcher hold off until the image has arrived, and stay idle in BIST mode.
@@ -600,7 +608,8 @@
     .free_mask      (free_mask),
     .drop_count     (drop_count),
     .overflow_count (overflow_count),
-    .linkerr_count  (linkerr_count)
+    .linkerr_count  (linkerr_count),
+    .count_clear    (count_clear)
   );
 
   // BINS
