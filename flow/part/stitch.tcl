# ----------------------------------------------------------------------------
# stitch.tcl - first placement and scan chains of ed_part
# ----------------------------------------------------------------------------

source flow/part/settings.tcl
set input $::env(RESULTS)/3_pdn.odb
source flow/common/open.tcl

# A placement for wire length alone, to put the chains in order.
global_placement -density $place_density

source flow/common/scan_stitch.tcl

write_db  $::env(RESULTS)/4_stitch.odb
write_def $::env(RESULTS)/4_stitch.def
