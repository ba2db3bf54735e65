deliberate test bug: every start loads the pass counter, refused or not
diff -ruN a/rtl/txffe_averager.sv b/rtl/txffe_averager.sv
--- a/rtl/txffe_averager.sv	2026-12-26 17:36:51.150080674 +0000
+++ b/rtl/txffe_averager.sv	2026-12-26 17:36:51.363439310 +0000
@@ -106,6 +106,8 @@
       sum <= '0;
       stored <= '0;
     end else begin
+      if (start)
+        pass <= ~(16'hFFFF << start_m);
       case (state)
         AVERAGE_IDLE: begin
           if (start && accept) begin
