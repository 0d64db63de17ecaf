# ----------------------------------------------------------------------------
# check_floorplan.tcl - placed ed_part against its floorplan and scan targets
# ----------------------------------------------------------------------------
# Any fault, or a view that can't be read, ends the run with exit 1.

# A release with its own outline names its settings in PART_SETTINGS_FILE.
if {[info exists ::env(PART_SETTINGS_FILE)] && $::env(PART_SETTINGS_FILE) ne ""} {
    source $::env(PART_SETTINGS_FILE)
} else {
    source flow/part/settings.tcl
}
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$::env(RESULTS)/5_place.def"}]

set faults 0
proc fault {text} {
    global faults
    puts "FAIL $text"
    incr faults
}
proc note {text} {
    puts "     $text"
}

if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $def
} message]} {
    puts "FAIL cannot read the layout: $message"
    exit 1
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
proc um {value} {
    ord::dbu_to_microns $value
}

# ============================================================================
# Outline and utilization
# ============================================================================
# The DEF keeps no core box (rows cut by macros would shrink it), so the
# core comes from the settings.
set die  [$block getDieArea]
set core [odb::Rect]
$core init [ord::microns_to_dbu $core_margin] [ord::microns_to_dbu $core_margin] \
    [ord::microns_to_dbu [expr {$core_margin + $core_width}]] [ord::microns_to_dbu [expr {$core_margin + $core_height}]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {abs([um [$die dx]] - $die_width) > 0.01 || abs([um [$die dy]] - $die_height) > 0.01} {
    fault "die [um [$die dx]] x [um [$die dy]] um, the settings give $die_width x $die_height"
}

set cell_area  0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
    if {![$inst isPlaced]} {
        fault "[$inst getName] is not placed"
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
note [format "core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    [um [$core dx]] [um [$core dy]] $cell_area $macro_area [expr {100 * $utilization}]]
set lowest [expr {$utilization_target - $utilization_growth}]
if {$utilization > $utilization_target || $utilization < $lowest} {
    fault [format "utilization %.1f%% outside %.0f%% to %.0f%%, the room left for the tree and repair" \
        [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $utilization_target}]]
}

# ============================================================================
# Macros and keep-outs
# ============================================================================
set error_count 0
set input_count 0
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
foreach inst $macros {
    set name   [$inst getName]
    set kind   [[$inst getMaster] getName]
    set box    [$inst getBBox]
    set x0     [um [$box xMin]]
    set x1     [um [$box xMax]]
    set orient [$inst getOrient]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "$name is not fixed ([$inst getPlacementStatus])"
    }
    # pins are on the master's west edge: R0 faces west, MY faces east
    switch $orient {
        R0      { set pin_x $x0; set facing west }
        MY      { set pin_x $x1; set facing east }
        default { fault "$name is turned $orient"; continue }
    }
    if {$pin_x - $core_x0 < 1.0 || $core_x1 - $pin_x < 1.0} {
        fault "$name has its pin edge on the core boundary"
    }
    if {$kind eq $error_sram} {
        incr error_count
        if {$x1 > $core_x0 + 0.4 * ($core_x1 - $core_x0)} {
            fault "$name is not on the outer (west) side"
        }
    } elseif {$kind eq $input_sram} {
        incr input_count
        if {$orient ne "R0" || $x0 < $core_x1 - 0.3 * ($core_x1 - $core_x0)} {
            fault "$name is not near the pin edge facing the lanes"
        }
    } else {
        fault "$name is an unknown macro $kind"
    }
    note "$name $kind $orient at ($x0, [um [$box yMin]]), pins face $facing"

    for {set other [expr {[lsearch $macros $inst] + 1}]} {$other < [llength $macros]} {incr other} {
        set box2 [[lindex $macros $other] getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax]
            && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            fault "$name overlaps [[lindex $macros $other] getName]"
        }
    }
}
if {$error_count != 4 || $input_count != 4} {
    fault "$error_count error-row and $input_count input SRAMs, expected 4 and 4"
}

# No standard cell within the halo of a macro.
set halo [ord::microns_to_dbu $macro_halo]
set crowded 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
            && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            incr crowded
            if {$crowded <= 5} {
                fault "[$inst getName] lies within $macro_halo um of [$macro getName]"
            }
        }
    }
}
if {$crowded > 5} {
    fault "[expr {$crowded - 5}] more cells in macro halos"
}

