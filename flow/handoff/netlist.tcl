# ----------------------------------------------------------------------------
# netlist.tcl - a level's final netlist without physical cells
# ----------------------------------------------------------------------------

read_db $::env(RESULTS)/final.odb

# Fill and tap cells have only supply pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST)
