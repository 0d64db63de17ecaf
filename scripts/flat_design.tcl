# ----------------------------------------------------------------------------
# flat_design.tcl - both levels linked flat for one corner
# ----------------------------------------------------------------------------
# Sourced by the flat checks. A SPEF given as "none" leaves that level
# without parasitics, for an estimate on a placed database.

# the kit's libraries warn of timing groups on output ports
suppress_msg 1212

foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_TOP_SPEF FLAT_PART_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set part_instances {u_part_nw u_part_sw u_part_ne u_part_se}
if {[info exists ::env(FLAT_PART_INSTANCES)]} {
    set part_instances $::env(FLAT_PART_INSTANCES)
}

# Libraries and netlists
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design allium_ed

foreach instance $part_instances {
    if {[get_cells -quiet $instance] eq ""} {
        error "no partition instance $instance in the top netlist"
    }
}

# Parasitics: the top's own, then each partition's at its instance path
set estimate {}
if {$::env(FLAT_TOP_SPEF) eq "none"} {
    lappend estimate "top without parasitics"
} else {
    read_spef $::env(FLAT_TOP_SPEF)
}
if {$::env(FLAT_PART_SPEF) eq "none"} {
    lappend estimate "partitions without parasitics"
} else {
    foreach instance $part_instances {
        read_spef -path $instance $::env(FLAT_PART_SPEF)
    }
}
