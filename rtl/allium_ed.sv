// ----------------------------------------------------------------------------
// allium_ed.sv - Allium-ED encoder top level
// ----------------------------------------------------------------------------

module allium_ed
  import ed_pkg::*;
#(
  parameter int NORTH_STAGES = 0,
  parameter int SOUTH_STAGES = 1
) (
  input  logic                     ref_clk,
  input  logic                     test_clk,
  input  logic                     rst_ref_n,
  input  logic                     rst_core_n,
  input  logic [11:0]              pll_cfg,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [DIE_CHAINS-1:0]    scan_in,
  output logic [DIE_CHAINS-1:0]    scan_out,
  output logic                     clk_core_out,

  input  logic [IN_DATA_BITS-1:0]  s_axis_l_tdata,
  input  logic [IN_USER_BITS-1:0]  s_axis_l_tuser,
  input  logic                     s_axis_l_tvalid,
  input  logic                     s_axis_l_tlast,
  output logic                     s_axis_l_tready,

  input  logic [IN_DATA_BITS-1:0]  s_axis_r_tdata,
  input  logic [IN_USER_BITS-1:0]  s_axis_r_tuser,
  input  logic                     s_axis_r_tvalid,
  input  logic                     s_axis_r_tlast,
  output logic                     s_axis_r_tready,

  output logic [OUT_DATA_BITS-1:0] m_axis_l_tdata,
  output logic [OUT_USER_BITS-1:0] m_axis_l_tuser,
  output logic                     m_axis_l_tvalid,
  output logic                     m_axis_l_tlast,
  input  logic                     m_axis_l_tready,

  output logic [OUT_DATA_BITS-1:0] m_axis_r_tdata,
  output logic [OUT_USER_BITS-1:0] m_axis_r_tuser,
  output logic                     m_axis_r_tvalid,
  output logic                     m_axis_r_tlast,
  input  logic                     m_axis_r_tready
);

  // eye 0 is the left eye, eye 1 the right; partition 0 is north, 1 south
  logic                     clk_core;
  logic                     pll_clk;
  logic                     pll_lock;
  logic [11:0]              pll_strap;
  logic                     port_open;
  logic                     rst_unit_n;
  logic                     rst_ingress_n;

  logic [1:0][1:0]                    part_rst_n;
  logic [1:0][1:0]                    part_cfg_start;
  logic [1:0][1:0][WIDTH_BITS-1:0]    part_cfg_width;
  logic [1:0][1:0][HEIGHT_BITS-1:0]   part_cfg_height;
  logic [1:0][1:0]                    part_in_valid;
  logic [1:0][1:0][IN_DATA_BITS-1:0]  part_in_data;
  logic [1:0][1:0][ROW_BITS-1:0]      part_in_row;
  logic [1:0][1:0][COL_BITS-1:0]      part_in_col;
  logic [1:0][1:0]                    part_out_credit;
  logic [1:0][1:0]                    part_in_credit;
  logic [1:0][1:0][SLOT_BITS-1:0]     part_in_credit_slot;
  logic [1:0][1:0]                    part_out_valid;
  logic [1:0][1:0][OUT_DATA_BITS-1:0] part_out_data;
  logic [1:0][1:0][ROW_BITS-1:0]      part_out_row;
  logic [1:0][1:0][OUT_COL_BITS-1:0]  part_out_col;
  logic [1:0][1:0]                    part_out_last;

  logic [1:0][IN_DATA_BITS-1:0]  s_tdata;
  logic [1:0][IN_USER_BITS-1:0]  s_tuser;
  logic [1:0]                    s_tvalid;
  logic [1:0]                    s_tready;
  logic [1:0][OUT_DATA_BITS-1:0] m_tdata;
  logic [1:0][OUT_USER_BITS-1:0] m_tuser;
  logic [1:0]                    m_tvalid;
  logic [1:0]                    m_tlast;
  logic [1:0]                    m_tready;

  // ==========================================================================
  // Clocks, resets and PLL
  // ==========================================================================

  ed_pll u_pll (
    .REF_CLK (ref_clk),
    .CFG     (pll_strap),
    .CLK_OUT (pll_clk),
    .LOCK    (pll_lock)
  );

  ed_clk_rst u_clk_rst (
    .ref_clk       (ref_clk),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .rst_ref_n     (rst_ref_n),
    .rst_core_n    (rst_core_n),
    .pll_cfg       (pll_cfg),
    .pll_clk       (pll_clk),
    .pll_lock      (pll_lock),
    .clk_core      (clk_core),
    .pll_strap     (pll_strap),
    .port_open     (port_open),
    .rst_unit_n    (rst_unit_n),
    .rst_ingress_n (rst_ingress_n)
  );

  assign clk_core_out = clk_core;
  assign scan_out     = '0;

  // ==========================================================================
  // Stream pins
  // ==========================================================================

  assign s_tdata  = {s_axis_r_tdata, s_axis_l_tdata};
  assign s_tuser  = {s_axis_r_tuser, s_axis_l_tuser};
  assign s_tvalid = {s_axis_r_tvalid, s_axis_l_tvalid};
  assign {s_axis_r_tready, s_axis_l_tready} = s_tready;

  assign {m_axis_r_tdata, m_axis_l_tdata}   = m_tdata;
  assign {m_axis_r_tuser, m_axis_l_tuser}   = m_tuser;
  assign {m_axis_r_tvalid, m_axis_l_tvalid} = m_tvalid;
  assign {m_axis_r_tlast, m_axis_l_tlast}   = m_tlast;
  assign m_tready = {m_axis_r_tready, m_axis_l_tready};

  // ==========================================================================
  // Eyes
  // ==========================================================================

  for (genvar e = 0; e < 2; e++) begin : g_eye

    logic                          seg_valid;
    logic                          cfg_valid;
    logic [IN_DATA_BITS-1:0]       head_data;
    logic [IN_USER_BITS-1:0]       head_user;
    logic                          seg_ready;
    logic                          in_force;
    logic                          open;
    logic                          open_part;
    logic [TAG_BITS-1:0]           open_tag;
    logic [COLOR_BITS-1:0]         open_color;
    logic [1:0][WIDTH_BITS-1:0]    snap_width;
    logic [1:0][HEIGHT_BITS-1:0]   snap_height;
    logic [1:0][ROW_BITS-1:0]      snap_last_row;
    logic [1:0][COL_BITS-1:0]      snap_last_col;
    logic [1:0][63:0]              snap_table;
    logic [1:0][TAG_BITS-1:0]      snap_tag;
    logic [1:0][COLOR_BITS-1:0]    snap_color;
    logic [1:0]                    part_free;
    logic [1:0]                    sched_valid;
    logic [1:0]                    sched_start;
    logic [IN_DATA_BITS-1:0]       sched_data;
    logic [ROW_BITS-1:0]           sched_row;
    logic [COL_BITS-1:0]           sched_col;
    logic [1:0]                    credit_top;
    logic [1:0][SLOT_BITS-1:0]     credit_slot_top;
    logic [1:0]                    code_valid_top;
    logic [1:0][OUT_DATA_BITS-1:0] code_data_top;
    logic [1:0][ROW_BITS-1:0]      code_row_top;
    logic [1:0][OUT_COL_BITS-1:0]  code_col_top;
    logic [1:0]                    code_last_top;
    logic [1:0]                    out_credit_top;

    ed_ingress u_ingress (
      .clk       (clk_core),
      .rst_n     (rst_ingress_n),
      .port_open (port_open),
      .s_tdata   (s_tdata[e]),
      .s_tuser   (s_tuser[e]),
      .s_tvalid  (s_tvalid[e]),
      .s_tready  (s_tready[e]),
      .seg_valid (seg_valid),
      .cfg_valid (cfg_valid),
      .head_data (head_data),
      .head_user (head_user),
      .seg_ready (seg_ready)
    );

    ed_cfg u_cfg (
      .clk           (clk_core),
      .rst_n         (rst_unit_n),
      .cfg_valid     (cfg_valid),
      .cfg_width     (head_data[12:0]),
      .cfg_height    (head_data[27:16]),
      .cfg_tables    (head_data[64 +: TABLE_BITS]),
      .in_force      (in_force),
      .open          (open),
      .open_part     (open_part),
      .open_tag      (open_tag),
      .open_color    (open_color),
      .snap_width    (snap_width),
      .snap_height   (snap_height),
      .snap_last_row (snap_last_row),
      .snap_last_col (snap_last_col),
      .snap_table    (snap_table),
      .snap_tag      (snap_tag),
      .snap_color    (snap_color)
    );

    ed_sched u_sched (
      .clk            (clk_core),
      .rst_n          (rst_unit_n),
      .seg_valid      (seg_valid),
      .seg_data       (head_data),
      .seg_user       (head_user),
      .seg_ready      (seg_ready),
      .in_force       (in_force),
      .snap_last_row  (snap_last_row),
      .snap_last_col  (snap_last_col),
      .open           (open),
      .open_part      (open_part),
      .open_tag       (open_tag),
      .open_color     (open_color),
      .part_free      (part_free),
      .in_valid       (sched_valid),
      .cfg_start      (sched_start),
      .in_data        (sched_data),
      .in_row         (sched_row),
      .in_col         (sched_col),
      .in_credit      (credit_top),
      .in_credit_slot (credit_slot_top)
    );

    ed_egress u_egress (
      .clk        (clk_core),
      .rst_n      (rst_unit_n),
      .port_open  (port_open),
      .out_valid  (code_valid_top),
      .out_data   (code_data_top),
      .out_row    (code_row_top),
      .out_col    (code_col_top),
      .out_last   (code_last_top),
      .out_credit (out_credit_top),
      .snap_table (snap_table),
      .snap_tag   (snap_tag),
      .snap_color (snap_color),
      .part_free  (part_free),
      .m_tdata    (m_tdata[e]),
      .m_tuser    (m_tuser[e]),
      .m_tvalid   (m_tvalid[e]),
      .m_tlast    (m_tlast[e]),
      .m_tready   (m_tready[e])
    );

    // ========================================================================
    // Partitions of this eye
    // ========================================================================

    for (genvar p = 0; p < 2; p++) begin : g_part

      ed_spine_pipe #(
        .STAGES (p == 0 ? NORTH_STAGES : SOUTH_STAGES)
      ) u_pipe (
        .clk                (clk_core),
        .rst_n              (rst_unit_n),
        .cfg_start_in       (sched_start[p]),
        .cfg_width_in       (snap_width[p]),
        .cfg_height_in      (snap_height[p]),
        .in_valid_in        (sched_valid[p]),
        .in_data_in         (sched_data),
        .in_row_in          (sched_row),
        .in_col_in          (sched_col),
        .out_credit_in      (out_credit_top[p]),
        .part_rst_n         (part_rst_n[e][p]),
        .cfg_start_out      (part_cfg_start[e][p]),
        .cfg_width_out      (part_cfg_width[e][p]),
        .cfg_height_out     (part_cfg_height[e][p]),
        .in_valid_out       (part_in_valid[e][p]),
        .in_data_out        (part_in_data[e][p]),
        .in_row_out         (part_in_row[e][p]),
        .in_col_out         (part_in_col[e][p]),
        .out_credit_out     (part_out_credit[e][p]),
        .in_credit_in       (part_in_credit[e][p]),
        .in_credit_slot_in  (part_in_credit_slot[e][p]),
        .out_valid_in       (part_out_valid[e][p]),
        .out_data_in        (part_out_data[e][p]),
        .out_row_in         (part_out_row[e][p]),
        .out_col_in         (part_out_col[e][p]),
        .out_last_in        (part_out_last[e][p]),
        .in_credit_out      (credit_top[p]),
        .in_credit_slot_out (credit_slot_top[p]),
        .out_valid_out      (code_valid_top[p]),
        .out_data_out       (code_data_top[p]),
        .out_row_out        (code_row_top[p]),
        .out_col_out        (code_col_top[p]),
        .out_last_out       (code_last_top[p])
      );

    end

  end

  // ==========================================================================
  // Partitions
  // ==========================================================================

  ed_part u_part_nw (
    .clk            (clk_core),
    .rst_n          (part_rst_n[0][0]),
    .cfg_start      (part_cfg_start[0][0]),
    .cfg_width      (part_cfg_width[0][0]),
    .cfg_height     (part_cfg_height[0][0]),
    .in_valid       (part_in_valid[0][0]),
    .in_data        (part_in_data[0][0]),
    .in_row         (part_in_row[0][0]),
    .in_col         (part_in_col[0][0]),
    .in_credit      (part_in_credit[0][0]),
    .in_credit_slot (part_in_credit_slot[0][0]),
    .out_valid      (part_out_valid[0][0]),
    .out_data       (part_out_data[0][0]),
    .out_row        (part_out_row[0][0]),
    .out_col        (part_out_col[0][0]),
    .out_last       (part_out_last[0][0]),
    .out_credit     (part_out_credit[0][0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       ()
  );

  ed_part u_part_sw (
    .clk            (clk_core),
    .rst_n          (part_rst_n[0][1]),
    .cfg_start      (part_cfg_start[0][1]),
    .cfg_width      (part_cfg_width[0][1]),
    .cfg_height     (part_cfg_height[0][1]),
    .in_valid       (part_in_valid[0][1]),
    .in_data        (part_in_data[0][1]),
    .in_row         (part_in_row[0][1]),
    .in_col         (part_in_col[0][1]),
    .in_credit      (part_in_credit[0][1]),
    .in_credit_slot (part_in_credit_slot[0][1]),
    .out_valid      (part_out_valid[0][1]),
    .out_data       (part_out_data[0][1]),
    .out_row        (part_out_row[0][1]),
    .out_col        (part_out_col[0][1]),
    .out_last       (part_out_last[0][1]),
    .out_credit     (part_out_credit[0][1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       ()
  );

  ed_part u_part_ne (
    .clk            (clk_core),
    .rst_n          (part_rst_n[1][0]),
    .cfg_start      (part_cfg_start[1][0]),
    .cfg_width      (part_cfg_width[1][0]),
    .cfg_height     (part_cfg_height[1][0]),
    .in_valid       (part_in_valid[1][0]),
    .in_data        (part_in_data[1][0]),
    .in_row         (part_in_row[1][0]),
    .in_col         (part_in_col[1][0]),
    .in_credit      (part_in_credit[1][0]),
    .in_credit_slot (part_in_credit_slot[1][0]),
    .out_valid      (part_out_valid[1][0]),
    .out_data       (part_out_data[1][0]),
    .out_row        (part_out_row[1][0]),
    .out_col        (part_out_col[1][0]),
    .out_last       (part_out_last[1][0]),
    .out_credit     (part_out_credit[1][0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       ()
  );

  ed_part u_part_se (
    .clk            (clk_core),
    .rst_n          (part_rst_n[1][1]),
    .cfg_start      (part_cfg_start[1][1]),
    .cfg_width      (part_cfg_width[1][1]),
    .cfg_height     (part_cfg_height[1][1]),
    .in_valid       (part_in_valid[1][1]),
    .in_data        (part_in_data[1][1]),
    .in_row         (part_in_row[1][1]),
    .in_col         (part_in_col[1][1]),
    .in_credit      (part_in_credit[1][1]),
    .in_credit_slot (part_in_credit_slot[1][1]),
    .out_valid      (part_out_valid[1][1]),
    .out_data       (part_out_data[1][1]),
    .out_row        (part_out_row[1][1]),
    .out_col        (part_out_col[1][1]),
    .out_last       (part_out_last[1][1]),
    .out_credit     (part_out_credit[1][1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       ()
  );

endmodule
