# ----------------------------------------------------------------------------
# restitch.tcl - scan chains ordered by clock leaf
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    expr {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]}
}

proc is_repeater {inst} {
    expr {[is_buffer $inst] || [string match INV* [[$inst getMaster] getName]]}
}

# The pin that takes a chain to its scan output: the input of the port's
# buffer, or the port itself. Whatever stood between the old last flop and
# that pin is left without loads and removed.
proc chain_tail {block port_name} {
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no driven port $port_name"
    }
    foreach iterm [[$port getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            return $port
        }
        if {[is_buffer $inst]} {
            return [$inst findITerm A]
        }
        error "$port_name is driven by [$inst getName], not by a buffer or a flop"
    }
    error "$port_name has no driver"
}

# The net that feeds a chain's first scan input, behind the port's buffers
proc chain_head {block port_name} {
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} {
        error "no port $port_name"
    }
    set net [$port getNet]
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
        }
        if {$next eq ""} {
            error "$port_name reaches no scan input"
        }
        set net $next
    }
}

# Buffers and inverters left without loads once the old chains are cut, removed back to
# the first cell that has other loads
proc remove_dead_buffers {block} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![is_repeater $inst] || [$inst isDoNotTouch]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            if {$input ne "NULL" && ![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
                odb::dbNet_destroy $input
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

proc centre_um {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one leaf in nearest-neighbour order from a start point
proc leaf_order {flops x y} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance 1e12
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $flop
        lassign $flop inst x y
    }
    return $order
}

# Restitch the chains on ports scan_in[first + n] and scan_out[first + n].
# The flops are grouped by the net on their clock pin, the groups walked in
# strips of alternate direction from south to north, and the walk cut into
# chains of equal length. A kept run of flops (the top's reference
# registers) goes into the middle of the first chain in its old order.
proc restitch_by_leaf {block flops chains first scan_in scan_out strip_height {kept {}}} {
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set index [expr {$first + $chain}]
        lappend heads [chain_head $block "${scan_in}\[$index\]"]
        lappend tails [chain_tail $block "${scan_out}\[$index\]"]
    }
    foreach inst [concat $flops $kept] {
        [$inst findITerm SI] disconnect
    }

    # leaves and their centres
    set leaves [dict create]
    foreach inst $flops {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} {
            error "[$inst getName] has no clock"
        }
        lassign [centre_um $inst] x y
        dict lappend leaves [$clock getName] [list $inst $x $y]
    }
    set groups {}
    dict for {leaf members} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        set count [llength $members]
        lappend groups [list $members [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set groups [lsort -real -index 2 $groups]

    # walk the leaves in strips
    set walk {}
    set strip {}
    set y_low [lindex $groups 0 2]
    set direction -increasing
    set x 0.0
    set y $y_low
    foreach group [concat $groups [list {{} 0 1e12}]] {
        if {[lindex $group 2] >= $y_low + $strip_height} {
            foreach member [lsort -real $direction -index 1 $strip] {
                set ordered [leaf_order [lindex $member 0] $x $y]
                lappend walk {*}$ordered
                lassign [lindex $ordered end] inst x y
            }
            set strip {}
            set y_low [lindex $group 2]
            set direction [expr {$direction eq "-decreasing" ? "-increasing" : "-decreasing"}]
        }
        lappend strip $group
    }

    # cut into chains and connect
    set total [llength $walk]
    set start 0
    set shared 0
    set report {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($chain + 1) * $total / $chains}]
        set order [lmap flop [lrange $walk $start [expr {$end - 1}]] {lindex $flop 0}]
        set start $end
        if {$chain == 0 && [llength $kept]} {
            set middle [expr {[llength $order] / 2}]
            set order [concat [lrange $order 0 [expr {$middle - 1}]] $kept [lrange $order $middle end]]
        }
        set net [lindex $heads $chain]
        set previous {}
        foreach inst $order {
            [$inst findITerm SI] connect $net
            if {$previous ne "" && [[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
                incr shared
            }
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_QN_scan"]
                $output connect $net
            }
            set previous $inst
        }
        set tail [lindex $tails $chain]
        if {[$tail getNet] ne "NULL"} {
            $tail disconnect
        }
        $tail connect $net
        lappend report [llength $order]
    }
    set removed [remove_dead_buffers $block]
    set hops [expr {$total + [llength $kept] - $chains}]
    puts [format "restitched %d flops into chains of %s, %d of %d hops on one leaf, %d dead buffers removed" \
        [expr {$total + [llength $kept]}] [join $report /] $shared $hops $removed]
    return [list $shared $hops]
}
