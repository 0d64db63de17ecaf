# ----------------------------------------------------------------------------
# equiv_netlist.tcl - placed netlist for the equivalence check
# ----------------------------------------------------------------------------
# The RTL ties the scan outputs low and the chains drive them, so they are
# taken off this copy (and off the reference).

read_db $::env(RESULTS)/5_place.odb
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
    foreach pattern $::env(REMOVE_PORTS) {
        if {[string match "${pattern}*" [$bterm getName]]} {
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
            break
        }
    }
}

write_verilog $::env(NETLIST)
