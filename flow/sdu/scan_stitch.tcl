# ============================================================================
# scan_stitch.tcl  Placement-ordered scan chains with lockup latches
# ============================================================================

# The flow sources this between global and detailed placement. Run on its
# own, it reads $build_dir/3_place.odb and writes 3_place_scan.odb and .def
# with a legal placement.
set scan_alone [expr {[catch {ord::get_db_block} scan_block] || $scan_block eq "NULL"}]
if {$scan_alone} {
    source [file join [file dirname [info script]] setup.tcl]
    if {[info exists ::env(THREADS)]} {
        set_thread_count $::env(THREADS)
    }
    read_db $build_dir/3_place.odb
    read_sdc [mode_sdc func]
    apply_design_settings
    set scan_block [ord::get_db_block]
}

set scan_chain_count  16
set scan_max_spread   4
set scan_lockup       sg13g2_dllrq_1
set scan_tie          sg13g2_tiehi
set scan_bin          30.0
set scan_chains_file  $build_dir/$design.scan_chains
set scan_rtl_dir      [file join [file dirname [info script]] .. .. rtl]

set scan_start [clock seconds]
set dbu        [$scan_block getDbUnitsPerMicron]
set db         [ord::get_db]

# Legalization after global placement moves cells by up to a few hundred
# microns, which could carry a flop across a column edge after its lockup
# latches are chosen. The chains are therefore ordered on legal places.
detailed_placement

# ---------------------------------------------------------------- procedures
proc scan_error {message} {
    puts "scan stitch: ERROR $message"
    error "scan stitch: $message"
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Port at the root of a clock net, through clock gates, buffers and
# inverters, with a leading ~ where the clock is inverted. Gated clocks count
# as their master.
proc scan_clock_root {net} {
    global scan_clock_roots
    set name [$net getName]
    if {[info exists scan_clock_roots($name)]} {
        return $scan_clock_roots($name)
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [set scan_clock_roots($name) [$bterm getName]]
        }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
        scan_error "clock net $name has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
        *lgcp*  { set input CLK }
        *_buf_* { set input A }
        *_inv_* { set input A }
        default { scan_error "clock net $name is driven by $master, which is no clock gate, buffer or inverter" }
    }
    set root [scan_clock_root [[$inst findITerm $input] getNet]]
    if {[string match *_inv_* $master]} {
        set root [expr {[string index $root 0] eq "~" ? [string range $root 1 end] : "~$root"}]
    }
    return [set scan_clock_roots($name) $root]
}

proc scan_centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc scan_column {x} {
    global scan_column_edges
    set column 0
    foreach edge $scan_column_edges {
        if {$x >= $edge} {
            incr column
        }
    }
    return $column
}

proc scan_column_middle {column} {
    global scan_column_spans
    expr {([lindex $scan_column_spans $column 0] + [lindex $scan_column_spans $column 1]) / 2.0}
}

# Units in x bins of scan_bin um, east or west, up and down alternately
proc scan_serpentine {units direction} {
    global scan_bin
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set bin [expr {int(floor($x / $scan_bin))}]
        set along [expr {$direction eq "east" ? $bin : -$bin}]
        set across [expr {($bin % 2) ? -$y : $y}]
        lappend keyed [list $along $across $unit]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lmap item $keyed {lindex $item 2}
}

# Removes buffers and tie cells left without loads, back from a net
proc scan_remove_unloaded {net} {
    while {$net ne "NULL" && [scan_load_count $net] == 0} {
        set driver [scan_driver $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match *_buf_* $master] && ![string match *_inv_* $master] && ![string match *_tie* $master]} {
            return
        }
        set input "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

proc scan_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# ---------------------------------------------------------------- columns
# The five columns of the floorplan (slices 0 and 1, centre, slices 2 and 3)
# from the macros' x extents. Each edge lies halfway across a column gap.
set spans {}
foreach inst [$scan_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
set columns {}
foreach span [lsort -real -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $columns] > 0 && $x0 <= [lindex $columns end 1]} {
        lset columns end 1 [expr {max([lindex $columns end 1], $x1)}]
    } else {
        lappend columns [list $x0 $x1]
    }
}
set scan_column_names {slice0 slice1 centre slice2 slice3}
if {[llength $columns] != [llength $scan_column_names]} {
    scan_error "found [llength $columns] macro columns, expected [llength $scan_column_names]"
}
set scan_column_edges {}
for {set column 1} {$column < [llength $columns]} {incr column} {
    lappend scan_column_edges [expr {([lindex $columns $column-1 1] + [lindex $columns $column 0]) / 2.0}]
}
set die [$scan_block getDieArea]
set scan_column_spans {}
foreach low [concat [list [expr {[$die xMin] / double($dbu)}]] $scan_column_edges] \
        high [concat $scan_column_edges [list [expr {[$die xMax] / double($dbu)}]]] {
    lappend scan_column_spans [list $low $high]
}
puts "scan stitch: column edges at [join [lmap edge $scan_column_edges {format %.1f $edge}] {, }] um"

