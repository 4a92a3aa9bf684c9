# ============================================================================
# scan_enable.tcl  Scan enable spine and column trees
# ============================================================================

# The stitch sources this once every scan flop is connected. scan_en enters
# at the west edge. A spine of buffers runs east along the channel between
# the two store rows, one buffer in each column (slices 0 and 1, centre,
# slices 2 and 3), and each spine buffer drives the tree of its own column.
# Column trees are built bottom up from groups of at most 8 nearby loads, the
# kit's fanout limit. The enable is timed in the shift mode at 25 MHz, so the
# structure is sized for slew and fanout rather than delay, and it is marked
# dont-touch: timing repair would otherwise trade its buffers for area.

set enable_fanout  8
set enable_spine   sg13g2_buf_16
set enable_levels  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set enable_block   [ord::get_db_block]
set enable_dbu     [$enable_block getDbUnitsPerMicron]
set enable_serial  0

proc enable_error {message} {
    error "scan enable: $message"
}

proc enable_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    enable_error "[$inst getName] has no output"
}

proc enable_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    enable_error "[$inst getName] has no input"
}

proc enable_location {iterm} {
    global enable_dbu
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $enable_dbu}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / $enable_dbu}]
}

# A placed buffer with a fresh output net
proc enable_buffer {master x y} {
    global enable_block enable_dbu enable_serial
    incr enable_serial
    set inst [odb::dbInst_create $enable_block [[ord::get_db] findMaster $master] scan_enable_buffer_$enable_serial]
    $inst setLocation [expr {round($x * $enable_dbu)}] [expr {round($y * $enable_dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $enable_block scan_enable_net_$enable_serial]
    [enable_output $inst] connect $net
    return $inst
}

proc enable_drive {inst iterms} {
    set net [[enable_output $inst] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Splits located items ({x y iterm}) into groups of at most the fanout,
# halving along the longer side of their box each time
proc enable_split {items groups} {
    if {$groups <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $items]
    set first_groups [expr {$groups / 2}]
    set first_count [expr {int(ceil([llength $items] * double($first_groups) / $groups))}]
    concat [enable_split [lrange $sorted 0 $first_count-1] $first_groups] \
           [enable_split [lrange $sorted $first_count end] [expr {$groups - $first_groups}]]
}

# Buffers levels over a column's loads until at most `limit` remain, and
# returns those as located items
proc enable_column_tree {items limit} {
    global enable_fanout enable_levels
    set level 0
    while {[llength $items] > $limit} {
        set master [lindex $enable_levels [expr {min($level, [llength $enable_levels] - 1)}]]
        set groups [expr {int(ceil([llength $items] / double($enable_fanout)))}]
        set next {}
        foreach group [enable_split $items $groups] {
            set x [tcl::mathfunc::mean {*}[lmap item $group {lindex $item 0}]]
            set y [tcl::mathfunc::mean {*}[lmap item $group {lindex $item 1}]]
            set inst [enable_buffer $master $x $y]
            enable_drive $inst [lmap item $group {lindex $item 2}]
            lappend next [list $x $y [enable_input $inst]]
        }
        set items $next
        incr level
    }
    return $items
}

proc tcl::mathfunc::mean {args} {
    expr {[tcl::mathop::+ {*}$args] / double([llength $args])}
}

# ---------------------------------------------------------------- loads
# Every pin behind the port through buffers and inverters is a load. The
# buffers and inverters go, and each load keeps its polarity.
set port  [$enable_block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    enable_error "no scan_en port net"
}
set enable_root_net [$port getNet]
set loads {}
set inverted_loads {}
set removed 0
set dead_nets {}
set nets [list [list $enable_root_net 0]]
while {[llength $nets]} {
    set next {}
    foreach entry $nets {
        lassign $entry net parity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set flip [string match sg13g2_inv_* $master]
                lappend next [list [[enable_output $inst] getNet] [expr {$parity ^ $flip}]]
                $iterm disconnect
                [enable_output $inst] disconnect
                odb::dbInst_destroy $inst
                incr removed
            } elseif {$parity} {
                lappend inverted_loads $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$net ne $enable_root_net} {
            lappend dead_nets $net
        }
    }
    set nets $next
}
foreach net $dead_nets {
    odb::dbNet_destroy $net
}
if {[llength $loads] < 1000} {
    enable_error "found [llength $loads] loads behind scan_en"
}

# ---------------------------------------------------------------- columns
# Column edges and middles come from the stitch (scan_column_spans)
set column_items [lrepeat [llength $scan_column_spans] {}]
foreach iterm $loads {
    lassign [enable_location $iterm] x y
    set column [scan_column $x]
    lset column_items $column [concat [lindex $column_items $column] [list [list $x $y $iterm]]]
}

# ---------------------------------------------------------------- spine
# Along the channel between the store rows: between the tops of the lower
# store macros and the bottoms of the upper ones
set lower_tops {}
set upper_bottoms {}
set store_ys {}
foreach inst [$enable_block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        lappend store_ys [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
}
set store_ys [lsort -integer -index 0 $store_ys]
set lower_top    [lindex $store_ys 0 1]
set upper_bottom [lindex $store_ys end 0]
set spine_y [expr {($lower_top + $upper_bottom) / 2.0 / $enable_dbu}]

set port_box [[lindex [$port getBPins] 0] getBBox]
set core [$enable_block getCoreArea]
set root_x [expr {[$core xMin] / double($enable_dbu) + 5.0}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $enable_dbu}]
# The tester may change scan_en right at the clock edge, so a delay cell
# ahead of the root holds the loads nearest the port at the fast corner.
set delay [enable_buffer sg13g2_dlygate4sd3_1 $root_x $root_y]
[enable_input $delay] connect $enable_root_net
set root [enable_buffer $enable_spine $root_x $root_y]
enable_drive $delay [list [enable_input $root]]

set driver $root
set spine_count 0
set column_tops {}
for {set column 0} {$column < [llength $scan_column_spans]} {incr column} {
    set spine [enable_buffer $enable_spine [scan_column_middle $column] $spine_y]
    incr spine_count
    enable_drive $driver [list [enable_input $spine]]

    # The spine buffer drives the next spine buffer and the column's tops
    set limit [expr {$column < [llength $scan_column_spans] - 1 ? $enable_fanout - 1 : $enable_fanout}]
    set tops [enable_column_tree [lindex $column_items $column] $limit]
    enable_drive $spine [lmap item $tops {lindex $item 2}]
    lappend column_tops [llength $tops]
    set driver $spine
}

# Loads of the inverted enable, if any, share one inverter at their middle
if {[llength $inverted_loads]} {
    set items [lmap iterm $inverted_loads {concat [enable_location $iterm] [list $iterm]}]
    set x [tcl::mathfunc::mean {*}[lmap item $items {lindex $item 0}]]
    set y [tcl::mathfunc::mean {*}[lmap item $items {lindex $item 1}]]
    set inverter [enable_buffer sg13g2_inv_4 $x $y]
    enable_drive $inverter [lmap item [enable_column_tree $items $enable_fanout] {lindex $item 2}]
    [enable_input $inverter] connect $enable_root_net
}

# ---------------------------------------------------------------- dont touch
foreach inst [$enable_block getInsts] {
    if {[string match scan_enable_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[enable_output $inst] getNet] setDoNotTouch 1
    }
}

puts "scan enable: [llength $loads] loads, [llength $inverted_loads] of the inverted enable, $removed buffers and inverters removed"
puts "scan enable: loads by column [join [lmap items $column_items {llength $items}] {, }]"
puts "scan enable: $enable_serial buffers, $spine_count on the spine, column tops [join $column_tops {, }]"
