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

if {![info exists ::env(ECO_START)] || ![file exists $::env(ECO_START)]} {
    error "eco2: ECO_START names no routed database"
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
load_modes $signoff_modes
apply_design_settings
set_routing_capacity

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- plan
# Reach: every placed logic cell has a spare of each kind within 200 um
# (Manhattan). A cluster's cells spread over some microns when they are
# legalized, so the grid is laid for 200 um less that margin.
set reach_um   200.0
set margin_um  20.0
# A cluster's point keeps this far from every port buffer, and its cells
# at least the keep-out (um)
set port_clear_um   15.0
set port_keepout_um 5.0
# The kit's fanout limit, which the ties keep too
set tie_loads  8

# The mix of a cluster: kind, master, count. Inverters, NAND2 and NOR2 take
# most small fixes of the control logic (an inverted condition, a qualified
# enable, an extra term); AOI21 and OAI21 add a term to an existing product
# or sum; the multiplexer a select of two sources, such as a register's hold
# path; the exclusive-OR a polarity or a parity fix; the strong buffer a
# long or heavy net; two scan flip-flops of the chains' own master a
# register or a pipeline stage that can join a chain.
set mix {
    inv   sg13g2_inv_2     2
    nand2 sg13g2_nand2_1   2
    nor2  sg13g2_nor2_1    2
    aoi21 sg13g2_a21oi_1   1
    oai21 sg13g2_o21ai_1   1
    mux2  sg13g2_mux2_1    1
    xor2  sg13g2_xor2_1    1
    buf4  sg13g2_buf_4     1
    sdff  sg13g2_sdfrbpq_1 2
}
set flop_master sg13g2_sdfrbpq_1
# A spare flip-flop holds its data, scan data and scan enable low and its
# reset active; its clock pin goes on a leaf of the tree
set flop_tied {D SCD SCE RESET_B}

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

# ---------------------------------------------------------------- regions
# The standard-cell regions are the row pieces that the floorplan left
# outside the macros' keep-outs, grouped into rectangles: pieces with the
# same ends on consecutive rows form one rectangle.
set row_height 0
set pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend pieces [list [$box xMin] [$box xMax] [$box yMin]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
}
set rectangles {}
foreach piece [lsort -integer -index 2 [lsort -integer -index 0 $pieces]] {
    lassign $piece x0 x1 y
    set joined 0
    for {set index 0} {$index < [llength $rectangles]} {incr index} {
        lassign [lindex $rectangles $index] rx0 rx1 ry0 ry1
        if {$rx0 == $x0 && $rx1 == $x1 && $ry1 == $y} {
            lset rectangles $index [list $rx0 $rx1 $ry0 [expr {$y + $row_height}]]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend rectangles [list $x0 $x1 $y [expr {$y + $row_height}]]
    }
}

# ---------------------------------------------------------------- grid
# Each rectangle takes the fewest points nx * ny whose half pitches add up
# to the reach less the margin; a point then covers its own part of the
# rectangle. Fewer rows of points win a tie.
set reach [expr {($reach_um - $margin_um) * $dbu}]
set points {}
foreach rectangle [lsort -integer -index 2 [lsort -integer -index 0 $rectangles]] {
    lassign $rectangle x0 x1 y0 y1
    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set best {}
    for {set ny 1} {$ny <= 20} {incr ny} {
        set half_y [expr {$height / (2.0 * $ny)}]
        if {$half_y >= $reach} {
            continue
        }
        set nx [expr {int(ceil($width / (2.0 * ($reach - $half_y))))}]
        if {$best eq {} || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
            set best [list $nx $ny]
        }
    }
    lassign $best nx ny
    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            set x [expr {round($x0 + ($i + 0.5) * $width / $nx)}]
            set y [expr {$y0 + int(($j + 0.5) * $height / $ny / $row_height) * $row_height}]
            lappend points [list $x $y $rectangle]
        }
    }
    puts [format "eco2: region x %.2f-%.2f y %.2f-%.2f um: %d x %d clusters" \
              [um $x0] [um $x1] [um $y0] [um $y1] $nx $ny]
}

