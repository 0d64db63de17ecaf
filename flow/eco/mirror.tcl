# ----------------------------------------------------------------------------
# mirror.tcl - egress mirror ECO on the routed allium_ed top
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set ::scan_paths_timed 1
source flow/top/settings.tcl
set input $::env(START_DB)
source flow/common/open_corners.tcl
source flow/top/clock_report.tcl
set_propagated_clock [all_clocks]

set reports $::env(RESULTS)/reports
file mkdir $reports
set block [ord::get_db_block]
set db    [ord::get_db]
set_routing_layers -signal $leaf_layers -clock $trunk_layers
set_wire_rc -clock -layer M5

# ============================================================================
# Cells and sizes
# ============================================================================
set entry_bits    148
set levels_lsb    20
set codes         32
set code_bits     4
set col_lsb       1
set col_bits      7
set last_col_bits 9
set flop_cell     SDFHx1_ASAP7_75t_R
set select_cell   AO22x1_ASAP7_75t_R
set inv_cell      INVx1_ASAP7_75t_R
set xor_cell      XOR2x1_ASAP7_75t_R
set and_cell      AND2x2_ASAP7_75t_R
set maj_cell      MAJx2_ASAP7_75t_R

# ============================================================================
# Queries
# ============================================================================
proc um {dbu} {
    ord::dbu_to_microns $dbu
}

# Register names as synthesis writes them, with escaped brackets
proc reg_name {unit reg kind} {
    return "g_eye\\\[[lindex $unit 0]\\\].[lindex $unit 1].[string map {[ \\\[ ] \\\]} $reg]\$_${kind}_"
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The net behind buffers and inverters, and the count of inverters passed
proc trace_root {net} {
    set parity 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getInst] getMaster]
        set name [$master getName]
        if {[string match BUF* $name]} {
            set net [pin_net [$driver getInst] A]
        } elseif {[string match INV* $name]} {
            set net [pin_net [$driver getInst] A]
            set parity [expr {!$parity}]
        } else {
            break
        }
    }
    return [list $net $parity]
}

proc is_register {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match SDF* $name] || [string match DFF* $name] || [string match DHL* $name]}
}

# ============================================================================
# Edits
# ============================================================================
set added_cells {}
set touched_nets {}

proc touch {net} {
    global touched_nets
    lappend touched_nets $net
}

proc new_inst {master_name name} {
    global db block added_cells is_added
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "instance $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added_cells $inst
    set is_added($inst) 1
    return $inst
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    touch $net
    return $net
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
    touch $net
}

# A gate with its output on a new net, named after it
proc gate {master name inputs} {
    set inst [new_inst $master $name]
    foreach {pin net} $inputs {
        connect $inst $pin $net
    }
    set out [new_net "${name}_out"]
    connect $inst Y $out
    return $out
}

# The inverse of a register output, by a new inverter
proc inverted {net name} {
    global inv_cell
    gate $inv_cell $name [list A $net]
}

# The scan chain leaves a register through the same net and buffers as its
# functional loads. A load that reaches a scan input, directly or through
# buffers, stays where it is. A buffer that drives both keeps its place on
# the chain, and its functional loads move on their own.
proc reaches_scan {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![string match BUF* $name] && ![string match INV* $name]} {
        return 0
    }
    foreach load [[pin_net $inst Y] getITerms] {
        if {![$load isOutputSignal] && [reaches_scan $load]} {
            return 1
        }
    }
    return 0
}

proc functional_only {iterm} {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return [expr {![reaches_scan $iterm]}]
    }
    foreach load [[pin_net $inst Y] getITerms] {
        if {![$load isOutputSignal] && [reaches_scan $load]} {
            return 0
        }
    }
    return 1
}

# Every functional load of net, as above, moves to target.
proc move_loads {net target} {
    global is_added
    set moved 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [info exists is_added([$iterm getInst])]} {
            continue
        }
        if {[functional_only $iterm]} {
            $iterm disconnect
            $iterm connect $target
            incr moved
        } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            incr moved [move_loads [pin_net [$iterm getInst] Y] $target]
        } elseif {[[$iterm getMTerm] getName] ne "SI"} {
            error "[[$iterm getInst] getName] drives the scan chain and other logic"
        }
    }
    touch $net
    touch $target
    return $moved
}

