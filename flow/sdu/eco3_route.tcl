# ============================================================================
# eco3_route.tcl  Routes the changed nets of ECO 3, all others held
# ============================================================================
#
# The router moves neighbouring nets and clock trunks whatever their wire
# type, and a lower top layer stops at old guides. In this scratch session
# from the patched DEF, every routed net is therefore made special, its
# shapes copied as special wires, and only the nets of the change list are
# routed, on Metal1 to Metal3. Their wiring is then spliced into the patched
# DEF by scripts/splice_def_nets.py; nothing else of this session is kept.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib routing.tcl]

read_def $build_dir/5_eco3_patched.def
set block [ord::get_db_block]

set channel [open $build_dir/5_eco3_nets.txt]
set listed [split [string trim [read $channel]] \n]
close $channel

# ---------------------------------------------------------------- hold every other net
set held_nets {}
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $listed} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "eco3 route: [$net getName] is unrouted but not in the change list"
        }
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set point [$shape getViaXY]
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via [lindex $point 0] [lindex $point 1] NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
}
puts "eco3 route: [llength $held_nets] nets held with $shapes shapes"

# ---------------------------------------------------------------- route
apply_design_settings
set_routing_layers -signal Metal1-Metal3 -clock Metal2-Metal3
set_routing_capacity
lassign [routed_overflow $build_dir/5_eco3_congestion.rpt] overflow edges
puts "eco3 route: global route overflow $overflow tracks, $edges short gcell edges"
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 -verbose 1

set unrouted {}
foreach name $listed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "eco3 route: no wires on $unrouted"
}
set violations [routing_markers $build_dir/5_eco3_route_drc.rpt]
set antennas   [check_antennas -report_file $build_dir/5_eco3_route_antenna.rpt]
puts "eco3 route: $violations routing violations, $antennas antenna nets"

# Only the listed nets' wiring is taken from here, so the held copies go
# before the DEF is written
foreach net $held_nets {
    odb::dbNet_destroySWires $net
    $net clearSpecial
}
write_def $build_dir/5_eco3_routed.def
if {$violations > 0 || $antennas > 0} {
    error "eco3 route: $violations routing violations and $antennas antenna nets"
}
