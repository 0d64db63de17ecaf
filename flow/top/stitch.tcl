# ----------------------------------------------------------------------------
# stitch.tcl - first placement and scan chains of allium_ed
# ----------------------------------------------------------------------------
# The partitions' chains go straight to their die ports (scan_out[3:0] nw,
# [7:4] sw, [11:8] ne, [15:12] se). The top's own scan flops form the chains
# scan_in[16+n] to scan_out[16+n], cut into bands from south to north by
# placement and walked in strips of alternate direction.

source flow/top/settings.tcl
set input $::env(RESULTS)/3_pdn.odb
source flow/common/open.tcl

set block [ord::get_db_block]
set strip_height 5.0

# A placement for wire length alone, to put the chains in order.
global_placement -density $place_density

proc net_of {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Hand a scan output port from its tie cell (and port buffer) to a net.
proc drive_port {block port_name net} {
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} {
        error "no port $port_name"
    }
    set tail [$port getNet]
    set load $port
    if {$tail ne "NULL"} {
        set driver {}
        foreach iterm [$tail getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set load [$driver findITerm A]
            set tail [$load getNet]
        }
        $load disconnect
        if {![llength [$tail getBTerms]] && [llength [$tail getITerms]] == 1} {
            set tie [[lindex [$tail getITerms] 0] getInst]
            if {![string match TIE* [[$tie getMaster] getName]]} {
                error "$port_name was driven by [$tie getName], not by a tie cell"
            }
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tail
        }
    }
    $load connect $net
}

# ============================================================================
# Partition chains
# ============================================================================
set part_chains {u_part_nw 0 u_part_sw 4 u_part_ne 8 u_part_se 12}
foreach {name first} $part_chains {
    set inst [$block findInst $name]
    for {set bit 0} {$bit < 4} {incr bit} {
        set iterm [$inst findITerm "${scan_out}\[$bit\]"]
        drive_port $block "${scan_out}\[[expr {$first + $bit}]\]" [net_of $block $iterm]
    }
}

# ============================================================================
# Top chains
# ============================================================================
# The reference-domain flops (clocked through the mux that takes ref_clk)
# sit together in the middle of the first top chain, so that the chains
# cross between ref_clk and clk_core exactly twice, between registers and
# away from the scan ports, whose functional paths are cut.
set reference {}
foreach iterm [[[$block findBTerm ref_clk] getNet] getITerms] {
    set mux [$iterm getInst]
    if {[$mux getName] eq $pll_instance} continue
    foreach pin [$mux getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        foreach load [[$pin getNet] getITerms] {
            if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
                lappend reference [$load getInst]
            }
        }
    }
}

set flops {}
set head  {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {$inst in $reference} {
        lappend head $inst
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "[$inst getName] is stitched already"
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend flops [list $inst $x $y]
}
puts "reference-domain flops in the middle of chain $scan_first: [llength $head]"
set count [llength $flops]
if {$count < $scan_chains} {
    error "$count scan flops for $scan_chains chains"
}
set flops [lsort -real -index 2 $flops]

set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port_index [expr {$scan_first + $chain}]
    set last [expr {($chain + 1) * $count / $scan_chains}]
    set band [lrange $flops $first [expr {$last - 1}]]
    set first $last

    # walk the band in strips, east to west, then west to east
    set y_low [lindex $band 0 2]
    set order {}
    set strip {}
    set direction -decreasing
    foreach flop $band {
        if {[lindex $flop 2] >= $y_low + $strip_height} {
            lappend order {*}[lsort -real $direction -index 1 $strip]
            set strip {}
            set y_low [lindex $flop 2]
            set direction [expr {$direction eq "-decreasing" ? "-increasing" : "-decreasing"}]
        }
        lappend strip $flop
    }
    lappend order {*}[lsort -real $direction -index 1 $strip]

    set in_port [$block findBTerm "${scan_in}\[$port_index\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${scan_in}\[$port_index\]"]
        $in_port connect $net
    }
    if {$chain == 0} {
        set middle [expr {[llength $order] / 2}]
        set order [concat [lrange $order 0 [expr {$middle - 1}]] [lmap inst $head {list $inst 0 0}] \
            [lrange $order $middle end]]
    }
    foreach flop $order {
        [[lindex $flop 0] findITerm SI] connect $net
        set net [net_of $block [[lindex $flop 0] findITerm QN]]
    }
    drive_port $block "${scan_out}\[$port_index\]" $net
    puts [format "chain %d: %5d flops" $port_index [llength $order]]
}

write_db  $::env(RESULTS)/4_stitch.odb
write_def $::env(RESULTS)/4_stitch.def
