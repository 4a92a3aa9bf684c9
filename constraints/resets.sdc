# ============================================================================
# resets.sdc  Bounds on the asynchronous reset inputs
# ============================================================================

# Each reset is asserted asynchronously and released through synchronizers
# in its own domain, so its pin is bounded rather than timed to a clock.

# Core reset pin to its synchronizers, within half a clk period: 4.0 ns at
# 120 MHz, or the grade's figure (grade_rst_n_bound)
if {![info exists grade_rst_n_bound]} {
    set grade_rst_n_bound 4.0
}
set_max_delay $grade_rst_n_bound -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous reset pin, no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]

# APB reset pin to its synchronizers, within the APB port budget
set_max_delay 8.0 -ignore_clock_latency -from [get_ports preset_n]
# Asynchronous reset pin, no hold relation to any clock
set_false_path -hold -from [get_ports preset_n]

# TAP reset pin to its synchronizer and the TAP, within the TAP port budget
set_max_delay 20.0 -ignore_clock_latency -from [get_ports trst_n]
# Asynchronous reset pin, no hold relation to any clock
set_false_path -hold -from [get_ports trst_n]
