# ----------------------------------------------------------------------------
# place.tcl - release 1.3 placement and setup repair of ed_part
# ----------------------------------------------------------------------------

source flow/r13/part/settings.tcl
set input $::env(RESULTS)/4_stitch.odb
source flow/common/open.tcl

set reports $::env(RESULTS)/reports
set block   [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Constraints
# ============================================================================
# Every register, input and output must be timed. The flow searches the
# stage's log for commands that matched nothing.
check_setup -verbose > $reports/5_place_check_setup.txt
set file [open $reports/5_place_check_setup.txt]
set gaps [string trim [read $file]]
close $file
if {$gaps ne ""} {
    puts $gaps
    error "the constraints leave gaps, see $reports/5_place_check_setup.txt"
}

# ============================================================================
# Placement
# ============================================================================
# Every port that switches gets its own buffer, as sign-off asks.
buffer_ports
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design

# The error loop misses 0.800 ns by up to 47 ps on 1.2's layout, so setup is
# repaired here, with Vt swaps and sizing, before the tree.
repair_timing -setup -setup_margin $place_setup_margin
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
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins are not on VDD or VSS"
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
report_worst_slack -max > $reports/5_place_summary.txt
report_tns >> $reports/5_place_summary.txt
report_worst_slack -min >> $reports/5_place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_limits.txt
report_design_area >> $reports/5_place_summary.txt

# ============================================================================
# Results
# ============================================================================
write_db      $::env(RESULTS)/5_place.odb
write_def     $::env(RESULTS)/5_place.def
write_verilog $::env(RESULTS)/5_place.v
