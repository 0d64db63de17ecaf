# ----------------------------------------------------------------------------
# check_flat_timing.tcl - flat setup or hold across both levels
# ----------------------------------------------------------------------------
# Run in sta once for each mode and corner, with the top's SDC of that mode
# (scripts/flat_design.tcl gives the inputs). FLAT_CHECK is setup or hold.
# FLAT_CLOCKS=ideal leaves the clocks ideal, for a placed database without a
# tree.

source [file join [file dirname [info script]] flat_design.tcl]

foreach name {FLAT_SDC FLAT_MODE FLAT_CORNER FLAT_CHECK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set check $::env(FLAT_CHECK)
if {$check ni {setup hold}} {
    error "FLAT_CHECK is $check, not setup or hold"
}
set clocks propagated
if {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "ideal"} {
    set clocks ideal
    lappend estimate "ideal clocks"
} else {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)

# The timer passes no clock edge through a clock gate whose test enable is
# held at 1, which leaves the partitions' gated registers untimed in shift.
# There scan_en is held at the scan flops' SE pins alone.
if {$::env(FLAT_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables {}
    foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
        lappend scan_enables [get_full_name $flop]/SE
    }
    set_case_analysis 1 [get_pins $scan_enables]
}
report_parasitic_annotation

# ============================================================================
# Slack
# ============================================================================
set delay [expr {$check eq "setup" ? "max" : "min"}]
report_checks -path_delay $delay -group_path_count 5 -format end
report_checks -path_delay $delay -fields {slew cap fanout} -digits 1

set wns [worst_slack -$delay]
set tns [total_negative_slack -$delay]
if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    error "no $check slack was found"
}
set run "$::env(FLAT_MODE) $::env(FLAT_CORNER) $check"
puts [format "FLAT %-20s WNS %9.1f ps  TNS %11.1f ps  (%s clocks)" $run $wns $tns $clocks]
if {[llength $estimate]} {
    puts "note: [join $estimate {, }], so the figures are estimates"
}
set floor 0.0
if {[info exists ::env(FLAT_FLOOR)] && $::env(FLAT_FLOOR) ne ""} {
    set floor $::env(FLAT_FLOOR)
}
if {$wns < $floor} {
    puts [format "FLAT TIMING FAIL: %s, WNS under %.1f ps" $run $floor]
    exit 1
}
puts "FLAT TIMING PASS: $run"
exit 0
