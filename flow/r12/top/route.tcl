# ----------------------------------------------------------------------------
# route.tcl - release 1.2 global and detailed routing of allium_ed
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set ::scan_paths_timed 1
source flow/r12/top/settings.tcl
set input $::env(RESULTS)/6_cts.odb
source flow/common/open_corners.tcl
source flow/top/clock_report.tcl
source flow/r12/common/hold_pad.tcl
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

# On global routes, repair_design buffers every net that runs into or over
# a partition for sharper edges, which no limit asks for: 5,738 buffers in
# the first 1.2 layout. Setup repair sizes the drivers first, and
# repair_design runs only if a limit is still broken after it.
set_dont_use $repair_dont_use
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin

# A load pin still over its slew limit lies at the end of a long static net
# (test_mode at the partitions). It gets a chain of repeaters back towards
# its driver, one every repeater_step, the length that a BUFx4 drives within
# the limit with room to spare.
proc slew_violators {} {
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [list $pins $report]
}

proc repeat_to_pin {pin cell step} {
    set block [ord::get_db_block]
    set load [$block findITerm [string map {\\ ""} $pin]]
    set driver {}
    foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne ""} {
        lassign [$driver getAvgXY] found driver_x driver_y
    } elseif {[llength [[$load getNet] getBTerms]] == 1} {
        set box [[lindex [[lindex [[$load getNet] getBTerms] 0] getBPins] 0] getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        error "no driver for $pin"
    }
    lassign [$load getAvgXY] found x y
    set step_dbu [ord::microns_to_dbu $step]
    set index 0
    while {1} {
        set dx [expr {$driver_x - $x}]
        set dy [expr {$driver_y - $y}]
        set length [expr {abs($dx) + abs($dy)}]
        if {$length < $step_dbu} break
        set x [expr {$x + round($dx * $step_dbu / $length)}]
        set y [expr {$y + round($dy * $step_dbu / $length)}]
        set name [string map {/ _ \[ _ \] _ \\ ""} $pin]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [list "[[$load getInst] getName]/[[$load getMTerm] getName]"] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name repeater_${name}_$index -net_name repeater_${name}_$index]
        set load [[$block findInst [get_full_name $buffer]] findITerm A]
        incr index
    }
    return $index
}

lassign [slew_violators] pins report
if {[llength $pins]} {
    puts $report
    foreach pin $pins {
        puts "$pin: [repeat_to_pin $pin $port_buffer_cell $repeater_step] repeaters"
    }
    detailed_placement
    estimate_parasitics -global_routing
    lassign [slew_violators] pins report
    if {[llength $pins]} {
        puts $report
        repair_design
        repair_timing -setup -setup_margin $setup_margin
    }
}
unset_dont_use $hold_cells
repair_timing -hold  -hold_margin  [expr {min($hold_margin_func, $hold_margin_shift)}]

# The strap registers take pll_cfg with no delay, and their hold in shift
# mode is 4 to 6 ps thinner at TT than at FF, the corner that repair sees.
# They are padded further; the straps are static, so setup is not at stake.
set strap_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $strap_registers [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        lappend strap_pins [string map {\\ ""} "[$inst getName]/D"]
    }
}
if {![llength $strap_pins]} {
    error "no strap register matches $strap_registers"
}
pad_hold $strap_pins $strap_hold_margin [lindex $hold_cells 0] 4 strap -global_routing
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