# ---------------------------------------------------------------- flip-flops
# Every register off tck must be a scan flop by now
array unset scan_clock_roots
array unset scan_flop_clock
set scan_flops {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst   [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {[$master findMTerm SCD] eq "NULL"} {
        if {[string trimleft $root ~] ne "tck"} {
            scan_error "[$inst getName] ([$master getName]) on $root is not a scan flop"
        }
        continue
    }
    if {$root ni {clk pclk}} {
        scan_error "scan flop [$inst getName] is clocked from $root"
    }
    lappend scan_flops $inst
    set scan_flop_clock([$inst getName]) $root
}
set flop_count [llength $scan_flops]
puts "scan stitch: $flop_count scan flops"

# ---------------------------------------------------------------- synchronizers
# First stages of every sdu_sync and sdu_reset_sync instance in the RTL that
# was synthesized (RTL_FILES, which a level's patches change), or else in
# release 1.0's. Each is stitched just ahead of its own second stage, so
# that its output feeds that flop alone and no chain can end on it.
if {[info exists ::env(RTL_FILES)] && [string trim $::env(RTL_FILES)] ne ""} {
    set scan_rtl_files $::env(RTL_FILES)
} else {
    set scan_rtl_files [glob -directory $scan_rtl_dir *.sv]
}
set sync_instances {}
foreach file $scan_rtl_files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {\mmodule\s+\w+} $text module text
    foreach {match instance} [regexp -all -inline {\m(?:sdu_sync|sdu_reset_sync)\M\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
        lappend sync_instances $instance
    }
}
if {[llength $sync_instances] == 0} {
    scan_error "no sdu_sync or sdu_reset_sync instance found in the RTL"
}

set by_register {}
foreach inst $scan_flops {
    set plain [string map {\\ ""} [$inst getName]]
    dict set by_register [lindex [split $plain \$] 0] $inst
}
set first_stage {}
set second_stage {}
dict for {register inst} $by_register {
    if {![regexp {(?:^|\.)(\w+)\.stage1(\[\d+\])?$} $register -> instance bit] || $instance ni $sync_instances} {
        continue
    }
    set partner [regsub {\.stage1(\[\d+\])?$} $register ".stage2$bit"]
    if {![dict exists $by_register $partner]} {
        scan_error "first stage $register has no second stage $partner"
    }
    set partner [dict get $by_register $partner]
    dict set first_stage [$inst getName] $partner
    dict set second_stage [$partner getName] $inst
}
puts "scan stitch: [dict size $first_stage] synchronizer first stages kept ahead of their second stage"

# A first stage across a column edge from its second stage would need a
# lockup latch on its output, so it is moved beside the second stage, on
# the side that faces the middle of the column.
set moved 0
dict for {first second} $first_stage {
    set inst [$scan_block findInst $first]
    set second_x [lindex [scan_centre $second] 0]
    set column [scan_column $second_x]
    if {[scan_column [lindex [scan_centre $inst] 0]] == $column} {
        continue
    }
    lassign [$second getLocation] x y
    if {$second_x < [scan_column_middle $column]} {
        set x [expr {$x + [[$second getMaster] getWidth]}]
    } else {
        set x [expr {$x - [[$inst getMaster] getWidth]}]
    }
    $inst setOrient [$second getOrient]
    $inst setLocation $x $y
    incr moved
}
puts "scan stitch: $moved first stages moved beside their second stage"

# ---------------------------------------------------------------- units
# A unit is a flop, or a first stage with its second stage, placed where
# the second stage is
set units {}
foreach inst $scan_flops {
    set name [$inst getName]
    if {[dict exists $first_stage $name]} {
        continue
    }
    lassign [scan_centre $inst] x y
    set members [list $inst]
    if {[dict exists $second_stage $name]} {
        set members [list [dict get $second_stage $name] $inst]
    }
    lappend units [list $x $y $scan_flop_clock($name) $members]
}

# ---------------------------------------------------------------- bands
# Equal shares of flops in bands from south to north, chain 0 southmost.
# Each chain runs east through the south half of its band in every column
# and returns west through the north half, so that it starts and ends in
# the westmost column that it reaches.
set units [lsort -real -index 1 $units]
set share [expr {$flop_count / double($scan_chain_count)}]
set done 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_band($chain) {}
}
foreach unit $units {
    set weight [llength [lindex $unit 3]]
    set chain [expr {min($scan_chain_count - 1, int(($done + $weight / 2.0) / $share))}]
    lappend scan_band($chain) $unit
    incr done $weight
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set by_column {}
    foreach unit $scan_band($chain) {
        dict lappend by_column [scan_column [lindex $unit 0]] $unit
    }
    set order {}
    set last_clock ""
    foreach direction {east west} {
        set column_order {0 1 2 3 4}
        if {$direction eq "west"} {
            set column_order [lreverse $column_order]
        }
        foreach column $column_order {
            if {![dict exists $by_column $column]} {
                continue
            }
            set here [dict get $by_column $column]
            set half [expr {[llength $here] / 2}]
            set leg [expr {$direction eq "east" ? [lrange $here 0 $half-1] : [lrange $here $half end]}]
            set groups {}
            foreach unit $leg {
                dict lappend groups [lindex $unit 2] $unit
            }
            # One clock change at most in each column, none where the
            # previous column ended on the same clock
            set clocks [lsort [dict keys $groups]]
            if {$last_clock in $clocks} {
                set clocks [concat [list $last_clock] [lsearch -all -inline -not -exact $clocks $last_clock]]
            }
            foreach clock $clocks {
                foreach unit [scan_serpentine [dict get $groups $clock] $direction] {
                    lappend order {*}[lindex $unit 3]
                }
                set last_clock $clock
            }
        }
    }
    set scan_order($chain) $order
}

