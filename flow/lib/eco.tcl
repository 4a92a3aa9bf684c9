# ============================================================================
# eco.tcl  Snapshots and rewiring for edits on a routed design
# ============================================================================

# Master and place of every instance, by name
proc placement_snapshot {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Pins of every signal net, by name
proc connection_snapshot {} {
    set connections {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}

# Signal nets whose pins changed, or whose cells moved or took another master
proc changed_nets {places connections} {
    set block   [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now  [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $places $name] || [dict get $places $name] ne $now} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set changed [$net getName] $net
                }
            }
        }
    }
    dict for {name pins} [connection_snapshot] {
        if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
            dict set changed $name [$block findNet $name]
        }
    }
    dict values $changed
}

# Removes the detailed wires of the given nets, so that the router lays
# them anew from their updated guides; returns how many had wires
proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Only cells that are new or changed may move in legalization
proc legalize_changed {places} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
            && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
