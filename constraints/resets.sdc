# ============================================================================
# resets.sdc  Bounds on the asynchronous reset inputs
# ============================================================================

# Each reset is asserted asynchronously and released through synchronizers
# in its own domain, so its pin is bounded rather than timed to a clock.

# Core reset pin to its synchronizers, within half a clk period
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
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