# ============================================================================
# Pins
# ============================================================================
set middle [expr {[um [$die yMin]] + [um [$die dy]] / 2}]
set clock_y {}
set pin_y [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fault "port $name has no pin"
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne $pin_layer} {
            fault "port $name is on $layer, not $pin_layer"
        }
        if {[$box xMax] != [$die xMax]} {
            fault "port $name is not on the $pin_edge edge"
        }
        dict set pin_y $name [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
foreach pattern $pins_middle {
    foreach {name y} $pin_y {
        if {[string match $pattern $name] && abs($y - $middle) > 0.02 * [um [$die dy]]} {
            fault "clock pin $name at y $y, not in the middle ($middle) of the pin edge"
        }
    }
}
foreach group {pins_north pins_south} {
    foreach pattern [set $group] {
        foreach {name y} $pin_y {
            if {![string match $pattern $name]} continue
            if {($group eq "pins_north") != ($y > $middle)} {
                fault "port $name at y $y is on the wrong side of the clock pin"
            }
        }
    }
}

# ============================================================================
# Layers
# ============================================================================
proc level {tech name} {
    [$tech findLayer $name] getRoutingLevel
}
lassign [split $signal_layers -] lowest_signal highest_signal
if {[level $tech $highest_signal] > [level $tech $supply_pin_layer]} {
    fault "signal layers $signal_layers reach above $supply_pin_layer"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [level $tech $supply_pin_layer]} {
                fault "supply wire of [$net getName] on [$layer getName]"
            }
        }
    }
}
foreach net {VDD VSS} {
    set pins [$block findBTerm $net]
    if {$pins eq "NULL"} {
        fault "no $net supply pin"
        continue
    }
    set top_layers {}
    foreach bpin [$pins getBPins] {
        foreach box [$bpin getBoxes] {
            lappend top_layers [[$box getTechLayer] getName]
        }
    }
    if {[lsort -unique $top_layers] ne $supply_pin_layer} {
        fault "$net pins on [lsort -unique $top_layers], not $supply_pin_layer"
    }
}

# ============================================================================
# Scan chains
# ============================================================================
# Follow QN (or the scan input) through buffers and inverters to the next SI.
proc next_links {net scan_out} {
    set seen {}
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[lsearch -exact $seen $net] >= 0} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "${scan_out}*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set out [[$inst getFirstOutput] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "${scan_in}\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fault "${scan_in}\[$chain\] is missing or open"
        lappend lengths 0
        continue
    }
    set net [$port getNet]
    set length 0
    while 1 {
        set links [next_links $net $scan_out]
        if {[llength $links] != 1} {
            fault "chain $chain breaks after $length flops: [llength $links] next links"
            break
        }
        lassign [lindex $links 0] kind target
        if {$kind eq "port"} {
            if {$target ne "${scan_out}\[$chain\]"} {
                fault "chain $chain ends on $target"
            }
            break
        }
        incr length
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL" || $length > $scan_flops} {
            fault "chain $chain is open or loops at [$target getName]"
            break
        }
    }
    lappend lengths $length
    incr chained $length
}
note "scan flops $scan_flops, chains [join $lengths { }]"
if {$chained != $scan_flops} {
    fault "$chained of $scan_flops scan flops are on a chain"
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest == 0 || ($longest - $shortest) > $scan_balance * $longest} {
    fault "chains of $shortest to $longest flops differ by more than [expr {100 * $scan_balance}]%"
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master] && [lsearch -glob $scan_exclude [$inst getName]] < 0} {
        fault "[$inst getName] is a plain flop ($master)"
    }
}

# scan_en must reach its loads through a buffer tree
set enable [[$block findBTerm $scan_enable] getNet]
set loads [llength [$enable getITerms]]
if {$loads > $scan_enable_fanout} {
    fault "$scan_enable drives $loads pins with no buffer tree (at most $scan_enable_fanout)"
}

# ============================================================================
# Verdict
# ============================================================================
if {$faults} {
    puts "FLOORPLAN FAIL ($faults faults) on $def"
    exit 1
}
puts "FLOORPLAN PASS on $def"
exit 0
