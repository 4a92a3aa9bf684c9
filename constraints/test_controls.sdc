# ============================================================================
# test_controls.sdc  Netlist pins of the scan and MBIST mode registers
# ============================================================================

# Scan mode and MBIST mode are TAP register outputs. MBIST mode also enters
# each core clock domain through a synchronizer (bit 1 of its pair). Each
# register is found by its RTL name followed by the synthesis tool's '$'
# and any cell-name suffix, so that the pattern does not rest on the kind of
# register that synthesis chose. The bit's brackets are matched by '*', as a
# layout database may keep them escaped. Each pattern must match exactly its
# registers' outputs, or the constraints stop here.
set scan_mode_pins      [get_pins {u_tap.scan_mode$*/Q}]
set mbist_mode_tap_pins [get_pins {u_tap.mbist_mode$*/Q}]
set mbist_mode_pins     [get_pins {u_sync_mbist_clk.stage2*1*$*/Q u_sync_mbist_pclk.stage2*1*$*/Q}]
foreach {pins count} [list $scan_mode_pins 1 $mbist_mode_tap_pins 1 $mbist_mode_pins 2] {
    if {[llength $pins] != $count} {
        error "test_controls.sdc: a mode register pattern matches [llength $pins] pins, not $count"
    }
}
