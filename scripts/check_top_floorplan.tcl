# ----------------------------------------------------------------------------
# check_top_floorplan.tcl - placed allium_ed against its floorplan and scan settings
# ----------------------------------------------------------------------------
# Any fault, or a view or setting that can't be read, ends the run with exit 1.

# A release names its own settings files, in order, in TOP_SETTINGS_FILES.
if {[info exists ::env(TOP_SETTINGS_FILES)] && $::env(TOP_SETTINGS_FILES) ne ""} {
    set settings_files $::env(TOP_SETTINGS_FILES)
} else {
    set settings_files flow/top/settings.tcl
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
    foreach file $settings_files {
        source $file
    }
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $def
} message]} {
    puts "FAIL cannot read the settings or the layout: $message"
    exit 1
}
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
if {$block eq "NULL"} {
    puts "FAIL no design in $def"
    exit 1
}

proc um {value} {
    ord::dbu_to_microns $value
}
proc near {a b} {
    expr {abs($a - $b) < 0.0015}
}
proc on_track {value offset pitch} {
    set steps [expr {($value - $offset) / $pitch}]
    expr {abs($steps - round($steps)) * $pitch < 0.0015}
}
proc centre {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
proc track_pitch {owner layers} {
    global tracks
    set name [lindex $layers 0]
    if {![dict exists $tracks $name]} {
        fault "$owner has its pins on $name, which has no tracks in the settings"
        return 0.0
    }
    lindex [dict get $tracks $name] 1
}
proc level {name} {
    global tech
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        return 0
    }
    $layer getRoutingLevel
}

# Signal pins of an instance that miss the tracks of their layer, as the
# count and the layers seen.
proc pins_off_track {inst} {
    global tracks
    set off 0
    set layers {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [lindex [[$iterm getMTerm] getMPins] 0]
        if {$pin eq ""} continue
        set layer [[lindex [$pin getGeometry] 0] getTechLayer]
        set name [$layer getName]
        lappend layers $name
        if {![dict exists $tracks $name]} {
            incr off
            continue
        }
        lassign [dict get $tracks $name] offset pitch
        lassign [centre [$iterm getBBox]] x y
        set along [expr {[$layer getDirection] eq "HORIZONTAL" ? $y : $x}]
        if {![on_track $along $offset $pitch]} {
            incr off
        }
    }
    list $off [lsort -unique $layers]
}

# ============================================================================
# Outline
# ============================================================================
set part [$db findMaster $part_master]
set pll_cell [$db findMaster $pll_master]
if {$part eq "NULL" || $pll_cell eq "NULL"} {
    puts "FAIL no abstract of $part_master or $pll_master"
    exit 1
}
set part_w    [um [$part getWidth]]
set part_h    [um [$part getHeight]]
set spine     [expr {ceil($spine_width / $site_width - 1e-9) * $site_width}]
set channel_h [expr {floor($channel / $row_height) * $row_height}]
set edge      $row_height
set die_w     [expr {2 * $part_w + $spine}]
set die_h     [expr {2 * $part_h + $channel_h + 2 * $edge}]

set spine_west    $part_w
set spine_east    [expr {$part_w + $spine}]
set channel_south [expr {$edge + $part_h}]
set channel_north [expr {$edge + $part_h + $channel_h}]

set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0 || ![near [um [$die xMax]] $die_w] || ![near [um [$die yMax]] $die_h]} {
    fault [format "die %.3f x %.3f um, the floorplan gives %.3f x %.3f" [um [$die dx]] [um [$die dy]] $die_w $die_h]
}
note [format "die %.3f x %.3f um, partition %.3f x %.3f um, spine %.3f um, channel %.3f um" \
    $die_w $die_h $part_w $part_h $spine $channel_h]

