# ----------------------------------------------------------------------------
# handoff_port_timing.tcl - stream port timing against the forwarded clock
# ----------------------------------------------------------------------------
# Run in sta once a corner for each side. PORT_SIDE=flat times both levels'
# netlists (scripts/flat_design.tcl gives the inputs) with a copy of the
# top's SDC, PORT_SIDE=model the top's timing view in a wrapper.
# check_handoff_timing.py prepare writes the copy, the wrapper and the
# parameters, and reads what this prints.

foreach name {PORT_SIDE PORT_PARAMETERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
source $::env(PORT_PARAMETERS)
set side $::env(PORT_SIDE)

# ============================================================================
# Design and constraints
# ============================================================================
if {$side eq "flat"} {
    source [file join [file dirname [info script]] flat_design.tcl]
    set ::clock_tree_built 1
    read_sdc $::env(PORT_SDC)
} elseif {$side eq "model"} {
    foreach lib [concat $::env(PORT_LIBS) [list $::env(PORT_MODEL)]] {
        read_liberty $lib
    }
    read_verilog $::env(PORT_WRAPPER)
    link_design $wrapper

    # the core clock at the model's internal pin, forwarded as in the SDC
    create_clock -name $core_clock -period $core_period [get_pins $instance/$clock_pin]
    create_generated_clock -name $forwarded_clock -source [get_pins $instance/$clock_pin] \
        -divide_by 1 [get_ports $forwarded_port]
    set_propagated_clock [all_clocks]

    set_timing_derate -early $early_derate
    set_timing_derate -late  $late_derate
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
    set_load $port_load [all_outputs]
} else {
    error "PORT_SIDE is $side, not flat or model"
}

# ============================================================================
# Port delays against the forwarded clock
# ============================================================================
# A view holds no uncertainty, so both sides are timed without it. With the
# delays at 0, slack gives each port's setup and hold, or clock-to-output,
# against the edge at the forwarded clock's pin.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

set inputs  [get_ports -quiet $stream_inputs]
set outputs [get_ports -quiet $stream_outputs]
if {![llength $inputs] || ![llength $outputs]} {
    error "[llength $inputs] stream inputs and [llength $outputs] stream outputs"
}
foreach bound {-max -min} {
    set_input_delay  0 -clock $forwarded_clock $bound $inputs
    set_output_delay 0 -clock $forwarded_clock $bound $outputs
}

set period [get_property [get_clocks $core_clock] period]
puts [format "PERIOD %.3f" $period]

# ============================================================================
# Figures
# ============================================================================
# A port that reaches no register gets no figure: the timer's slack at an
# input without loads is the negative of its arrival.
set untimed {}
foreach port $inputs {
    if {![llength [get_fanout -from $port -endpoints_only -flat]]} {
        lappend untimed [get_full_name $port]
    }
}
foreach port $outputs {
    if {![llength [get_fanin -to $port -startpoints_only -flat]]} {
        lappend untimed [get_full_name $port]
    }
}

proc figure {value expression} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return none
    }
    return [format %.3f [expr $expression]]
}

proc report_ports {tag} {
    foreach port $::inputs {
        set late  [get_property $port slack_max]
        set early [get_property $port slack_min]
        if {[get_full_name $port] in $::untimed} {
            set late  INF
            set early INF
        }
        puts "$tag [get_full_name $port] in [figure $late {$::period - $value}] [figure $early {-$value}]"
    }
    foreach port $::outputs {
        set late  [get_property $port slack_max]
        set early [get_property $port slack_min]
        if {[get_full_name $port] in $::untimed} {
            set late  INF
            set early INF
        }
        puts "$tag [get_full_name $port] out [figure $late {$::period - $value}] [figure $early {$value}]"
    }
}

# Flat timing credits the clock path that a launch and a capture share. A
# view holds no such credit, so the figures are also given without it.
report_ports PORT
set sta_crpr_enabled 0
report_ports PORT_NO_CRPR
puts "END [llength $inputs] [llength $outputs]"
