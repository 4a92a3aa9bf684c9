# ============================================================================
# floorplan.tcl  Grid snapping and pin row placement
# ============================================================================

proc snap_near {value step} {
    expr {round($value / $step) * $step}
}

# Places the ports in order along one die edge, evenly spread from x0 to x1
# (north or south) or from y0 to y1 (west or east), first port first.
proc place_pin_row {ports edge layer from to} {
    set block  [ord::get_db_block]
    set die    [$block getDieArea]
    set dbu    [$block getDbUnitsPerMicron]
    set count  [llength $ports]
    set step   [expr {($to - $from) / double($count)}]
    set index  0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch -- $edge {
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
            south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Bits lo to hi of a bus, lowest first
proc bus_bits {name lo hi} {
    set bits {}
    for {set bit $lo} {$bit <= $hi} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
