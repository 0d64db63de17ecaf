# ----------------------------------------------------------------------------
# settings.tcl - release 1.3 settings of ed_part
# ----------------------------------------------------------------------------
# Release 1.2's settings hold unless set again below.

source flow/r12/part/settings.tcl

# ============================================================================
# Repair
# ============================================================================
# Setup is repaired to zero slack at placement. A margin of 20 ps there
# added about 360 cells a partition, which the tree stage's own 15 ps
# margin makes up for.
set place_setup_margin 0
