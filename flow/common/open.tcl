# ----------------------------------------------------------------------------
# open.tcl - load a stage's design, libraries and constraints
# ----------------------------------------------------------------------------
# The stage sets input (a netlist or a database) and, for a netlist, top.

if {[file extension $input] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

if {[file extension $input] eq ".v"} {
    read_verilog $input
    link_design $top
} else {
    read_db $input
}

read_sdc $::env(SDC)
source $::env(RC_TCL)
