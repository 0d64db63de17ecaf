# ----------------------------------------------------------------------------
# connect.tcl - spare cells joined to the interlock nets
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(START_DEF)
source $::env(ECO_EDITS)
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

# ============================================================================
# New nets on the spares' outputs
# ============================================================================
# Spares are kept from repair by dont_touch, which also refuses a new
# connection, so it is lifted while each one is joined and set again.
foreach gate $eco_gates {
    lassign $gate spare name connections
    [find_inst $spare] setDoNotTouch 0
    if {[$block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    set output [[find_inst $spare] findITerm Y]
    if {[$output getNet] ne "NULL"} {
        error "$spare/Y is not open"
    }
    $output connect [odb::dbNet_create $block $name]
}

# ============================================================================
# Spare inputs from their tie nets
# ============================================================================
foreach gate $eco_gates {
    lassign $gate spare name connections
    foreach {pin net} $connections {
        set iterm [[find_inst $spare] findITerm $pin]
        if {![string match spare_*_low [[$iterm getNet] getName]]} {
            error "$spare/$pin is not on a tie net"
        }
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        $iterm connect [find_net $net]
    }
    [find_inst $spare] setDoNotTouch 1
}

# ============================================================================
# Hold-cone pins
# ============================================================================
foreach move $eco_moves {
    lassign $move instance pin old new
    set iterm [[find_inst $instance] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old} {
        error "$instance/$pin is on [[$iterm getNet] getName], not $old"
    }
    $iterm disconnect
    $iterm connect [find_net $new]
}

write_def $::env(RESULTS)/patched.def
puts "connected [llength $eco_gates] spares and moved [llength $eco_moves] pins"
