deliberate test bug: each pin of a pair reads the other pin's pass counter
diff -ruN a/rtl/txffe_pair_regs.sv b/rtl/txffe_pair_regs.sv
--- a/rtl/txffe_pair_regs.sv	2026-12-26 17:36:50.665748387 +0000
+++ b/rtl/txffe_pair_regs.sv	2026-12-26 17:36:50.870125211 +0000
@@ -97,7 +97,7 @@
   // READ DATA
   assign pin_prof = pin ? active_prof[2*PROFILE_BITS-1:PROFILE_BITS] : active_prof[PROFILE_BITS-1:0];
   assign pin_point = pin ? cap_point[15:8] : cap_point[7:0];
-  assign pin_passes = pin ? cap_passes[31:16] : cap_passes[15:0];
+  assign pin_passes = pin ? cap_passes[15:0] : cap_passes[31:16];
   assign pin_prof_rdata = pin ? prof_rdata[63:32] : prof_rdata[31:0];
   assign pin_acc_rdata = pin ? acc_rdata[63:32] : acc_rdata[31:0];
 
