# ----------------------------------------------------------------------------
# allium_ed_shift.sdc - shift constraints, rst_ref_n core clear
# ----------------------------------------------------------------------------
# Units: ps and fF, as the ASAP7 libraries give them.

# ============================================================================
# Mode
# ============================================================================

# Test mode: both clock muxes pass test_clk, so clk_core is not defined here.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Clocks
# ============================================================================

set test_period 10000
create_clock -name test_clk -period $test_period [get_ports test_clk]

# reference clock, still running into the PLL
set ref_period 20000
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]

# forwarded test clock
create_generated_clock -name clk_core_out -source [get_ports test_clk] \
    -divide_by 1 [get_ports clk_core_out]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set port_driver BUFx4_ASAP7_75t_R
set port_load   4.0

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# typical-only SRAM views, present when the partitions are timed flat
foreach macro {fakeram_256x128 fakeregfile_64x64} {
    set typical_only [get_lib_cells -quiet */$macro]
    if {[llength $typical_only]} {
        set_timing_derate -cell_delay -early 0.90 $typical_only
        set_timing_derate -cell_delay -late  1.10 $typical_only
    }
}

# ============================================================================
# Scan ports (test_clk)
# ============================================================================

source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival test_clk]

set_input_delay  {*}$test_outside -max 3000 [get_ports scan_in*]
set_input_delay  {*}$test_outside -min 0    [get_ports scan_in*]
set_output_delay {*}$test_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$test_outside -min 0    [get_ports scan_out*]

# ============================================================================
# Other ports (test_clk)
# ============================================================================

# Functional ports still reach scan flops on test_clk in this mode.
set data_inputs [get_ports {s_axis_*_tdata* s_axis_*_tuser* s_axis_*_tvalid s_axis_*_tlast m_axis_*_tready pll_cfg*}]
set data_outputs [get_ports {m_axis_*_tdata* m_axis_*_tuser* m_axis_*_tvalid m_axis_*_tlast s_axis_*_tready}]

set_input_delay  {*}$test_outside -max 3000 $data_inputs
set_input_delay  {*}$test_outside -min 0    $data_inputs
set_output_delay {*}$test_outside -max 3000 $data_outputs
set_output_delay {*}$test_outside -min 0    $data_outputs

# ============================================================================
# Resets
# ============================================================================

# rst_core_n clears the core reset synchronizer at once and is released on
# test_clk here, so its path is bounded to a tenth of the shift period.
set_max_delay [expr {$test_period / 10}] -ignore_clock_latency -from [get_ports rst_core_n]
# The core reset's release is resynchronized, so it has no hold relation.
set_false_path -hold -from [get_ports rst_core_n]

# rst_ref_n clears the reference and the core reset synchronizers at once and
# is released on test_clk here, so it gets the same bound.
set_max_delay [expr {$test_period / 10}] -ignore_clock_latency -from [get_ports rst_ref_n]
# Both releases of rst_ref_n are resynchronized, so it has no hold relation.
set_false_path -hold -from [get_ports rst_ref_n]

# ============================================================================
# PLL straps
# ============================================================================

# The strap registers shift on test_clk here while the PLL samples them on
# ref_clk. The PLL is not in use during shift, so the crossing is only bounded.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks ref_clk]
# Bounded crossing between unrelated clocks, so it has no hold relation.
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks ref_clk]