# ============================================================================
# Partitions
# ============================================================================
# Each partition moves up from its row by less than one track of its pin
# layer, so that its pins land on the top's tracks.
set known {}
foreach {name orientation column row} $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $part_master} {
        fault "no $part_master instance $name"
        continue
    }
    lappend known $name
    set box [$inst getBBox]
    set x   [um [$box xMin]]
    set y   [um [$box yMin]]
    if {[$inst getOrient] ne $orientation} {
        fault "$name is placed [$inst getOrient], the settings give $orientation"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fault "$name is not fixed ([$inst getPlacementStatus])"
    }
    set want_x [expr {$column eq "west" ? 0.0 : $spine_east}]
    set want_y [expr {$row eq "south" ? $edge : $channel_north}]
    lassign [pins_off_track $inst] off layers
    set pitch [track_pitch $name $layers]
    if {![near $x $want_x]} {
        fault [format "%s at x %.3f um, the %s column starts at %.3f" $name $x $column $want_x]
    }
    if {$y < $want_y - 0.0015 || $y > $want_y + $pitch - 0.0015} {
        fault [format "%s at y %.3f um, the %s row starts at %.3f" $name $y $row $want_y]
    }
    if {$off} {
        fault "$name has $off signal pins off the tracks of [join $layers /]"
    }
    note [format "%-9s %-4s at (%.3f, %.3f), pins on %s" $name [$inst getOrient] $x $y [join $layers /]]
}

# ============================================================================
# PLL
# ============================================================================
# Centred in the spine on the south edge, its origin on the pitch of its
# pins' layer.
set pll [$block findInst $pll_instance]
if {$pll eq "NULL" || [[$pll getMaster] getName] ne $pll_master} {
    fault "no $pll_master instance $pll_instance"
} else {
    lappend known $pll_instance
    set box    [$pll getBBox]
    set pll_w  [um [$pll_cell getWidth]]
    lassign [pins_off_track $pll] off layers
    set pitch  [track_pitch $pll_instance $layers]
    set want_x [expr {$spine_west + ($spine - $pll_w) / 2}]
    if {$pitch > 0} {
        set want_x [expr {round($want_x / $pitch) * $pitch}]
    }
    if {[$pll getOrient] ne "R0"} {
        fault "$pll_instance is placed [$pll getOrient], not R0"
    }
    if {[$pll getPlacementStatus] ne "FIRM"} {
        fault "$pll_instance is not fixed ([$pll getPlacementStatus])"
    }
    if {![near [um [$box xMin]] $want_x] || [$box yMin] != [$die yMin]} {
        fault [format "%s at (%.3f, %.3f), the floorplan gives (%.3f, 0.000)" \
            $pll_instance [um [$box xMin]] [um [$box yMin]] $want_x]
    }
    if {$off} {
        fault "$pll_instance has $off signal pins off the tracks of [join $layers /]"
    }
    note [format "%-9s %-4s at (%.3f, %.3f), pins on %s" $pll_instance [$pll getOrient] \
        [um [$box xMin]] [um [$box yMin]] [join $layers /]]
}

# ============================================================================
# Keep-outs
# ============================================================================
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    if {[$inst getName] ni $known} {
        fault "[$inst getName] is an unknown macro [[$inst getMaster] getName]"
    }
}
set unplaced 0
set crowded  0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax]
            && [$box yMin] < [$keep yMax] && [$keep yMin] < [$box yMax]} {
            incr crowded
            if {$crowded <= 5} {
                fault "[$inst getName] overlaps [$macro getName]"
            }
        }
    }
}
if {$crowded > 5} {
    fault "[expr {$crowded - 5}] more cells overlap a macro"
}
if {$unplaced} {
    fault "$unplaced standard cells are not placed"
}

# ============================================================================
# Layers
# ============================================================================
proc layer_range {setting} {
    global $setting
    if {![info exists $setting]} {
        fault "no $setting in the settings"
        return {0 0}
    }
    lassign [split [set $setting] -] low high
    set range [list [level $low] [level $high]]
    if {[lindex $range 0] == 0 || [lindex $range 1] < [lindex $range 0]} {
        fault "$setting [set $setting] is no range of routing layers"
    }
    return $range
}
proc within {inner outer} {
    expr {[lindex $inner 0] >= [lindex $outer 0] && [lindex $inner 1] <= [lindex $outer 1]}
}

set signal_range [layer_range signal_layers]
set clock_range  [layer_range clock_layers]
set trunk_range  [layer_range trunk_layers]
set leaf_range   [layer_range leaf_layers]
if {![within $clock_range $signal_range]} {
    fault "clock layers $clock_layers reach past the signal layers $signal_layers"
}
if {![within $trunk_range $clock_range]} {
    fault "trunk layers $trunk_layers reach past the clock layers $clock_layers"
}
if {![within $leaf_range $signal_range]} {
    fault "leaf layers $leaf_layers reach past the signal layers $signal_layers"
}

