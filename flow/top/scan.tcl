# ----------------------------------------------------------------------------
# scan.tcl - scan flops in place of the plain flops of allium_ed
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
set input $::env(RESULTS)/1_floorplan.odb
source flow/common/open.tcl

source flow/common/scan_swap.tcl

report_design_area
write_db  $::env(RESULTS)/2_scan.odb
write_def $::env(RESULTS)/2_scan.def
