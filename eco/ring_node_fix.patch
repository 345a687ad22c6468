--- a/rtl/cfr_ring_node.sv
+++ b/rtl/cfr_ring_node.sv
@@ -111,6 +111,8 @@
   logic                 queued_clear;
   logic                 queued_arm;
   logic                 reload_pending;
+  logic                 reload_sent;
+  logic                 reload_due;
   logic                 start;
   logic                 take_queue;
   logic [1:0]           sequence_number;
@@ -386,8 +388,9 @@
   assign commit_arm = (frame_address == ADDRESS_SWAP);
   assign transfer_rst_n = ring_rst_n & smp_rst_in_ring_n;
   assign busy = request ^ acknowledge_ring;
-  assign start = transfer_running & ~busy & (reload_pending | queued);
-  assign take_queue = start & ~reload_pending;
+  assign reload_due = reload_pending & ~reload_sent;
+  assign start = transfer_running & ~busy & (reload_due | queued);
+  assign take_queue = start & ~reload_due;
 
   always_ff @(posedge clk_ring or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
@@ -408,11 +411,13 @@
     end
   end
 
-  // set by rst_smp_n, so a reload follows its release once the ring side runs
+  // Set by rst_smp_n, so a reload follows its release once the ring side runs. It is cleared only
+  // when the clk_smp side acknowledges the reload, because rst_ring_n loses a reload in flight and
+  // the reload must then be sent again.
   always_ff @(posedge clk_ring or negedge smp_rst_in_ring_n) begin
     if (!smp_rst_in_ring_n) begin
       reload_pending <= 1'b1;
-    end else if (start) begin
+    end else if (reload_sent && !busy) begin
       reload_pending <= 1'b0;
     end
   end
@@ -422,10 +427,12 @@
     if (!transfer_rst_n) begin
       transfer_running <= 1'b0;
       request <= 1'b0;
+      reload_sent <= 1'b0;
     end else begin
       transfer_running <= 1'b1;
       if (start) begin
         request <= ~request;
+        reload_sent <= reload_due;
       end
     end
   end
@@ -452,10 +459,10 @@
   // swap is seen to have taken effect, a started transfer re-arms only if it arms a new swap.
   always_ff @(posedge clk_ring) begin
     if (start) begin
-      held_load_threshold <= reload_pending | (take_queue & queued_load_threshold);
+      held_load_threshold <= reload_due | (take_queue & queued_load_threshold);
       held_clear <= take_queue & queued_clear;
       held_arm <= take_queue & queued_arm;
-      held_reload <= reload_pending;
+      held_reload <= reload_due;
       held_reload_active <= known_active;
       held_reload_armed <= (swap_waiting & swap_started & (swap_arming | ~swap_taken)) | known_armed;
       held_sequence <= sequence_number + 2'd1;
@@ -475,7 +482,8 @@
     end
   end
 
-  // write gate, closed from the swap decode until a report of the swap's transfer
+  // write gate, closed from the decode of a SWAP that arms until a report of the transfer that
+  // carries it: its own, or a reload that re-arms it once its own has started
   always_ff @(posedge clk_ring or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       report_received <= 1'b0;
@@ -487,11 +495,11 @@
       if (report_arrives) begin
         report_received <= 1'b1;
       end
-      if (commit_now && commit_arm) begin
+      if (commit_now && commit_arm && !armed_seen) begin
         swap_waiting <= 1'b1;
         swap_started <= 1'b0;
       end else begin
-        if (start && swap_waiting) begin
+        if (start && swap_waiting && (swap_started || (take_queue && queued_arm))) begin
           swap_started <= 1'b1;
           swap_arming <= take_queue & queued_arm;
           swap_sequence <= sequence_number + 2'd1;
