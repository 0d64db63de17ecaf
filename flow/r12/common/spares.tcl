# ----------------------------------------------------------------------------
# spares.tcl - spare-cell groups on a grid
# ----------------------------------------------------------------------------

# Groups stand on grid points of the core that no macro, halo or blockage
# covers. Each group's inputs hang on its own tie cell and its outputs stay
# open. Returns the new instances.
proc insert_spares {block pitch masters tie_master keepout} {
    set db   [ord::get_db]
    set core [$block getCoreArea]
    lassign $pitch pitch_x pitch_y
    set dbu_x [ord::microns_to_dbu $pitch_x]
    set dbu_y [ord::microns_to_dbu $pitch_y]
    set margin [ord::microns_to_dbu $keepout]

    set obstacles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend obstacles [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend obstacles [$blockage getBBox]
    }

    set spares {}
    set group 0
    for {set y [expr {[$core yMin] + $dbu_y / 2}]} {$y < [$core yMax] - $margin} {incr y $dbu_y} {
        for {set x [expr {[$core xMin] + $dbu_x / 2}]} {$x < [$core xMax] - $margin} {incr x $dbu_x} {
            set clear 1
            foreach box $obstacles {
                if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
                    && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
                    set clear 0
                    break
                }
            }
            if {!$clear} continue

            set name [format "spare_%03d" $group]
            set tie  [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie]
            set low  [odb::dbNet_create $block ${name}_low]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $low
                }
            }
            lappend spares $tie
            set offset 0
            set index 0
            foreach master_name $masters {
                set master [$db findMaster $master_name]
                if {$master eq "NULL"} {
                    error "no cell $master_name"
                }
                set kind [string tolower [lindex [split $master_name _] 0]]
                set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
                $inst setLocation [expr {$x + $offset}] $y
                $inst setPlacementStatus PLACED
                incr offset [$master getWidth]
                incr index
                lappend spares $inst
            }
            $tie setLocation [expr {$x + $offset}] $y
            $tie setPlacementStatus PLACED
            incr group
        }
    }
    puts "spare cells: $group groups, [llength $spares] cells"
    return $spares
}

# Repair must neither size nor remove the spares, and their tie nets stay.
proc keep_spares {spares} {
    foreach inst $spares {
        set_dont_touch [get_cells [$inst getName]]
    }
    foreach inst $spares {
        if {[string match *_tie [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set_dont_touch [get_nets [[$iterm getNet] getName]]
                }
            }
        }
    }
}
