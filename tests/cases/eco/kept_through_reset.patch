deliberate test bug: the core reset leaves the pass counter as it was
diff -ruN a/rtl/txffe_averager.sv b/rtl/txffe_averager.sv
--- a/rtl/txffe_averager.sv	2026-12-26 17:36:50.908618180 +0000
+++ b/rtl/txffe_averager.sv	2026-12-26 17:36:51.114919332 +0000
@@ -95,7 +95,6 @@
       shift <= '0;
       point <= '0;
       phase_code <= '0;
-      pass <= '0;
       pass_low_zero <= 1'b0;
       first_pass <= 1'b0;
       last_pass <= 1'b0;
