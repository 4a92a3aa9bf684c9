# ============================================================================
# test_controls.sdc  Netlist pins of the scan and MBIST mode registers
# ============================================================================

# Scan mode and MBIST mode are TAP register outputs. MBIST mode also enters
# each core clock domain through a synchronizer (bit 1 of its pair). The
# names carry the synthesis tool's cell-name suffixes, which synthesis then
# gives these registers, in every grade; each pattern must match exactly its
# registers' outputs, or the constraints stop here.
set scan_mode_pins      [get_pins {u_tap.scan_mode$_DFFE_PN0P_/Q}]
set mbist_mode_tap_pins [get_pins {u_tap.mbist_mode$_DFFE_NN0P_/Q}]
set mbist_mode_pins     [get_pins {u_sync_mbist_clk.stage2\[1\]$_DFF_PP0_/Q u_sync_mbist_pclk.stage2\[1\]$_DFF_PP0_/Q}]
foreach {pins count} [list $scan_mode_pins 1 $mbist_mode_tap_pins 1 $mbist_mode_pins 2] {
    if {[llength $pins] != $count} {
        error "test_controls.sdc: a mode register pattern matches [llength $pins] pins, not $count"
    }
}
