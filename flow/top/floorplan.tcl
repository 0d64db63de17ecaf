# ----------------------------------------------------------------------------
# floorplan.tcl - outline, partitions, PLL, halo, taps and pins of allium_ed
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
set input $::env(RESULTS)/synth/synth.v
set top   allium_ed
source flow/common/open.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

proc dbu {um} {
    ord::microns_to_dbu $um
}

# ============================================================================
# Outline
# ============================================================================
# The die holds two partitions side by side across the spine and two high
# across the channel, with one row above and below for the track shift of
# the mirrored partitions.
set part       [$db findMaster $part_master]
set part_w     [um [$part getWidth]]
set part_h     [um [$part getHeight]]
set spine      [snap_up $spine_width $site_width]
set channel_h  [expr {floor($channel / $row_height) * $row_height}]
set edge       $row_height

set die_w      [expr {2 * $part_w + $spine}]
set die_h      [expr {2 * $part_h + $channel_h + 2 * $edge}]
set spine_west $part_w
set spine_east [expr {$part_w + $spine}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list 0 0 $die_w $die_h]
source $::env(TRACKS_TCL)

puts [format "die %.3f x %.3f um, partition %.3f x %.3f um, spine %.3f um, channel %.3f um" \
    $die_w $die_h $part_w $part_h $spine $channel_h]

# ============================================================================
# PLL
# ============================================================================
# Centred in the spine on the south edge. Its pins sit on the top's M5
# tracks when its origin is on the 48 nm grid.
set pll [$block findInst $pll_instance]
if {$pll eq "NULL" || [[$pll getMaster] getName] ne $pll_master} {
    error "no $pll_master instance $pll_instance"
}
set pll_w [um [[$pll getMaster] getWidth]]
set pll_h [um [[$pll getMaster] getHeight]]
set pll_x [snap [expr {$spine_west + ($spine - $pll_w) / 2}] [lindex [dict get $tracks M5] 1]]
set pll_y 0.0
place_macro -macro_name $pll_instance -location [list $pll_x $pll_y] -orientation R0 -exact
$pll setPlacementStatus FIRM

# rows stay out of the PLL and its halo, and a little further north
cut_rows -halo_width_x $pll_halo -halo_width_y [expr {$pll_halo + $pll_row_clear}]

# ============================================================================
# Partitions
# ============================================================================
# Each pin edge faces the spine and each R0 south edge the channel. A
# mirrored copy is moved up by less than one track, so that its M4 pins
# land on the top's M4 tracks.
proc pin_offset {inst} {
    global tracks
    lassign [dict get $tracks M4] offset pitch
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set centre [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set shift [expr {fmod($centre - $offset, $pitch)}]
        if {$shift < 0} {
            set shift [expr {$shift + $pitch}]
        }
        return [expr {$shift > 1e-6 ? $pitch - $shift : 0.0}]
    }
    error "[$inst getName] has no signal pin"
}

