# ----------------------------------------------------------------------------
# settings.tcl - release 1.3 settings of allium_ed
# ----------------------------------------------------------------------------
# Release 1.2's settings hold unless set again below.

source flow/r12/top/settings.tcl