# ============================================================================
# Start
# ============================================================================
set start_cells [$block getInsts]
set start_nets  [$block getNets]
foreach inst $start_cells {
    set is_start($inst) 1
}
puts "eco: start with [llength $start_cells] cells and [llength $start_nets] nets"

global_route -start_incremental

# ============================================================================
# New registers
# ============================================================================
# A new register copies the load enable of a 1.0 register of the same
# always block. The template's private input logic is copied with the same
# select nets; its data input, traced to the template's data register, is
# taken from the new data net, and its feedback from the new register's
# output, each with the same count of inverters.
proc copy_cone {template data_register new_data new_reg prefix} {
    set d_net [pin_net $template D]
    set template_out [pin_net $template QN]
    set data_out [pin_net $data_register QN]

    # private cells: every load of their output lies in the cone
    set cone {}
    set pending [list $d_net]
    set inputs {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [driver_of $net]
        set private 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} continue
            if {$inst ne $template && [lsearch -exact $cone $inst] < 0} {
                set private 0
            }
        }
        if {$driver eq "NULL" || [is_register [$driver getInst]] || !$private} {
            lappend inputs $net
            continue
        }
        set inst [$driver getInst]
        if {[lsearch -exact $cone $inst] >= 0} continue
        lappend cone $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    if {[llength $cone] == 0 || [llength $cone] > 4} {
        error "[$template getName]: input logic of [llength $cone] cells"
    }

    # the cone's inputs: data, feedback or shared selects
    set new_out [pin_net $new_reg QN]
    set map {}
    set seen_data 0
    set seen_feedback 0
    foreach net [lsort -unique $inputs] {
        lassign [trace_root $net] root parity
        if {$root eq $data_out} {
            set source $new_data
            set seen_data 1
        } elseif {$root eq $template_out} {
            set source $new_out
            set seen_feedback 1
        } else {
            dict set map $net $net
            continue
        }
        if {$parity} {
            set source [inverted $source "${prefix}_[expr {$root eq $data_out ? "data" : "hold"}]_inverse"]
        }
        dict set map $net $source
    }
    if {!$seen_data || !$seen_feedback} {
        error "[$template getName]: data $seen_data, feedback $seen_feedback in its input logic"
    }

    # copies, from the register back
    set d_copy [new_net "${prefix}_next"]
    set copies {}
    set index 0
    foreach inst $cone {
        set copy [new_inst [[$inst getMaster] getName] "${prefix}_enable_$index"]
        set out [pin_net $inst Y]
        if {$out eq $d_net} {
            dict set map $out $d_copy
        } else {
            dict set map $out [new_net "${prefix}_enable_${index}_out"]
        }
        lappend copies $inst $copy
        incr index
    }
    foreach {inst copy} $copies {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            connect $copy [[$iterm getMTerm] getName] [dict get $map $net]
        }
    }
    connect $new_reg D $d_copy
    return $cone
}

# A scan flop beside its template, on the template's clock and scan enable,
# stitched into the template's chain just ahead of it. It stays there rather
# than follow its loads, so that the clock leaf gains no long branch.
proc new_register {template name net_name} {
    global flop_cell anchor
    set reg [new_inst $flop_cell $name]
    set anchor($reg) [$template getLocation]
    connect $reg CLK [pin_net $template CLK]
    connect $reg SE  [pin_net $template SE]
    set chain_in [pin_net $template SI]
    [$template findITerm SI] disconnect
    connect $reg SI $chain_in
    set out [new_net $net_name]
    connect $reg QN $out
    connect $template SI $out
    return $reg
}

