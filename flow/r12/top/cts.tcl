# ----------------------------------------------------------------------------
# cts.tcl - release 1.2 clock trunk, tap trees and timing repair of allium_ed
# ----------------------------------------------------------------------------

# The shift paths are timed in this mode too, so that repair mends them.
set ::scan_paths_timed 1
source flow/r12/top/settings.tcl
set input $::env(RESULTS)/5_place.odb
source flow/common/open_corners.tcl
source flow/top/clock_report.tcl
source flow/r12/common/restitch.tcl
source flow/r12/common/spares.tcl

set reports $::env(RESULTS)/reports
set block   [ord::get_db_block]
set db      [ord::get_db]
set_routing_layers -signal $leaf_layers -clock $trunk_layers
set_wire_rc -clock -layer M5

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

proc dbu {um} {
    ord::microns_to_dbu $um
}

proc centre_of {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_name {iterm} {
    string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A placed buffer of the trunk, its input on net input (or none yet).
proc add_buffer {name master_name x y input} {
    global block db site_width row_height
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {round(($x - [um [$master getWidth]] / 2) / $site_width) * $site_width}]
    set y [expr {round($y / $row_height) * $row_height}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setOrient [expr {round($y / $row_height) % 2 ? "MX" : "R0"}]
    $inst setPlacementStatus PLACED
    if {$input ne ""} {
        [$inst findITerm A] connect $input
    }
    return $inst
}

proc output_net {inst name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# ============================================================================
# Geometry
# ============================================================================
# The spine lies between the partitions' pin edges, the centre halfway up
# the channel between the pairs.
set spine_west 0
set spine_east 1e12
set channel_south 0
set channel_north 1e12
foreach {name orientation column row} $partitions {
    set box [[$block findInst $name] getBBox]
    if {$column eq "west"} {
        set spine_west [expr {max($spine_west, [um [$box xMax]])}]
    } else {
        set spine_east [expr {min($spine_east, [um [$box xMin]])}]
    }
    if {$row eq "south"} {
        set channel_south [expr {max($channel_south, [um [$box yMax]])}]
    } else {
        set channel_north [expr {min($channel_north, [um [$box yMin]])}]
    }
}
set centre_x [expr {($spine_west + $spine_east) / 2}]
set centre_y [expr {($channel_south + $channel_north) / 2}]
set die_top  [um [[$block getDieArea] yMax]]
set band_y   [expr {$centre_y + $ingress_band * ($die_top - $centre_y)}]
puts [format "spine %.3f to %.3f um, centre %.3f %.3f um" $spine_west $spine_east $centre_x $centre_y]

# ============================================================================
# Test-clock mux
# ============================================================================
# The mux sits on the first row north of the halo, over the PLL's CLK_OUT,
# and the reference mux beside it, so that test_clk reaches both alike.
set pll     [$block findInst $pll_instance]
set clk_out [$pll findITerm CLK_OUT]
lassign [centre_of [$clk_out getBBox]] clk_out_x clk_out_y
set row_floor [expr {[um [[$pll getBBox] yMax]] + $pll_halo + $pll_row_clear}]
set mux [$block findInst $core_mux]
if {$mux eq "NULL"} {
    error "no core clock mux $core_mux"
}
set mux_y [expr {ceil($row_floor / $row_height - 1e-6) * $row_height}]
set mux_x [expr {round(($clk_out_x - [um [[$mux getMaster] getWidth]] / 2) / $site_width) * $site_width}]
$mux setLocation [dbu $mux_x] [dbu $mux_y]
$mux setOrient [expr {round($mux_y / $row_height) % 2 ? "MX" : "R0"}]
$mux setPlacementStatus PLACED

set ref_mux [$block findInst $reference_mux]
if {$ref_mux eq "NULL"} {
    error "no reference clock mux $reference_mux"
}
set ref_mux_x [expr {$mux_x - [um [[$ref_mux getMaster] getWidth]] - 2 * $site_width}]
$ref_mux setLocation [dbu $ref_mux_x] [dbu $mux_y]
$ref_mux setOrient [expr {round($mux_y / $row_height) % 2 ? "MX" : "R0"}]
$ref_mux setPlacementStatus PLACED

# test_clk now comes to the reference mux from the core mux's own net, and
# the buffers that carried it to the mux's old place go.
set test_net  [[$mux findITerm A2] getNet]
set ref_input [$ref_mux findITerm A2]
set old_net   [$ref_input getNet]
$ref_input disconnect
$ref_input connect $test_net
while {$old_net ne $test_net && ![llength [$old_net getBTerms]]} {
    set driver {}
    set loads 0
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next
}

# The forwarded clock's port buffer, from placement, is taken off the mux
# too; it is hung on the ingress tree below.
set core_port [$block findBTerm clk_core_out]
set forward {}
foreach iterm [[$core_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set forward [$iterm getInst]
    }
}
if {$forward eq "" || ![string match BUF* [[$forward getMaster] getName]]} {
    error "clk_core_out has no port buffer"
}

set mux_net [[$mux findITerm Y] getNet]
set core_sinks {}
foreach iterm [$mux_net getITerms] {
    if {[$iterm getInst] ne $mux} {
        $iterm disconnect
        if {[$iterm getInst] ne $forward} {
            lappend core_sinks $iterm
        }
    }
}
$mux_net rename clk_core_mux

# ============================================================================
# Trunk
# ============================================================================
# Root buffer beside the mux, then one run up the spine to the centre,
# where the branches start: north and south to the partitions' clock pins,
# east and west through the channel.
set root  [add_buffer clkbuf_root $root_buffer $clk_out_x [expr {$mux_y + $row_height}] $mux_net]
set trunk [output_net $root clk_trunk]
set trunk_nets [list clk_core_mux clk_trunk]
set trunk_insts [list $mux $ref_mux $root]

set branches {}
foreach {branch x y} [list \
        north $centre_x [expr {$centre_y + $row_height}] \
        south $centre_x [expr {$centre_y - $row_height}] \
        west  [expr {$centre_x - 1.5}] $centre_y \
        east  [expr {$centre_x + 1.5}] $centre_y] {
    set inst [add_buffer clkbuf_branch_$branch $branch_buffer $x $y $trunk]
    dict set branches $branch [output_net $inst clk_branch_$branch]
    lappend trunk_nets clk_branch_$branch
    lappend trunk_insts $inst
}

# Each partition pin gets a buffer on the spine side of the pin, so that
# the branch itself reaches no macro pin and stays on the trunk layers.
foreach {name orientation column row} $partitions {
    set pin [[$block findInst $name] findITerm clk]
    lassign [centre_of [$pin getBBox]] x y
    set x [expr {$column eq "west" ? $x + $part_halo + 1.0 : $x - $part_halo - 1.0}]
    set inst [add_buffer clkbuf_pin_$name $branch_buffer $x $y [dict get $branches $row]]
    $pin connect [output_net $inst clk_part_$name]
    lappend trunk_insts $inst
    lappend trunk_nets clk_part_$name
}

# The trunk and branch nets get their rule from the start, so that the
# estimates price them as they will be routed.
create_ndr -name clock_trunk -spacing [list [string map {- :} $trunk_layers] $trunk_spacing]

# ============================================================================
# Taps
# ============================================================================
# The top's own registers are shared out by place: the channels east and
# west, the spine south of the centre, and north of it in two bands.
set taps {}
foreach iterm $core_sinks {
    set inst [$iterm getInst]
    if {$inst eq $mux || [[$inst getMaster] isBlock]} continue
    lassign [centre_of [$inst getBBox]] x y
    if {$x < $spine_west} {
        set tap west
    } elseif {$x > $spine_east} {
        set tap east
    } elseif {$y < $centre_y} {
        set tap south
    } elseif {$y < $band_y} {
        set tap north
    } else {
        set tap ingress
    }
    dict lappend taps $tap [list $iterm $x $y]
}

set tap_branch {west west east east south south north north ingress north}
set tap_nets {}
set tap_insts {}
foreach tap [lsort [dict keys $taps]] {
    set sinks [dict get $taps $tap]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    # the tap buffer stands on the spine's axis, level with its registers
    if {$tap in {north south ingress}} {
        set x $centre_x
    } else {
        set y $centre_y
    }
    set inst [add_buffer clkbuf_tap_$tap $branch_buffer $x $y [dict get $branches [dict get $tap_branch $tap]]]
    set net  [output_net $inst clk_tap_$tap]
    foreach sink $sinks {
        [lindex $sink 0] connect $net
    }
    lappend tap_nets clk_tap_$tap
    dict set tap_insts $tap $inst
    lappend trunk_insts $inst
    puts [format "tap %-8s %5d registers at %.1f %.1f um" $tap [llength $sinks] $x $y]
}

# The reference clock's few registers get a tree of their own below its mux.
set ref_net   [[$ref_mux findITerm Y] getNet]
set ref_sinks {}
foreach iterm [$ref_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend ref_sinks $iterm
    }
}

foreach net [concat $trunk_nets [lmap tap [dict keys $taps] {list clk_tap_$tap}]] {
    assign_ndr -ndr clock_trunk -net $net
}

# ============================================================================
# Legal places
# ============================================================================
# The trunk cells are legalized with the rest and then fixed, so that the
# tree and the repairs build around them.
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Tap trees
# ============================================================================
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

clock_tree_synthesis -clk_nets [concat $tap_nets [list [$ref_net getName]]] \
    -buf_list $clock_buffers -root_buf $branch_buffer -max_skew $leaf_skew -apply_ndr none
estimate_parasitics -placement

# ============================================================================
# Balance
# ============================================================================
# A partition's registers see its pin's arrival plus its own tree, which
# its timing view gives as the clock tree path. The tap trees are held back
# by delay buffers ahead of the tap until their registers' mean arrival
# reaches the partitions' mean.
proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [get_property [get_pins [pin_name $iterm]] arrival_max_rise]}]
    }
    expr {$sum / [llength $iterms]}
}

