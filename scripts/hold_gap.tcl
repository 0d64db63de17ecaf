# ----------------------------------------------------------------------------
# hold_gap.tcl - hold slack of every endpoint, estimated or flat
# ----------------------------------------------------------------------------
# HOLD_SOURCE=estimate loads a layout database at the slow, fast and typical
# corners on its global-route parasitics, as the route stage's repair sees
# them. HOLD_SOURCE=flat links both levels as the flat checks do, at the one
# corner of FLAT_LIBS. Rows go to HOLD_OUT: corner, endpoint, cell, check,
# slack in ps, startpoint. Pin properties are read in ps, path slacks in s.

foreach name {HOLD_SOURCE HOLD_SDC HOLD_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set ::clock_tree_built 1

# ============================================================================
# Design
# ============================================================================
if {$::env(HOLD_SOURCE) eq "estimate"} {
    foreach name {HOLD_DATABASE SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES RC_TCL} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    # The route stage repairs with scan_en free at the top.
    if {[info exists ::env(HOLD_SCAN_TIMED)] && $::env(HOLD_SCAN_TIMED)} {
        set ::scan_paths_timed 1
    }
    define_corners slow fast typical
    foreach {corner variable} {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} {
        foreach lib $::env($variable) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::env(HOLD_DATABASE)
    read_sdc $::env(HOLD_SDC)
    source $::env(RC_TCL)
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    set corners {fast FF typical TT}
} elseif {$::env(HOLD_SOURCE) eq "flat"} {
    source [file join [file dirname [info script]] flat_design.tcl]
    if {[llength $estimate]} {
        error "flat hold needs both levels' parasitics: [join $estimate {, }]"
    }
    read_sdc $::env(HOLD_SDC)
    if {![info exists ::env(HOLD_CORNER)]} {
        error "HOLD_CORNER is not set"
    }
    set corners [list {} $::env(HOLD_CORNER)]
} else {
    error "HOLD_SOURCE is $::env(HOLD_SOURCE), not estimate or flat"
}

# ============================================================================
# Endpoints
# ============================================================================
proc cell_of {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    return [[[$pin instance] cell] name]
}

set out [open $::env(HOLD_OUT) w]
foreach {scene label} $corners {
    set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set count 0
    foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000000 \
                     -endpoint_path_count 1 {*}$options] {
        set pin [$end pin]
        puts $out [join [list $label [get_full_name $pin] [cell_of $pin] [$end check_role] \
            [format %.3f [expr {[$end slack] * 1e12}]] [get_full_name [get_property $end startpoint]]] \t]
        incr count
    }
    if {!$count} {
        error "no hold endpoint at $label"
    }
    puts [format "%s: %d endpoints, worst hold %.2f ps" $label $count \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# ============================================================================
# Partition inputs in the flat design
# ============================================================================
# The top's repair sees each partition input as an endpoint of the view. In
# the flat design it is the worst hold of the leaf loads of its inside net.
if {$::env(HOLD_SOURCE) eq "flat"} {
    set label $::env(HOLD_CORNER)
    foreach instance $part_instances {
        foreach port [get_pins $instance/*] {
            if {[get_property $port direction] ne "input"} continue
            set name [get_full_name $port]
            set net [get_nets -quiet $name]
            if {$net eq ""} continue
            set worst ""
            foreach load [get_pins -quiet -of_objects $net] {
                if {[$load is_hierarchical] || ![string match $instance/* [get_full_name $load]]} continue
                if {[get_property $load direction] ne "input"} continue
                set slack [get_property $load slack_min]
                if {![string is double -strict $slack]} continue
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq ""} continue
            puts $out [join [list $label $name partition_pin through [format %.3f $worst] -] \t]
        }
    }
}
close $out
