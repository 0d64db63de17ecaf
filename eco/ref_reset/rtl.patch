--- a/rtl/ed_clk_rst.sv
+++ b/rtl/ed_clk_rst.sv
@@ -71,8 +71,10 @@
     .clk_out   (clk_core)
   );
 
-  // In test mode the core runs on test_clk, so the lock does not gate it.
-  assign core_clear_n = rst_core_n & (pll_lock | test_mode);
+  // Either reset clears the core at once, so the stream ports close when
+  // rst_ref_n falls, also between ref_clk edges. In test mode the core runs
+  // on test_clk, so the lock does not gate it.
+  assign core_clear_n = rst_core_n & rst_ref_n & (pll_lock | test_mode);
 
   ed_sync u_core_sync (
     .clk   (clk_core),
