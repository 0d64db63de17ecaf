--- a/tb/allium_ed_tb.sv
+++ b/tb/allium_ed_tb.sv
@@ -104,6 +104,8 @@
   bit      counting [2]   = '{1'b0, 1'b0};
   int      since    [2]   = '{0, 0};
   realtime watchdog_ns    = 50000.0;
+  realtime core_edge_at   = 0.0;
+  realtime ref_edge_at    = 0.0;
 
   // The resets start unknown and fall at time 0, so that four-state
   // simulation sees the edge that clears the asynchronous stages.
@@ -124,6 +126,8 @@
   // ==========================================================================
 
   always @(posedge clk_core_out) core_edge();
+  always @(posedge clk_core_out) core_edge_at = $realtime;
+  always @(posedge ref_clk or negedge ref_clk) ref_edge_at = $realtime;
 
   task automatic core_edge();
     logic s_valid_now;
@@ -270,6 +274,20 @@
     while (closed[0] || closed[1]) @(posedge clk_core_out);
   endtask
 
+  // core clock period, test_clk in test mode
+  function automatic realtime core_period();
+    return test_mode ? 10.0 : period_ns * pll_cfg[9:6] / pll_cfg[5:0];
+  endfunction
+
+  // A reset that lands on a core clock edge races the bench's sampling of
+  // the ports at that edge, so it is moved 0.2 ns away from the edge.
+  task automatic clear_of_core_edge();
+    realtime phase;
+    phase = $realtime - core_edge_at;
+    phase = phase - core_period() * $floor(phase / core_period());
+    if (phase < 0.05 || phase > core_period() - 0.05) #0.2;
+  endtask
+
   // first core clock edge after a PLL release, counted in ref_clk edges
   task automatic relock_check();
     @(posedge clk_core_out);
@@ -333,22 +351,22 @@
   endtask
 
   // rst_ref_n for one ref_clk period, with rst_core_n for its minimum when
-  // both are asked for. The straps reset on the first ref_clk edge inside the
-  // pulse, so the PLL loses lock there and the ports must be shut 1 ns later.
+  // both are asked for. Both ports close when rst_ref_n falls. The straps
+  // reset on the first ref_clk edge inside the pulse, where the PLL loses
+  // lock and the core clock stops.
   task automatic pulse_ref_reset(bit with_core, bit wait_relock = 1);
     realtime start;
     longint  edges_stopped;
 
     @(negedge ref_clk);
     #(0.5 + 0.001 * random_between(0, 7000));
+    clear_of_core_edge();
     start     = $realtime;
     rst_ref_n = 1'b0;
-    if (with_core) begin
-      rst_core_n = 1'b0;
-      close_ports();
-      #0.01;
-      check_closed("rst_core_n and rst_ref_n fell");
-    end
+    if (with_core) rst_core_n = 1'b0;
+    close_ports();
+    #0.01;
+    check_closed(with_core ? string'("rst_core_n and rst_ref_n fell") : string'("rst_ref_n fell"));
 
     fork
       begin
@@ -361,7 +379,6 @@
         @(posedge ref_clk);
         #1.0;
         check_closed("the PLL lost lock");
-        close_ports();
         edges_stopped = core_edges;
       end
     join
@@ -882,6 +899,124 @@
   endtask
 
   // ==========================================================================
