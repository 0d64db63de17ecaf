# ----------------------------------------------------------------------------
# ed_part_func.sdc - partition constraints of release 1.3, functional mode
# ----------------------------------------------------------------------------
# Release 1.3 (1.25 GHz): the constraints of 1.0 with the period at 800 ps,
# so each side of a partition port gets 400.0 ps. Nothing else changes.
# Units are ps and fF.

# ============================================================================
# Clock
# ============================================================================
set period 800.0

create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ============================================================================
# Mode
# ============================================================================
# The layout flow leaves both test pins free, so that scan_en gets a
# buffer tree and the shift paths get hold repair. Sign-off holds them.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # functional mode: test clock mux at the top selects the core clock
    set_case_analysis 0 [get_ports test_mode]
    # functional mode: scan flops capture their functional data
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# ============================================================================
# Port budgets
# ============================================================================
# Every port is registered on both sides of the boundary. The top's
# register and its wire to the pin get half the period, and the
# partition's wire and register the other half: 400.0 ps each side,
# counted from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget  [expr {$period / 2}]

set inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max $budget $inputs
set_input_delay  {*}$outside -min 0       $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0       [all_outputs]
