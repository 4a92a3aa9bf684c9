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
# on TopMetal2, which belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 45.6 -offset 10.0 -spacing 18.8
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
# stops. Each strap sits between two rails.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.2 -pitch 30.24 -offset 8.35 -spacing 12.92
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}
define_pdn_grid -existing -name existing
add_pdn_connect -grid existing -layers {Metal5 TopMetal1}

pdngen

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
