# ----------------------------------------------------------------------------
# scan_swap.tcl - replace every flop by its scan twin
# ----------------------------------------------------------------------------
# The stage sets scan_enable, a port, and scan_exclude, the instance
# patterns of synchronizer stages, which stay plain.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} {
    error "no port $scan_enable"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_port connect $enable_net
}

# ============================================================================
# Flops
# ============================================================================
set swapped  0
set excluded {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} continue
    set name [$inst getName]

    set skip 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        lappend excluded $name
        continue
    }

    # DFFHQNx<n> becomes SDFHx<n> of the same flavour. Both have only QN, so
    # D and QN keep their nets and the stored value its polarity. SI stays
    # open until the chains are stitched.
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge size flavour]} {
        error "$name: $master has no scan twin"
    }
    set twin [$db findMaster SDF${edge}x${size}_${flavour}]
    if {$twin eq "NULL"} {
        error "$name: no SDF${edge}x${size}_${flavour} in the libraries"
    }

    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

# ============================================================================
# Clock gates
# ============================================================================
# Gates whose test enable is open or tied low get scan_en, so that shift
# clocks pass every gate.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $enable_net} continue
    set tied 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
    }
    if {$net ne "NULL" && !$tied} {
        error "[$inst getName]: test enable on [$net getName], not on $scan_enable"
    }
    if {$net ne "NULL"} {
        $test_enable disconnect
    }
    $test_enable connect $enable_net
    incr gates
}

puts "scan flops: $swapped, left plain: [llength $excluded], clock gates moved to $scan_enable: $gates"
foreach name $excluded {
    puts "  plain: $name"
}
