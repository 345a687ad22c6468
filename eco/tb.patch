--- a/tb/chabazite_tb.sv
+++ b/tb/chabazite_tb.sv
@@ -278,8 +278,9 @@
     if (smp_released && !functional_clocks_stopped && $realtime != ring_edge_time && $realtime > 0)
       fail("ring output changed away from a clk_ring edge");
 
-  // in scan mode every output moves only at a scan_clk edge
+  // in scan mode every output moves only at a scan_clk edge, or where a reset input falls
   realtime scan_edge_time = -1.0;
+  realtime scan_reset_time = -1.0;
   int scan_edges = 0;
   bit scan_outputs_checked = 0;
 
@@ -289,9 +290,18 @@
   end
 
   always @(out_valid or out_data or car_ready or ring_out_valid or ring_out_data)
-    if (scan_outputs_checked && $realtime != scan_edge_time)
+    if (scan_outputs_checked && $realtime != scan_edge_time && $realtime != scan_reset_time)
       fail("an output changed away from a scan_clk edge in scan mode");
 
+  // the time is taken before the inputs change, so that the check above sees it
+  task automatic scan_resets(bit smp_n, bit mod_n, bit ring_n);
+    if ((rst_smp_n && !smp_n) || (rst_mod_n && !mod_n) || (rst_ring_n && !ring_n))
+      scan_reset_time = $realtime;
+    rst_smp_n = smp_n;
+    rst_mod_n = mod_n;
+    rst_ring_n = ring_n;
+  endtask
+
   // scan_out stays low in functional mode
   always @(negedge clk_ring) begin
     scan_in <= random_word();
