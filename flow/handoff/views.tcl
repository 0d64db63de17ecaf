# ----------------------------------------------------------------------------
# views.tcl - abstract, timing view and parasitics of allium_ed
# ----------------------------------------------------------------------------
# One session a corner, so that each view keeps its own corner's delays.

set corner    $::env(VIEW_CORNER)
set views     $::env(HANDOFF)
set work      $::env(HANDOFF_WORK)
set input     $::env(RESULTS)/final.odb
set pll_pin   $::env(PLL_CLOCK_PIN)
set clock_pin $::env(VIEW_CLOCK_PIN)
file mkdir $views $work

# ============================================================================
# Constraints
# ============================================================================
# The model would count the inputs' driving cell into every arc, so the view
# is written from a copy of the SDC without it. The model also times ports
# only against clocks that enter at a port, and the core clock starts at the
# PLL's output pin, so the copy starts it at a stand-in port that takes the
# pin's place in this session.
set source [open $::env(SDC)]
set kept  {}
set moved 0
foreach line [split [read $source] "\n"] {
    if {[string match "set_driving_cell*" [string trim $line]]} {
        continue
    }
    incr moved [regsub -all "\\\[get_pins $pll_pin\\\]" $line "\[get_ports $clock_pin\]" line]
    lappend kept $line
}
close $source
if {$moved == 0} {
    error "$::env(SDC) starts no clock at $pll_pin"
}
set sdc $work/allium_ed_$corner.sdc
set copy [open $sdc w]
puts $copy [join $kept "\n"]
close $copy

# ============================================================================
# Design and parasitics
# ============================================================================
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $input
source $::env(RC_TCL)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/allium_ed_$corner.spef

# The abstract is written before the stand-in port exists.
if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $views/allium_ed.lef
}

# ============================================================================
# Stand-in clock port
# ============================================================================
# Only this session's netlist changes. The net from the PLL keeps its wires,
# less the stub to the PLL's pin.
set clock_net [get_nets -of_objects [get_pins $pll_pin]]
if {[llength $clock_net] != 1} {
    error "no single net on $pll_pin"
}
disconnect_pin $clock_net $pll_pin
make_port $clock_pin input
connect_pin $clock_net $clock_pin

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $views/allium_ed_$corner.spef

set summary $work/views_${corner}_summary.txt
report_worst_slack -max >  $summary
report_tns              >> $summary
report_worst_slack -min >> $summary
report_clock_latency    >> $summary

# ============================================================================
# Timing view
# ============================================================================
# The stand-in port becomes an internal pin of the model, where the chip
# creates the core clock.
set raw $work/allium_ed_$corner.model.lib
write_timing_model -library_name allium_ed_$corner $raw

set model [open $raw]
set lines [split [read $model] "\n"]
close $model
set out   {}
set pin   0
set depth 0
set found 0
foreach line $lines {
    if {!$pin && [string match "*pin(\"$clock_pin\") \{*" $line]} {
        set pin 1
        set depth 0
        incr found
    }
    if {$pin} {
        incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
        if {[regexp {^\s*direction\s*:} $line]} {
            regsub {:\s*input} $line ": internal" line
        } elseif {$depth == 1 && [regexp {^\s*(rise_|fall_)?capacitance(_range)?\s*[:(]|^\s*max_transition\s*:} $line]} {
            continue
        }
        if {$depth == 0} {
            set pin 0
        }
    }
    lappend out $line
    if {[string match "library (*" $line]} {
        lappend out "  /* $clock_pin is the core clock at the PLL's output, an internal pin of the"
        lappend out "     model: the core clock is created there, and clk_core_out follows it. */"
    }
}
if {$found != 1} {
    error "the model holds $found pins named $clock_pin"
}
set view [open $views/allium_ed_$corner.lib w]
puts -nonewline $view [join $out "\n"]
close $view
