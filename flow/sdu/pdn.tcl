# ============================================================================
# pdn.tcl  Power grid and supply taps
# ============================================================================

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- rails and top straps
# Metal1 rails tie straight to vertical TopMetal1 straps. Nothing is drawn
# on TopMetal2, which belongs to the chip. The straps are 2.4 um wide: every
# via stack from a rail is as wide as its strap, and under 4 um straps the
# stacks blocked nine Metal2 and Metal4 tracks, so the gcells below them ran
# out of vertical capacity where logic is dense. The drop stays far below
# its limit at this width.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.4 -pitch 45.6 -offset 10.8 -spacing 20.4
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------- macro grid
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) run upright on Metal4, so
# Metal5 straps cross each macro and tie it to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
    -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 3.78 -spacing 5.36
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------- Metal5 straps
# The horizontal Metal5 straps are laid in a second pass on the finished
# grid. With rails, Metal5 and TopMetal1 in one grid the grid builder takes
# every Metal1 rail between two Metal5 straps for an unconnected channel and
# stops. Each strap sits between two rails. A pair every 60.48 um carries
# the current along the strip from the five taps with the drop far below its
# limit.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.2 -pitch 60.48 -offset 8.35 -spacing 28.04
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}
define_pdn_grid -existing -name existing
add_pdn_connect -grid existing -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------- channels
# The channels between the macro rows carry the wide horizontal buses to the
# log and store macros, so the straps there are taken out with their vias
# and keep every Metal5 track for routing. The straps across the macro rows
# carry the current along the strip.
proc macro_rows {block} {
    set bands {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend bands [list [$box yMin] [$box yMax]]
        }
    }
    set rows {}
    foreach band [lsort -integer -index 0 $bands] {
        lassign $band y0 y1
        if {[llength $rows] > 0 && $y0 <= [lindex $rows end 1] + 20000} {
            lset rows end 1 [expr {max([lindex $rows end 1], $y1)}]
        } else {
            lappend rows [list $y0 $y1]
        }
    }
    return $rows
}

proc in_rows {rows y} {
    foreach row $rows {
        if {$y >= [lindex $row 0] && $y <= [lindex $row 1]} {
            return 1
        }
    }
    return 0
}

set block   [ord::get_db_block]
set metal5  [[ord::get_db_tech] findLayer Metal5]
set rows    [macro_rows $block]
set removed 0
set strap_width [expr {round(2.2 * [$block getDbUnitsPerMicron])}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set spans {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $metal5 && [$box getDY] == $strap_width} {
                set middle [expr {([$box yMin] + [$box yMax]) / 2}]
                if {![in_rows $rows $middle]} {
                    lappend spans [list [$box yMin] [$box yMax]]
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
        }
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[$via getBottomLayer] ne $metal5} {
                continue
            }
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach span $spans {
                if {$middle >= [lindex $span 0] && $middle <= [lindex $span 1]} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
}
puts "power grid: $removed Metal5 strap pieces taken out of the channels"

# ---------------------------------------------------------------- supply taps
# Each rail gets five block pins on TopMetal1, on the straps nearest to five
# points spread along the strip, where the chip's TopMetal2 straps land.
proc add_supply_taps {net_name count} {
    set block [ord::get_db_block]
    set net   [$block findNet $net_name]
    set top   [[ord::get_db_tech] findLayer TopMetal1]
    set core  [$block getCoreArea]
    set width [expr {[$core xMax] - [$core xMin]}]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $top && [$box getDY] > [$box getDX]} {
                lappend straps $box
            }
        }
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    for {set tap 0} {$tap < $count} {incr tap} {
        set target [expr {[$core xMin] + ($tap + 0.5) * $width / $count}]
        set best {}
        set best_distance {}
        foreach box $straps {
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target)}]
            if {$best eq {} || $distance < $best_distance} {
                set best $box
                set best_distance $distance
            }
        }
        if {$best eq {}} {
            error "supply taps: no TopMetal1 strap on $net_name"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $top [$best xMin] [$best yMin] [$best xMax] [$best yMax]
        $bpin setPlacementStatus FIRM
    }
}
add_supply_taps VDD 5
add_supply_taps VSS 5
