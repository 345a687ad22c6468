--- a/rtl/cfr_reset_sync.sv
+++ b/rtl/cfr_reset_sync.sv
@@ -34,6 +34,7 @@
   end
 `endif
 
-  assign reset_out_n = stage2 | scan_mode;
+  // in scan mode the tester drives the reset directly, so that a capture cycle can clear any domain
+  assign reset_out_n = scan_mode ? reset_in_n : stage2;
 
 endmodule
