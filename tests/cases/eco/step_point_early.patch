deliberate test bug: CAP_STATUS[31:16] shows the next pass's count during point 255, one point early
diff -ruN a/rtl/txffe_averager.sv b/rtl/txffe_averager.sv
--- a/rtl/txffe_averager.sv	2026-12-26 17:36:50.420143866 +0000
+++ b/rtl/txffe_averager.sv	2026-12-26 17:36:50.628399654 +0000
@@ -69,7 +69,7 @@
   assign accept = state == AVERAGE_IDLE && 5'(start_n) + 5'(start_m) <= 5'd20 && !stg_active;
   assign refused = start && !accept;
   assign busy = state != AVERAGE_IDLE;
-  assign passes_left = pass;
+  assign passes_left = busy && point == 8'd255 && pass != 16'd0 ? pass - 16'd1 : pass;
 
   // SAMPLE SELECTION
   // hold counts down from settle + 1 at the phase change, so a sample is taken from the
