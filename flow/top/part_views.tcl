# ----------------------------------------------------------------------------
# part_views.tcl - interim partition abstract from its placed database
# ----------------------------------------------------------------------------
# Run once a corner (CORNER, LIB_FILES of that corner), so that each timing
# view gets its own corner's clock-to-output. The set_driving_cell lines of
# the partition SDC are left out, since the model would count the slow
# library's driver into every arc.

set views  $::env(VIEWS)
set corner $::env(CORNER)
file mkdir $views

read_db $::env(PART_DB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# partition constraints without drivers
set source [open $::env(PART_SDC)]
set text   [read $source]
close $source
set kept {}
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        lappend kept $line
    }
}
set sdc $views/ed_part_$corner.sdc
set copy [open $sdc w]
puts $copy [join $kept "\n"]
close $copy

set ::env(SIGNOFF_MODE) func
read_sdc $sdc
source $::env(RC_TCL)
estimate_parasitics -placement

write_timing_model -library_name ed_part_$corner $views/ed_part_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/ed_part.lef
}