set mirror_regs {}
foreach eye {0 1} {
    # Mirror flag of the eye, loaded with the width and the tables from
    # bit 13 of the configuration beat.
    set cfg [list $eye u_cfg]
    set ingress [list $eye u_ingress]
    set template [find_inst [reg_name $cfg {width_q[0]} DFFE_PP]]
    set reg [new_register $template [reg_name $cfg mirror_q DFFE_PP] "eco_mirror_e${eye}_flag"]
    copy_cone $template [find_inst [reg_name $ingress {main_data_q[0]} DFFE_PP]] \
        [pin_net [find_inst [reg_name $ingress {main_data_q[13]} DFFE_PP]] QN] \
        $reg "eco_mirror_e${eye}_flag"
    set flag_out [pin_net $reg QN]
    lappend mirror_regs $reg

    # Snapshot of each partition, loaded with its tag when it opens
    foreach part {0 1} {
        set template [find_inst [reg_name $cfg "snap_tag\[[expr {2 * $part}]\]" DFFE_PP]]
        set reg [new_register $template [reg_name $cfg "snap_mirror\[$part\]" DFFE_PP] \
            "eco_mirror_e${eye}_p${part}_snapshot"]
        copy_cone $template [find_inst [reg_name $ingress {main_user_q[2]} DFFE_PP]] \
            $flag_out $reg "eco_mirror_e${eye}_p${part}_snapshot"
        lappend mirror_regs $reg
        set snapshot($eye,$part) $reg
    }
}

# ============================================================================
# Column on the way into the code buffers
# ============================================================================
# in_entry_q is loaded in every cycle, so the select sits between it and the
# buffer entries, which hold through their own feedback. Register outputs
# are QN, the inverse of each bit, and both select inputs are of that form.
# The column of a mirrored segment is L - C, with L the snapshot's last code
# column; from the inverses ~L and ~C the adder gives ~L + C = ~(L - C).
foreach eye {0 1} {
    set egress [list $eye u_egress]
    set cfg [list $eye u_cfg]
    foreach part {0 1} {
        set prefix "eco_mirror_e${eye}_p${part}"
        set select_low [pin_net $snapshot($eye,$part) QN]
        set select_high [inverted $select_low "${prefix}_select"]

        set entry {}
        for {set bit 0} {$bit < $entry_bits} {incr bit} {
            set reg [find_inst [reg_name $egress "in_entry_q\[[expr {$part * $entry_bits + $bit}]\]" DFF_P]]
            lappend entry [pin_net $reg QN]
        }

        # ripple adder of ~L and C, kept beside the column's registers,
        # since L is static while a sub-field is in flight
        set selects {}
        set first_cell [llength $added_cells]
        set carry ""
        for {set bit 0} {$bit < $col_bits} {incr bit} {
            set last_reg [find_inst [reg_name $cfg "snap_last_col\[[expr {$part * $last_col_bits + 2 + $bit}]\]" DFFE_PP]]
            set last_low [pin_net $last_reg QN]
            set col [inverted [lindex $entry [expr {$col_lsb + $bit}]] "${prefix}_column_$bit"]
            if {$carry eq ""} {
                set sum [gate $xor_cell "${prefix}_sum_$bit" [list A $last_low B $col]]
                set carry [gate $and_cell "${prefix}_carry_[expr {$bit + 1}]" [list A $last_low B $col]]
            } else {
                set half [gate $xor_cell "${prefix}_half_$bit" [list A $last_low B $col]]
                set sum [gate $xor_cell "${prefix}_sum_$bit" [list A $half B $carry]]
                if {$bit < $col_bits - 1} {
                    set carry [gate $maj_cell "${prefix}_carry_[expr {$bit + 1}]" \
                        [list A $last_low B $col C $carry]]
                }
            }
            set own [expr {$col_lsb + $bit}]
            set out [gate $select_cell "${prefix}_column_select_$own" \
                [list A1 $select_high A2 $sum B1 $select_low B2 [lindex $entry $own]]]
            lappend selects $own $out
        }
        set anchor_x 0
        set anchor_y 0
        for {set bit 0} {$bit < $col_bits} {incr bit} {
            set reg [find_inst [reg_name $egress "in_entry_q\[[expr {$part * $entry_bits + $col_lsb + $bit}]\]" DFF_P]]
            lassign [$reg getLocation] x y
            incr anchor_x $x
            incr anchor_y $y
        }
        foreach inst [lrange $added_cells $first_cell end] {
            set anchor($inst) [list [expr {$anchor_x / $col_bits}] [expr {$anchor_y / $col_bits}]]
        }

        # The buffer entries now read the selects; the chain and the new
        # cells keep the register outputs.
        foreach {bit out} $selects {
            set net [lindex $entry $bit]
            if {[move_loads $net $out] == 0} {
                error "[$net getName] has no functional load to move"
            }
        }
    }
}

