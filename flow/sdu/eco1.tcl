# ============================================================================
# eco1.tcl  ECO 1: scan-mode read bypass on the routed release
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib modes.tcl]
source [file join [file dirname [info script]] .. lib figures.tcl]
source [file join [file dirname [info script]] .. lib routing.tcl]
source [file join [file dirname [info script]] .. lib eco.tcl]

if {![info exists ::env(ECO_START)] || ![file exists $::env(ECO_START)]} {
    error "eco1: ECO_START names no routed database"
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
load_modes $signoff_modes
apply_design_settings
set_routing_capacity

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- netlist queries
proc master_of {inst} {
    [$inst getMaster] getName
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The cell behind a net, looking through plain buffers and inverters; also
# whether the net is inverted from that cell's output
proc net_origin {net} {
    set inverted 0
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list NULL $inverted]
        }
        set inst [$driver getInst]
        set master [master_of $inst]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return [list $inst $inverted]
        }
        set net [pin_net $inst A]
    }
}

# Scan mode reaches every memory enable through an AND gate with its
# inverse; the gate's other input is the port's own enable
proc split_enable_gate {inst pin} {
    lassign [net_origin [pin_net $inst $pin]] gate inverted
    if {$gate eq "NULL" || $inverted || ![string match sg13g2_and2_* [master_of $gate]]} {
        error "eco1: [$inst getName]/$pin is not driven by an AND gate"
    }
    set enable    {}
    set not_scan  {}
    foreach input {A B} {
        set net [pin_net $gate $input]
        lassign [net_origin $net] origin inverted
        if {$origin ne "NULL" && $inverted && [string match {u_tap.scan_mode*} [$origin getName]]} {
            lappend not_scan $net
        } else {
            lappend enable $net
        }
    }
    if {[llength $not_scan] != 1 || [llength $enable] != 1} {
        error "eco1: cannot tell scan mode from the enable at [$gate getName]"
    }
    list [lindex $enable 0] [lindex $not_scan 0]
}

proc pin_location {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    set count [llength $points]
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc net_load_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [lrange [[$iterm getInst] getLocation] 0 1]
        }
    }
    return $points
}

proc new_cell {master name point} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco1: cannot create $name"
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "eco1: cannot create net $name"
    }
    return $net
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# ---------------------------------------------------------------- start state
# Every start cell keeps its master and place: repair may only add cells.
# Fill is taken out for the new cells and placed again by the finish stage.
remove_fillers
set places      [placement_snapshot]
set connections [connection_snapshot]
global_route -start_incremental

# ---------------------------------------------------------------- bypass cells
# Bit i of a port's bypass is its write data bit i folded with F[i mod 13],
# F = {ADDR[0..8], MEN, WEN, REN, BIST_EN}; port B of the log macros returns
# F alone. The select is the inverse of scan mode at the macro's enable gate,
# so the multiplexer passes the macro's read data while it is high.
set ports {
    RM_IHPSG13_1P_512x64_c2_bm_bist {{A 64 1}}
    RM_IHPSG13_2P_512x32_c2_bm_bist {{A 32 1} {B 32 0}}
}
set group_size 8
set macro_count 0
set added {mux 0 xor 0 select 0}
set report {}