# ---------------------------------------------------------------- port buffers
# Cells on a net of a signal port, other than the clock ports' tree
set port_cells {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend port_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc port_clearance {x y} {
    global port_cells
    set clearance 1e12
    foreach box $port_cells {
        lassign $box x0 y0 x1 y1
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
        set distance [expr {max($dx, $dy)}]
        if {$distance < $clearance} {
            set clearance $distance
        }
    }
    return $clearance
}

# A point too close to port buffers moves along its rectangle, row by row
# and site by site, to the nearest place with clearance
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set clear [expr {$port_clear_um * $dbu}]
set placed_points {}
foreach point $points {
    lassign $point x y rectangle
    lassign $rectangle x0 x1 y0 y1
    set found {}
    for {set step 0} {$step <= 400 && $found eq {}} {incr step} {
        set candidates {}
        for {set dy -$step} {$dy <= $step} {incr dy} {
            set dx [expr {$step - abs($dy)}]
            foreach sign [expr {$dx == 0 ? {1} : {-1 1}}] {
                lappend candidates [list [expr {$x + $sign * $dx * 2 * $site_width}] [expr {$y + $dy * $row_height}]]
            }
        }
        foreach candidate $candidates {
            lassign $candidate cx cy
            if {$cx < $x0 + 20 * $site_width || $cx > $x1 - 20 * $site_width || $cy < $y0 || $cy >= $y1} {
                continue
            }
            if {[port_clearance $cx $cy] >= $clear} {
                set found $candidate
                break
            }
        }
    }
    if {$found eq {}} {
        error "eco2: no place clear of port buffers near [um $x], [um $y]"
    }
    lappend placed_points [list {*}$found $x $y]
}

# Names: rows of the grid from south to north, columns west to east, by
# the grid point that each cluster was laid out from
set row_ys [lsort -integer -unique [lmap point $placed_points {lindex $point 3}]]
set clusters {}
foreach point [lsort -integer -index 2 $placed_points] {
    lassign $point x y grid_x grid_y
    dict lappend clusters [lsearch -exact -integer $row_ys $grid_y] [list $x $y]
}
set cluster_list {}
foreach r [lsort -integer [dict keys $clusters]] {
    set c 0
    foreach point [dict get $clusters $r] {
        lappend cluster_list [list [format c%02d_r%d $c $r] {*}$point]
        incr c
    }
}
if {[info exists ::env(SPARE_CLUSTERS)] && $::env(SPARE_CLUSTERS) ne ""} {
    set cluster_list [lrange $cluster_list 0 [expr {$::env(SPARE_CLUSTERS) - 1}]]
}
puts "eco2: [llength $cluster_list] clusters"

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
    global leaves tie_loads dbu hold_room setup_room hold_per_um setup_per_um
    set best {}
    set best_distance 1e18
    set fallback {}
    set fallback_distance 1e18
    set fallback_margin 0
    foreach name [lsort [dict keys $leaves]] {
        lassign [dict get $leaves $name] net root sinks spares hold setup
        if {$sinks >= $tie_loads || $spares >= 2} {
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
proc new_cell {master name x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco2: cannot create $name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "eco2: cannot create net $name"
    }
    return $net
}

proc input_pins {inst} {
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ne "CLOCK"} {
            lappend pins [$mterm getName]
        }
    }
    lsort $pins
}

proc output_pin {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "eco2: [$inst getName] has no output"
}