set part_lib [view_of $::env(SLOW_LIB_FILES)]

set part_arrivals {}
foreach {name orientation column row} $partitions {
    set pin [get_pins $name/clk]
    set arrival [get_property $pin arrival_max_rise]
    lassign [clock_tree_path $part_lib [get_property $pin slew_max]] inner_min inner_max
    lappend part_arrivals [expr {$arrival + ($inner_min + $inner_max) / 2}]
    puts [format "%-10s pin %6.1f ps, registers %6.1f to %6.1f ps" $name $arrival \
        [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}]]
}
set target [expr {[tcl::mathop::+ {*}$part_arrivals] / [llength $part_arrivals]}]
puts [format "partition registers' mean arrival %.1f ps" $target]

# Delay buffers go in ahead of a tree's first cell while each brings the
# mean arrival at its registers, counted from the origin pin, nearer to the
# target. The first step is taken as 16 ps, later ones as the last one
# measured.
proc hold_back {name inst sinks target origin limit} {
    global block delay_buffer row_height trunk_insts
    set start [get_property [get_pins $origin] arrival_max_rise]
    set mean  [expr {[mean_arrival $sinks] - $start}]
    set step  16.0
    set added 0
    while {$target - $mean > $step / 2 && $added < $limit} {
        lassign [centre_of [$inst getBBox]] x y
        insert_buffer -buffer_cell $delay_buffer -load_pins [list [pin_name [$inst findITerm A]]] \
            -location [list $x [expr {$y + $row_height}]] \
            -buffer_name clkbuf_delay_${name}_$added -net_name clk_delay_${name}_$added
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        lappend trunk_insts $inst
        incr added
        detailed_placement
        estimate_parasitics -placement
        set last $mean
        set mean [expr {[mean_arrival $sinks] - $start}]
        set step [expr {max($mean - $last, 1.0)}]
    }
    puts [format "%-8s %2d delay buffers, registers' mean arrival %6.1f ps" $name $added $mean]
}

