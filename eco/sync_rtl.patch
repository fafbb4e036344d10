diff -ruN a/rtl/cfg_sync.v b/rtl/cfg_sync.v
--- a/rtl/cfg_sync.v
+++ b/rtl/cfg_sync.v
@@ -4,6 +4,7 @@
   input  wire         reg_clk,
   input  wire         reg_rst_n,
   input  wire         reg_srst_n,
+  input  wire         reg_main_srst_n, // rst_n asserted and released on reg_clk
   input  wire [56:0]  shadow_image,   // {BIST_RUN, WIN, FRAC}
   output reg  [307:0] status_reg,
   input  wire         clear_write,
@@ -56,22 +57,24 @@
   reg          clear_snapshot;
 
   // SYNCHRONIZERS INTO THE REGISTER DOMAIN
+  // The image's synchronizers take the reset of the logic that they feed, so
+  // that their outputs never change between two clock edges.
   sync_2ff u_image_acknowledge_sync (
     .clk   (reg_clk),
-    .rst_n (reg_rst_n),
+    .rst_n (reg_main_srst_n),
     .d     (image_acknowledge),
     .q     (image_acknowledge_sync)
   );
 
   sync_2ff u_image_ask_sync (
     .clk   (reg_clk),
-    .rst_n (reg_rst_n),
+    .rst_n (reg_main_srst_n),
     .d     (image_ask),
     .q     (image_ask_sync)
   );
 
-  // Not reset, so the first snapshot after reg_rst_n is taken before the
-  // port acknowledges its first access.
+  // Not reset, as the captured word that it feeds runs on through a
+  // register reset.
   sync_2ff u_status_request_sync (
     .clk   (reg_clk),
     .rst_n (1'b1),
@@ -91,14 +94,16 @@
 
   sync_2ff u_image_request_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (srst_n),
     .d     (image_request),
     .q     (image_request_sync)
   );
 
+  // On the synchronous reset of the snapshot's load enable, so that the
+  // handshake never looks idle while a transfer is open.
   sync_2ff u_status_acknowledge_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (srst_n),
     .d     (status_acknowledge),
     .q     (status_acknowledge_sync)
   );
@@ -108,17 +113,27 @@
   // can capture it whenever it sees the request toggle.
   wire image_idle = image_request == image_acknowledge_sync;
   wire image_dirty = shadow_image != image_hold;
-  wire image_start = image_idle & (image_fresh | image_dirty | image_ask_sync);
+  wire image_start = reg_srst_n & reg_main_srst_n & image_idle & (image_fresh | image_dirty | image_ask_sync);
 
   always @(posedge reg_clk or negedge reg_srst_n) begin
     if (!reg_srst_n) begin
+      image_fresh <= 1'b1;
+    end else if (image_start) begin
+      image_fresh <= 1'b0;
+    end
+  end
+
+  // The held image and the request toggle keep their values through a
+  // register reset, because the main side is not reset with them and would
+  // take a cleared toggle as a new transfer. The main reset, which makes the
+  // main side take the request's level as seen, sets them up at power-up.
+  always @(posedge reg_clk or negedge reg_main_srst_n) begin
+    if (!reg_main_srst_n) begin
       image_hold <= {1'b0, WIN_RESET, FRAC_RESET};
       image_request <= 1'b0;
-      image_fresh <= 1'b1;
     end else if (image_start) begin
       image_hold <= shadow_image;
       image_request <= ~image_request;
-      image_fresh <= 1'b0;
     end
   end
 
@@ -182,17 +197,31 @@
     end
   end
 
+  // The register side has captured every transfer before the next load.
+  assert property (@(posedge clk) status_load |-> status_acknowledge == status_request)
+    else $error("status snapshot loaded while the register side had not captured the last transfer");
+
   // STATUS CAPTURE
   wire status_capture = status_request_sync != status_acknowledge;
 
-  always @(posedge reg_clk or negedge reg_rst_n) begin
-    if (!reg_rst_n) begin
+  // The captured word and its acknowledge keep running through a register
+  // reset, so a read right after the release returns the snapshot and the
+  // main side never sees the acknowledge move back. The main reset clears
+  // them, as it clears the counters.
+  always @(posedge reg_clk or negedge reg_main_srst_n) begin
+    if (!reg_main_srst_n) begin
       status_acknowledge <= 1'b0;
       status_reg <= 308'd0;
-      clear_seen <= 1'b0;
     end else if (status_capture) begin
       status_acknowledge <= status_request_sync;
       status_reg <= status_snapshot;
+    end
+  end
+
+  always @(posedge reg_clk or negedge reg_rst_n) begin
+    if (!reg_rst_n) begin
+      clear_seen <= 1'b0;
+    end else if (status_capture) begin
       clear_seen <= clear_snapshot;
     end
   end
@@ -202,7 +231,8 @@
   // snapshot, so that a snapshot showing it also holds the cleared counters.
   // A write while a request waits to be sent merges into it. A register reset
   // returns the request to idle, and the request rises again only once the
-  // snapshot shows the acknowledge low.
+  // snapshot shows the acknowledge low. The main reset clears the counters
+  // and serves every request that is pending while it lasts.
   wire clear_send = clear_pending & ~clear_request & ~clear_seen;
 
   always @(posedge reg_clk or negedge reg_srst_n) begin
@@ -210,7 +240,7 @@
       clear_pending <= 1'b0;
       clear_request <= 1'b0;
     end else begin
-      clear_pending <= clear_write | (clear_pending & ~clear_send);
+      clear_pending <= reg_main_srst_n & (clear_write | (clear_pending & ~clear_send));
       clear_request <= ~clear_seen & (clear_pending | clear_request);
     end
   end
diff -ruN a/rtl/savu_tf.v b/rtl/savu_tf.v
--- a/rtl/savu_tf.v
+++ b/rtl/savu_tf.v
@@ -66,6 +66,8 @@
   wire srst_reg_n;
   wire srst_main_sync_n;
   wire srst_reg_sync_n;
+  wire srst_main_reg_n;
+  wire srst_main_reg_sync_n;
 
   clk_mux u_clk_mux_main (
     .func_clk    (clk),
@@ -114,6 +116,17 @@
   assign srst_main_n = test_mode ? rst_main_n : srst_main_sync_n;
   assign srst_reg_n = test_mode ? rst_reg_n : srst_reg_sync_n;
 
+  // The main reset as the register domain sees it, for the register side of
+  // the crossings.
+  sync_2ff u_srst_main_reg (
+    .clk   (clk_reg),
+    .rst_n (1'b1),
+    .d     (rst_main_n),
+    .q     (srst_main_reg_sync_n)
+  );
+
+  assign srst_main_reg_n = test_mode ? rst_main_n : srst_main_reg_sync_n;
+
   // UNIT RESETS
   // Each unit takes the main reset through a two-flop pipeline placed beside it.
   // The pin asserts every pipeline at once, and all of them release two edges
@@ -403,6 +416,7 @@
     .reg_clk      (clk_reg),
     .reg_rst_n    (rst_reg_n),
     .reg_srst_n   (srst_reg_n),
+    .reg_main_srst_n (srst_main_reg_n),
     .shadow_image (shadow_image),
     .status_reg   (status_reg),
     .clk          (clk_main),
