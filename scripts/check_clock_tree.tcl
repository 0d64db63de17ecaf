# ----------------------------------------------------------------------------
# check_clock_tree.tcl - flat clock insertion and skew over both levels
# ----------------------------------------------------------------------------
# Run in sta at the slow corner (scripts/flat_design.tcl gives the inputs).
# Arrivals are the late ones, with the SDC's 5% late derate, from the PLL
# output to the clock pin of every rising-edge flop of clk_core. The SRAMs
# are not flops and are left out, as sign-off leaves macros out of its
# latency. Without their LEF, sta knows them only by name.

source [file join [file dirname [info script]] flat_design.tcl]

set limit_insertion 595.0
set limit_skew      100.0
set budget_top      260.0
set budget_part     280.0

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# ============================================================================
# Arrivals at the flops
# ============================================================================
set clock clk_core
set arrivals [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match *_ASAP7_75t_* [get_property [$pin instance] ref_name]]} continue
    set name [get_full_name $pin]
    set level top
    foreach instance $part_instances {
        if {[string first "$instance/" $name] == 0} {
            set level $instance
        }
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "no clock arrival at $name"
    }
    dict lappend arrivals $level $arrival
}
if {![dict exists $arrivals top]} {
    error "no flop of $clock at the top"
}

# ============================================================================
# Breakdown by level
# ============================================================================
set faults 0
set every {}
puts [format "%-10s %6s %8s %8s %8s %8s  (ps, late, derated)" level flops pin min max inside]
foreach level [concat top $part_instances] {
    if {![dict exists $arrivals $level]} {
        error "no flop of $clock in $level"
    }
    set times [dict get $arrivals $level]
    lappend every {*}$times
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {$level eq "top"} {
        puts [format "%-10s %6d %8s %8.1f %8.1f %8s" $level [llength $times] - $low $high -]
        continue
    }

    # the partition's clock pin: the loads of its clk net inside
    set loads [get_pins -quiet -of_objects [get_nets $level/clk] -filter "direction == input"]
    if {$loads eq ""} {
        error "no load on $level/clk"
    }
    set pin_arrival [tcl::mathfunc::max {*}[lmap load $loads { get_property $load arrival_max_rise }]]
    set inside [expr {$high - $pin_arrival}]
    puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $level [llength $times] $pin_arrival $low $high $inside]
    if {$pin_arrival > $budget_top} {
        puts [format "  budget: %s clock pin at %.1f ps, over the top's %.0f ps" $level $pin_arrival $budget_top]
    }
    if {$inside > $budget_part} {
        puts [format "  budget: %s inside %.1f ps, over the partition's %.0f ps" $level $inside $budget_part]
    }
}

# ============================================================================
# Flat insertion and skew
# ============================================================================
set insertion [tcl::mathfunc::max {*}$every]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$every]}]
puts [format "flops      %6d" [llength $every]]
puts [format "insertion  %8.1f ps (limit %.0f)" $insertion $limit_insertion]
puts [format "skew       %8.1f ps (limit %.0f)" $skew $limit_skew]
if {[llength $estimate]} {
    puts "note: [join $estimate {, }], so the figures are estimates"
}
if {$insertion > $limit_insertion} {
    incr faults
}
if {$skew > $limit_skew} {
    incr faults
}
if {$faults} {
    puts "CLOCK TREE FAIL"
    exit 1
}
puts "CLOCK TREE PASS"
exit 0
