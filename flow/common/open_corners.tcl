# ----------------------------------------------------------------------------
# open_corners.tcl - load a database at the slow and fast corners
# ----------------------------------------------------------------------------
# The stage sets input, a database. Setup is repaired at the slow corner and
# hold at the fast one, so both are loaded from here on.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

read_db $input
read_sdc $::env(SDC)
source $::env(RC_TCL)
