# ----------------------------------------------------------------------------
# views.tcl - abstract, timing view and parasitics of ed_part
# ----------------------------------------------------------------------------
# One session a corner, so that each view keeps its own corner's delays.

set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS)
set input  $::env(RESULTS)/final.odb
file mkdir $views

# ============================================================================
# Constraints
# ============================================================================
# The model would count the inputs' driving cell into every arc, so the
# view is written from a copy of the SDC without it. The test pins stay
# free, so that the view holds the scan arcs for the top's shift mode.
set source [open $::env(SDC)]
set kept {}
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        lappend kept $line
    }
}
close $source
set sdc $views/ed_part_$corner.sdc
set copy [open $sdc w]
puts $copy [join $kept "\n"]
close $copy
set ::env(SDC) $sdc

set ::clock_tree_built 1
source flow/common/open.tcl
set_propagated_clock [all_clocks]

# ============================================================================
# Parasitics and timing
# ============================================================================
set reports $::env(RESULTS)/reports
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/ed_part_$corner.spef
read_spef  $views/ed_part_$corner.spef

report_worst_slack -max >  $reports/views_${corner}_summary.txt
report_tns              >> $reports/views_${corner}_summary.txt
report_worst_slack -min >> $reports/views_${corner}_summary.txt
report_clock_latency    >> $reports/views_${corner}_summary.txt
report_clock_skew       >> $reports/views_${corner}_summary.txt

# ============================================================================
# Views
# ============================================================================
write_timing_model -library_name ed_part_$corner $views/ed_part_$corner.lib
if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $views/ed_part.lef
}
