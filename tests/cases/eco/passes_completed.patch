deliberate test bug: CAP_STATUS[31:16] gives the passes completed, 2^m - 1 - passes left
diff -ruN a/rtl/txffe_averager.sv b/rtl/txffe_averager.sv
--- a/rtl/txffe_averager.sv	2026-12-26 17:36:49.895130407 +0000
+++ b/rtl/txffe_averager.sv	2026-12-26 17:36:50.120745625 +0000
@@ -69,7 +69,7 @@
   assign accept = state == AVERAGE_IDLE && 5'(start_n) + 5'(start_m) <= 5'd20 && !stg_active;
   assign refused = start && !accept;
   assign busy = state != AVERAGE_IDLE;
-  assign passes_left = pass;
+  assign passes_left = 16'(~(16'hFFFF << (shift - 5'(n)))) - pass;
 
   // SAMPLE SELECTION
   // hold counts down from settle + 1 at the phase change, so a sample is taken from the
