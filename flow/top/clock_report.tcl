# ----------------------------------------------------------------------------
# clock_report.tcl - insertion, skew and port registers of the core clock
# ----------------------------------------------------------------------------
# Slow figures are late arrivals, fast figures early ones, both with the
# SDC's derates. A partition's registers are its pin's arrival plus the
# clock tree path of its timing view.

# Clock tree path of the partition's view at the pin's slew: {min max}
proc clock_tree_path {lib_file pin_slew} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    if {![regexp {lu_table_template\s*\(\s*template_3\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"} $text -> index]} {
        error "$lib_file: no clock tree path template"
    }
    set index [split $index ,]
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND;\s*cell_rise\(template_3\)\s*\{\s*values\("([^"]+)"}]
        if {![regexp $pattern $text -> row]} {
            error "$lib_file: no $kind"
        }
        set row   [split $row ,]
        set value [lindex $row end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {$pin_slew <= [lindex $index $i]} {
                set x0 [lindex $index [expr {$i - 1}]]
                set x1 [lindex $index $i]
                set y0 [lindex $row [expr {$i - 1}]]
                set y1 [lindex $row $i]
                set value [expr {$y0 + ($y1 - $y0) * ($pin_slew - $x0) / ($x1 - $x0)}]
                break
            }
        }
        lappend values $value
    }
    return $values
}

proc view_of {lib_files} {
    global part_master
    foreach lib $lib_files {
        if {[string match "${part_master}_*.lib" [file tail $lib]]} {
            return $lib
        }
    }
    error "no timing view of $part_master among $lib_files"
}

proc statistics {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Arrivals of the rising core clock at the top's register clock pins and at
# each partition's registers, both corners, written to PREFIX_clock.txt.
proc clock_report {prefix} {
    global partitions
    set report [open ${prefix}_clock.txt w]
    # the partitions' clock pins are counted through their views below
    set registers {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set inst [[ord::get_db_block] findInst [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
            lappend registers $pin
        }
    }

    foreach {corner property libs} [list slow arrival_max_rise $::env(SLOW_LIB_FILES) \
                                         fast arrival_min_rise $::env(FAST_LIB_FILES)] {
        set view [view_of $libs]
        set top {}
        foreach pin $registers {
            lappend top [get_property $pin $property]
        }
        lassign [statistics $top] top_min top_mean top_max
        puts $report [format "%s corner (%s)" $corner [string map {_rise ""} $property]]
        puts $report [format "  top registers     %5d   %6.1f  %6.1f  %6.1f ps (min, mean, max)" \
            [llength $top] $top_min $top_mean $top_max]

        set all_min $top_min
        set all_max $top_max
        foreach {name orientation column row} $partitions {
            set pin [get_pins $name/clk]
            set arrival [get_property $pin $property]
            lassign [clock_tree_path $view [get_property $pin slew_max_rise]] inner_min inner_max
            set all_min [expr {min($all_min, $arrival + $inner_min)}]
            set all_max [expr {max($all_max, $arrival + $inner_max)}]
            puts $report [format "  %-10s pin %6.1f ps, registers %6.1f to %6.1f ps" $name $arrival \
                [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}]]
        }
        puts $report [format "  flat insertion    %6.1f ps, flat skew %6.1f ps" $all_max [expr {$all_max - $all_min}]]

        set forward [get_property [get_ports clk_core_out] $property]
        puts $report [format "  clk_core_out      %6.1f ps, %+6.1f ps from the top's mean" $forward [expr {$forward - $top_mean}]]

        # registers on the stream ports' paths against the top's mean
        set port_registers [concat \
            [get_fanout -from [get_ports {s_axis_* m_axis_*} -filter "direction == input"] -endpoints_only -only_cells] \
            [get_fanin -to [get_ports {s_axis_* m_axis_*} -filter "direction == output"] -startpoints_only -only_cells]]
        set worst 0.0
        set worst_pin ""
        foreach cell $port_registers {
            if {[get_full_name $cell] eq ""} continue
            foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
                set offset [expr {[get_property $pin $property] - $top_mean}]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                    set worst_pin [get_full_name $pin]
                }
            }
        }
        puts $report [format "  port registers    %5d, farthest %+6.1f ps from the mean (%s)" \
            [llength $port_registers] $worst $worst_pin]
    }
    close $report
    puts [read [set file [open ${prefix}_clock.txt]]]
    close $file
}