@@ -2064,17 +2074,255 @@
     return {write, 1'b1, rejected, 3'd0, 10'(address)};
   endfunction
 
-  // scan_mode low for part of a low phase of scan_clk: every domain whose reset input has been
-  // asserted for two edges is cleared and released again, with no clock edge
-  task automatic scan_mode_dip();
-    @(negedge scan_clk);
+  // all 32 registers in one stream of reads
+  task automatic scan_registers(output logic [15:0] values[32]);
+    logic [15:0] words[$];
+    logic [15:0] returned[$];
+    for (int a = 0; a < 32; a++) begin
+      words.push_back({1'b0, 5'd0, 10'(a)});
+      words.push_back(16'h0000);
+    end
+    scan_words(words, returned);
+    for (int a = 0; a < 32; a++) begin
+      if (returned[2 * a] !== served(0, a))
+        fail($sformatf("scan mode: read of %03h came back as %h", a, returned[2 * a]));
+      values[a] = returned[2 * a + 1];
+    end
+  endtask
+
+  function automatic void compare_registers(logic [15:0] values[32], logic [15:0] expected[32], string what);
+    for (int a = 0; a < 32; a++)
+      if (values[a] !== expected[a])
+        fail($sformatf("%s: register %03h reads %h, expected %h", what, a, values[a], expected[a]));
+  endfunction
+
+  function automatic void expect_closed(string what);
+    if (out_valid !== 1'b0 || out_data !== 32'd0 || car_ready !== 4'd0 || ring_out_valid !== 1'b0 || ring_out_data !== 16'd0)
+      fail($sformatf("%s: out_valid %b, out_data %h, car_ready %b, ring_out_valid %b, ring_out_data %h",
+                     what, out_valid, out_data, car_ready, ring_out_valid, ring_out_data));
+  endfunction
+
+  // Each reset input alone in scan mode, against a record taken with every reset inactive. A reset
+  // acts as it is asserted, and its domains run again from the first scan_clk edge after the release.
+  task automatic scan_single_resets();
+    logic [15:0] recorded[32];
+    logic [15:0] values[32];
+    logic [15:0] expected[32];
+    logic [15:0] returned[$];
+    int release_edge;
+    int active;
+
+    // one write dropped to the active copy. the last transfer cleared the counters, so a load
+    // started by a reset would clear the underruns counted since
+    scan_words('{{1'b0, 5'd0, 10'(REG_STATUS)}, 16'h0000}, returned);
+    active = returned[1][1];
+    scan_words('{{1'b1, 5'd0, 10'(REG_SHARE + 4 * active)}, 16'h0033}, returned);
+    if (returned[0] !== served(1, REG_SHARE + 4 * active, 1))
+      fail($sformatf("scan mode: share write to the active copy came back as %h", returned[0]));
+    repeat (8) @(negedge scan_clk);
+    scan_registers(recorded);
+    if (recorded[REG_THRESHOLD] !== 16'h2A00 || recorded[REG_UNDERRUNS] === 16'd0 || recorded[REG_WRITES_DROPPED] === 16'd0 ||
+        car_ready !== 4'b1111 || out_valid !== 1'b1)
+      fail($sformatf("scan mode: THRESHOLD %h, UNDERRUNS0 %0d, WRITES_DROPPED %0d, car_ready %b, out_valid %b before the resets",
+                     recorded[REG_THRESHOLD], recorded[REG_UNDERRUNS], recorded[REG_WRITES_DROPPED], car_ready, out_valid));
+
+    // no reset
+    repeat (8) @(negedge scan_clk);
+    scan_registers(values);
+    compare_registers(values, recorded, "scan mode, every reset inactive");
+
+    // rst_mod_n
+    scan_resets(1, 0, 1);
+    #1;
+    if (car_ready !== 4'b0000)
+      fail($sformatf("scan mode: car_ready is %b as rst_mod_n is asserted", car_ready));
+    repeat (2) begin
+      @(negedge scan_clk);
+      if (car_ready !== 4'b0000 || out_valid !== 1'b1)
+        fail($sformatf("scan mode: car_ready %b, out_valid %b under rst_mod_n", car_ready, out_valid));
+    end
+    scan_resets(1, 1, 1);
+
+    // the enable synchronizer and the ready register take three edges, and in scan mode never more
+    release_edge = scan_edges;
+    while (car_ready !== 4'b1111 && scan_edges < release_edge + 3)
+      @(negedge scan_clk);
+    if (car_ready !== 4'b1111)
+      fail($sformatf("scan mode: car_ready is %b %0d scan_clk edges after rst_mod_n", car_ready, scan_edges - release_edge));
+    repeat (24) @(negedge scan_clk);
+    scan_registers(values);
+    compare_registers(values, recorded, "scan mode, after rst_mod_n");
+
+    // rst_ring_n through three capture pulses, the minimum in scan mode, in a stream of frames for node 1
+    ring_in_valid = 1;
+    for (int i = 0; i < 4; i++) begin
+      ring_in_data = (i % 2) ? 16'(random_word()) : {1'b0, 5'd1, 10'(REG_ID)};
+      @(posedge scan_clk);
+      @(negedge scan_clk);
+    end
+    if (ring_out_valid !== 1'b1)
+      fail("scan mode: no ring word came out ahead of rst_ring_n");
+    scan_resets(1, 1, 0);
+    #1;
+    if (ring_out_valid !== 1'b0 || ring_out_data !== 16'd0)
+      fail($sformatf("scan mode: ring_out_valid %b, ring_out_data %h as rst_ring_n is asserted", ring_out_valid, ring_out_data));
+    repeat (3) begin
+      @(negedge scan_clk);
+      if (ring_out_valid !== 1'b0 || car_ready !== 4'b1111 || out_valid !== 1'b1)
+        fail($sformatf("scan mode: ring_out_valid %b, car_ready %b, out_valid %b under rst_ring_n", ring_out_valid, car_ready, out_valid));
+    end
+    ring_in_valid = 0;
+    scan_resets(1, 1, 1);
+    scan_words('{{1'b0, 5'd0, 10'(REG_ID)}, 16'h0000}, returned);
+    if (returned[0] !== served(0, REG_ID) || returned[1] !== recorded[REG_ID])
+      fail($sformatf("scan mode: read of ID at the first scan_clk edge after rst_ring_n came back as %h %h", returned[0], returned[1]));
+    repeat (24) @(negedge scan_clk);
+    scan_registers(values);
+    reset_mirror();
+    expected = recorded;
+    for (int a = REG_CTRL; a < REG_UNDERRUNS; a++)
+      if (a != REG_STATUS)
+        expected[a] = mirror[a];
+    expected[REG_WRITES_DROPPED] = 0;
+    expected[REG_STATUS][4] = 1'b0;
+    compare_registers(values, expected, "scan mode, after rst_ring_n");
+    if (car_ready !== 4'b1111 || out_valid !== 1'b1)
+      fail($sformatf("scan mode: car_ready %b, out_valid %b after rst_ring_n", car_ready, out_valid));
+
+    // the register file again, and one write dropped to the active copy
+    scan_words('{{1'b1, 5'd0, 10'(REG_CTRL)}, recorded[REG_CTRL], {1'b1, 5'd0, 10'(REG_THR_INIT)}, 16'h2A00,
+                 {1'b1, 5'd0, 10'(REG_THR_MIN)}, 16'h1234, {1'b1, 5'd0, 10'(REG_COMMIT)}, 16'h0000,
+                 {1'b1, 5'd0, 10'(REG_SHARE + 4 * active)}, 16'h0033}, returned);
+    if (returned[0] !== served(1, REG_CTRL) || returned[6] !== served(1, REG_COMMIT) ||
+        returned[8] !== served(1, REG_SHARE + 4 * active, 1))
+      fail($sformatf("scan mode: writes after rst_ring_n came back as %h %h %h", returned[0], returned[6], returned[8]));
+    repeat (24) @(negedge scan_clk);
+    scan_registers(recorded);
+    if (recorded[REG_WRITES_DROPPED] !== 16'd1 || recorded[REG_UNDERRUNS] === 16'd0)
+      fail($sformatf("scan mode: WRITES_DROPPED %0d, UNDERRUNS0 %0d before rst_smp_n", recorded[REG_WRITES_DROPPED], recorded[REG_UNDERRUNS]));
+
+    // rst_smp_n, with STATUS read while it holds the reload back
+    scan_resets(0, 1, 1);
+    #1;
+    if (out_valid !== 1'b0 || out_data !== 32'd0 || car_ready !== 4'b0000)
+      fail($sformatf("scan mode: out_valid %b, out_data %h, car_ready %b as rst_smp_n is asserted", out_valid, out_data, car_ready));
+    scan_words('{{1'b0, 5'd0, 10'(REG_STATUS)}, 16'h0000}, returned);
+    if (returned[0] !== served(0, REG_STATUS) || returned[1][5] !== 1'b1)
+      fail($sformatf("scan mode: STATUS read under rst_smp_n came back as %h %h", returned[0], returned[1]));
+    if (out_valid !== 1'b0 || car_ready !== 4'b0000)
+      fail($sformatf("scan mode: out_valid %b, car_ready %b under rst_smp_n", out_valid, car_ready));
+    scan_resets(1, 1, 1);
+    release_edge = scan_edges;
+    while (scan_edges < release_edge + OUTPUT_EDGE - 2) begin
+      if (out_valid !== 1'b0)
+        fail($sformatf("scan mode: out_valid is high %0d scan_clk edges after rst_smp_n", scan_edges - release_edge));
+      @(negedge scan_clk);
+    end
+    if (out_valid !== 1'b1 || car_ready !== 4'b1111)
+      fail($sformatf("scan mode: out_valid %b, car_ready %b %0d scan_clk edges after rst_smp_n",
+                     out_valid, car_ready, scan_edges - release_edge));
+    scan_registers(values);
+    expected = recorded;
+    for (int k = 0; k < 4; k++)
+      expected[REG_UNDERRUNS + k] = 0;
+    expected[REG_PEAKS_CANCELLED] = 0;
+    expected[REG_PEAKS_DROPPED] = 0;
+    expected[REG_STATUS][12:8] = 5'd0;
+    compare_registers(values, expected, "scan mode, after rst_smp_n");
+  endtask
+
+  // The three resets asserted through capture pulses of scan_clk and held while scan_mode falls,
+  // then released as after power-up. Carrier samples and ring words are offered all along.
+  task automatic scan_exit(int pulses);
+    for (int k = 0; k < 4; k++)
+      carrier_drive[k] = 1;
+    car_valid = 4'b1111;
+    ring_in_valid = 1;
+    ring_in_data = {1'b0, 5'd0, 10'(REG_ID)};
+    scan_resets(0, 0, 0);
+    #1;
+    expect_closed("scan mode, as the three resets are asserted");
+    repeat (pulses) begin
+      @(negedge scan_clk);
+      ring_in_data = random_word();
+      expect_closed("scan mode, under the three resets");
+    end
     scan_outputs_checked = 0;
-    #(SCAN_PERIOD / 8.0);
+    scan_clock_running = 0;
+    wait_ns(SCAN_PERIOD);
     scan_mode = 0;
-    #(SCAN_PERIOD / 8.0);
-    scan_mode = 1;
+    #1;
+    expect_closed("scan mode left with the resets asserted");
+    functional_clocks_stopped = 0;
+    power_up_after_scan();
+  endtask
+
+  // no port takes or gives anything while the logic behind it is in reset
+  task automatic power_up_after_scan();
+    int frame;
+    logic [15:0] header;
+    logic [15:0] returned;
+    fork
+      pulse_minimum_resets();
+      while (!rst_mod_n || !rst_smp_n) begin
+        @(negedge clk_mod);
+        if ((!rst_mod_n || !rst_smp_n) && car_ready !== 4'd0)
+          fail($sformatf("car_ready is %b in the reset after the scan exit", car_ready));
+      end
+      while (!rst_smp_n) begin
+        @(negedge clk_smp);
+        if (!rst_smp_n && (out_valid !== 1'b0 || out_data !== 32'd0))
+          fail($sformatf("out_valid %b, out_data %h in the reset after the scan exit", out_valid, out_data));
+      end
+      begin
+        while (!rst_ring_n) begin
+          ring_in_valid = 1;
+          ring_in_data = random_word();
+          @(negedge clk_ring);
+          if (!rst_ring_n && ring_out_valid !== 1'b0)
+            fail("ring_out_valid is high in the reset after the scan exit");
+        end
+        ring_in_valid = 0;
+      end
+    join
+    release_checker(0);
+
+    // a header taken at the first clk_ring edge after the node's reset is served
+    while (ring_cycles < ring_release_cycle + 2 + sync_slack)
+      @(posedge clk_ring);
+    ring_send(0, 0, REG_ID, random_word(), frame);
+    ring_collect(frame, header, returned);
+    if (header !== served(0, REG_ID) || returned[15:8] !== 8'hCF)
+      fail($sformatf("read of ID at the first clk_ring edge after the scan exit came back as %h %h", header, returned));
+
+    // as after reset
+    reset_mirror();
+    datapath_enable = 0;
+    wait_ns(300.0);
+    read_generators();
+    check_register_file("after the scan exit");
+    expect_register(REG_STATUS, 'h0008, "STATUS after the scan exit");
+    expect_joined(4'b0000, "after the scan exit");
+  endtask
+
+  // scan mode entered in traffic with every reset inactive keeps the configuration
+  task automatic scan_from_traffic();
+    logic [15:0] values[32];
+    functional_clocks_stopped = 1;
+    wait_ns(20.0);
+    car_valid = 4'b0000;
+    ring_in_valid = 0;
+    scan_clock_running = 1;
     @(negedge scan_clk);
+    scan_mode = 1;
     scan_outputs_checked = 1;
+    scan_registers(values);
+    for (int a = 0; a < 32; a++)
+      if (is_writable_register(a) && values[a] !== 16'(mirror[a]))
+        fail($sformatf("scan mode entered in traffic: register %03h reads %h, expected %h", a, values[a], 16'(mirror[a])));
+    if (values[REG_THRESHOLD] !== 16'(model.threshold) || values[REG_STATUS][1] !== 1'(model.active_copy))
+      fail($sformatf("scan mode entered in traffic: THRESHOLD %h, STATUS %h, model %h and copy %0d",
+                     values[REG_THRESHOLD], values[REG_STATUS], model.threshold, model.active_copy));
   endtask
 
   // scan_mode high and scan_en low with the functional clocks stopped: every domain runs on
@@ -2169,14 +2417,14 @@
     // together between two edges while their buffers are empty, so they count the same underruns
     car_valid[0] = 0;
     car_start[0] = 0;
-    rst_mod_n = 0;
+    scan_resets(1, 0, 1);
     repeat (3) @(negedge scan_clk);
-    scan_mode_dip();
-    rst_mod_n = 1;
+    scan_resets(1, 1, 1);
     repeat (3) @(negedge scan_clk);
-    scan_words('{{1'b1, 5'd0, 10'(REG_CTRL)}, 16'h00F0, {1'b1, 5'd0, 10'(REG_COMMIT)}, 16'(CLEAR)}, returned);
-    if (returned[0] !== served(1, REG_CTRL) || returned[2] !== served(1, REG_COMMIT))
-      fail($sformatf("scan mode: writes of CTRL and COMMIT came back as %h %h", returned[0], returned[2]));
+    scan_words('{{1'b1, 5'd0, 10'(REG_THR_INIT)}, 16'h2A00, {1'b1, 5'd0, 10'(REG_THR_MIN)}, 16'h1234,
+                 {1'b1, 5'd0, 10'(REG_CTRL)}, 16'h00F0, {1'b1, 5'd0, 10'(REG_COMMIT)}, 16'(CLEAR | LOAD_THR)}, returned);
+    if (returned[4] !== served(1, REG_CTRL) || returned[6] !== served(1, REG_COMMIT))
+      fail($sformatf("scan mode: writes of CTRL and COMMIT came back as %h %h", returned[4], returned[6]));
     commit_edge = scan_edges;
     while (car_ready !== 4'b1111 && scan_edges < commit_edge + 40)
       @(negedge scan_clk);
@@ -2188,10 +2436,9 @@
     repeat (20) @(negedge scan_clk);
     car_valid = 4'b0000;
     repeat (40) @(negedge scan_clk);
-    rst_mod_n = 0;
-    repeat (3) @(negedge scan_clk);
-    scan_mode_dip();
-    rst_mod_n = 1;
+    scan_resets(1, 0, 1);
+    #(SCAN_PERIOD / 4.0);
+    scan_resets(1, 1, 1);
     repeat (24) @(negedge scan_clk);
     words.delete();
     for (int k = 0; k < 4; k++) begin
@@ -2203,27 +2450,17 @@
     scan_words(words, returned);
     note($sformatf("scan mode: UNDERRUNS0 to 3 read %0d %0d %0d %0d, STATUS %h",
                    returned[1], returned[3], returned[5], returned[7], returned[9]));
-    // each synchronizer that takes a cycle more under +sync_slack can count one underrun more
+    // in scan mode every crossing is synchronous, so the four counts are equal
     if (returned[1] == 16'd0 || returned[9][11:8] !== 4'hF)
       fail("scan mode: four carriers with the same history counted different underruns");
     for (int k = 1; k < 4; k++)
-      if (returned[2 * k + 1] > returned[1] + sync_slack || returned[1] > returned[2 * k + 1] + sync_slack)
+      if (returned[2 * k + 1] != returned[1])
         fail("scan mode: four carriers with the same history counted different underruns");
 
-    // resets asserted in scan mode have acted once scan_mode has fallen, with no clock edge
-    scan_outputs_checked = 0;
-    rst_smp_n = 0;
-    rst_mod_n = 0;
-    rst_ring_n = 0;
-    repeat (3) @(negedge scan_clk);
-    scan_clock_running = 0;
-    wait_ns(SCAN_PERIOD);
-    scan_mode = 0;
-    #1;
-    if (out_valid !== 1'b0 || out_data !== 32'd0 || car_ready !== 4'd0 || ring_out_valid !== 1'b0)
-      fail($sformatf("scan mode left with the resets asserted: out_valid %b, out_data %h, car_ready %b, ring_out_valid %b",
-                     out_valid, out_data, car_ready, ring_out_valid));
-    functional_clocks_stopped = 0;
+    scan_single_resets();
+
+    // exit from last stages loaded 1, with exactly two capture pulses
+    scan_exit(2);
   endtask
 
   task automatic run_resets();
@@ -2287,6 +2524,10 @@
     wait_joined(4'b1111, 4000.0);
     quiet_counters("after rst_smp_n");
     check_register_file("after rst_smp_n");
+
+    // exit from last stages loaded 0
+    scan_from_traffic();
+    scan_exit(4);
   endtask
 
   task automatic run_reset_sweep_config();
