# ----------------------------------------------------------------------------
# finish.tcl - the spliced ECO layout checked and written out
# ----------------------------------------------------------------------------
# Run once on the start DEF as well (CHECK_ONLY=1), whose findings the ECO's
# must not exceed.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set reports $::env(RESULTS)/reports
file mkdir $reports

# ============================================================================
# Checks
# ============================================================================
check_placement
drt::check_drc -output_file $reports/drc.rpt
set violations 0
if {[file exists $reports/drc.rpt]} {
    set file [open $reports/drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
set antennas [check_antennas -report_file $reports/antennas.txt]
puts "routing violations $violations, antenna violations $antennas"

if {[info exists ::env(CHECK_ONLY)] && $::env(CHECK_ONLY)} {
    exit 0
}
write_db      $::env(RESULTS)/final.odb
write_verilog $::env(RESULTS)/final.v