# ============================================================================
# Load enable of the port registers
# ============================================================================
# The reversal needs the port registers' load enable, which synthesis has
# merged into their input logic. It is found among the nets of that logic by
# its value in three states of the egress registers, evaluated through the
# cells' own functions: A loads (slice empty, partition 0 holds a segment),
# B has nothing to load and C holds a beat that the sink does not take.
proc cell_function {master} {
    global cell_functions
    if {![info exists cell_functions($master)]} {
        set pin [lindex [get_lib_pins -quiet */$master/Y] 0]
        if {$pin eq ""} {
            error "no output Y on $master"
        }
        set cell_functions($master) [get_property $pin function]
    }
    return $cell_functions($master)
}

# The value of a net, 0, 1 or X, from the fixed nets in the array known
proc evaluate {net} {
    upvar #0 known known
    if {[info exists known($net)]} {
        return $known($net)
    }
    set known($net) X
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_register [$driver getInst]] || [[[$driver getInst] getMaster] isBlock]} {
        return X
    }
    set inst [$driver getInst]
    set function [cell_function [[$inst getMaster] getName]]
    set pins {}
    set unknown {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set value [evaluate [$iterm getNet]]
        dict set pins $pin $value
        if {$value eq "X"} {
            lappend unknown $pin
        }
    }
    set names [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $pins]]
    set result ""
    for {set case 0} {$case < (1 << [llength $unknown])} {incr case} {
        set map {}
        foreach pin $names {
            set value [dict get $pins $pin]
            if {$value eq "X"} {
                set value [expr {($case >> [lsearch -exact $unknown $pin]) & 1}]
            }
            lappend map $pin $value
        }
        set value [expr [string map [concat $map {* & + |}] $function]]
        if {$result eq ""} {
            set result $value
        } elseif {$result ne $value} {
            set result X
            break
        }
    }
    set known($net) $result
    return $result
}

proc egress_values {eye state} {
    global block
    upvar #0 known known
    array unset known
    set egress [list $eye u_egress]
    set side [expr {$eye == 0 ? "l" : "r"}]
    set valid [pin_net [find_inst [reg_name $egress valid_q DFFE_PP]] QN]
    set known($valid) [expr {$state eq "C" ? 0 : 1}]
    for {set bit 0} {$bit < 6} {incr bit} {
        set count [pin_net [find_inst [reg_name $egress "count_q\[$bit\]" DFFE_PP]] QN]
        set known($count) [expr {$bit == 0 && $state ne "B" ? 0 : 1}]
    }
    if {$state eq "C"} {
        set known([[$block findBTerm m_axis_${side}_tready] getNet]) 0
    }
}

proc load_enable {eye} {
    global codes code_bits
    set egress [list $eye u_egress]
    set candidates {}
    for {set bit 0} {$bit < $codes * $code_bits} {incr bit} {
        set reg [find_inst [reg_name $egress "m_tdata\[$bit\]" DFFE_PP]]
        set logic [[driver_of [pin_net $reg D]] getInst]
        foreach iterm [$logic getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend candidates [lindex [trace_root [$iterm getNet]] 0]
            }
        }
    }
    foreach net [lsort -unique $candidates] {
        set pattern {}
        foreach state {A B C} {
            egress_values $eye $state
            lappend pattern [evaluate $net]
        }
        if {$pattern eq {1 0 0}} {
            return [list $net 1]
        }
        if {$pattern eq {0 1 1}} {
            return [list $net 0]
        }
    }
    error "eye $eye: no load enable among [llength [lsort -unique $candidates]] nets"
}