# ---------------------------------------------------------------- chain ends
# A grade whose SRAMs lead their read registers delays those registers'
# clocks, so none of them may take a scan input or drive a scan output,
# whose budgets count from the mean clock arrival: a read register at either
# end of a chain changes place with the nearest flop inward on the same
# clock that is neither a read register nor a synchronizer stage
proc scan_end_swap {order end reads first_stage second_stage clocks} {
    set count [llength $order]
    set at    [expr {$end eq "last" ? $count - 1 : 0}]
    set name  [[lindex $order $at] getName]
    if {![dict exists $reads [string map {\\ {}} $name]]} {
        return $order
    }
    set step [expr {$end eq "last" ? -1 : 1}]
    for {set other [expr {$at + $step}]} {$other >= 0 && $other < $count} {incr other $step} {
        set candidate [[lindex $order $other] getName]
        if {![dict exists $reads [string map {\\ {}} $candidate]] && ![dict exists $first_stage $candidate]
            && ![dict exists $second_stage $candidate] && [dict get $clocks $candidate] eq [dict get $clocks $name]} {
            set flop  [lindex $order $other]
            set order [lreplace $order $other $other]
            return [expr {$end eq "last" ? [concat $order [list $flop]] : [concat [list $flop] $order]}]
        }
    }
    scan_error "a chain ends on read register $name, and no flop can take its place"
}

if {[grade_setting macro_lead 0] > 0} {
    source [file join [file dirname [info script]] .. lib macro_lead.tcl]
    set scan_reads {}
    dict for {macro registers} [macro_read_registers] {
        foreach register $registers {
            dict set scan_reads [string map {\\ {}} $register] 1
        }
    }
    set scan_clocks [array get scan_flop_clock]
    set moved_ends 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        foreach end {first last} {
            set before $scan_order($chain)
            set scan_order($chain) [scan_end_swap $before $end $scan_reads $first_stage $second_stage $scan_clocks]
            if {$scan_order($chain) ne $before} {
                incr moved_ends
            }
        }
    }
    puts "scan stitch: $moved_ends chain ends were read registers and are other flops now"
}

