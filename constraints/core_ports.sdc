# ============================================================================
# core_ports.sdc  Chain, load and status ports on clk
# ============================================================================

set core_clock [at_mean_arrival clk]

# ---------------------------------------------------------------- chains
set_input_delay {*}$core_clock -max 4.5 [get_ports {chain_resp[*] chain_shift}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {chain_resp[*] chain_shift}]

# ---------------------------------------------------------------- load port
set_input_delay  {*}$core_clock -max 3.7 [get_ports {load_valid load_data[*]}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {load_valid load_data[*]}]
set_output_delay {*}$core_clock -max 3.3 [get_ports load_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports load_ready]

# ---------------------------------------------------------------- status
set_output_delay {*}$core_clock -max 3.3 [get_ports status_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports status_*]