# ============================================================================
# Code reversal at the port registers
# ============================================================================
# D of port register j becomes D of register 31 - j (same bit of the code)
# when the eye's merged head is mirrored and the register loads. Without the
# load both keep their own D, which is then their hold path, so a held
# segment is never reversed twice. sel is rebuilt from the occupancy counts
# and the last partition taken, as the merge computes it.
set tree_cell   BUFx4f_ASAP7_75t_R
set tree_groups 4
foreach eye {0 1} {
    set egress [list $eye u_egress]
    set prefix "eco_mirror_e${eye}"
    set side [expr {$eye == 0 ? "l" : "r"}]

    # port registers hold the bit itself: each port is QN through an
    # odd count of inverters
    set port_regs {}
    for {set bit 0} {$bit < $codes * $code_bits} {incr bit} {
        set reg [find_inst [reg_name $egress "m_tdata\[$bit\]" DFFE_PP]]
        lassign [trace_root [[$block findBTerm "m_axis_${side}_tdata\[$bit\]"] getNet]] root parity
        if {$root ne [pin_net $reg QN] || !$parity} {
            error "m_axis_${side}_tdata\[$bit\] is not the inverse of [$reg getName]/QN"
        }
        lappend port_regs $reg
    }

    # merge select and the mirror flag of the partition it picks
    set count {}
    for {set bit 0} {$bit < 6} {incr bit} {
        lappend count [pin_net [find_inst [reg_name $egress "count_q\[$bit\]" DFFE_PP]] QN]
    }
    set last_low [pin_net [find_inst [reg_name $egress last_part_q DFFE_PP]] QN]
    set empty_0 [gate AND3x1_ASAP7_75t_R "${prefix}_empty_0" [list A [lindex $count 0] B [lindex $count 1] C [lindex $count 2]]]
    set ready_1 [gate NAND3x1_ASAP7_75t_R "${prefix}_ready_1" [list A [lindex $count 3] B [lindex $count 4] C [lindex $count 5]]]
    set turn    [gate OR2x2_ASAP7_75t_R "${prefix}_turn" [list A $empty_0 B $last_low]]
    set sel     [gate AND2x2_ASAP7_75t_R "${prefix}_sel" [list A $ready_1 B $turn]]
    set sel_low [inverted $sel "${prefix}_sel_inverse"]
    set flag_0  [pin_net $snapshot($eye,0) QN]
    set flag_1  [pin_net $snapshot($eye,1) QN]

    lassign [load_enable $eye] enable polarity
    puts "eco: eye $eye load enable [$enable getName], active [expr {$polarity ? "high" : "low"}]"
    if {$polarity} {
        set mirrored [gate AOI22x1_ASAP7_75t_R "${prefix}_mirrored" [list A1 $sel A2 $flag_1 B1 $sel_low B2 $flag_0]]
        set swap_high [gate AND2x4_ASAP7_75t_R "${prefix}_swap" [list A $mirrored B $enable]]
        set swap_low  [gate NAND2x2_ASAP7_75t_R "${prefix}_swap_inverse" [list A $mirrored B $enable]]
    } else {
        set kept [gate AO22x1_ASAP7_75t_R "${prefix}_kept" [list A1 $sel A2 $flag_1 B1 $sel_low B2 $flag_0]]
        set swap_high [gate NOR2x2_ASAP7_75t_R "${prefix}_swap" [list A $kept B $enable]]
        set swap_low  [gate OR2x4_ASAP7_75t_R "${prefix}_swap_inverse" [list A $kept B $enable]]
    }

    # selects, fed by a buffer for each group of registers that lie together
    set order [lsort -integer -index 1 [lmap reg $port_regs {list $reg [lindex [$reg getLocation] 1] [lindex [$reg getLocation] 0]}]]
    set size [expr {([llength $order] + $tree_groups - 1) / $tree_groups}]
    set data_nets [lmap reg $port_regs {pin_net $reg D}]
    set group 0
    for {set first 0} {$first < [llength $order]} {incr first $size} {
        set members [lmap item [lrange $order $first [expr {$first + $size - 1}]] {lindex $item 0}]
        set high [gate $tree_cell "${prefix}_swap_$group" [list A $swap_high]]
        set low  [gate $tree_cell "${prefix}_swap_inverse_$group" [list A $swap_low]]
        set x 0
        set y 0
        foreach reg $members {
            lassign [$reg getLocation] rx ry
            incr x $rx
            incr y $ry
        }
        foreach net [list $high $low] {
            set anchor([[driver_of $net] getInst]) [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
        }
        foreach reg $members {
            set bit [lsearch -exact $port_regs $reg]
            set code [expr {$bit / $code_bits}]
            set other [expr {$code_bits * ($codes - 1 - $code) + $bit % $code_bits}]
            set own_data [lindex $data_nets $bit]
            set out [gate $select_cell "${prefix}_code_select_$bit" \
                [list A1 $high A2 [lindex $data_nets $other] B1 $low B2 $own_data]]
            set anchor([[driver_of $out] getInst]) [$reg getLocation]
            [$reg findITerm D] disconnect
            connect $reg D $out
            touch $own_data
        }
        incr group
    }
}
puts "eco: [llength $added_cells] cells added before repair"

# ============================================================================
# Placement
# ============================================================================
# The column logic goes beside the column's registers. Every other new cell
# goes to the centre of the placed cells on its nets, wide nets such as
# clocks and selects aside. Cells that see only new cells follow in later
# passes, and the select inverters last, by their wide nets. Every start
# cell is locked while the new ones are legalized, so none of them moves.
proc place_near {inst width} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $width} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lassign [$neighbour getLocation] nx ny
            incr x $nx
            incr y $ny
            incr count
        }
    }
    if {$count == 0} {
        return 0
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    return 1
}

