# ----------------------------------------------------------------------------
# settings.tcl - release 1.3 settings of ed_part
# ----------------------------------------------------------------------------
# Release 1.2's settings hold unless set again below.

source flow/r12/part/settings.tcl
