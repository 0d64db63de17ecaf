# ----------------------------------------------------------------------------
# route.tcl - scratch routing of the interlock nets
# ----------------------------------------------------------------------------
# The router rewires neighbours and clock trunks whatever their wire type,
# so every net that keeps its pins is held here as special wiring, which it
# leaves alone. A net that only gains loads keeps its wires, held as its own
# special wiring, and is routed from its nearest old pin to the new ones, so
# that its new wiring is a branch. The changed nets are routed on M2 to M5,
# and flow/r121 splices their wiring into the patched DEF.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS)/patched.def
source $::env(ECO_EDITS)
set block [ord::get_db_block]

# ============================================================================
# Nets of the patch
# ============================================================================
set routed {}
set loads {}
foreach gate $eco_gates {
    lassign $gate spare name connections
    lappend routed $name
    lappend routed "[join [lrange [split $spare _] 0 1] _]_low"
    foreach {pin net} $connections {
        if {![string match eco_* $net]} {
            dict lappend loads $net "$spare/$pin"
        }
    }
}
foreach move $eco_moves {
    lassign $move instance pin old new
    lappend routed $old
}
set routed [lsort -unique $routed]
set branched {}
foreach net [dict keys $loads] {
    if {$net ni $routed} {
        lappend branched $net
    }
}
set branched [lsort $branched]

# ============================================================================
# Held wiring
# ============================================================================
# Each shape of a net's wire becomes a box or a via of its special wiring.
proc hold {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set count 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || $name in $routed || $name in $branched} {
        continue
    }
    incr shapes [hold $net]
    $net setSpecial
    incr held
}

# Routed nets lose their old wiring
foreach name $routed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

puts "held $held nets ($shapes shapes), routing [llength $routed] nets whole and [llength $branched] as branches"
set file [open $::env(RESULTS)/branched.txt w]
puts $file [join $branched \n]
close $file

# ============================================================================
# Routing on M2 to M5
# ============================================================================
set_routing_layers -signal M2-M5
global_route -guide_file $::env(RESULTS)/route.guide -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
    -output_drc $::env(RESULTS)/route_drc.rpt -verbose 1
write_def $::env(RESULTS)/scratch.def
