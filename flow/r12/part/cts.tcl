# ----------------------------------------------------------------------------
# cts.tcl - release 1.2 clock tree, chains, spares and repair of ed_part
# ----------------------------------------------------------------------------

source flow/r12/part/settings.tcl
set input $::env(RESULTS)/5_place.odb
source flow/common/open_corners.tcl
source flow/r12/common/restitch.tcl
source flow/r12/common/spares.tcl
source flow/r12/common/hold_pad.tcl

set reports $::env(RESULTS)/reports
set block   [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# ============================================================================
# Tree
# ============================================================================
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $max_skew

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Scan chains by leaf
# ============================================================================
# The placement's chains crossed leaves at most hops. Consecutive flops on
# one leaf see no skew between them, so the hop needs less hold delay.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
lassign [restitch_by_leaf $block $flops $scan_chains 0 $scan_in $scan_out 10.0] shared hops
detailed_placement

# ============================================================================
# Spare cells
# ============================================================================
set spares [insert_spares $block $spare_pitch $spare_group $spare_tie [expr {$macro_halo + 1.0}]]
global_connect
detailed_placement
keep_spares $spares

# ============================================================================
# Repair
# ============================================================================
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  [expr {min($hold_margin_func, $hold_margin_shift)}]
detailed_placement

if {$hold_margin_shift > $hold_margin_func} {
    pad_hold [hold_pins $block shift] $hold_margin_shift $hold_cell 4 shift
} elseif {$hold_margin_func > $hold_margin_shift} {
    pad_hold [hold_pins $block func] $hold_margin_func $hold_cell 4 func
}
pad_hold [hold_pins $block sram] $hold_margin_sram $hold_cell 4 sram
check_placement
global_connect

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -scenes $corner > $reports/6_cts_latency_$corner.txt
    report_clock_skew    -scenes $corner > $reports/6_cts_skew_$corner.txt
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/6_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/6_cts_hold.txt
report_worst_slack -max > $reports/6_cts_summary.txt
report_tns >> $reports/6_cts_summary.txt
report_worst_slack -min >> $reports/6_cts_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_limits.txt
report_design_area >> $reports/6_cts_summary.txt
set file [open $reports/6_cts_chains.txt w]
puts $file "hops on one leaf $shared of $hops"
puts $file "spare cells [llength $spares]"
close $file

write_db  $::env(RESULTS)/6_cts.odb
write_def $::env(RESULTS)/6_cts.def