set spare_cells 0
set tie_cells   0
set flop_clocks {}
set map {}
foreach cluster $cluster_list {
    lassign $cluster tag x y
    set stem spare_$tag
    set gates {}
    set flops {}
    foreach {kind master count} $mix {
        for {set index 1} {$index <= $count} {incr index} {
            set inst [new_cell $master ${stem}_${kind}_$index $x $y]
            set out [output_pin $inst]
            [$inst findITerm $out] connect [new_net ${stem}_${kind}_${index}_$out]
            if {$master eq $flop_master} {
                lappend flops $inst
            } else {
                lappend gates $inst
            }
            incr spare_cells
        }
    }
    # Tie-low 1 holds the flip-flops; the gates' inputs share the next
    # tie-lows, eight loads each; one tie-low and one tie-high stay free
    set loads {}
    foreach flop $flops {
        foreach pin $flop_tied {
            lappend loads [list $flop $pin]
        }
    }
    set gate_loads {}
    foreach gate $gates {
        foreach pin [input_pins $gate] {
            lappend gate_loads [list $gate $pin]
        }
    }
    set groups {}
    for {set first 0} {$first < [llength $loads]} {incr first $tie_loads} {
        lappend groups [lrange $loads $first [expr {$first + $tie_loads - 1}]]
    }
    for {set first 0} {$first < [llength $gate_loads]} {incr first $tie_loads} {
        lappend groups [lrange $gate_loads $first [expr {$first + $tie_loads - 1}]]
    }
    set index 1
    foreach group $groups {
        set tie [new_cell sg13g2_tielo ${stem}_tielo_$index $x $y]
        set net [new_net ${stem}_tielo_${index}_L_LO]
        [$tie findITerm L_LO] connect $net
        foreach load $group {
            lassign $load inst pin
            [$inst findITerm $pin] connect $net
        }
        incr tie_cells
        incr index
    }
    set tie [new_cell sg13g2_tielo ${stem}_tielo_$index $x $y]
    [$tie findITerm L_LO] connect [new_net ${stem}_tielo_${index}_L_LO]
    set tie [new_cell sg13g2_tiehi ${stem}_tiehi_1 $x $y]
    [$tie findITerm L_HI] connect [new_net ${stem}_tiehi_1_L_HI]
    incr tie_cells 2

    # Clock pins on the nearest leaf with room, counting earlier spares
    foreach flop $flops {
        lassign [nearest_leaf $x $y] name distance
        lassign [dict get $leaves $name] net root sinks spares hold setup
        [$flop findITerm CLK] connect $net
        dict set leaves $name [list $net $root [expr {$sinks + 1}] [expr {$spares + 1}] $hold $setup]
        lappend flop_clocks [list [$flop getName] $name $root [expr {$sinks + 1}] [um $distance]]
    }
}
puts "eco2: $spare_cells spare cells and $tie_cells tie cells"

# ---------------------------------------------------------------- place and route
# Start cells are locked for legalization; only the new cells take sites.
# Blockages around the port buffers keep the spares out from among them
# while they are legalized.
set port_blockages {}
foreach box $port_cells {
    lassign $box x0 y0 x1 y1
    set keep [expr {round($port_keepout_um * $dbu)}]
    lappend port_blockages [odb::dbBlockage_create $block [expr {$x0 - $keep}] [expr {$y0 - $keep}] \
                                [expr {$x1 + $keep}] [expr {$y1 + $keep}]]
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach blockage $port_blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set crowded {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach port_box $port_cells {
        lassign $port_box x0 y0 x1 y1
        set dx [expr {max($x0 - [$box xMax], [$box xMin] - $x1, 0)}]
        set dy [expr {max($y0 - [$box yMax], [$box yMin] - $y1, 0)}]
        if {max($dx, $dy) < $port_keepout_um * $dbu} {
            lappend crowded [$inst getName]
            break
        }
    }
}
if {[llength $crowded] > 0} {
    error "eco2: [llength $crowded] spare cells among the port buffers, first [lrange $crowded 0 4]"
}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]
        && [dict get $places $name] ne [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
if {[llength $moved] > 0} {
    error "eco2: [llength $moved] start cells moved or changed, first [lrange $moved 0 4]"
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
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
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]
        && [dict get $places $name] ne [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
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
