# ----------------------------------------------------------------------------
# interlock_slack.tcl - slack at the hold-cone pins of the interlock
# ----------------------------------------------------------------------------
# Run in sta on a signed-off top with its parasitics of one corner, for the
# setup or hold check (SLACK_CHECK). The pins are the moved pins of the
# patch file, and the sources the beat's registers, busy_q and snap_tag.

foreach name {SLACK_LIBS SLACK_NETLIST SLACK_SPEF SLACK_SDC SLACK_PATCH SLACK_CHECK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set delay [expr {$::env(SLACK_CHECK) eq "setup" ? "max" : "min"}]

# the kit's libraries warn of timing groups on output ports
suppress_msg 1212
foreach lib $::env(SLACK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design allium_ed
read_spef $::env(SLACK_SPEF)
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Pins and sources
# ============================================================================
set pins {}
set file [open $::env(SLACK_PATCH)]
foreach line [split [read $file] \n] {
    if {[regexp {^move\s+(\S+)\s} $line -> pin]} {
        lappend pins $pin
    }
}
close $file
if {[llength $pins] == 0} {
    error "no moved pin in $::env(SLACK_PATCH)"
}

proc registers {eye pattern} {
    set cells [get_cells -quiet "g_eye\\\[$eye\\\].$pattern"]
    if {[llength $cells] == 0} {
        error "eye $eye: no register $pattern"
    }
    return $cells
}

proc worst {label args} {
    global delay
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
        puts [format "SLACK %-44s no path" $label]
        return
    }
    set end [lindex $ends 0]
    puts [format "SLACK %-44s %8.1f ps  to %s" $label [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
}

# ============================================================================
# Slack
# ============================================================================
foreach pin $pins {
    set eye [expr {[string match *_28526_* $pin] ? 0 : 1}]
    set through [get_pins $pin]
    worst "$pin, any source" -through $through
    foreach {label pattern} {beat u_ingress.main_user_q* busy u_sched.busy_q*} {
        worst "$pin, from the $label registers" -from [registers $eye $pattern] -through $through
    }

    # endpoints through the pin, by unit: the ingress is the seg_ready side
    set ends [find_timing_paths -path_delay $delay -through $through -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set units {}
    foreach end $ends {
        set name [get_full_name [$end pin]]
        regsub {\[[0-9]+\]\$.*$} [regsub {^g_eye\[[01]\]\.} $name {}] {} unit
        dict incr units $unit
    }
    foreach unit [lsort [dict keys $units]] {
        puts [format "ENDPOINTS %-14s %-36s %5d" $pin $unit [dict get $units $unit]]
    }
}
foreach eye {0 1} {
    set tag [concat [registers $eye {u_ingress.main_user_q\[2\]*}] [registers $eye {u_ingress.main_user_q\[3\]*}]]
    worst "eye $eye: from the tag bits, any path" -from $tag
    worst "eye $eye: from snap_tag, any path" -from [registers $eye u_cfg.snap_tag*]
}
exit 0
