# ----------------------------------------------------------------------------
# settings.tcl - floorplan, layer, grid and scan settings of allium_ed
# ----------------------------------------------------------------------------
# Lengths in um. The partition outline is read from its abstract, so the die
# follows the partition flow.

# ============================================================================
# Grid
# ============================================================================
set site_name    asap7sc7p5t
set row_height   0.270
set site_width   0.054
# routing tracks: offset and pitch from the die origin
set tracks {
    M4 {0.012 0.048}
    M5 {0.012 0.048}
    M6 {0.016 0.064}
}

# ============================================================================
# Outline
# ============================================================================
set part_master  ed_part
set pll_master   ed_pll
set spine_width  80.0
set channel      12.0

# partitions: instance, orientation, column (west or east), row (north or south)
set partitions {
    u_part_nw R0   west north
    u_part_sw MX   west south
    u_part_ne MY   east north
    u_part_se R180 east south
}

# ============================================================================
# PLL
# ============================================================================
set pll_instance u_pll
set pll_halo     10.0
# One M5 track in front of each PLL pin stays open through the halo. M5
# keeps 72 nm from wide shapes such as the blockage, so the opening reaches
# 84 nm either side of the pin's centre: the pin's own wire just fits, and a
# wire on a neighbouring track would stand 24 nm from the blockage, so those
# tracks stay closed.
set pll_opening  0.084
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
# Rows and core straps keep this much further north of the halo, where the
# PLL's nets leave their openings and turn.
set pll_row_clear 2.0

# ============================================================================
# Pins
# ============================================================================
# North edge of the spine, west to east: the left eye's data, then its
# sideband and handshake, the forwarded clock at the middle, then the right
# eye mirrored. The ingress registers of both eyes then fan out from the
# middle, where the scheduler sits, and the data bits run to their sides.
set north_west   {s_axis_l_tdata* s_axis_l_tuser* s_axis_l_tlast s_axis_l_tvalid s_axis_l_tready}
set north_middle {clk_core_out}
set north_east   {s_axis_r_tready s_axis_r_tvalid s_axis_r_tlast s_axis_r_tuser* s_axis_r_tdata*}

# channel mouths, north to south
set west_mouth   {m_axis_l_tready m_axis_l_tvalid m_axis_l_tlast m_axis_l_tuser* m_axis_l_tdata*}
set east_mouth   {m_axis_r_tready m_axis_r_tvalid m_axis_r_tlast m_axis_r_tuser* m_axis_r_tdata*}

# south edge beside the halo: reference and straps west, test and core reset east
set south_west   {pll_cfg* rst_ref_n ref_clk}
set south_east   {test_clk test_mode rst_core_n scan_en scan_in* scan_out*}

# ============================================================================
# Layers and taps
# ============================================================================
set signal_layers M2-M7
set clock_layers  M4-M7
set tap_cell      TAPCELL_ASAP7_75t_L
set tap_distance  25
set part_halo     1.08

# ============================================================================
# Power
# ============================================================================
# Each core rail has its own bump array at a 50 um pitch, VDD and VSS offset
# by half a pitch in both directions (35 um apart). Both arrays are
# symmetric about the die's centre lines, so mirrored partitions see the
# same bumps: VSS columns and VDD rows lie on the centre lines, VDD columns
# and VSS rows half a pitch off them (phases in pitches, x then y). The M9
# straps run under each column of bumps of their own rail.
set bump_pitch   50.0
set bump_size    16.0
set bump_phase   {VDD {0.5 -0.25} VSS {0.0 0.25}}
set strap_m7     {0.544 5.4}
# Sign-off feeds each bump at its centre. The M8 pitch is a fifth of the
# bump pitch, so that the rails' bumps, 2.5 pitches apart, each sit on an
# M8 strap of their own rail; at 12.5 um every VSS bump fell between two.
set strap_m8     {1.6 10.0}
set strap_m9     {1.6 25.0}

# ============================================================================
# Timing
# ============================================================================
# Inputs bounded by set_max_delay, clocks forwarded to a port, and the shift
# clock's port, which the flow's check of the functional constraints takes
# as timed.
set async_inputs     {rst_core_n rst_ref_n}
set forwarded_clocks {clk_core_out}
set idle_clocks      {test_clk}

# ============================================================================
# Scan
# ============================================================================
set scan_chains  4
set scan_first   16
set scan_enable  scan_en
set scan_in      scan_in
set scan_out     scan_out
# Synchronizer stages stay plain flops.
set scan_exclude {u_clk_rst.u_ref_sync.* u_clk_rst.u_core_sync.*}

# ============================================================================
# Placement
# ============================================================================
set place_density    0.55
# the kit's weakest cells stay out of repair, as out of synthesis
set repair_dont_use  {*x1p*_ASAP7* *xp*_ASAP7*}
set port_buffer_cell BUFx4_ASAP7_75t_R
set clock_ports      {ref_clk test_clk}

# ============================================================================
# Clock tree
# ============================================================================
# The trunk and its branches are built by hand and route on M6 and M7; the
# tree builder adds only the trees below the taps.
set core_mux       u_clk_rst.u_core_mux.u_mux
set reference_mux  u_clk_rst.u_ref_mux.u_mux
set trunk_layers   M6-M7
set leaf_layers    M2-M7
# The trunk rule doubles the spacing and keeps the least width. Twice that
# width breaks the kit's deck (M6.W.3, M7.W.3), and sign-off extracts the
# next legal width, 160 nm, as a wire of the least width.
set trunk_spacing  *2
set root_buffer    BUFx16f_ASAP7_75t_L
set branch_buffer  BUFx12f_ASAP7_75t_L
set delay_buffer   BUFx4_ASAP7_75t_L
set forward_buffer BUFx4f_ASAP7_75t_L
set clock_buffers  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set leaf_skew      20
# delay on each scan link between the reference and core trees
set link_buffer    BUFx2_ASAP7_75t_L
set link_buffers   3
# Spine registers north of the centre are split at this share of the way
# to the north edge; the upper band holds the ingress registers.
set ingress_band   0.5

# ============================================================================
# Repair
# ============================================================================
set setup_margin   15
set hold_margin    10

# ============================================================================
# Routing
# ============================================================================
set route_threads  8
