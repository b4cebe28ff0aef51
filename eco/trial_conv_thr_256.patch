Trial of the spare plan of release 1.3: conv_thr leaves reset at 256 again, as in
release 1.2, which turns bits 2, 3, 5, 6, 8 and 9 back. This is no release. The
build applies this patch to a copy of rtl/ only for the trial's own runs and for the
conv_reset case, which must fail on it.

--- a/rtl/ceq_command.sv
+++ b/rtl/ceq_command.sv
@@ -225,7 +225,7 @@
       spread_off <= 7'd4;
       geom_on <= 5'd4;
       geom_off <= 5'd2;
-      conv_thr <= 16'd620;
+      conv_thr <= 16'd256;
       restart_thr <= 16'd1024;
       forced_mode <= 2'd0;
     end else begin