foreach {name orientation column row} $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $part_master} {
        error "no $part_master instance $name"
    }
    set x [expr {$column eq "west" ? 0.0 : $spine_east}]
    set y [expr {$row eq "south" ? $edge : $edge + $part_h + $channel_h}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set y [expr {$y + [pin_offset $inst]}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# channel edges, with room for the track shift
set south_top   [expr {$edge + $part_h + [lindex [dict get $tracks M4] 1]}]
set north_floor [expr {$edge + $part_h + $channel_h}]
if {$north_floor - $edge - $part_h > $channel} {
    error "channel wider than $channel um"
}

# ============================================================================
# PLL halo
# ============================================================================
# Hard placement blockage over the halo, and routing blockages on M1-M7
# around the PLL. In front of each PLL signal pin one M5 track stays open
# from the pin to the edge of the halo; it ends at the pin, so only that
# pin's net can use it.
set halo_x1 [expr {$pll_x - $pll_halo}]
set halo_x2 [expr {$pll_x + $pll_w + $pll_halo}]
set halo_y2 [expr {$pll_y + $pll_h + $pll_halo}]
set pll_top [expr {$pll_y + $pll_h}]
create_blockage -region [list $halo_x1 0 $halo_x2 $halo_y2] -inst $pll_instance

proc obstruct {block layer x1 y1 x2 y2} {
    if {$x2 - $x1 > 1e-6 && $y2 - $y1 > 1e-6} {
        odb::dbObstruction_create $block $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    }
}

set openings {}
foreach iterm [$pll getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend openings [list [expr {$centre - $pll_opening}] [expr {$centre + $pll_opening}] \
        [[$iterm getMTerm] getName]]
}
set openings [lsort -real -index 0 $openings]

foreach name $blocked_layers {
    set layer [$tech findLayer $name]
    obstruct $block $layer $halo_x1 0 $pll_x $halo_y2
    obstruct $block $layer [expr {$pll_x + $pll_w}] 0 $halo_x2 $halo_y2
    if {$name ne "M5"} {
        obstruct $block $layer $pll_x $pll_top [expr {$pll_x + $pll_w}] $halo_y2
        continue
    }
    set left $pll_x
    foreach opening $openings {
        lassign $opening low high
        obstruct $block $layer $left $pll_top $low $halo_y2
        set left $high
    }
    obstruct $block $layer $left $pll_top [expr {$pll_x + $pll_w}] $halo_y2
}
puts "PLL at [format %.3f $pll_x] 0, halo [format {%.3f %.3f %.3f %.3f} $halo_x1 0 $halo_x2 $halo_y2], [llength $openings] openings"

# The top row's upper rail would lie on the die's edge, where the grid can
# drop no via onto it, so that row goes.
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] >= [dbu $die_h]} {
        odb::dbRow_destroy $row
    }
}

# ============================================================================
# Taps
# ============================================================================
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $part_halo -halo_width_y $part_halo

# ============================================================================
# Pins
# ============================================================================
proc ports_of {block patterns {order -increasing}} {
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
        lappend names {*}[lsort -dictionary $order $matched]
    }
    return $names
}

# Spread ports evenly from start to end along one edge, each on a track of
# the layers given in turn, with at least one free track between two pins of
# one layer.
proc spread {ports edge start end layers} {
    global die_w die_h tracks
    if {$start > $end} {
        lassign [list $end $start] start end
        set ports [lreverse $ports]
    }
    set count [llength $ports]
    set step  [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0}]
    set last  {}
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [dict get $tracks $layer] offset pitch
        set place [expr {$offset + round(($start + $index * $step - $offset) / $pitch) * $pitch}]
        if {[dict exists $last $layer] && $place < [dict get $last $layer] + 2 * $pitch - 1e-6} {
            set place [expr {[dict get $last $layer] + 2 * $pitch}]
        }
        dict set last $layer $place
        switch $edge {
            north { set location [list $place $die_h] }
            south { set location [list $place 0] }
            west  { set location [list 0 $place] }
            east  { set location [list $die_w $place] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    if {$place > $end + $pitch && $count > 1} {
        error "$count ports on the $edge edge run past [format %.3f $end] um"
    }
}

set middle [expr {($spine_west + $spine_east) / 2}]
set gap    1.0

# ingress and forwarded clock
spread [ports_of $block $north_west] north [expr {$spine_west + $gap}] [expr {$middle - $gap}] M5
spread [ports_of $block $north_middle] north $middle $middle M5
spread [ports_of $block $north_east -decreasing] north \
    [expr {$middle + $gap}] [expr {$spine_east - $gap}] M5

# egress at the channel mouths, on M4 and M6 in turn
set mouth_low  [expr {$south_top + 0.2}]
set mouth_high [expr {$north_floor - 0.2}]
spread [ports_of $block $west_mouth] west $mouth_high $mouth_low {M4 M6}
spread [ports_of $block $east_mouth] east $mouth_high $mouth_low {M4 M6}

# south edge beside the halo
spread [ports_of $block $south_west] south [expr {$spine_west + $gap}] [expr {$halo_x1 - $gap}] M5
spread [ports_of $block $south_east] south [expr {$halo_x2 + $gap}] [expr {$spine_east - $gap}] M5

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}

# ============================================================================
# Results
# ============================================================================
report_design_area
write_db  $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
