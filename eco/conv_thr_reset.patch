Release 1.2.1: conv_thr leaves reset at 620 in place of 256 (bits 2, 3, 5, 6, 8 and 9
change), the value that the interface's configuration section gives for the reset mu
of 8 with a 10% pilot. The build applies this patch to a copy of rtl/.

--- a/rtl/ceq_command.sv
+++ b/rtl/ceq_command.sv
@@ -225,7 +225,7 @@
       spread_off <= 7'd4;
       geom_on <= 5'd4;
       geom_off <= 5'd2;
-      conv_thr <= 16'd256;
+      conv_thr <= 16'd620;
       restart_thr <= 16'd1024;
       forced_mode <= 2'd0;
     end else begin
