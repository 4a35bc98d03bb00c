Release 1.1: refuse window words past the 256th
Written with: git diff c069b8e36f36f1abb978558cab22426da130a12a -- rtl

diff --git a/rtl/tical_regs.sv b/rtl/tical_regs.sv
index 1ef1ea2..b6a63c5 100644
--- a/rtl/tical_regs.sv
+++ b/rtl/tical_regs.sv
@@ -208,8 +208,12 @@ module tical_regs #(
   assign solve_starting = run_was_active && !run_active;
   assign window_idle = !run && !engine_busy && !solver_busy && !solve_starting;
   assign window_reload = write_window_address && window_idle;
-  assign window_store = write_window_high && window_idle;
-  assign window_refused = (write_window_address || write_window_high) && !window_idle;
+
+  // Refuse a word past the 256th. It would be stored over an earlier word and
+  // added to the window sum twice, while WINDOW_VALID stays set.
+  assign window_store = write_window_high && window_idle && !window_valid;
+  assign window_refused = (write_window_address && !window_idle)
+                       || (write_window_high && (!window_idle || window_valid));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
