# ----------------------------------------------------------------------------
# eco_path_slack.tcl - slack of the egress paths that an ECO can touch
# ----------------------------------------------------------------------------
# Run in sta once for each mode and corner, with the top's SDC of that mode
# (scripts/flat_design.tcl gives the inputs). PROBE_CHECK is setup or hold.

source [file join [file dirname [info script]] flat_design.tcl]

foreach name {FLAT_SDC FLAT_MODE FLAT_CORNER PROBE_CHECK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set check $::env(PROBE_CHECK)
if {$check ni {setup hold}} {
    error "PROBE_CHECK is $check, not setup or hold"
}
set delay [expr {$check eq "setup" ? "max" : "min"}]
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# ============================================================================
# Groups
# ============================================================================
set entry_bits 148
set registers [get_cells -quiet *_DFF*]
if {[llength $registers] == 0} {
    error "no registers found"
}

# The registers of one eye whose name matches pattern, at most filtered by
# the bit index, and one pin of each
proc register_pins {eye pattern pin {keep {}}} {
    global registers
    set pins {}
    foreach cell $registers {
        set name [get_full_name $cell]
        if {![regexp "^g_eye\\\[$eye\\\]\\.u_egress\\.${pattern}(?:\\\[(\[0-9\]+)\\\])?\\\$" $name -> index]} continue
        if {$keep ne "" && ![apply $keep $index]} continue
        lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]
    }
    if {[llength $pins] == 0} {
        error "eye $eye: no $pattern registers"
    }
    return $pins
}

proc worst {label args} {
    global delay
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $ends] == 0} {
        error "$label: no path"
    }
    set end [lindex $ends 0]
    set slack [expr {[$end slack] * 1e12}]
    set from [get_full_name [[$end path] pin]]
    puts [format "PROBE %-8s %-2s %-5s %-40s %8.1f ps  to %s" \
        $::env(FLAT_MODE) $::env(FLAT_CORNER) $::env(PROBE_CHECK) $label $slack [get_full_name [$end pin]]]
    return $end
}

# ============================================================================
# Slack
# ============================================================================
foreach eye {0 1} {
    set side [expr {$eye == 0 ? "l" : "r"}]
    set port_data [register_pins $eye m_tdata D]
    set column [register_pins $eye buffer_q D {{index} {expr {$index % 148 >= 1 && $index % 148 <= 7}}}]
    set entry [register_pins $eye in_entry_q D]
    set select_from [concat [register_pins $eye count_q CLK] [register_pins $eye last_part_q CLK]]

    worst "eye $eye: into m_tdata" -to $port_data
    worst "eye $eye: sel into m_tdata" -from $select_from -to $port_data
    worst "eye $eye: m_axis_${side}_tready into m_tdata" -from [get_ports m_axis_${side}_tready] -to $port_data
    worst "eye $eye: into code buffer column" -to $column
    worst "eye $eye: into in_entry_q" -to $entry
}
report_checks -path_delay $delay -to [register_pins 0 m_tdata D] -format full_clock_expanded -fields {slew cap fanout}
exit 0