# The scan outputs are timed against clk, so a chain that ends on a flop of
# another clock would start a crossing at its output port. Such an end
# changes place with the nearest flop inward on clk that is neither a read
# register nor a synchronizer stage.
set clock_ends 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order $scan_order($chain)
    set last  [lindex $order end]
    if {$scan_flop_clock([$last getName]) eq "clk"} {
        continue
    }
    set taken ""
    for {set other [expr {[llength $order] - 2}]} {$other >= 0} {incr other -1} {
        set name [[lindex $order $other] getName]
        if {$scan_flop_clock($name) eq "clk" && ![dict exists $first_stage $name] && ![dict exists $second_stage $name]
            && !([info exists scan_reads] && [dict exists $scan_reads [string map {\\ {}} $name]])} {
            set taken $other
            break
        }
    }
    if {$taken eq ""} {
        scan_error "chain $chain ends on [$last getName] of clock $scan_flop_clock([$last getName]), and no clk flop can take its place"
    }
    set flop [lindex $order $taken]
    set scan_order($chain) [concat [lreplace $order $taken $taken] [list $flop]]
    incr clock_ends
}
puts "scan stitch: $clock_ends chain ends were flops of another clock and are clk flops now"

# ---------------------------------------------------------------- balance
set lengths {}
set stitched 0
set scan_chain_of {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend lengths [llength $scan_order($chain)]
    incr stitched [llength $scan_order($chain)]
    foreach inst $scan_order($chain) {
        dict incr scan_chain_of [$inst getName]
    }
}
if {$stitched != $flop_count || [dict size $scan_chain_of] != $flop_count} {
    scan_error "[expr {$flop_count - [dict size $scan_chain_of]}] scan flops are left unstitched"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > $scan_max_spread} {
    scan_error "chains are unbalanced: lengths $lengths differ by $spread, more than $scan_max_spread"
}

