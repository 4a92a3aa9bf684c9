# ============================================================================
# eco2.tcl  ECO 2: spare-cell clusters in the free sites of release 1.1
# ============================================================================
#
# Clusters of unused gates, ties and scan flip-flops go on a grid over the
# standard-cell rows, so that a later change can be made in metal only. Every
# start cell keeps its master, place and connections; the new cells take free
# sites, their nets are routed incrementally, and the finish stage fills the
# rows again. SPARE_CLUSTERS limits the grid to its first N clusters (a trial
# on a copy of the database); unset, the whole grid is built.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib modes.tcl]
source [file join [file dirname [info script]] .. lib figures.tcl]
source [file join [file dirname [info script]] .. lib parasitics.tcl]
source [file join [file dirname [info script]] .. lib routing.tcl]
source [file join [file dirname [info script]] .. lib eco.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]

if {![info exists ::env(ECO_START)] || ![file exists $::env(ECO_START)]} {
    error "eco2: ECO_START names no routed database"
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
load_modes $signoff_modes
apply_design_settings
set_routing_capacity

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_of {inst} {
    [$inst getMaster] getName
}

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# ---------------------------------------------------------------- start state
remove_fillers
set places      [placement_snapshot]
set connections [connection_snapshot]
global_route -start_incremental

# ---------------------------------------------------------------- plan
# Grid, port-buffer clearance and cluster names (flow/lib/spares.tcl)
lassign [spare_plan] cluster_list port_cells

# ---------------------------------------------------------------- clock leaves
# A leaf is a net of the tree that feeds only register clock pins; it is
# ungated when the way back to its clock port passes buffers only. Nets into
# macros and clock gates are left out, since the tree clocks those ahead of
# the registers, and so is the TAP clock: a spare flip-flop taken into use
# must be able to join a chain, and the chains hold clk and pclk registers
# only.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_\d+$} [master_of $inst]]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
    return {}
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_\d+$} [master_of [$driver getInst]]]} {
        continue
    }
    set sinks 0
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set mterm [$iterm getMTerm]
        set master [[$iterm getInst] getMaster]
        if {[$mterm getSigType] ne "CLOCK" || [$master isBlock] || [string match *lgcp* [$master getName]]} {
            set leaf 0
            break
        }
        incr sinks
    }
    if {!$leaf || $sinks == 0} {
        continue
    }
    set root [clock_root $net]
    if {$root ni {clk pclk}} {
        continue
    }
    dict set leaves [$net getName] [list $net $root $sinks 0 0 0]
}
puts "eco2: [dict size $leaves] ungated leaf nets"

# Mean late and early clock arrival at a leaf's sinks
proc leaf_arrival {net} {
    set late  {}
    set early {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend late  [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    list [mean $late] [mean $early]
}

# A leaf that takes a spare branch carries more wire and arrives later, so
# its registers' hold (as capture) and setup (as launch) both lose. The
# first full run lost about 0.2 ps of hold at the fast corner and 0.7 ps of
# setup at the slow one for each micron of branch. A leaf takes a branch
# only where its room covers that loss with a margin to spare.
set leaf_start   {}
set hold_room    0.05
set setup_room   0.10
set hold_per_um  0.0002
set setup_per_um 0.0007
extract_corners $build_dir/5_start {slow fast}
set eligible 0
dict for {name entry} $leaves {
    lassign $entry net root sinks
    set hold  1e9
    set setup 1e9
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
            if {[get_property $pin direction] eq "input"} {
                set slack [get_property $pin slack_min]
                if {[string is double -strict $slack] && $slack < $hold} {
                    set hold $slack
                }
            } else {
                set slack [get_property $pin slack_max]
                if {[string is double -strict $slack] && $slack < $setup} {
                    set setup $slack
                }
            }
        }
    }
    if {$hold < $hold_room || $setup < $setup_room} {
        dict unset leaves $name
    } else {
        dict set leaf_start $name [list $hold $setup {*}[leaf_arrival $net]]
        dict set leaves $name [list $net $root $sinks 0 $hold $setup]
        incr eligible
    }
}
foreach corner {slow fast} {
    file delete $build_dir/5_start_$corner.spef
}
puts "eco2: $eligible leaf nets with hold and setup room for a branch"

