# ----------------------------------------------------------------------------
# scan_chains.tcl - length and inversion of each scan chain
# ----------------------------------------------------------------------------
# Run in sta on a final netlist. Each chain is followed from scan_in[k]
# through buffers, inverters and the scan flops' SI to QN, and through the
# partitions' own chains, to scan_out[k]. Prints one line a chain:
#   chain K LENGTH INVERTED
# where INVERTED is 1 when an odd number of inversions (QN outputs and
# inverters) lie on the chain.

suppress_msg 1212

foreach name {SCAN_LIBS SCAN_NETLISTS SCAN_TOP SCAN_CHAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach lib $::env(SCAN_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(SCAN_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(SCAN_TOP)

# ============================================================================
# Partition boundaries
# ============================================================================
# A top net that reaches a partition's scan_in pin continues on the net
# inside, and the net inside behind scan_out continues on the top net.
set enter [dict create]
set leave [dict create]
foreach cell [get_cells -quiet *] {
    if {![get_property $cell is_hierarchical]} continue
    set instance [get_full_name $cell]
    foreach pin [get_pins -quiet [list $instance/scan_in* $instance/scan_out*]] {
        set outer [get_nets -quiet -of_objects $pin]
        set inner [get_nets -quiet [get_full_name $pin]]
        if {$outer eq "" || $inner eq ""} continue
        if {[get_property $pin direction] eq "input"} {
            dict set enter [get_full_name $outer] $inner
        } else {
            dict set leave [get_full_name $inner] $outer
        }
    }
}

# ============================================================================
# Chains
# ============================================================================
# The next scan input reached from a net: {flop INSTANCE PARITY},
# {port NAME PARITY} or nothing. Buffer trees of functional nets are
# searched too, and must lead to no second scan input.
proc next_links {net} {
    global enter leave
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue head]
        lassign $head net parity
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[dict exists $enter $name]} {
            lappend queue [list [dict get $enter $name] $parity]
        }
        if {[dict exists $leave $name]} {
            lappend queue [list [dict get $leave $name] $parity]
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output" && [string match scan_out* [get_full_name $port]]} {
                lappend found [list port [get_full_name $port] $parity]
            }
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [$pin instance]
            set master [get_property $cell ref_name]
            set port [get_property $pin lib_pin_name]
            if {[string match SDF* $master] && $port eq "SI"} {
                lappend found [list flop $cell $parity]
            } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master] && $port eq "A"} {
                set inverts [regexp {^(INV|CKINV)} $master]
                set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                if {$output ne ""} {
                    lappend queue [list $output [expr {$parity ^ $inverts}]]
                }
            }
        }
    }
    return $found
}

set flops 0
foreach cell [get_cells -hierarchical *] {
    if {[string match SDF* [get_property $cell ref_name]]} {
        incr flops
    }
}
set faults 0
set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [get_nets -quiet "scan_in\[$chain\]"]
    if {$net eq ""} {
        puts "FAIL chain $chain: no net on scan_in\[$chain\]"
        incr faults
        continue
    }
    set length 0
    set inverted 0
    while 1 {
        set links [next_links $net]
        if {[llength $links] != 1} {
            puts "FAIL chain $chain breaks after $length flops: [llength $links] next links"
            incr faults
            break
        }
        lassign [lindex $links 0] kind target parity
        set inverted [expr {$inverted ^ $parity}]
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                puts "FAIL chain $chain ends on $target"
                incr faults
            }
            break
        }
        incr length
        set inverted [expr {$inverted ^ 1}]
        set net [get_nets -quiet -of_objects [get_pins -of_objects $target -filter "lib_pin_name == QN"]]
        if {$net eq "" || $length > $flops} {
            puts "FAIL chain $chain is open or loops at [get_full_name $target]"
            incr faults
            break
        }
    }
    puts "chain $chain $length $inverted"
    incr chained $length
}
puts "scan flops $flops, on chains $chained"
if {$chained != $flops} {
    puts "FAIL $chained of $flops scan flops are on a chain"
    incr faults
}
exit [expr {$faults ? 1 : 0}]