# ---------------------------------------------------------------- stitch
set lockup_master [$db findMaster $scan_lockup]
set tie_master    [$db findMaster $scan_tie]
set lockup_count  0
set description   {}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in_port  [$scan_block findBTerm "scan_in\[$chain\]"]
    set out_port [$scan_block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        scan_error "ports scan_in\[$chain\] and scan_out\[$chain\] are missing"
    }

    # Chain input, behind the port buffer where there is one
    set previous [$in_port getNet]
    set loads {}
    foreach iterm [$previous getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match *_buf_* [[[lindex $loads 0] getMaster] getName]]} {
        set previous [[[lindex $loads 0] findITerm X] getNet]
    } elseif {[llength $loads] > 0} {
        scan_error "scan_in\[$chain\] already has loads"
    } else {
        # Placement drops the port buffer of an input that reads nothing, so
        # the chain input gets one of its own beside its pin
        set pin_box [[lindex [$in_port getBPins] 0] getBBox]
        set buffer [odb::dbInst_create $scan_block [$db findMaster sg13g2_buf_4] scan_in_buffer_$chain]
        $buffer setLocation [expr {[$pin_box xMax] + round(5 * $dbu)}] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $scan_block scan_in_net_$chain]
        [$buffer findITerm X] connect $previous
    }

    set entries {}
    set previous_flop ""
    set chain_lockups 0
    foreach inst $scan_order($chain) {
        set name   [$inst getName]
        set clock  $scan_flop_clock($name)
        lassign [scan_centre $inst] x y
        set column [scan_column $x]

        # Lockup latch beside the launching flop, open while the launching
        # clock is low, so it holds across the launching edge. It sits in the
        # launching column so that the tree builder clocks it from that
        # column's branch; beside the receiving flop it would join the
        # receiving branch and give no margin.
        if {$previous_flop ne ""} {
            set launch_clock $scan_flop_clock([$previous_flop getName])
            set launch_column [scan_column [lindex [scan_centre $previous_flop] 0]]
            if {$launch_clock ne $clock || $launch_column != $column} {
                set lockup_name "scan_lockup_${chain}_$chain_lockups"
                set lockup [odb::dbInst_create $scan_block $lockup_master $lockup_name]
                set tie    [odb::dbInst_create $scan_block $tie_master "${lockup_name}_tie"]
                set high   [odb::dbNet_create $scan_block "${lockup_name}_reset_n"]
                set output [odb::dbNet_create $scan_block "${lockup_name}_q"]
                scan_connect $tie L_HI $high
                scan_connect $lockup RESET_B $high
                scan_connect $lockup D $previous
                scan_connect $lockup GATE_N [[$previous_flop findITerm CLK] getNet]
                scan_connect $lockup Q $output

                # On the side of the launching flop that faces the middle of its column
                lassign [$previous_flop getLocation] flop_x flop_y
                set lockup_width [$lockup_master getWidth]
                set tie_width    [$tie_master getWidth]
                set launch_x     [lindex [scan_centre $previous_flop] 0]
                if {$launch_x < [scan_column_middle $launch_column]} {
                    set lockup_x [expr {$flop_x + [[$previous_flop getMaster] getWidth]}]
                    set tie_x    [expr {$lockup_x + $lockup_width}]
                } else {
                    set lockup_x [expr {$flop_x - $lockup_width}]
                    set tie_x    [expr {$lockup_x - $tie_width}]
                }
                foreach {cell cell_x} [list $lockup $lockup_x $tie $tie_x] {
                    $cell setOrient [$previous_flop getOrient]
                    $cell setLocation $cell_x $flop_y
                    $cell setPlacementStatus PLACED
                }

                if {[dict exists $first_stage [$previous_flop getName]]} {
                    scan_error "lockup $lockup_name would follow synchronizer first stage [$previous_flop getName]"
                }
                lappend entries [list lockup $launch_clock [lindex $scan_column_names $launch_column] $lockup_name]
                set previous $output
                incr chain_lockups
            }
        }

        scan_connect $inst SCD $previous
        set previous [[$inst findITerm Q] getNet]
        lappend entries [list flop $clock [lindex $scan_column_names $column] $name]
        set previous_flop $inst
    }

    if {[dict exists $first_stage [$previous_flop getName]]} {
        scan_error "chain $chain ends on synchronizer first stage [$previous_flop getName]"
    }

    # Chain output into the port buffer, in place of the RTL's tie
    set out_net [$out_port getNet]
    set driver  [scan_driver $out_net]
    if {$driver ne "" && [string match *_buf_* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set tied [[$buffer findITerm A] getNet]
        scan_connect $buffer A $previous
    } else {
        set tied $out_net
        $out_port disconnect
        $out_port connect $previous
    }
    scan_remove_unloaded $tied

    incr lockup_count $chain_lockups
    lappend description [list $chain [llength $scan_order($chain)] $chain_lockups $entries]
}

# ---------------------------------------------------------------- check
# No scan flop may still shift from its own output
foreach inst $scan_flops {
    if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
        scan_error "[$inst getName] is left unstitched"
    }
}

# ---------------------------------------------------------------- chain description
set channel [open $scan_chains_file w]
puts $channel "# $design scan chains: chain, ports, length in flops, lockup latches"
puts $channel "# then one line for each cell in shift order: kind, clock, column, instance"
foreach chain_entry $description {
    lassign $chain_entry chain length lockups entries
    puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length lockups $lockups"
    foreach entry $entries {
        puts $channel [format "  %-6s %-4s %-6s %s" {*}$entry]
    }
    puts $channel "end"
}
close $channel

puts "scan stitch: chain lengths $lengths (spread $spread)"
puts "scan stitch: $lockup_count lockup latches"
puts "scan stitch: wrote $scan_chains_file"

# ---------------------------------------------------------------- scan enable and chain nets
# scan_en gets its spine and column trees, and the chain nets that cross
# columns get buffers from repair.
source [file join [file dirname [info script]] scan_enable.tcl]
global_connect
estimate_parasitics -placement
repair_design
puts "scan stitch: done in [expr {[clock seconds] - $scan_start}] s"

# ---------------------------------------------------------------- legalization
if {$scan_alone} {
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    puts "scan stitch: placement is legal"

    write_db      $build_dir/3_place_scan.odb
    write_def     $build_dir/3_place_scan.def
    write_verilog $build_dir/3_place_scan.v
}
