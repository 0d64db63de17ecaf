# ----------------------------------------------------------------------------
# finish.tcl - fill, final database, DEF and netlist of ed_part
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/part/settings.tcl
set input $::env(RESULTS)/7_route.odb
source flow/common/open_corners.tcl
set_propagated_clock [all_clocks]

set reports $::env(RESULTS)/reports
set block   [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================
# Plain filler cells close every row, each of the flavour whose implant it
# continues, so that wells and implants run through from tap to tap. Decap
# cells are left out, since after routing they could break spacing to its
# wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# With a legal placement, the rows are full when the cells cover their area.
set row_area  0
foreach row [$block getRows] {
    set site [$row getSite]
    incr row_area [expr {[$row getSiteCount] * [$site getWidth] * [$site getHeight]}]
}
set filled_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr filled_area [expr {[$master getWidth] * [$master getHeight]}]
    }
}
if {$filled_area != $row_area} {
    error [format "rows hold %.3f um2 of sites and %.3f um2 of cells" \
        [ord::dbu_to_microns [ord::dbu_to_microns $row_area]] \
        [ord::dbu_to_microns [ord::dbu_to_microns $filled_area]]]
}

# ============================================================================
# Results
# ============================================================================
# The database and the DEF are written before any extraction, which would
# drop the router's patches.
write_db      $::env(RESULTS)/final.odb
write_def     $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v
write_sdc     $::env(RESULTS)/final.sdc

# ============================================================================
# Utilization
# ============================================================================
# Standard cells with taps, fill left out, and the SRAMs, over the core
set core       [$block getCoreArea]
set core_area  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set report [open $reports/final_utilization.txt w]
puts $report [format "core          %10.1f um2" $core_area]
puts $report [format "cells         %10.1f um2  (%d, taps included)" $cell_area $cells]
puts $report [format "macros        %10.1f um2" $macro_area]
puts $report [format "utilization   %10.1f %%" [expr {100 * $utilization}]]
puts $report [format "core for 52%%  %10.1f um2" [expr {($cell_area + $macro_area) / $utilization_target}]]
close $report
