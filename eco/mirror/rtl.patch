--- a/rtl/allium_ed.sv
+++ b/rtl/allium_ed.sv
@@ -148,6 +148,8 @@
     logic [1:0][63:0]              snap_table;
     logic [1:0][TAG_BITS-1:0]      snap_tag;
     logic [1:0][COLOR_BITS-1:0]    snap_color;
+    logic [1:0]                    snap_mirror;
+    logic [1:0][OUT_COL_BITS-1:0]  snap_last_code_col;
     logic [1:0]                    part_free;
     logic [1:0]                    sched_valid;
     logic [1:0]                    sched_start;
@@ -185,6 +187,7 @@
       .cfg_width     (head_data[12:0]),
       .cfg_height    (head_data[27:16]),
       .cfg_tables    (head_data[64 +: TABLE_BITS]),
+      .cfg_mirror    (head_data[13]),
       .in_force      (in_force),
       .open          (open),
       .open_part     (open_part),
@@ -196,9 +199,14 @@
       .snap_last_col (snap_last_col),
       .snap_table    (snap_table),
       .snap_tag      (snap_tag),
-      .snap_color    (snap_color)
+      .snap_color    (snap_color),
+      .snap_mirror   (snap_mirror)
     );
 
+    // the last code column, W/32 - 1, is the snapshot's last column less
+    // its two low bits
+    assign snap_last_code_col = {snap_last_col[1][COL_BITS-1:2], snap_last_col[0][COL_BITS-1:2]};
+
     ed_sched u_sched (
       .clk            (clk_core),
       .rst_n          (rst_unit_n),
@@ -224,24 +232,26 @@
     );
 
     ed_egress u_egress (
-      .clk        (clk_core),
-      .rst_n      (rst_unit_n),
-      .port_open  (port_open),
-      .out_valid  (code_valid_top),
-      .out_data   (code_data_top),
-      .out_row    (code_row_top),
-      .out_col    (code_col_top),
-      .out_last   (code_last_top),
-      .out_credit (out_credit_top),
-      .snap_table (snap_table),
-      .snap_tag   (snap_tag),
-      .snap_color (snap_color),
-      .part_free  (part_free),
-      .m_tdata    (m_tdata[e]),
-      .m_tuser    (m_tuser[e]),
-      .m_tvalid   (m_tvalid[e]),
-      .m_tlast    (m_tlast[e]),
-      .m_tready   (m_tready[e])
+      .clk                (clk_core),
+      .rst_n              (rst_unit_n),
+      .port_open          (port_open),
+      .out_valid          (code_valid_top),
+      .out_data           (code_data_top),
+      .out_row            (code_row_top),
+      .out_col            (code_col_top),
+      .out_last           (code_last_top),
+      .out_credit         (out_credit_top),
+      .snap_table         (snap_table),
+      .snap_tag           (snap_tag),
+      .snap_color         (snap_color),
+      .snap_mirror        (snap_mirror),
+      .snap_last_code_col (snap_last_code_col),
+      .part_free          (part_free),
+      .m_tdata            (m_tdata[e]),
+      .m_tuser            (m_tuser[e]),
+      .m_tvalid           (m_tvalid[e]),
+      .m_tlast            (m_tlast[e]),
+      .m_tready           (m_tready[e])
     );
 
     // ========================================================================
--- a/rtl/ed_cfg.sv
+++ b/rtl/ed_cfg.sv
@@ -12,6 +12,7 @@
   input  logic [WIDTH_BITS-1:0]       cfg_width,
   input  logic [HEIGHT_BITS-1:0]      cfg_height,
   input  logic [TABLE_BITS-1:0]       cfg_tables,
+  input  logic                        cfg_mirror,
   output logic                        in_force,
 
   input  logic                        open,
@@ -25,7 +26,8 @@
   output logic [1:0][COL_BITS-1:0]    snap_last_col,
   output logic [1:0][63:0]            snap_table,
   output logic [1:0][TAG_BITS-1:0]    snap_tag,
-  output logic [1:0][COLOR_BITS-1:0]  snap_color
+  output logic [1:0][COLOR_BITS-1:0]  snap_color,
+  output logic [1:0]                  snap_mirror
 );
 
   logic                   rst_q;