# Distance from a point to the nearest pin of a leaf, which is about the
# wire that a new sink adds to it
proc leaf_distance {net x y} {
    set best 1e18
    foreach iterm [$net getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}

# A leaf takes at most two spare clock pins, so that no leaf carries more
# than one extra branch's worth of wire; the second flip-flop of a cluster
# joins its first one's leaf where that has room. The nearest leaf whose
# room covers the branch's loss is taken.
proc nearest_leaf {x y} {
    global leaves spare_tie_loads dbu hold_room setup_room hold_per_um setup_per_um
    set best {}
    set best_distance 1e18
    set fallback {}
    set fallback_distance 1e18
    set fallback_margin 0
    foreach name [lsort [dict keys $leaves]] {
        lassign [dict get $leaves $name] net root sinks spares hold setup
        if {$sinks >= $spare_tie_loads || $spares >= 2} {
            continue
        }
        set distance [leaf_distance $net $x $y]
        set branch [expr {$distance / double($dbu)}]
        set margin [expr {min($hold - $hold_room - $hold_per_um * $branch,
                              $setup - $setup_room - $setup_per_um * $branch)}]
        if {$margin >= 0 && $distance < $best_distance} {
            set best_distance $distance
            set best $name
        }
        if {$hold >= $hold_room && $setup >= $setup_room && $distance < $fallback_distance} {
            set fallback_distance $distance
            set fallback_margin $margin
            set fallback [list $name $distance]
        }
    }
    if {$best ne {}} {
        return [list $best $best_distance]
    }
    # Where no leaf has room for the branch, the nearest with room for a
    # short one is taken, and its loss is reported
    if {$fallback eq {}} {
        error "eco2: no leaf net with room for a spare flip-flop"
    }
    puts [format "eco2: no leaf covers the branch at %.1f, %.1f um; %s is the nearest with room (%.3f ns short)" \
              [um $x] [um $y] [lindex $fallback 0] [expr {-$fallback_margin}]]
    return $fallback
}

# ---------------------------------------------------------------- build
# Clock pins on the nearest leaf with room, counting earlier spares
set flop_clocks {}
proc connect_leaf {flop x y} {
    global leaves flop_clocks
    lassign [nearest_leaf $x $y] name distance
    lassign [dict get $leaves $name] net root sinks spares hold setup
    [$flop findITerm CLK] connect $net
    dict set leaves $name [list $net $root [expr {$sinks + 1}] [expr {$spares + 1}] $hold $setup]
    lappend flop_clocks [list [$flop getName] $name $root [expr {$sinks + 1}] [um $distance]]
}
lassign [spare_build $cluster_list connect_leaf] spare_cells tie_cells

# ---------------------------------------------------------------- place and route
# Start cells are locked for legalization; only the new cells take sites
spare_legalize $port_cells
set moved [spare_moved_cells $places]
if {[llength $moved] > 0} {
    error "eco2: [llength $moved] start cells moved or changed, first [lrange $moved 0 4]"
}
foreach inst $spare_new_cells {
    $inst setDoNotTouch 1
}
set changed [changed_nets $places $connections]
set rewired [destroy_wires $changed]
puts "eco2: [llength $changed] nets changed, $rewired of them had wires"
lassign [routed_overflow $build_dir/5_1_congestion.rpt -end_incremental] overflow edges
puts "eco2: global route overflow $overflow tracks, $edges short gcell edges"
detailed_route -verbose 1

# ---------------------------------------------------------------- start cells kept
# No start cell moved or took another master, and every start connection
# stands: a start net keeps all its pins, and only the leaf nets gained
# the spare flip-flops' clock pins
set moved [spare_moved_cells $places]
if {[llength $moved] > 0} {
    error "eco2: [llength $moved] start cells moved or changed, first [lrange $moved 0 4]"
}
set flop_pins {}
foreach entry $flop_clocks {
    lassign $entry flop leaf
    dict lappend flop_pins $leaf $flop/CLK
}
set rewired_start {}
dict for {name pins} [connection_snapshot] {
    if {![dict exists $connections $name]} {
        if {![string match spare_* $name]} {
            lappend rewired_start "$name (new)"
        }
        continue
    }
    set expected [dict get $connections $name]
    if {[dict exists $flop_pins $name]} {
        set expected [lsort [concat $expected [dict get $flop_pins $name]]]
    }
    if {$pins ne $expected} {
        lappend rewired_start $name
    }
}
if {[llength $rewired_start] > 0} {
    error "eco2: [llength $rewired_start] start nets changed, first [lrange $rewired_start 0 4]"
}

set violations [routing_markers $build_dir/5_route_drc.rpt]
set antennas   [check_antennas -report_file $build_dir/5_route_antenna.rpt]
write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def

# ---------------------------------------------------------------- record
set channel [open $build_dir/5_eco2_clusters.txt w]
puts $channel [format "%-8s %10s %10s" cluster x_um y_um]
foreach cluster $cluster_list {
    lassign $cluster tag x y
    puts $channel [format "%-8s %10.2f %10.2f" $tag [um $x] [um $y]]
}
close $channel
# Leaves that took spare clock pins, with their start timing, for the
# comparison after routing
set channel [open $build_dir/5_eco2_leaves.txt w]
puts $channel [format "%-40s %-5s %5s %6s %11s %9s %9s %9s %9s" leaf clock sinks spares branch_um \
                   hold_ns setup_ns late_ns early_ns]
set leaf_pins {}
foreach entry $flop_clocks {
    lassign $entry flop leaf root sinks distance
    set spares 1
    if {[dict exists $leaf_pins $leaf]} {
        set spares   [expr {[lindex [dict get $leaf_pins $leaf] 2] + 1}]
        set distance [expr {max($distance, [lindex [dict get $leaf_pins $leaf] 3])}]
    }
    dict set leaf_pins $leaf [list $root $sinks $spares $distance]
}
foreach leaf [lsort -dictionary [dict keys $leaf_pins]] {
    lassign [dict get $leaf_pins $leaf] root sinks spares distance
    puts $channel [format "%-40s %-5s %5d %6d %11.2f %9.3f %9.3f %9.3f %9.3f" $leaf $root [expr {$sinks - $spares}] \
                       $spares $distance {*}[dict get $leaf_start $leaf]]
}
close $channel

set channel [open $build_dir/5_eco2_clocks.txt w]
puts $channel [format "%-32s %-40s %-5s %5s %11s" flip_flop leaf_net clock sinks distance_um]
foreach entry $flop_clocks {
    puts $channel [format "%-32s %-40s %-5s %5d %11.2f" {*}$entry]
}
close $channel
write_figures 5_route [dict create eco2_clusters [llength $cluster_list] eco2_spare_cells $spare_cells \
                           eco2_tie_cells $tie_cells eco2_nets_changed [llength $changed] \
                           overflow $overflow short_edges $edges drc $violations antenna $antennas]