# The halo blocks every layer a signal may take, so no route crosses it.
set blocked [lmap name $blocked_layers {level $name}]
set blocked_range [list [tcl::mathfunc::min {*}$blocked] [tcl::mathfunc::max {*}$blocked]]
if {![within $signal_range $blocked_range]} {
    fault "signal layers $signal_layers reach past the halo's blocked layers [join $blocked_layers { }]"
}

# Layers that hold the top's straps but no halo blockage carry power only.
set supply_wires [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict lappend supply_wires [[$box getTechLayer] getName] [$net getName]
        }
    }
}
set power_layers {}
foreach setting [lsort [info globals strap_m*]] {
    set name [string toupper [string range $setting 6 end]]
    if {$name in $blocked_layers} continue
    lappend power_layers $name
    if {[level $name] <= [lindex $signal_range 1]} {
        fault "$name carries power only, but the signal layers $signal_layers reach it"
    }
    if {![dict exists $supply_wires $name]} {
        fault "no supply strap on $name"
    }
}
note "signal $signal_layers, clock $clock_layers, trunk $trunk_layers, leaf $leaf_layers,\
power only [join $power_layers /]"

foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                set layer [$box getTechLayer]
                if {![within [list [$layer getRoutingLevel] [$layer getRoutingLevel]] $signal_range]} {
                    fault "[$inst getName]/[[$iterm getMTerm] getName] is on [$layer getName],\
                        outside the signal layers $signal_layers"
                }
            }
        }
    }
}

# ============================================================================
# Pins
# ============================================================================
proc ports_of {patterns {order -increasing}} {
    global block
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            fault "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $order $matched]
    }
    return $names
}

set middle [expr {($spine_west + $spine_east) / 2}]
if {$pll ne "NULL"} {
    set halo_west [expr {[um [[$pll getBBox] xMin]] - $pll_halo}]
    set halo_east [expr {[um [[$pll getBBox] xMax]] + $pll_halo}]
} else {
    set halo_west $middle
    set halo_east $middle
}
set middle_pitch [tcl::mathfunc::max {*}[lmap {layer grid} $tracks {lindex $grid 1}]]

# edge, order along it, then each group with the span it must keep to
set edges [list \
    north increasing [list north_west [ports_of $north_west] $spine_west $middle \
                           north_middle [ports_of $north_middle] [expr {$middle - $middle_pitch / 2}] \
                                                               [expr {$middle + $middle_pitch / 2}] \
                           north_east [ports_of $north_east -decreasing] $middle $spine_east] \
    south increasing [list south_west [ports_of $south_west] $spine_west $halo_west \
                           south_east [ports_of $south_east] $halo_east $spine_east] \
    west  decreasing [list west_mouth [ports_of $west_mouth] $channel_south $channel_north] \
    east  decreasing [list east_mouth [ports_of $east_mouth] $channel_south $channel_north]]

set sides [dict create]
foreach {side order groups} $edges {
    foreach {group names low high} $groups {
        foreach name $names {
            if {[dict exists $sides $name]} {
                fault "port $name is in both [dict get $sides $name] and $group"
            }
            dict set sides $name $group
        }
    }
}

set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pin_count
    if {![dict exists $sides [$bterm getName]]} {
        fault "port [$bterm getName] has no side in the settings"
    }
}

