# ============================================================================
# eco3.tcl  ECO 3: spare reconnections of the change list
# ============================================================================
#
# Release 1.2's routed database takes the reconnections of eco/eco3/changes.txt
# and no other edit. The patched DEF leaves the changed nets without wires;
# eco3_route.tcl routes them with every other net held, and the result is
# spliced back into this DEF.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib eco.tcl]

foreach name {ECO_START ECO_CHANGES} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "eco3: $name names no file"
    }
}
read_db $::env(ECO_START)
set block [ord::get_db_block]

proc master_of {inst} {
    [$inst getMaster] getName
}

proc net_of {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# ---------------------------------------------------------------- change list
set spares  {}
set changes {}
set channel [open $::env(ECO_CHANGES)]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    switch -- [lindex $line 0] {
        spare {
            if {[llength $line] != 3} {
                error "eco3: line $number of the change list: spare INSTANCE FUNCTION"
            }
            dict set spares [lindex $line 1] [lindex $line 2]
        }
        pin {
            if {[llength $line] != 6} {
                error "eco3: line $number of the change list: pin INSTANCE PIN MASTER BEFORE AFTER"
            }
            lappend changes [lrange $line 1 end]
        }
        default {
            error "eco3: line $number of the change list is neither spare nor pin: $line"
        }
    }
}
close $channel
if {[llength $changes] == 0} {
    error "eco3: the change list holds no pin"
}

# ---------------------------------------------------------------- checks before
# Every listed pin must stand on its listed net and master, and every net
# after must exist, before anything changes
set problems {}
set listed_nets {}
foreach change $changes {
    lassign $change name pin master before after
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend problems "$name: no such instance"
        continue
    }
    if {[master_of $inst] ne $master} {
        lappend problems "$name: master [master_of $inst], listed $master"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        lappend problems "$name/$pin: no such pin"
        continue
    }
    if {[net_of $iterm] ne $before} {
        lappend problems "$name/$pin: on [net_of $iterm], listed $before"
    }
    if {[$block findNet $after] eq "NULL"} {
        lappend problems "$name/$pin: no net $after"
    }
    dict set listed_nets $before 1
    dict set listed_nets $after 1
}

# A spare that the list takes is a cell of a cluster whose inputs all sit on
# its own cluster's tie-lows and whose output drives nothing; a tie that it
# takes drives nothing yet
dict for {name function} $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend problems "spare $name: no such instance"
        continue
    }
    if {![regexp {^(spare_c\d+_r\d+)_} $name -> cluster]} {
        lappend problems "spare $name: not a spare cell of a cluster"
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} {
                lappend problems "spare $name/$pin: output on no net"
            } elseif {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
                lappend problems "spare $name/$pin: [$net getName] already has loads"
            }
        } elseif {![regexp "^${cluster}_tielo_\\d+_L_LO\$" [net_of $iterm]]} {
            lappend problems "spare $name/$pin: on [net_of $iterm], not a tie-low of $cluster"
        }
    }
}
foreach change $changes {
    lassign $change name pin master before after
    if {[string match spare_* $name] && ![dict exists $spares $name]} {
        lappend problems "$name: a spare that the list does not name as taken"
    }
}
if {[llength $problems] > 0} {
    foreach problem $problems {
        puts "eco3: $problem"
    }
    error "eco3: the start database differs from the change list in [llength $problems] places"
}

# ---------------------------------------------------------------- reconnect
set places      [placement_snapshot]
set connections [connection_snapshot]
# The spare cells and their nets are dont-touch, which holds them against
# repair; it is lifted for each edit and set again after it
foreach change $changes {
    lassign $change name pin master before after
    set inst  [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set nets  [list [$block findNet $before] [$block findNet $after]]
    set held  [lmap object [list $inst {*}$nets] {$object isDoNotTouch}]
    foreach object [list $inst {*}$nets] {
        $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect [$block findNet $after]
    foreach object [list $inst {*}$nets] flag $held {
        $object setDoNotTouch $flag
    }
    puts "eco3: $name/$pin $before -> $after"
}

# ---------------------------------------------------------------- checks after
# No cell moved or took another master, and only listed nets changed pins
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]
        || [dict get $places $name] ne [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
if {[llength $moved] > 0 || [dict size $places] != [llength [$block getInsts]]} {
    error "eco3: [llength $moved] cells moved, changed or appeared, first [lrange $moved 0 4]"
}
set changed {}
dict for {name pins} [connection_snapshot] {
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
        lappend changed $name
    }
}
set unlisted [lmap name $changed {expr {[dict exists $listed_nets $name] ? [continue] : $name}}]
if {[llength $unlisted] > 0} {
    error "eco3: nets outside the change list changed pins: [lrange $unlisted 0 9]"
}
set unchanged [lmap name [dict keys $listed_nets] {expr {$name in $changed ? [continue] : $name}}]
if {[llength $unchanged] > 0} {
    error "eco3: listed nets kept their pins: $unchanged"
}
foreach name [dict keys $listed_nets] {
    set loads 0
    foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads > 8} {
        error "eco3: $name drives $loads loads, over the fanout limit of 8"
    }
}

# ---------------------------------------------------------------- patched DEF
# The listed nets lose their wires; every other net keeps its own
set wired [destroy_wires [lmap name [dict keys $listed_nets] {$block findNet $name}]]
puts "eco3: [llength $changes] pins reconnected, [dict size $listed_nets] nets changed, $wired of them had wires"

# The start's places and connections, for the checks of the spliced layout
set channel [open $build_dir/5_eco3_start.tcl w]
puts $channel [list set start_places $places]
puts $channel [list set start_connections $connections]
close $channel

set channel [open $build_dir/5_eco3_nets.txt w]
foreach name [lsort -dictionary [dict keys $listed_nets]] {
    puts $channel $name
}
close $channel
write_def $build_dir/5_eco3_patched.def
