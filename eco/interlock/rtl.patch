diff --git a/rtl/allium_ed.sv b/rtl/allium_ed.sv
index 0663dda..1852963 100644
--- a/rtl/allium_ed.sv
+++ b/rtl/allium_ed.sv
@@ -217,6 +217,7 @@ module allium_ed
       .in_force       (in_force),
       .snap_last_row  (snap_last_row),
       .snap_last_col  (snap_last_col),
+      .snap_tag       (snap_tag),
       .open           (open),
       .open_part      (open_part),
       .open_tag       (open_tag),
diff --git a/rtl/ed_sched.sv b/rtl/ed_sched.sv
index abf6583..ef44495 100644
--- a/rtl/ed_sched.sv
+++ b/rtl/ed_sched.sv
@@ -16,6 +16,7 @@ module ed_sched
   input  logic                          in_force,
   input  logic [1:0][ROW_BITS-1:0]      snap_last_row,
   input  logic [1:0][COL_BITS-1:0]      snap_last_col,
+  input  logic [1:0][TAG_BITS-1:0]      snap_tag,
   output logic                          open,
   output logic                          open_part,
   output logic [TAG_BITS-1:0]           open_tag,
@@ -58,6 +59,7 @@ module ed_sched
   logic                        tag_part;
   logic                        can_open;
   logic                        any_free;
+  logic                        inflight;
   logic                        free_part;
   logic                        target;
   logic                        in_range;
@@ -92,6 +94,9 @@ module ed_sched
   assign tag_part  = tag_part_q[tag];
   assign can_open  = in_force & (row == '0) & (col == '0) & (color != 2'd3) & ~tag_open;
   assign any_free  = ~(busy_q[0] & busy_q[1]);
+  // Release 1.2.1: a sub-field that carries the beat's tag is still held
+  // in one of the eye's partitions, until its tlast leaves.
+  assign inflight  = (busy_q[0] & (snap_tag[0] == tag)) | (busy_q[1] & (snap_tag[1] == tag));
   assign free_part = busy_q[0];
   assign target    = first ? free_part : tag_part;
 
@@ -101,7 +106,7 @@ module ed_sched
 
   assign has_credit = (credits_q[target][slot] != '0);
   assign sram_busy  = (gap_q[target][sram] != '0);
-  assign hold       = (first & ~any_free) | ~has_credit | sram_busy;
+  assign hold       = (first & (~any_free | inflight)) | ~has_credit | sram_busy;
 
   assign seg_ready = ~deliver | ~hold;
   assign send      = seg_valid & deliver & ~hold;