set macros_by_name {}
foreach inst [$block getInsts] {
    if {[dict exists $ports [master_of $inst]]} {
        dict set macros_by_name [$inst getName] $inst
    }
}
foreach name [lsort [dict keys $macros_by_name]] {
    set macro  [dict get $macros_by_name $name]
    set master [master_of $macro]
    set tag m[format %02d $macro_count]
    incr macro_count

    set muxes {}
    foreach port [dict get $ports $master] {
        lassign $port side width folds_data
        lassign [split_enable_gate $macro ${side}_MEN] enable_net not_scan_net
        set fold {}
        for {set bit 0} {$bit < 9} {incr bit} {
            lappend fold [pin_net $macro ${side}_ADDR\[$bit\]]
        }
        lappend fold $enable_net [pin_net $macro ${side}_WEN] [pin_net $macro ${side}_REN] [pin_net $macro ${side}_BIST_EN]

        for {set bit 0} {$bit < $width} {incr bit} {
            set pin      ${side}_DOUT\[$bit\]
            set data_net [pin_net $macro $pin]
            set point    [centroid [list [pin_location $macro $pin] {*}[net_load_points $data_net]]]
            set stem     eco1_${tag}_[string tolower $side]$bit

            set macro_net [new_net ${stem}_macro]
            [$macro findITerm $pin] disconnect
            [$macro findITerm $pin] connect $macro_net

            set mux [new_cell sg13g2_mux2_1 ${stem}_mux $point]
            connect $mux A1 $macro_net
            connect $mux X  $data_net
            dict incr added mux

            set fold_net [lindex $fold [expr {$bit % 13}]]
            if {$folds_data} {
                set bypass_net [new_net ${stem}_bypass]
                set xor [new_cell sg13g2_xor2_1 ${stem}_xor $point]
                connect $xor A [pin_net $macro ${side}_DIN\[$bit\]]
                connect $xor B $fold_net
                connect $xor X $bypass_net
                connect $mux A0 $bypass_net
                dict incr added xor
            } else {
                connect $mux A0 $fold_net
            }
            lappend muxes $mux
        }
    }

    # Select tree: a buffer at the macro and one for each group of eight
    set groups {}
    for {set first 0} {$first < [llength $muxes]} {incr first $group_size} {
        lappend groups [lrange $muxes $first [expr {$first + $group_size - 1}]]
    }
    set group_points [lmap group $groups {centroid [lmap mux $group {lrange [$mux getLocation] 0 1}]}]
    set root_net [new_net eco1_${tag}_select]
    set root [new_cell sg13g2_buf_2 eco1_${tag}_select_root [centroid $group_points]]
    connect $root A $not_scan_net
    connect $root X $root_net
    dict incr added select
    set index 0
    foreach group $groups point $group_points {
        set group_net [new_net eco1_${tag}_select$index]
        set buffer [new_cell sg13g2_buf_2 eco1_${tag}_select_buffer$index $point]
        connect $buffer A $root_net
        connect $buffer X $group_net
        foreach mux $group {
            connect $mux S $group_net
        }
        dict incr added select
        incr index
    }
    lappend report [list $tag [$macro getName] [llength $muxes] {*}[$macro getLocation]]
}
if {$macro_count != 13} {
    error "eco1: found $macro_count macros, expected 13"
}
puts [format "eco1: %d multiplexers, %d exclusive-ORs, %d select buffers at %d macros" \
          [dict get $added mux] [dict get $added xor] [dict get $added select] $macro_count]

# ---------------------------------------------------------------- place and repair
# Start cells are locked for legalization and kept from repair; only the new
# cells and the buffers that repair adds take free sites
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
legalize_changed $places
estimate_parasitics -placement
repair_design

# Repair shifts a few start cells by a site to make room for its buffers:
# they go back, and legalization moves the new cells instead
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
        continue
    }
    lassign [dict get $places $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        $inst setOrient $orient
        $inst setLocation $x $y
        incr restored
    }
}
puts "eco1: $restored start cells put back after repair"
legalize_changed $places
set rewired [destroy_wires [changed_nets $places $connections]]
puts "eco1: $rewired routed nets changed pins"
lassign [routed_overflow $build_dir/5_1_congestion.rpt -end_incremental] overflow edges
puts "eco1: global route overflow $overflow tracks, $edges short gcell edges"
detailed_route -verbose 1

# Start cells stay do-not-touch in the later repair rounds, which may then
# only add buffers and size the new cells
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]
        && [dict get $places $name] ne [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
if {[llength $moved] > 0} {
    error "eco1: [llength $moved] start cells moved or changed, first [lrange $moved 0 4]"
}

set violations [routing_markers $build_dir/5_route_drc.rpt]
set antennas   [check_antennas -report_file $build_dir/5_route_antenna.rpt]
write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def

# ---------------------------------------------------------------- record
set channel [open $build_dir/5_eco1_cells.txt w]
puts $channel [format "%-4s %-48s %5s %10s %10s" tag macro bits x_um y_um]
foreach entry $report {
    lassign $entry tag name bits x y
    puts $channel [format "%-4s %-48s %5d %10.2f %10.2f" $tag $name $bits [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $channel
set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]]} {
        incr new_cells
    }
}
write_figures 5_route [dict create eco1_mux [dict get $added mux] eco1_xor [dict get $added xor] \
                           eco1_select [dict get $added select] eco1_new_cells $new_cells \
                           overflow $overflow short_edges $edges drc $violations antenna $antennas]
