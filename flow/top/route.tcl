# ----------------------------------------------------------------------------
# route.tcl - global and detailed routing of allium_ed
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set ::scan_paths_timed 1
source flow/top/settings.tcl
set input $::env(RESULTS)/6_cts.odb
source flow/common/open_corners.tcl
source flow/top/clock_report.tcl
set_propagated_clock [all_clocks]

set reports $::env(RESULTS)/reports
set_routing_layers -signal $leaf_layers -clock $trunk_layers
set_wire_rc -clock -layer M5

# ============================================================================
# Global route
# ============================================================================
global_route -congestion_report_file $reports/7_congestion.rpt

# Repair on the routes' parasitics. Only the nets that the repair touched are
# routed again.
estimate_parasitics -global_routing
report_worst_slack -max >  $reports/7_groute_before_repair.txt
report_worst_slack -min >> $reports/7_groute_before_repair.txt
report_tns              >> $reports/7_groute_before_repair.txt

set_dont_use $repair_dont_use
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_repair.rpt
check_placement
global_connect

# ============================================================================
# Timing at global route
# ============================================================================
# Detailed routing starts only from a layout that meets setup and hold on
# the global routes; otherwise the stage stops here with its database.
estimate_parasitics -global_routing
clock_report $reports/7_groute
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

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
if {$setup_slack < 0 || $hold_slack < 0} {
    error [format "global routes miss timing: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}

# ============================================================================
# Detailed route
# ============================================================================
set_thread_count $route_threads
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