set clk_out_pin [pin_name $clk_out]
foreach tap [dict keys $tap_insts] {
    hold_back $tap [dict get $tap_insts $tap] [lmap sink [dict get $taps $tap] {lindex $sink 0}] \
        $target $clk_out_pin 12
}

# In test mode test_clk reaches both trees through their muxes, and the
# first chain crosses between them, so the registers of both trees must see
# its edge together. The reference tree is held back as far behind its mux
# as the core registers are behind theirs, less the time by which test_clk
# reaches the reference mux later, which a probe clock on its port measures.
create_clock -name test_probe -period 10000 [get_ports test_clk]
set_propagated_clock [get_clocks test_probe]
set test_lag [expr {[get_property [get_pins [pin_name [$ref_mux findITerm A2]]] arrival_max_rise]
    - [get_property [get_pins [pin_name [$mux findITerm A2]]] arrival_max_rise]}]
delete_clock [get_clocks test_probe]
puts [format "test_clk reaches the reference mux %.1f ps after the core mux" $test_lag]

set core_registers {}
dict for {tap sinks} $taps {
    lappend core_registers {*}[lmap sink $sinks {lindex $sink 0}]
}
set core_insertion [expr {[mean_arrival $core_registers] \
    - [get_property [get_pins [pin_name [$mux findITerm Y]]] arrival_max_rise]}]
set ref_root {}
foreach iterm [$ref_net getITerms] {
    if {[$iterm isInputSignal]} {
        set ref_root [$iterm getInst]
    }
}
hold_back reference $ref_root $ref_sinks [expr {$core_insertion - $test_lag}] \
    [pin_name [$ref_mux findITerm Y]] 24

