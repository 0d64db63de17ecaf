# ----------------------------------------------------------------------------
# picture.tcl - picture of the placed top level
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# macros, blockages and the cell density, without rails and straps
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
set options [list {Misc/Instances/names true} [list "Heat Maps/Placement Density" true]]
foreach layer $hidden {
    lappend options [list Layers/$layer false]
}
save_image -width 900 {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(IMAGE)