+  // Reference reset tests
+  // ==========================================================================
+
+  // Both resets are held low while test_mode rises, with test_clk low, and
+  // released 2.5 ns after a test_clk edge. The core then runs on test_clk.
+  task automatic enter_test_mode();
+    settle(4);
+    #0.2;
+    rst_core_n = 1'b0;
+    rst_ref_n  = 1'b0;
+    close_ports();
+    #(period_ns);
+    @(negedge test_clk);
+    #1.0;
+    test_mode = 1'b1;
+
+    @(posedge test_clk);
+    #2.5;
+    rst_ref_n = 1'b1;
+    repeat (2) @(posedge test_clk);
+    #2.5;
+    rst_core_n = 1'b1;
+    arm_release();
+    enable_sources();
+    wait_open();
+  endtask
+
+  // rst_ref_n alone, in a core cycle in which s_axis_l_tready is high and
+  // at least 1 ns from any ref_clk edge. The sources keep their beats on
+  // s_axis and the sinks stay ready, so a port still open 1 ns later, or a
+  // beat that moves in that time, fails. Both ports are then checked at
+  // every edge until they open again.
+  task automatic drop_ref_reset();
+    realtime start;
+    realtime after_core;
+    realtime after_ref;
+    longint  taken [2];
+    longint  given [2];
+    longint  edges_before;
+    longint  edges_stopped;
+
+    do begin
+      @(posedge clk_core_out);
+      #(core_period() * random_between(1, 8) / 9.0);
+    end while (s_tready[0] !== 1'b1 || $realtime - ref_edge_at < 1.0 ||
+               ref_edge_at + period_ns / 2.0 - $realtime < 1.0);
+
+    start      = $realtime;
+    after_core = start - core_edge_at;
+    after_ref  = start - ref_edge_at;
+    rst_ref_n  = 1'b0;
+    for (int e = 0; e < 2; e++) begin
+      eye[e].enabled = 0;
+      taken[e]       = eye[e].beats_in;
+      given[e]       = eye[e].beats_out;
+    end
+    edges_before = core_edges;
+
+    #1.0;
+    check_closed("1 ns of rst_ref_n low");
+    for (int e = 0; e < 2; e++)
+      if (eye[e].beats_in != taken[e] || eye[e].beats_out != given[e])
+        fail($sformatf("eye %s: %0d beats accepted on s_axis and %0d taken from m_axis in the 1 ns after rst_ref_n fell",
+                       eye[e].label, eye[e].beats_in - taken[e], eye[e].beats_out - given[e]));
+    note($sformatf("rst_ref_n fell %0.3f ns after a core edge and %0.3f ns after a ref_clk edge, %0d core edges in the next 1 ns",
+                   after_core, after_ref, core_edges - edges_before));
+    close_ports();
+
+    if (test_mode) begin
+      #(start + period_ns - $realtime);
+      if (core_edges - edges_before < 2)
+        fail("clk_core_out stopped in test mode while rst_ref_n was low");
+    end else begin
+      @(posedge ref_clk);
+      #1.0;
+      edges_stopped = core_edges;
+      #(start + period_ns - $realtime);
+      if (core_edges != edges_stopped)
+        fail($sformatf("%0d core clock edges while the PLL was unlocked", core_edges - edges_stopped));
+    end
+    rst_ref_n = 1'b1;
+    ref_edges = 0;
+    arm_release();
+    if (!test_mode) relock_check();
+  endtask
+
+  // rst_ref_n alone while each eye streams a pair of sub-fields, with the
+  // source valid and the sink ready in every cycle. What the cut sub-fields
+  // still send afterwards, and a first segment ahead of any configuration,
+  // must be discarded. The test-mode run powers up on the PLL as usual and
+  // then restarts on test_clk.
+  task automatic test_reset_ref_ports(bit on_test_clk);
+    power_on();
+    if (on_test_clk) enter_test_mode();
+    pair(0, 256, 32, 0, 0, 1, 1);
+    pair(1, 256, 32, 2, 2, 3, 0);
+    settle(random_between(600, 1000));
+    drop_ref_reset();
+
+    for (int e = 0; e < 2; e++) begin
+      if (eye[e].beats_out == 0)
+        fail($sformatf("eye %s: no code segment left before rst_ref_n fell", eye[e].label));
+      eye[e].push(segment_beat(0, 2 * e, 2 * e, 17, 3, PLAN_DISCARD));
+      eye[e].push(segment_beat(1, 2 * e + 1, 1, 0, 0, PLAN_DISCARD));
+      eye[e].push(segment_beat(0, 2 * e + 1, 1, 0, 1, PLAN_DISCARD));
+    end
+    pair(0, 64, 32, 1, 2, 0, 1);
+    pair(1, 64, 32, 3, 1, 2, 2);
+    enable_sources();
+    wait_open();
+    wait_idle();
+    for (int e = 0; e < 2; e++)
+      if (eye[e].finished.size() != 2 || eye[e].discarded != 3)
+        fail($sformatf("eye %s finished %0d sub-fields and discarded %0d beats, expected 2 and 3",
+                       eye[e].label, eye[e].finished.size(), eye[e].discarded));
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -913,6 +1048,8 @@
       "workload":         watchdog_ns = 20000.0;
       "reset_core":       watchdog_ns = 20000.0;
       "reset_ref":        watchdog_ns = 20000.0;
+      "reset_ref_ports":     watchdog_ns = 20000.0;
+      "reset_ref_test_mode": watchdog_ns = 40000.0;
       "reset_both":       watchdog_ns = 400000.0;
       "full_width":       watchdog_ns = 80000.0;
       "three_groups":     watchdog_ns = 20000.0;
@@ -941,6 +1078,8 @@
       "workload":         test_workload();
       "reset_core":       test_reset_core();
       "reset_ref":        test_reset_ref();
+      "reset_ref_ports":     test_reset_ref_ports(0);
+      "reset_ref_test_mode": test_reset_ref_ports(1);
       "reset_both":       test_reset_both();
       "full_width":       test_full_width();
       "three_groups":     test_three_groups();
