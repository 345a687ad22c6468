--- a/rtl/cfr_ring_node.sv
+++ b/rtl/cfr_ring_node.sv
@@ -145,6 +145,8 @@
   logic                 swap_armed_ring;
   logic                 armed_seen;
   logic                 swap_arming;
+  logic                 reload_waiting;
+  logic [1:0]           reload_sequence;
 
   // swap state known to the ring side
   logic                 armed_ring_previous;
@@ -491,10 +493,24 @@
       swap_started <= 1'b0;
       swap_arming <= 1'b0;
       swap_sequence <= '0;
+      reload_waiting <= 1'b0;
+      reload_sequence <= '0;
     end else begin
       if (report_arrives) begin
         report_received <= 1'b1;
       end
+
+      // A reload that starts before the first report after rst_ring_n carries the reset record, so
+      // it can make active the copy that a report taken before its load shows writable.
+      if (start && reload_due && !report_received) begin
+        reload_waiting <= 1'b1;
+        reload_sequence <= sequence_number + 2'd1;
+      end else if (start && reload_waiting) begin
+        reload_sequence <= sequence_number + 2'd1;
+      end else if (report_arrives && report_sequence == reload_sequence) begin
+        reload_waiting <= 1'b0;
+      end
+
       if (commit_now && commit_arm && !armed_seen) begin
         swap_waiting <= 1'b1;
         swap_started <= 1'b0;
@@ -511,7 +527,7 @@
     end
   end
 
-  assign copy_writable = (report_received & ~swap_waiting) ? record_writable : 2'b00;
+  assign copy_writable = (report_received & ~swap_waiting & ~reload_waiting) ? record_writable : 2'b00;
 
   // A swap that takes effect after the last report was taken shows here first as a fall of the
   // synchronized armed state. rst_smp_n clears that state too, and its own synchronizer here may be
