# ----------------------------------------------------------------------------
# picture_routed.tcl - picture of the routed top level
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Macros, the halo's blockages and the clock nets on M6 and M7, where the
# trunk runs; signal nets, the grid and the fill are left out.
set hidden {M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
set options [list {Misc/Instances/names true} [list {Instances/Physical/Fill cell} false] \
    {Nets/Signal false} {Nets/Power false} {Nets/Ground false}]
foreach layer $hidden {
    lappend options [list Layers/$layer false]
}
save_image -width 1000 {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(IMAGE)
