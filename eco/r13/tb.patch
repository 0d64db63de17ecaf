--- a/tb/allium_ed_tb.sv
+++ b/tb/allium_ed_tb.sv
@@ -25,6 +25,7 @@
 
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
+    void'($value$plusargs("pll_cfg=%h", pll_cfg));
     forever #(period_ns / 2.0) ref_clk = ~ref_clk;
   end
 
@@ -306,7 +307,7 @@
     start = $realtime;
     repeat (90) @(posedge clk_core_out);
     measured = ($realtime - start) / 90.0;
-    expected = period_ns * 2.0 / 45.0;
+    expected = period_ns * pll_cfg[9:6] / pll_cfg[5:0];
     if (measured < 0.99 * expected || measured > 1.01 * expected)
       fail($sformatf("core clock period %0.4f ns, expected %0.4f ns from the straps", measured, expected));
 
@@ -620,7 +621,7 @@
     for (int round = 0; round < 6; round++) begin
       wait_more_out(6 + 9 * round);
       if (round % 2 == 0) stop_sinks(30);
-      else #(0.1 * random_between(1, 8));
+      else #(0.09 * random_between(1, 8));
       pulse_core_reset(5.0);
       set_sinks(READY_RANDOM, 85);
       pair(0, 64, 32, round % 4, round % 3, (round + 1) % 4, (round + 2) % 3);
@@ -1138,7 +1139,7 @@
     pair(0, 64, 32, 3, 0, 2, 1);
     pair(1, 64, 32, 1, 2, 0, 0);
     wait_more_out(30);
-    #(0.1 * random_between(1, 8));
+    #(0.09 * random_between(1, 8));
     pulse_core_reset(5.0);
     for (int e = 0; e < 2; e++) begin
       eye[e].push(segment_beat(0, 3 - e, 0, 2, 1, PLAN_DISCARD));
--- a/tests/credit/ed_credit_tb.sv
+++ b/tests/credit/ed_credit_tb.sv
@@ -25,6 +25,7 @@
 
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
+    void'($value$plusargs("pll_cfg=%h", pll_cfg));
     forever #(period_ns / 2.0) ref_clk = ~ref_clk;
   end
 