foreach inst [array names anchor] {
    $inst setLocation {*}$anchor($inst)
    $inst setPlacementStatus PLACED
}
foreach width {16 16 16 1000} {
    foreach inst $added_cells {
        if {![$inst isPlaced]} {
            place_near $inst $width
        }
    }
}
foreach inst $added_cells {
    if {![$inst isPlaced]} {
        error "[$inst getName] has no placed neighbour"
    }
}

foreach inst $start_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_cells $inst
    }
}
detailed_placement
global_connect

# ============================================================================
# Repair
# ============================================================================
# The snapshot selects drive 135 gates each; repair buffers them and any
# other touched net over the slew, capacitance or fanout limits, then sizes
# and buffers the new logic for setup and hold. Every start cell keeps its
# size, and only the touched nets can take buffers.
set held_cells {}
foreach inst $start_cells {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
foreach net [lsort -unique $touched_nets] {
    set is_touched($net) 1
}
set touched_names [lmap net [lsort -unique $touched_nets] {$net getName}]
set held_nets {}
foreach net $start_nets {
    if {![info exists is_touched($net)] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set_dont_use $repair_dont_use
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
report_worst_slack -max >  $reports/eco_place_summary.txt
report_worst_slack -min >> $reports/eco_place_summary.txt
set repaired_cells {}
foreach inst [$block getInsts] {
    if {![info exists is_start($inst)] && ![info exists is_added($inst)]} {
        lappend repaired_cells $inst
    }
}
puts "eco: repair added [llength $repaired_cells] cells"
detailed_placement
foreach inst $locked_cells {
    $inst setPlacementStatus PLACED
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
check_placement
global_connect

# ============================================================================
# Routing
# ============================================================================
# Nets whose pins changed lose their old wires and are routed again. Repair
# may have removed a new buffer and its net, so the nets are found by name.
set rerouted 0
foreach name $touched_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
foreach inst $repaired_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
puts "eco: $rerouted routed nets torn up"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max >  $reports/eco_groute_summary.txt
report_tns              >> $reports/eco_groute_summary.txt
report_worst_slack -min >> $reports/eco_groute_summary.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/eco_groute_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/eco_groute_hold.txt

set_thread_count $route_threads
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

set violations 0
if {[file exists $reports/eco_route_drc.rpt]} {
    set file [open $reports/eco_route_drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[string match "*violation type:*" $line]} {
            incr violations
        }
    }
    close $file
}
set antennas [check_antennas -report_file $reports/eco_route_antennas.txt]
puts "eco: router violations $violations, antenna violations $antennas"
write_db  $::env(RESULTS)/eco_route.odb
if {$violations || $antennas} {
    error "the ECO's routing ends with $violations violations and $antennas antenna violations"
}

# ============================================================================
# Fill
# ============================================================================
# The same fill as the finish stage of the top
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# ============================================================================
# Results
# ============================================================================
write_db      $::env(RESULTS)/final.odb
write_def     $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v
write_sdc     $::env(RESULTS)/final.sdc

set added [expr {[llength $added_cells] + [llength $repaired_cells]}]
set summary [open $reports/eco_summary.txt w]
puts $summary "cells added       $added"
puts $summary "  gates and flops [llength $added_cells]"
puts $summary "  repair buffers  [llength $repaired_cells]"
puts $summary "nets torn up      $rerouted"
close $summary

# ============================================================================
# Timing on extracted wires
# ============================================================================
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS)/final.spef
}
clock_report $reports/final
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_worst_slack -max >  $reports/final_summary.txt
report_tns             >> $reports/final_summary.txt
report_worst_slack -min >> $reports/final_summary.txt
report_design_area     >> $reports/final_summary.txt
