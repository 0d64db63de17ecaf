# ----------------------------------------------------------------------------
# timing_classes.tcl - failing setup endpoints with their paths
# ----------------------------------------------------------------------------
# Run in sta with the inputs of scripts/flat_design.tcl, FLAT_SDC and
# CLASS_OUT. Writes one line per endpoint that misses setup at the loaded
# corner, or whose slack is under CLASS_SLACK_MAX ps when that is set:
# slack, endpoint, startpoint, the cells along the worst path to it with
# their masters, and ends with an END line, so that a table cut short is
# refused by scripts/timing_classes.py.

source [file join [file dirname [info script]] flat_design.tcl]

foreach name {FLAT_SDC CLASS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
if {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "ideal"} {
    lappend estimate "ideal clocks"
} else {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
report_parasitic_annotation

# ============================================================================
# Failing endpoints
# ============================================================================
set limit 200000
set slack_max 0.0
if {[info exists ::env(CLASS_SLACK_MAX)] && $::env(CLASS_SLACK_MAX) ne ""} {
    set slack_max $::env(CLASS_SLACK_MAX)
}
set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
              -slack_max $slack_max -sort_by_slack]
if {[llength $ends] >= $limit} {
    error "more than $limit failing endpoints"
}

set out [open $::env(CLASS_OUT) w]
puts $out "# slack_ps\tendpoint\tstartpoint\tcells (instance:master, from start to end)"
foreach end $ends {
    set path [$end path]
    set cells {}
    set last ""
    foreach pin [$path pins] {
        set instance [$pin instance]
        if {$instance eq "NULL" || $instance eq ""} {
            continue
        }
        set name [get_full_name $instance]
        if {$name eq $last} {
            continue
        }
        set last $name
        lappend cells "$name:[get_property $instance ref_name]"
    }
    set slack [format %.1f [sta::time_sta_ui [$end slack]]]
    set endpoint [get_full_name [$end pin]]
    set start_pin [[$path start_path] pin]
    set startpoint [get_full_name $start_pin]
    puts $out "$slack\t$endpoint\t$startpoint\t[join $cells { }]"
}
set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts $out "END\t[llength $ends]\t$wns\t$tns\t[join $estimate {, }]"
close $out
puts [format "TIMING CLASSES %d endpoints under %.1f ps, WNS %.1f ps, TNS %.1f ps" [llength $ends] $slack_max $wns $tns]