set misplaced 0
foreach {side order groups} $edges {
    set along_edge {}
    foreach {group names low high} $groups {
        foreach name $names {
            set bterm [$block findBTerm $name]
            set pins [$bterm getBPins]
            if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
                fault "port $name has no pin"
                continue
            }
            set box   [lindex [[lindex $pins 0] getBoxes] 0]
            set layer [$box getTechLayer]
            set gaps  [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                                   south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
            set actual [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
            if {[dict get $gaps $actual] > 0} {
                set actual inside
            }
            if {$actual ne $side} {
                incr misplaced
                if {$misplaced <= 10} {
                    fault "port $name is on the $actual edge, the settings put it on the $side edge ($group)"
                }
                continue
            }
            lassign [centre $box] x y
            set along [expr {$side in {north south} ? $x : $y}]
            set level [$layer getRoutingLevel]
            set direction [expr {$side in {north south} ? "VERTICAL" : "HORIZONTAL"}]
            if {![within [list $level $level] $signal_range]} {
                fault "port $name is on [$layer getName], outside the signal layers $signal_layers"
            } elseif {[$layer getDirection] ne $direction} {
                fault "port $name is on [$layer getName], which does not run across the $side edge"
            } elseif {![dict exists $tracks [$layer getName]]} {
                fault "port $name is on [$layer getName], which has no tracks in the settings"
            } elseif {![on_track $along {*}[dict get $tracks [$layer getName]]]} {
                fault [format "port %s at %.3f um is off the %s tracks" $name $along [$layer getName]]
            }
            if {$along < $low - 0.0015 || $along > $high + 0.0015} {
                incr misplaced
                if {$misplaced <= 10} {
                    fault [format "port %s at %.3f um lies outside %s (%.3f to %.3f um)" $name $along $group $low $high]
                }
            }
            lappend along_edge [list $name $along]
        }
    }
    set previous {}
    foreach item $along_edge {
        lassign $item name along
        if {$previous ne ""} {
            lassign $previous last last_along
            if {($order eq "increasing") != ($along > $last_along)} {
                incr misplaced
                if {$misplaced <= 10} {
                    fault "port $name is out of order on the $side edge, next to $last"
                }
            }
        }
        set previous $item
    }
    note "[llength $along_edge] ports on the $side edge"
}
if {$misplaced > 10} {
    fault "[expr {$misplaced - 10}] more ports on the wrong edge, span or order"
}

# ============================================================================
# Scan chains
# ============================================================================
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# Where a net leads through buffers and inverters: scan output ports, scan
# inputs of flops, and the partitions' scan input pins.
proc scan_links {net} {
    global scan_in scan_out
    set seen {}
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "${scan_out}\\\[*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {([is_scan_flop $inst] && $pin eq "SI")
                || ([[$inst getMaster] isBlock] && [string match "${scan_in}\\\[*" $pin])} {
                lappend found [list pin $iterm]
            } elseif {[is_repeater $inst]} {
                set out [[$inst getFirstOutput] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            }
        }
    }
    return $found
}
proc link_names {links} {
    if {![llength $links]} {
        return nothing
    }
    join [lmap link $links {
        lassign $link kind target
        expr {$kind eq "port" ? $target : "[string map {\\ {}} [[$target getInst] getName]]/[[$target getMTerm] getName]"}
    }] ", "
}

set part_chains 0
foreach mterm [$part getMTerms] {
    if {[string match "${scan_out}\\\[*" [$mterm getName]]} {
        incr part_chains
    }
}
set port_count 0
foreach bterm [$block getBTerms] {
    if {[string match "${scan_out}\\\[*" [$bterm getName]]} {
        incr port_count
    }
}
set part_count [expr {[llength $partitions] / 4}]
if {$scan_first != $part_count * $part_chains || $port_count != $scan_first + $scan_chains} {
    fault "$port_count scan output ports, the settings give $part_count partitions of $part_chains chains\
        from 0 and $scan_chains top chains from $scan_first"
}

# Partition chains on the die ports, in the order of the settings' list.
set index 0
foreach {name orientation column row} $partitions {
    set inst [$block findInst $name]
    set first [expr {$index * $part_chains}]
    incr index
    if {$inst eq "NULL"} continue
    for {set bit 0} {$bit < $part_chains} {incr bit} {
        set in_port  "${scan_in}\[[expr {$first + $bit}]\]"
        set out_port "${scan_out}\[[expr {$first + $bit}]\]"
        set pin_in   "${scan_in}\[$bit\]"
        set pin_out  "${scan_out}\[$bit\]"

        set bterm [$block findBTerm $in_port]
        set links {}
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            set links [scan_links [$bterm getNet]]
        }
        set target [lindex $links 0 1]
        if {[llength $links] != 1 || [lindex $links 0 0] ne "pin"
            || [$target getInst] ne $inst || [[$target getMTerm] getName] ne $pin_in} {
            fault "$in_port reaches [link_names $links], not $name/$pin_in"
        }

        set iterm [$inst findITerm $pin_out]
        set links {}
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set links [scan_links [$iterm getNet]]
        }
        if {$links ne [list [list port $out_port]]} {
            fault "$name/$pin_out reaches [link_names $links], not $out_port"
        }
    }
}
note "partition chains: [expr {$part_count * $part_chains}] on ${scan_in}/${scan_out}\[0:[expr {$scan_first - 1}]\]"

