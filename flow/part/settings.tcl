# ----------------------------------------------------------------------------
# settings.tcl - floorplan, layer, tap and scan settings of ed_part
# ----------------------------------------------------------------------------
# Lengths in um. The partition is drawn at R0: its pin edge faces east (the
# spine) and its south edge faces the channel between the pair.

# ============================================================================
# Grid
# ============================================================================
set site_name          asap7sc7p5t
set row_height         0.270
set site_width         0.054
set track_y            0.048
set track_y_offset     0.012

# ============================================================================
# Outline
# ============================================================================
# Two 84 um error-row SRAMs stacked set the core height: 623 rows, 168.21 um.
# The first estimate (3,281 um2 of synthesized cells, +478 for the scan
# twins, x1.2 for repair and the tree, +290 for SRAM hold buffers, +93 of
# taps and 6,554 of macros, over 0.52) gave 130.9 um, and the routed layout
# came out at 48.9% (run 007). Its 10,760 um2 over 0.52 at this height is
# 123.0 um wide.
set core_rows          623
set core_sites         2278
set core_margin        2.16
set utilization_target 0.52
# The tree, hold buffers and repairs after placement add up to this much.
set utilization_growth 0.08

set core_width         [expr {$core_sites * $site_width}]
set core_height        [expr {$core_rows * $row_height}]
set die_width          [expr {$core_width + 2 * $core_margin}]
set die_height         [expr {$core_height + 2 * $core_margin}]

# ============================================================================
# Macros
# ============================================================================
set input_sram         fakeregfile_64x64
set error_sram         fakeram_256x128
set macro_halo         2.0

# Error-row SRAMs in two columns on the west side, the outer one mirrored
# (MY), so that both pin edges face the error-row logic in the channel.
set error_channel      14.0
# Input SRAMs, one per lane, with the port registers in the strip east of
# them and their pins facing west to the lanes.
set east_strip         12.0

# ============================================================================
# Pins
# ============================================================================
set pin_edge           east
set pin_layer          M4

# North to south: ingress, the clock in the middle, then egress and test,
# whose top-level ends lie at the channel and the south edge.
set pins_north         {cfg_start cfg_width* cfg_height* in_valid in_row* in_col* in_data* in_credit in_credit_slot*}
set pins_middle        {clk}
set pins_south         {rst_n out_credit out_valid out_last out_row* out_col* out_data* test_mode scan_en scan_in* scan_out*}

# ============================================================================
# Layers, taps and grid
# ============================================================================
set signal_layers      M2-M6
set clock_layers       M4-M6
set supply_pin_layer   M6
set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance       25

# ============================================================================
# Scan
# ============================================================================
set scan_chains        4
set scan_enable        scan_en
set scan_in            scan_in
set scan_out           scan_out
set scan_balance       0.10
# No synchronizers live in the partition, so every flop is scanned.
set scan_exclude       {}
# The port's own net may drive at most this many pins.
set scan_enable_fanout 32

# ============================================================================
# Placement
# ============================================================================
set place_density      0.60
