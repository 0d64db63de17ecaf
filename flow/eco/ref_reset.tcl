# ----------------------------------------------------------------------------
# ref_reset.tcl - rst_ref_n into the core reset clear, final 1.0 top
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

set and_cell    AND2x2_ASAP7_75t_R
set gate_name   u_clk_rst.ref_reset_clear
set fill_width  1.0
set fill_rows   1
set fill_cells  {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                 FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ============================================================================
# Queries
# ============================================================================
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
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

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

# ============================================================================
# Core reset clear
# ============================================================================
# The synchronizer's clear runs back through repair buffers to the gate that
# synthesis made of rst_core_n & (LOCK | test_mode). The new AND2 goes on
# that gate's output, so every buffer behind it keeps its load.
set sync_cells [list [find_inst {u_clk_rst.u_core_sync.meta_q$_DFF_PN0_}] \
                     [find_inst {u_clk_rst.u_core_sync.q$_DFF_PN0_}]]
set clear [pin_net [lindex $sync_cells 0] RESETN]
while 1 {
    set driver [driver_of $clear]
    if {$driver eq "NULL"} {
        error "the core reset clear has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
        break
    }
    set clear [pin_net [$driver getInst] A]
}
set clear_gate [$driver getInst]
if {![string match OA21* $master]} {
    error "the core reset clear comes from $master, not an OA21"
}
puts "eco: core reset clear [$clear getName] from [$clear_gate getName] ($master)"
foreach sync $sync_cells {
    set net [pin_net $sync RESETN]
    while {$net ne $clear} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "[$sync getName]/RESETN is not behind [$clear getName]"
        }
        set net [pin_net [$driver getInst] A]
    }
}

# rst_ref_n after its input buffer, the net of the reference synchronizer
set port_net [[$block findBTerm rst_ref_n] getNet]
set port_loads [loads_of $port_net]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "rst_ref_n does not end on one input buffer"
}
set ref_net [pin_net [[lindex $port_loads 0] getInst] Y]
if {[pin_net [find_inst {u_clk_rst.u_ref_sync.meta_q$_DFF_PN0_}] RESETN] ne $ref_net} {
    error "the reference synchronizer is not on [$ref_net getName]"
}
puts "eco: rst_ref_n buffered on [$ref_net getName]"

# ============================================================================
# Edit
# ============================================================================
set start_nets [$block getNets]
global_route -start_incremental

set master [$db findMaster $and_cell]
set gate [odb::dbInst_create $block $master $gate_name]
set new_net [odb::dbNet_create $block u_clk_rst.core_clear_ref_n]
set moved [loads_of $clear]
foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_net
}
[$gate findITerm A] connect $clear
[$gate findITerm B] connect $ref_net
[$gate findITerm Y] connect $new_net
puts "eco: [llength $moved] pins moved to [$new_net getName]"

# ============================================================================
# Placement
# ============================================================================
# The fill within a micron of the clear gate, in its row and the rows next
# to it, gives way. The new gate is legalized there with every other cell
# locked, and the gap is filled again.
lassign [$clear_gate getLocation] gate_x gate_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set window_x [ord::microns_to_dbu $fill_width]
set window_y [expr {$fill_rows * $row_height}]
set removed_fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    if {abs($x - $gate_x) <= $window_x && abs($y - $gate_y) <= $window_y} {
        lappend removed_fill [$inst getName]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [llength $removed_fill] fill cells taken out"

set locked_cells {}
foreach inst [$block getInsts] {
    if {$inst ne $gate && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_cells $inst
    }
}
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus PLACED
detailed_placement
foreach inst $locked_cells {
    $inst setPlacementStatus PLACED
}
lassign [$gate getLocation] x y
puts [format "eco: %s at (%.3f, %.3f), %.3f um from %s" $gate_name [um $x] [um $y] \
    [expr {hypot([um [expr {$x - $gate_x}]], [um [expr {$y - $gate_y}]])}] [$clear_gate getName]]
global_connect

# ============================================================================
# Routing
# ============================================================================
# The clear and rst_ref_n nets lose their wires and are routed again with
# the new net.
set rerouted {}
foreach net [list $clear $ref_net $new_net] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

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
if {$violations || $antennas} {
    error "the ECO's routing ends with $violations violations and $antennas antenna violations"
}

# ============================================================================
# Fill
# ============================================================================
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement

set row_area 0
foreach row [$block getRows] {
    set site [$row getSite]
    incr row_area [expr {[$row getSiteCount] * [$site getWidth] * [$site getHeight]}]
}
set filled_area 0
set added_fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr filled_area [expr {[$master getWidth] * [$master getHeight]}]
    }
    if {[string match ECO_FILLER_* [$inst getName]]} {
        incr added_fill
    }
}
if {$filled_area != $row_area} {
    error "the rows are not filled again"
}

# ============================================================================
# Results
# ============================================================================
write_db      $::env(RESULTS)/final.odb
write_def     $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v
write_sdc     $::env(RESULTS)/final.sdc

set summary [open $reports/eco_summary.txt w]
puts $summary "cells added       [expr {1 + $added_fill}]"
puts $summary "  gates           1 ($and_cell)"
puts $summary "  fill            $added_fill"
puts $summary "fill taken out    [llength $removed_fill]"
puts $summary "pins moved        [llength $moved]"
puts $summary "nets rerouted     [llength $rerouted] ([join $rerouted {, }])"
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
report_checks -path_delay max -through [get_pins $gate_name/Y] -format full_clock_expanded \
    > $reports/final_clear_setup.txt
report_checks -path_delay max -from [get_ports rst_ref_n] -through [get_pins $gate_name/Y] \
    -format full_clock_expanded >> $reports/final_clear_setup.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_worst_slack -max >  $reports/final_summary.txt
report_tns             >> $reports/final_summary.txt
report_worst_slack -min >> $reports/final_summary.txt
report_design_area     >> $reports/final_summary.txt

# ============================================================================
# Routed top before fill
# ============================================================================
# The start of the mirror ECO of release 1.1.1, which places new cells
remove_fillers
write_db  $::env(RESULTS)/eco_route.odb
write_def $::env(RESULTS)/eco_route.def
