# ----------------------------------------------------------------------------
# finish.tcl - fill, final database, DEF and netlist of allium_ed
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/top/settings.tcl
set input $::env(RESULTS)/7_route.odb
source flow/common/open_corners.tcl
source flow/top/clock_report.tcl
set_propagated_clock [all_clocks]

set reports $::env(RESULTS)/reports
set block   [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================
# Plain filler cells close every row, so that wells and implants run through
# from tap to tap. Decap cells would come after routing and could break
# spacing to its wires, so none are placed. Each flavour gets fill of its
# own flavour.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# With a legal placement, the rows are full when the cells cover their area.
set row_area 0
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
# Timing on extracted wires
# ============================================================================
# The timer sees the extracted wires only once they are read back, once for
# each corner.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS)/final.spef
}
clock_report $reports/final
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_worst_slack -max >  $reports/final_summary.txt
report_tns             >> $reports/final_summary.txt
report_worst_slack -min >> $reports/final_summary.txt
report_design_area     >> $reports/final_summary.txt
