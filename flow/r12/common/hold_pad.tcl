# ----------------------------------------------------------------------------
# hold_pad.tcl - hold margin raised on chosen input pins
# ----------------------------------------------------------------------------

# Repair works to one margin. Pins that need more get a hold cell in front
# of them, one per round, until each meets its own margin.
proc pad_hold {pins margin cell rounds tag {parasitics -placement}} {
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics $parasitics
        set short {}
        foreach pin $pins {
            set slack [get_property [get_pins $pin] slack_min]
            if {$slack ne "" && $slack < $margin} {
                lappend short $pin
            }
        }
        if {![llength $short]} break
        foreach pin $short {
            insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                -buffer_name hold_${tag} -net_name hold_${tag}
            incr added
        }
        detailed_placement
    }
    puts "$tag: $added hold cells for a margin of $margin ps on [llength $pins] pins"
    return $added
}

# Data pins of the scan flops and the SRAMs, by kind
proc hold_pins {block kind} {
    set pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {$kind eq "sram" && [$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isClocked]} {
                    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        } elseif {$kind eq "shift" && [string match SDF* $name]} {
            lappend pins "[$inst getName]/SI"
        } elseif {$kind eq "func" && [string match SDF* $name]} {
            lappend pins "[$inst getName]/D"
        }
    }
    return [lmap pin $pins {string map {\\ ""} $pin}]
}
