# ============================================================================
# crossings.sdc  Bounds between asynchronous clocks
# ============================================================================

# Every crossing is synchronized at its receiving end. Its data path is
# bounded by the faster of the two periods, and it has no hold check.

# ---------------------------------------------------------------- tck
# MBIST controls from the TAP into clk, mode and start through synchronizers
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Synchronized crossing, no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# MBIST status from clk into the TAP's status synchronizers
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Synchronized crossing, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# MBIST mode from the TAP into the pclk synchronizers
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks pclk]
# Synchronized crossing, no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks pclk]
# MBIST status from pclk into the TAP's status synchronizers
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks tck]
# Synchronized crossing, no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks tck]

# ---------------------------------------------------------------- clk and pclk
# In scan test both clocks come from one tester edge, for shift and for
# capture, and are timed as one synchronous pair at the shift clock. Only
# the other modes bound them as a crossing.
if {$sdu_mode ne "shift"} {
    # Log write pointer and register bridge requests into pclk
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
    # Synchronized crossing, no hold relation
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    # Log read pointer and register bridge into clk
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
    # Synchronized crossing, no hold relation
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# ---------------------------------------------------------------- scan mode
# A speed grade may bound the scan-mode spine, from the TAP's scan mode
# register to the clk domain's reset and bypass pins, by the time that the
# scan test sequence leaves between the write of scan mode and the first
# clk edge that uses it (grade_scan_mode_bound; interface specification,
# section 10.2). Release 1.x keeps it under the tck to clk bound above.
if {[info exists grade_scan_mode_bound] && $sdu_mode eq "tap"} {
    source [file join [file dirname [info script]] test_controls.sdc]
    set_max_delay $grade_scan_mode_bound -ignore_clock_latency -from [get_cells -of_objects $scan_mode_pins] \
        -to [get_clocks clk]
}
