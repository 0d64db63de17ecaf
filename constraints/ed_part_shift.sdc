# ----------------------------------------------------------------------------
# ed_part_shift.sdc - partition constraints, scan shift mode
# ----------------------------------------------------------------------------
# Units are ps and fF. In shift mode the top's clock mux passes test_clk to
# the partition's one clock port.

# ============================================================================
# Clock
# ============================================================================
set period 10000

create_clock -name test_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks test_clk]
set_clock_uncertainty -hold  8  [get_clocks test_clk]

# ============================================================================
# Mode
# ============================================================================
# shift mode: the top's clock muxes select test_clk
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop takes SI, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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
# As in functional mode, each side of the registered boundary gets half
# the period, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]
set budget  [expr {$period / 2}]

set inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max $budget $inputs
set_input_delay  {*}$outside -min 0       $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0       [all_outputs]
