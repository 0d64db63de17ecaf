# ----------------------------------------------------------------------------
# floorplan.tcl - release 1.2 outline, macros, taps and pins of ed_part
# ----------------------------------------------------------------------------

source flow/r12/part/settings.tcl
set input $::env(RESULTS)/synth/synth.v
set top   ed_part
source flow/common/open.tcl

set block [ord::get_db_block]

# ============================================================================
# Outline
# ============================================================================
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(TRACKS_TCL)

# ============================================================================
# Macros
# ============================================================================
# Macro pins sit on M4 tracks when the origin is on the 48 nm track grid.
proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc macros_of {block master} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    lsort -dictionary $names
}

proc place_fixed {block name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

set error_master [[ord::get_db] findMaster $error_sram]
set error_width  [ord::dbu_to_microns [$error_master getWidth]]
set error_height [ord::dbu_to_microns [$error_master getHeight]]
set input_master [[ord::get_db] findMaster $input_sram]
set input_width  [ord::dbu_to_microns [$input_master getWidth]]
set input_height [ord::dbu_to_microns [$input_master getHeight]]

# Error-row SRAMs: outer column mirrored, inner column upright, two high each
set error_names [macros_of $block $error_sram]
if {[llength $error_names] != 4} {
    error "expected 4 $error_sram, found [llength $error_names]"
}
set outer_x $core_margin
set inner_x [snap [expr {$core_margin + $error_width + $error_channel}] $site_width]
# The upper SRAM of each column stands two M4 tracks above the lower one.
# Abutted, the pin rd_out[0], 0.048 um above its bottom edge, can only be
# reached by a wire that breaks M4 spacing to the lower SRAM.
set error_gap 0.096
foreach name $error_names column {outer outer inner inner} level {0 1 0 1} {
    set y [expr {$core_margin + $level * ($error_height + $error_gap)}]
    if {$column eq "outer"} {
        place_fixed $block $name $outer_x $y MY
    } else {
        place_fixed $block $name $inner_x $y R0
    }
}

# Input SRAMs: lane 0 in the north band, lane 3 in the south band
set input_names [macros_of $block $input_sram]
if {[llength $input_names] != 4} {
    error "expected 4 $input_sram, found [llength $input_names]"
}
set input_x [snap [expr {$core_margin + $core_width - $east_strip - $input_width}] $site_width]
set band    [expr {$core_height / 4}]
foreach name $input_names lane {0 1 2 3} {
    set centre [expr {$core_margin + (3.5 - $lane) * $band}]
    place_fixed $block $name $input_x [snap [expr {$centre - $input_height / 2}] $track_y] R0
}

# ============================================================================
# Taps
# ============================================================================
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Pins
# ============================================================================
proc ports_of {block patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary -decreasing $matched]
    }
    return $names
}

# Spread the ports from y_top down to y_bottom on the pin edge, on M4 tracks.
proc place_column {ports x y_top y_bottom layer pitch offset} {
    set count [llength $ports]
    set step  [expr {($y_top - $y_bottom) / max($count - 1, 1)}]
    set index 0
    foreach port $ports {
        set y [expr {$offset + round(($y_top - $index * $step - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

set middle  [expr {$die_height / 2}]
set edge_gap 4.0
place_column [ports_of $block $pins_north] $die_width \
    [expr {$die_height - $edge_gap}] [expr {$middle + $edge_gap}] $pin_layer $track_y $track_y_offset
place_column [ports_of $block $pins_middle] $die_width $middle $middle $pin_layer $track_y $track_y_offset
place_column [ports_of $block $pins_south] $die_width \
    [expr {$middle - $edge_gap}] $edge_gap $pin_layer $track_y $track_y_offset

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports left off the pin edge: $unplaced"
}

# ============================================================================
# Results
# ============================================================================
report_design_area
write_db  $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