# ============================================================================
# Scan chains by leaf
# ============================================================================
# The top's chains are walked again by clock leaf, now that the taps have
# their trees. The reference registers stay one run in the middle of the
# first chain, so that the chains still cross between the trees twice.
set ref_registers [lmap iterm $ref_sinks {$iterm getInst}]
set ref_scan {}
foreach inst $ref_registers {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend ref_scan $inst
    }
}
set core_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && $inst ni $ref_registers} {
        lappend core_flops $inst
    }
}
set kept [lmap flop [leaf_order [lmap inst $ref_scan {concat $inst [centre_um $inst]}] 0 0] {lindex $flop 0}]
lassign [restitch_by_leaf $block $core_flops $scan_chains $scan_first $scan_in $scan_out $restitch_strip $kept] \
    shared hops
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Scan links between the trees
# ============================================================================
# The first chain enters the reference registers from a core register and
# leaves them into another. Only the shift mode times these two links, as
# hold between the trees on test_clk, which the balance above meets within
# the estimates' error; delay buffers on each link cover that error.
# the register that drives a scan input, through any buffers
proc chain_driver {iterm} {
    while {1} {
        set driver {}
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $driver
        }
        set iterm [$driver findITerm A]
    }
}

set links {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
    set driver [chain_driver $scan_input]
    if {$driver ne "" && (($inst in $ref_registers) != ($driver in $ref_registers))} {
        lappend links $scan_input
    }
}
if {[llength $links] != 2} {
    error "[llength $links] scan links between the reference and core registers, where the first chain has two"
}
foreach link $links {
    for {set i 0} {$i < $link_buffers} {incr i} {
        lassign [centre_of [[$link getInst] getBBox]] x y
        regsub -all {[^A-Za-z0-9]+} [[$link getInst] getName] _ name
        insert_buffer -buffer_cell $link_buffer -load_pins [list [pin_name $link]] \
            -location [list $x [expr {$y + $row_height}]] \
            -buffer_name scan_link_${name}_$i -net_name scan_link_${name}_$i
        foreach iterm [[$link getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend trunk_insts [$iterm getInst]
            }
        }
    }
}
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Forwarded clock
# ============================================================================
# clk_core_out leaves from the ingress tree one level above its registers,
# through its port buffer, sized like theirs, so that it reaches the port
# when they see the edge.
set port_box [[lindex [$core_port getBPins] 0] getBBox]
lassign [centre_of $port_box] port_x port_y
set nearest {}
set nearest_distance 1e12
foreach inst [$block getInsts] {
    if {![string match clkbuf_*clk_tap_ingress* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set leaf 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} continue
    lassign [centre_of [$inst getBBox]] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
    }
}
if {$nearest eq ""} {
    error "no leaf buffer of the ingress tree"
}
$forward swapMaster [$db findMaster $forward_buffer]
[$forward findITerm A] connect [[$nearest findITerm A] getNet]
lappend trunk_insts $forward
detailed_placement
$forward setPlacementStatus FIRM
puts [format "clk_core_out from the net of %s, %.1f um away" [$nearest getName] $nearest_distance]

# ============================================================================
# Spare cells
# ============================================================================
set spares [insert_spares $block $spare_pitch $spare_group $spare_tie $spare_keepout]
global_connect
detailed_placement
keep_spares $spares

# ============================================================================
# Port budgets after the tree
# ============================================================================
# The SDC counts port delays from the registers' mean clock arrival, which
# exists only now, so it is read again. The hand-built cells are kept from
# the repairs.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach inst $trunk_insts {
    set_dont_touch [get_cells [string map {\\ ""} [$inst getName]]]
}
foreach net $trunk_nets {
    set_dont_touch [get_nets $net]
}

# ============================================================================
# Repair
# ============================================================================
set_dont_use $repair_dont_use
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold  -hold_margin  [expr {min($hold_margin_func, $hold_margin_shift)}]
detailed_placement
check_placement
global_connect

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
clock_report $reports/6_cts

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/6_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/6_cts_hold.txt
report_worst_slack -max > $reports/6_cts_summary.txt
report_tns >> $reports/6_cts_summary.txt
report_worst_slack -min >> $reports/6_cts_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_limits.txt
report_design_area >> $reports/6_cts_summary.txt

set file [open $reports/6_cts_chains.txt w]
puts $file "hops on one leaf $shared of $hops"
puts $file "spare cells [llength $spares]"
close $file

write_db  $::env(RESULTS)/6_cts.odb
write_def $::env(RESULTS)/6_cts.def
