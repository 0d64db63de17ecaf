# ----------------------------------------------------------------------------
# allium_ed_func.sdc - functional constraints, rst_ref_n core clear
# ----------------------------------------------------------------------------
# Units: ps and fF, as the ASAP7 libraries give them.
# Releases 1.0 to 1.2.1 with rst_ref_n in the core reset clear: the
# constraints of 1.0 with that path bounded like rst_core_n's.

# ============================================================================
# Mode
# ============================================================================

# Functional mode: both clock muxes pass their functional clock.
set_case_analysis 0 [get_ports test_mode]
# The layout flow sets scan_paths_timed after the clock tree: scan_en then
# stays free and the scan ports are timed, so that repair also mends the
# shift paths, which the shift mode signs off.
if {![info exists ::scan_paths_timed] || !$::scan_paths_timed} {
    # Functional mode: scan flops take their functional data.
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Clocks
# ============================================================================

# core clock
set core_period 888.8
# The core clock starts at the PLL output, ahead of the test-clock mux.
create_clock -name clk_core -period $core_period [get_pins u_pll/CLK_OUT]

# reference clock
set ref_period 20000
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]

# forwarded core clock
create_generated_clock -name clk_core_out -source [get_pins u_pll/CLK_OUT] \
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
# Stream ports (clk_core)
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

set stream_inputs [get_ports {s_axis_*_tdata* s_axis_*_tuser* s_axis_*_tvalid s_axis_*_tlast m_axis_*_tready}]
set stream_outputs [get_ports {m_axis_*_tdata* m_axis_*_tuser* m_axis_*_tvalid m_axis_*_tlast s_axis_*_tready}]

set_input_delay  {*}$core_outside -max 400 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 480 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs

# ============================================================================
# PLL straps (ref_clk)
# ============================================================================

set ref_outside [at_mean_arrival ref_clk]

set_input_delay {*}$ref_outside -max 4000 [get_ports pll_cfg*]
set_input_delay {*}$ref_outside -min 0    [get_ports pll_cfg*]

# ============================================================================
# Resets and lock
# ============================================================================

# rst_core_n clears the core reset synchronizer at once and is released on
# clk_core, so its path is bounded to one core period instead of timed.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# The core reset's release is resynchronized, so it has no hold relation.
set_false_path -hold -from [get_ports rst_core_n]

# LOCK is asynchronous and clears the core reset synchronizer like rst_core_n,
# so it gets the same one-period bound.
set_max_delay $core_period -ignore_clock_latency -from [get_pins u_pll/LOCK]
# LOCK is resynchronized on clk_core, so it has no hold relation.
set_false_path -hold -through [get_pins u_pll/LOCK]

# rst_ref_n clears the reference reset synchronizer at once and is released
# on ref_clk, so its path is bounded to a tenth of the reference period.
set_max_delay [expr {$ref_period / 10}] -ignore_clock_latency -from [get_ports rst_ref_n]
# rst_ref_n also clears the core reset synchronizer at once, like rst_core_n,
# and is released on clk_core there, so that path gets rst_core_n's bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_ref_n] -to [get_clocks clk_core]
# Both releases of rst_ref_n are resynchronized, so it has no hold relation.
set_false_path -hold -from [get_ports rst_ref_n]

# ============================================================================
# Scan links between clocks
# ============================================================================

# The strap registers (ref_clk) sit in the middle of the first top chain,
# between core flops. The links carry data only in shift, where both run on
# test_clk, so here they are only bounded, in both directions.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ref_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks clk_core]
# Bounded crossings between unrelated clocks, so they have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks clk_core]

# ============================================================================
# Scan ports
# ============================================================================

set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$core_outside -max 400 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 480 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

if {![info exists ::scan_paths_timed] || !$::scan_paths_timed} {
    # scan_in is read only while scan_en is high, which the shift mode times
    # against test_clk, so no functional clock captures it.
    set_false_path -from $scan_inputs
    # scan_out carries only shift data, which the shift mode times.
    set_false_path -to $scan_outputs
} else {
    # The layout flow repairs only hold on the scan ports; their setup
    # belongs to the shift mode, whose clock runs at 100 MHz.
    set_false_path -setup -from $scan_inputs
    # Likewise only hold is repaired towards the scan outputs.
    set_false_path -setup -to $scan_outputs
}
