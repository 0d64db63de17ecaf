# ----------------------------------------------------------------------------
# power_estimate.tcl - workload power of a layout before routing
# ----------------------------------------------------------------------------
# The activity is a sign-off run's annotation of the workload. Cells that
# the layout has and that run had not (buffers, hold cells, the tree) take
# the activity that the timer propagates to them.

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
source $::env(RC_TCL)
set_wire_rc -clock -layer M5
estimate_parasitics $::env(POWER_PARASITICS)
# The annotation holds densities in transitions per second under names
# with dots for the hierarchy; the timer's time unit is the picosecond.
namespace eval ::so {}
set file [open $::env(POWER_ACTIVITY)]
set annotated 0
foreach line [split [read $file] "\n"] {
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} continue
    set name [string map {\\ {}} $name]
    set density [expr {$density * 1e-12}]
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        set_power_activity -input_ports $port -density $density -duty $duty
        incr annotated
        continue
    }
    set dot [string last . $name]
    set pin [get_pins -quiet "[string range $name 0 [expr {$dot - 1}]]/[string range $name [expr {$dot + 1}] end]"]
    if {[llength $pin]} {
        set_power_activity -pins $pin -density $density -duty $duty
        incr annotated
    }
}
close $file
puts "annotated $annotated pins and ports"

# ============================================================================
# Per instance and in total
# ============================================================================
set block [ord::get_db_block]
set table [open $::env(POWER_TSV) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums {0.0 0.0 0.0 0.0}
set macros 0.0
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set cell  [get_property $inst ref_name]
    set name  [get_full_name $inst]
    puts $table [join [list [string map {\\ {}} $name] $cell {*}$power] \t]
    if {[[[$block findInst $name] getMaster] isBlock]} {
        set macros [expr {$macros + [lindex $power 3]}]
        continue
    }
    set sums [lmap sum $sums value $power {expr {$sum + $value}}]
}
close $table
if {[info exists ::env(POWER_NETLIST)]} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(POWER_NETLIST)
}
lassign $sums internal switching leakage total
puts [format "POWER standard cells %.3f mW (internal %.3f, switching %.3f, leakage %.3f), macros %.3f mW" \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
    [expr {$macros * 1e3}]]