@@ -34,6 +36,7 @@
   logic [WIDTH_BITS-1:0]  width_q;
   logic [HEIGHT_BITS-1:0] height_q;
   logic [TABLE_BITS-1:0]  tables_q;
+  logic                   mirror_q;
   logic [ROW_BITS-1:0]    last_row;
   logic [COL_BITS-1:0]    last_col;
   logic [63:0]            color_table;
@@ -65,6 +68,7 @@
       width_q  <= cfg_width;
       height_q <= cfg_height;
       tables_q <= cfg_tables;
+      mirror_q <= cfg_mirror;
     end
   end
 
@@ -93,6 +97,7 @@
         snap_table[p]    <= color_table;
         snap_tag[p]      <= open_tag;
         snap_color[p]    <= open_color;
+        snap_mirror[p]   <= mirror_q;
       end
     end
   end
--- a/rtl/ed_egress.sv
+++ b/rtl/ed_egress.sv
@@ -19,6 +19,8 @@
   input  logic [1:0][63:0]                   snap_table,
   input  logic [1:0][TAG_BITS-1:0]           snap_tag,
   input  logic [1:0][COLOR_BITS-1:0]         snap_color,
+  input  logic [1:0]                         snap_mirror,
+  input  logic [1:0][OUT_COL_BITS-1:0]       snap_last_code_col,
   output logic [1:0]                         part_free,
 
   output logic [OUT_DATA_BITS-1:0]           m_tdata,
@@ -35,6 +37,7 @@
   logic                                  rst_q;
   logic [1:0]                            in_valid_q;
   logic [1:0][ENTRY_BITS-1:0]            in_entry_q;
+  logic [1:0][ENTRY_BITS-1:0]            write_entry;
   logic [1:0][DEPTH-1:0][ENTRY_BITS-1:0] buffer_q;
   logic [1:0][1:0]                       wr_ptr_q;
   logic [1:0][1:0]                       rd_ptr_q;
@@ -51,6 +54,7 @@
   logic                                  head_last;
   logic [63:0]                           table_sel;
   logic [OUT_DATA_BITS-1:0]              codes;
+  logic [OUT_DATA_BITS-1:0]              port_codes;
   logic                                  valid_q;
   logic                                  last_q;
   logic                                  part_q;
@@ -101,10 +105,22 @@
     end
   end
 
+  // Mirror: the column of a mirrored segment is counted from the right on
+  // its way into the buffer. in_entry_q is loaded in every cycle, and the
+  // snapshot is fixed while any segment of its partition is in flight.
+  always_comb begin
+    for (int p = 0; p < 2; p++) begin
+      write_entry[p] = in_entry_q[p];
+      if (snap_mirror[p]) begin
+        write_entry[p][OUT_COL_BITS:1] = snap_last_code_col[p] - in_entry_q[p][OUT_COL_BITS:1];
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int p = 0; p < 2; p++) begin
       if (in_valid_q[p]) begin
-        buffer_q[p][wr_ptr_q[p]] <= in_entry_q[p];
+        buffer_q[p][wr_ptr_q[p]] <= write_entry[p];
       end
     end
   end
@@ -131,6 +147,19 @@
     end
   end
 
+  // Mirror: the codes of a mirrored segment are reversed after the merge,
+  // on the new-data side of the port register, so that a held segment is
+  // reversed only once.
+  always_comb begin
+    for (int j = 0; j < LEVELS; j++) begin
+      if (snap_mirror[sel]) begin
+        port_codes[CODE_BITS*j +: CODE_BITS] = codes[CODE_BITS*(LEVELS-1-j) +: CODE_BITS];
+      end else begin
+        port_codes[CODE_BITS*j +: CODE_BITS] = codes[CODE_BITS*j +: CODE_BITS];
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_q) begin
       last_part_q <= 1'b0;
@@ -160,7 +189,7 @@
 
   always_ff @(posedge clk) begin
     if (load & any_ready) begin
-      m_tdata <= codes;
+      m_tdata <= port_codes;
       m_tuser <= {head_col, head_row, snap_color[sel], snap_tag[sel]};
     end
   end
