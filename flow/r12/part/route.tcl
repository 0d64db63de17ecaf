# ----------------------------------------------------------------------------
# route.tcl - release 1.2 global and detailed routing of ed_part
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/r12/part/settings.tcl
set input $::env(RESULTS)/6_cts.odb
source flow/common/open_corners.tcl
source flow/r12/common/hold_pad.tcl
set_propagated_clock [all_clocks]

set reports $::env(RESULTS)/reports
set block   [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Global route
# ============================================================================
global_route -verbose -congestion_report_file $reports/7_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max >  $reports/7_groute_before_repair.txt
report_worst_slack -min >> $reports/7_groute_before_repair.txt

# ============================================================================
# Repair
# ============================================================================
global_route -start_incremental
repair_design
if {[sta::worst_slack -max] < $route_setup_margin} {
    repair_timing -setup -setup_margin $route_setup_margin
}
repair_timing -hold -hold_margin [expr {min($hold_margin_func, $hold_margin_shift)}]
detailed_placement
pad_hold [hold_pins $block sram] $hold_margin_sram $hold_cell 2 sram_route -global_routing
global_route -end_incremental -congestion_report_file $reports/7_congestion_repair.rpt
check_placement
global_connect

# ============================================================================
# Timing at global route
# ============================================================================
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/7_groute_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/7_groute_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_groute_limits.txt
report_worst_slack -max >  $reports/7_groute_summary.txt
report_tns             >> $reports/7_groute_summary.txt
report_worst_slack -min >> $reports/7_groute_summary.txt
report_design_area     >> $reports/7_groute_summary.txt

write_db  $::env(RESULTS)/7_groute.odb
write_def $::env(RESULTS)/7_groute.def

set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
if {$setup_slack < 0 || $hold_slack < 0} {
    error [format "global routes miss timing: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}

# ============================================================================
# Detailed route
# ============================================================================
detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1

set violations 0
if {[file exists $reports/7_route_drc.rpt]} {
    set file [open $reports/7_route_drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[string match "*violation type:*" $line]} {
            incr violations
        }
    }
    close $file
}
set antennas [check_antennas -report_file $reports/7_route_antennas.txt]
puts "router violations: $violations, antenna violations: $antennas"

write_db  $::env(RESULTS)/7_route.odb
write_def $::env(RESULTS)/7_route.def

if {$violations || $antennas} {
    error "routing ends with $violations violations and $antennas antenna violations"
}
