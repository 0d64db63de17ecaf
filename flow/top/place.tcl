# ----------------------------------------------------------------------------
# place.tcl - timing-driven placement of allium_ed
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
set input $::env(RESULTS)/4_stitch.odb
source flow/common/open.tcl

set reports $::env(RESULTS)/reports
set block   [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Constraints
# ============================================================================
# Every register and output must be timed in this mode, and no command may
# have matched nothing. Four kinds of name are timed otherwise, and are
# taken off the list: the forwarded clock's port, the asynchronous inputs
# (bounded by set_max_delay), the other mode's clock port (blocked by case
# analysis) and whatever scan_in reaches directly, which only the shift
# mode times.
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    > $reports/5_place_check_setup.txt

set exempt [concat $async_inputs $forwarded_clocks $idle_clocks]
foreach bterm [$block getBTerms] {
    if {![string match "${scan_in}\\\[*" [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        lappend exempt [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
}

set file [open $reports/5_place_check_setup.txt]
set gaps {}
foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    # headings and the timer's own messages are no names
    if {$name eq "" || [string match "Warning:*" $name] || [string match {\[*} $name] || $name in $exempt} continue
    lappend gaps $name
}
close $file
if {[llength $gaps]} {
    puts [join $gaps "\n"]
    error "[llength $gaps] names are left untimed, see $reports/5_place_check_setup.txt"
}

# ============================================================================
# Placement
# ============================================================================
set_dont_use $repair_dont_use

# Every switching port gets a buffer of its own. buffer_ports leaves out the
# clock inputs, so these get one by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach port $clock_ports {
    insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $port_buffer_cell \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Repair may otherwise split a clock port's own net and leave a load on it
# beside the port buffer, as it once did with the test clock mux.
foreach port $clock_ports {
    set_dont_touch [get_nets -of_objects [get_ports $port]]
}

global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# New buffers need their supplies.
global_connect

# ============================================================================
# Checks
# ============================================================================
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS VDD_PLL VSS_PLL}} {
            puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins are not on a supply net"
}

set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] is not fixed inside the core"
    }
}

# ============================================================================
# Timing
# ============================================================================
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/5_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/5_place_hold.txt
report_wns > $reports/5_place_summary.txt
report_tns >> $reports/5_place_summary.txt
report_worst_slack -max >> $reports/5_place_summary.txt
report_worst_slack -min >> $reports/5_place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_limits.txt
report_design_area >> $reports/5_place_summary.txt

# ============================================================================
# Results
# ============================================================================
write_db      $::env(RESULTS)/5_place.odb
write_def     $::env(RESULTS)/5_place.def
write_verilog $::env(RESULTS)/5_place.v
