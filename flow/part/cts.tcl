# ----------------------------------------------------------------------------
# cts.tcl - clock tree and timing repair of ed_part
# ----------------------------------------------------------------------------

source flow/part/settings.tcl
set input $::env(RESULTS)/5_place.odb
source flow/common/open_corners.tcl

set reports $::env(RESULTS)/reports
set block   [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um; the tree runs on M4 to M6,
# which have 12 to 20.
set_wire_rc -clock -layer M5

# ============================================================================
# Tree
# ============================================================================
# The SRAM clock pins stay on the tree. The builder balances them with the
# register leaves, within 10 ps of the registers' mean arrival, where a
# branch of their own, hung on the tree after it was built, came 50 to
# 75 ps late.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set max_skew      30

clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
    -max_skew $max_skew

# ============================================================================
# Port budgets after the tree
# ============================================================================
# The SDC counts port delays from the registers' mean clock arrival, which
# exists only now, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Repair
# ============================================================================
# The hold margin covers the step from these estimates to extracted wires
# and the top's flat timing, which can read hold inside a block 4 to 6 ps
# worse.
set setup_margin 15
set hold_margin  10

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement
global_connect

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -scenes $corner > $reports/6_cts_latency_$corner.txt
    report_clock_skew    -scenes $corner > $reports/6_cts_skew_$corner.txt
}

# SRAM clock arrivals, early and late, against the registers' above
set sram_report [open $reports/6_cts_sram_clock.txt w]
foreach corner {slow fast} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || ![$iterm isClocked]} continue
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            with_output_to_variable arrival {report_arrival -scene $corner $pin}
            puts $sram_report "$corner $pin [lindex [split [string trim $arrival] "\n"] 0]"
        }
    }
}
close $sram_report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/6_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/6_cts_hold.txt
report_worst_slack -max > $reports/6_cts_summary.txt
report_tns >> $reports/6_cts_summary.txt
report_worst_slack -min >> $reports/6_cts_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_limits.txt
report_design_area >> $reports/6_cts_summary.txt

write_db  $::env(RESULTS)/6_cts.odb
write_def $::env(RESULTS)/6_cts.def
