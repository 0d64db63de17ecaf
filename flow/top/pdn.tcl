# ----------------------------------------------------------------------------
# pdn.tcl - power grid and bumps of allium_ed
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
set input $::env(RESULTS)/2_scan.odb
source flow/common/open.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set m9    [$tech findLayer M9]

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

proc dbu {um} {
    ord::microns_to_dbu $um
}

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern "^${pll_instance}\$" -pin_pattern {^VDD_PLL$} -power
add_global_connection -net VSS_PLL -inst_pattern "^${pll_instance}\$" -pin_pattern {^VSS_PLL$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDD_PLL VSS_PLL}

# ============================================================================
# Core grid
# ============================================================================
# Rails on M1 and M2, M5 and M6 straps over the spine and channels, then M7
# up over the partitions, M8 across and M9 up under the bumps. Offsets are
# to the strap centres.
lassign $strap_m7 m7_width m7_pitch
lassign $strap_m8 m8_width m8_pitch
lassign $strap_m9 m9_width m9_pitch

# bump array origins from the die's centre
set die    [$block getDieArea]
set die_w  [um [$die xMax]]
set die_h  [um [$die yMax]]
foreach {name phase} $bump_phase {
    lassign $phase phase_x phase_y
    dict set origin $name x [expr {fmod($die_w / 2 + $phase_x * $bump_pitch, $bump_pitch)}]
    dict set origin $name y [expr {fmod($die_h / 2 + $phase_y * $bump_pitch, $bump_pitch)}]
}

# Each strap pattern starts with the rail whose first line is lower.
proc pattern {x_or_y pitch} {
    global origin
    set vdd [expr {fmod([dict get $origin VDD $x_or_y], $pitch)}]
    set vss [expr {fmod([dict get $origin VSS $x_or_y], $pitch)}]
    if {$vdd <= $vss} {
        return [list {VDD VSS} $vdd [expr {$vss - $vdd}]]
    }
    return [list {VSS VDD} $vss [expr {$vdd - $vss}]]
}

set core_nets {VDD VSS}
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -nets $core_nets -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -nets $core_nets -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -nets $core_nets -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -nets $core_nets -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -nets $core_nets -layer M7 -width $m7_width -pitch $m7_pitch \
    -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset 1.0
lassign [pattern y $m8_pitch] m8_nets m8_offset m8_step
add_pdn_stripe -grid core -nets $m8_nets -layer M8 -width $m8_width -pitch $m8_pitch \
    -spacing [expr {$m8_step - $m8_width}] -offset $m8_offset
lassign [pattern x $bump_pitch] m9_nets m9_offset m9_step
add_pdn_stripe -grid core -nets $m9_nets -layer M9 -width $m9_width -pitch $bump_pitch \
    -spacing [expr {$m9_step - $m9_width}] -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Partition grids
# ============================================================================
# The partitions' M6 straps are their supply pins; the core M7 straps take
# vias down to them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $part_master \
    -halo [list $part_halo $part_halo $part_halo $part_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# ============================================================================
# PLL grid
# ============================================================================
# The core grid keeps out of the PLL, its halo and the strip without rows
# north of it. The PLL's own pair comes down from two M9 bumps through M8 to
# its M7 stripes; each bump sits on an M9 strap over its M7 stripe, as
# narrow as the core's, since M9 is at most 2 um wide.
define_pdn_grid -name pll -voltage_domains CORE -macro -instances $pll_instance \
    -halo [list $pll_halo $pll_halo $pll_halo [expr {$pll_halo + $pll_row_clear}]]
add_pdn_stripe -grid pll -layer M8 -width 2.0 -pitch 8.0 -spacing 2.0 -offset 1.0 \
    -nets {VDD_PLL VSS_PLL}
add_pdn_stripe -grid pll -layer M9 -width $m9_width -pitch 40.0 -spacing [expr {20.0 - $m9_width}] \
    -offset 10.0 -nets {VDD_PLL VSS_PLL}
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# ============================================================================
# Bumps
# ============================================================================
# An M9 pin on the rail's own M9 strap at every point of its 50 um array
# that lies inside the die and clear of the PLL halo. The kit's deck allows
# no M9 metal wider than 2 um, and every pin must be drawn in metal, so a
# bump's pin is its strap over the bump's 16 um length.
set pll    [$block findInst $pll_instance]
set box    [$pll getBBox]
set keep_x1 [expr {[um [$box xMin]] - $pll_halo}]
set keep_x2 [expr {[um [$box xMax]] + $pll_halo}]
set keep_y2 [expr {[um [$box yMax]] + $pll_halo}]
set half   [expr {$bump_size / 2}]

proc add_bump {block net name layer x y half} {
    global m9_width
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [dbu [expr {$x - $m9_width / 2}]] [dbu [expr {$y - $half}]] \
        [dbu [expr {$x + $m9_width / 2}]] [dbu [expr {$y + $half}]]
    $bpin setPlacementStatus FIRM
}

# Whether one of the net's straps on the layer covers the box.
proc on_strap {net layer x1 y1 x2 y2} {
    foreach wire [$net getSWires] {
        foreach sbox [$wire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} continue
            if {[um [$sbox xMin]] <= $x1 && [um [$sbox xMax]] >= $x2
                && [um [$sbox yMin]] <= $y1 && [um [$sbox yMax]] >= $y2} {
                return 1
            }
        }
    }
    return 0
}

