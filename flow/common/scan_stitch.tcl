# ----------------------------------------------------------------------------
# scan_stitch.tcl - scan chains stitched by placement
# ----------------------------------------------------------------------------
# The stage sets scan_chains, and scan_in and scan_out, the port names
# without their index.

set block [ord::get_db_block]
set strip_height 5.0

# ============================================================================
# Scan flops by place
# ============================================================================
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} {
        error "[$inst getName] is not placed"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "[$inst getName] is stitched already"
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "$count scan flops for $scan_chains chains"
}
set flops [lsort -real -index 2 $flops]

# ============================================================================
# Chains
# ============================================================================
# The flops are cut into equal bands from south to north, one chain a band,
# and each band is walked in strips of alternate direction. Each QN drives
# the next SI, so the shift data inverts at every stage; patterns allow for
# that.
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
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

    # scan_in[chain] -> SI ... QN -> SI ... QN -> scan_out[chain]
    set in_port [$block findBTerm "${scan_in}\[$chain\]"]
    set out_port [$block findBTerm "${scan_out}\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "no port ${scan_in}\[$chain\] or ${scan_out}\[$chain\]"
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${scan_in}\[$chain\]"]
        $in_port connect $net
    }
    set length 0.0
    set previous {}
    foreach flop $order {
        lassign $flop inst x y
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_QN_scan"]
            $output connect $net
        }
        if {[llength $previous]} {
            set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
    }

    # The RTL ties each scan output low, through the port's buffer if it
    # has one. The buffer now takes the chain, and the tie cell goes once
    # nothing else reads it.
    set tail [$out_port getNet]
    set load $out_port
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
            if {![string match TIELO* [[$tie getMaster] getName]]} {
                error "${scan_out}\[$chain\] was driven by [$tie getName], not by a tie cell"
            }
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tail
        }
    }
    $load connect $net

    puts [format "chain %d: %5d flops, %8.1f um between flops" $chain [llength $order] $length]
}
