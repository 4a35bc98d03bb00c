Release 1.3: clear the ring node's copy of the main reset as soon as main_rst_n asserts
Written with: git diff f2d41d1 -- rtl

diff --git a/rtl/tical_ring_node.sv b/rtl/tical_ring_node.sv
index 011e2af..b773405 100644
--- a/rtl/tical_ring_node.sv
+++ b/rtl/tical_ring_node.sv
@@ -36,9 +36,16 @@ module tical_ring_node #(
     .q     (acknowledge_seen)
   );
 
+  // Clear the main reset's copy as soon as main_rst_n asserts, so that no
+  // frame is accepted in the two ring_clk edges that the synchronizer takes.
+  // Its release still goes through both flip-flops.
+  logic main_sync_rst_n;
+
+  assign main_sync_rst_n = rst_n & main_rst_n;
+
   tical_sync u_main_reset_sync (
     .clk   (ring_clk),
-    .rst_n (rst_n),
+    .rst_n (main_sync_rst_n),
     .d     (main_rst_n),
     .q     (main_ready)
   );