# Registers on the reference mux's clock, which the stitch keeps as one run
# in the middle of the first top chain.
set reference [dict create]
set mux [$block findInst $reference_mux]
if {$mux eq "NULL"} {
    fault "no reference clock mux $reference_mux"
} else {
    set queue [list [[$mux getFirstOutput] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set reference $inst 1
            } elseif {[is_repeater $inst]} {
                lappend queue [[$inst getFirstOutput] getNet]
            }
        }
    }
}
set reference_count [dict size $reference]

set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
        lappend scan_flops $inst
    } elseif {[regexp {^DFF} $master]} {
        set name [string map {\\ {}} [$inst getName]]
        if {![matches_any $name $scan_exclude]} {
            fault "$name is a plain flop ($master)"
        }
    }
}
set core_count [expr {[llength $scan_flops] - $reference_count}]

set chain_of [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port_index [expr {$scan_first + $chain}]
    set bterm [$block findBTerm "${scan_in}\[$port_index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fault "${scan_in}\[$port_index\] is missing or open"
        lappend lengths 0
        continue
    }
    set net [$bterm getNet]
    set order {}
    set whole 0
    while 1 {
        set links [scan_links $net]
        if {[llength $links] != 1} {
            fault "chain $port_index breaks after [llength $order] flops: [llength $links] next links\
                ([link_names $links])"
            break
        }
        lassign [lindex $links 0] kind target
        if {$kind eq "port"} {
            if {$target ne "${scan_out}\[$port_index\]"} {
                fault "chain $port_index ends on $target"
            } else {
                set whole 1
            }
            break
        }
        set inst [$target getInst]
        if {![is_scan_flop $inst]} {
            fault "chain $port_index runs into [link_names $links]"
            break
        }
        if {[dict exists $chain_of $inst]} {
            fault "chain $port_index meets [$inst getName] again, of chain [dict get $chain_of $inst]"
            break
        }
        dict set chain_of $inst $port_index
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            fault "chain $port_index is open at [$inst getName]"
            break
        }
    }
    set length [llength $order]
    lappend lengths $length

    # lengths as the stitch cuts them
    set want [expr {($chain + 1) * $core_count / $scan_chains - $chain * $core_count / $scan_chains}]
    if {$chain == 0} {
        incr want $reference_count
    }
    if {$whole && $length != $want} {
        fault "chain $port_index holds $length flops, the stitch gives $want"
    }

    set positions {}
    set index 0
    foreach inst $order {
        if {[dict exists $reference $inst]} {
            lappend positions $index
        }
        incr index
    }
    if {$chain > 0 && [llength $positions]} {
        fault "chain $port_index holds [llength $positions] reference-domain flops"
    }
    if {$chain == 0 && $whole} {
        set start [expr {($length - $reference_count) / 2}]
        set run {}
        for {set index $start} {$index < $start + $reference_count} {incr index} {
            lappend run $index
        }
        if {$positions ne $run} {
            fault "the $reference_count reference-domain flops of chain $port_index are not one run\
                from flop $start (at [lrange $positions 0 5])"
        }
    }
}
note "scan flops [llength $scan_flops], reference domain $reference_count, top chains [join $lengths { }]"
set loose [expr {[llength $scan_flops] - [dict size $chain_of]}]
if {$loose} {
    fault "$loose of [llength $scan_flops] scan flops are on no top chain"
}

if {[info exists strap_registers]} {
    set straps 0
    foreach inst [$block getInsts] {
        if {![string match $strap_registers [string map {\\ {}} [$inst getName]]]} continue
        incr straps
        if {![dict exists $chain_of $inst] || [dict get $chain_of $inst] != $scan_first
            || ![dict exists $reference $inst]} {
            fault "strap register [$inst getName] is not in the reference run of chain $scan_first"
        }
    }
    if {!$straps} {
        fault "no strap register matches $strap_registers"
    }
}

# ============================================================================
# Verdict
# ============================================================================
if {$faults} {
    puts "TOP FLOORPLAN FAIL ($faults faults) on $def"
    exit 1
}
puts "TOP FLOORPLAN PASS on $def"
exit 0