proc in_keep_out {x y} {
    global half keep_x1 keep_x2 keep_y2
    expr {$x + $half > $keep_x1 - 2 && $x - $half < $keep_x2 + 2 && $y - $half < $keep_y2 + 2}
}

# array points inside the die
set sites {}
set lost {}
foreach name {VDD VSS} {
    for {set y [dict get $origin $name y]} {$y + $half <= $die_h} {set y [expr {$y + $bump_pitch}]} {
        if {$y - $half < 0} continue
        for {set x [dict get $origin $name x]} {$x + $half <= $die_w} {set x [expr {$x + $bump_pitch}]} {
            if {$x - $half < 0} continue
            if {[in_keep_out $x $y]} {
                lappend lost $name $x $y
            } else {
                lappend sites $name $x $y
            }
        }
    }
}

# A bump lost to the PLL keep-out moves north along its column to the first
# strap of its rail's M8 where its pin lies on the M9 strap, which starts
# north of the keep-out, and keeps half a pitch from every other bump.
proc clear_of {sites x y} {
    global bump_pitch
    foreach {other x_other y_other} $sites {
        if {hypot($x - $x_other, $y - $y_other) < $bump_pitch / 2} {
            return 0
        }
    }
    return 1
}

foreach {name x y} $lost {
    set net [$block findNet $name]
    set moved 0
    for {set y_new [expr {$y + $m8_pitch}]} {$y_new < $y + $bump_pitch} {set y_new [expr {$y_new + $m8_pitch}]} {
        if {[in_keep_out $x $y_new] || ![clear_of $sites $x $y_new]} continue
        if {![on_strap $net M9 $x [expr {$y_new - $half}] $x [expr {$y_new + $half}]]} continue
        lappend sites $name $x $y_new
        puts [format "%s bump at (%.3f, %.3f) moved to (%.3f, %.3f) clear of the PLL" $name $x $y $x $y_new]
        set moved 1
        break
    }
    if {!$moved} {
        puts [format "%s bump at (%.3f, %.3f) lost to the PLL keep-out" $name $x $y]
    }
}

# Every bump lies on its rail's M9 strap, and its centre, where sign-off
# feeds it, on its rail's M8 strap.
set bumps {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set count 0
    foreach {rail x y} $sites {
        if {$rail ne $name} continue
        if {![on_strap $net M9 $x [expr {$y - $half}] $x [expr {$y + $half}]]} {
            error [format "%s bump at (%.3f, %.3f) is off its M9 strap" $name $x $y]
        }
        if {![on_strap $net M8 $x $y $x $y]} {
            error [format "%s bump at (%.3f, %.3f) has no M8 strap under its centre" $name $x $y]
        }
        add_bump $block $net "${name}_bump_$count" $m9 $x $y $half
        lappend bumps [format "%s M9 %.3f %.3f" $name $x $y]
        incr count
    }
    puts "$name: $count bumps"
}

# The PLL's two bumps sit on its grid's M9 stripes, over its middle.
foreach name {VDD_PLL VSS_PLL} {
    set net [$block findNet $name]
    set count 0
    foreach wire [$net getSWires] {
        foreach sbox [$wire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
            set x [um [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            add_bump $block $net "${name}_bump_$count" $m9 $x $y $half
            lappend bumps [format "%s M9 %.1f %.1f" $name $x $y]
            incr count
        }
    }
    if {$count != 1} {
        error "$name has $count bumps, and one is planned"
    }
}
set file [open $::env(RESULTS)/bumps.txt w]
puts $file [join $bumps "\n"]
close $file

# ============================================================================
# Checks
# ============================================================================
foreach net {VDD VSS VDD_PLL VSS_PLL} {
    check_power_grid -net $net
}

write_db  $::env(RESULTS)/3_pdn.odb
write_def $::env(RESULTS)/3_pdn.def
