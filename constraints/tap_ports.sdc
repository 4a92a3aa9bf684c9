# ============================================================================
# tap_ports.sdc  TAP ports on tck
# ============================================================================

set tap_clock [at_mean_arrival tck]

set_input_delay  {*}$tap_clock -max 20.0 [get_ports {tms tdi}]
set_input_delay  {*}$tap_clock -min 0.0  [get_ports {tms tdi}]
set_output_delay {*}$tap_clock -max 20.0 [get_ports tdo]
set_output_delay {*}$tap_clock -min 0.0  [get_ports tdo]
