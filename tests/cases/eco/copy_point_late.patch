deliberate test bug: CAP_STATUS[31:16] comes from a copy of the pass counter taken at each write edge, so it steps down one point late
diff -ruN a/rtl/txffe_averager.sv b/rtl/txffe_averager.sv
--- a/rtl/txffe_averager.sv	2026-12-26 17:36:50.161169144 +0000
+++ b/rtl/txffe_averager.sv	2026-12-26 17:36:50.376018535 +0000
@@ -69,7 +69,16 @@
   assign accept = state == AVERAGE_IDLE && 5'(start_n) + 5'(start_m) <= 5'd20 && !stg_active;
   assign refused = start && !accept;
   assign busy = state != AVERAGE_IDLE;
-  assign passes_left = pass;
+  logic [15:0] pass_copy;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      pass_copy <= '0;
+    else if (acc_write && acc_grant)
+      pass_copy <= pass;
+  end
+
+  assign passes_left = pass_copy;
 
   // SAMPLE SELECTION
   // hold counts down from settle + 1 at the phase change, so a sample is taken from the
