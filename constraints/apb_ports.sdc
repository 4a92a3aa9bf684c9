# ============================================================================
# apb_ports.sdc  APB ports on pclk
# ============================================================================

set apb_clock [at_mean_arrival pclk]

set_input_delay  {*}$apb_clock -max 8.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb_clock -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_clock -max 8.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
