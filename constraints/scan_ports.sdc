# ============================================================================
# scan_ports.sdc  Scan ports on clk
# ============================================================================

# The tester drives and samples the scan ports with 40% of the clk period
# on each side, as for the APB and TAP ports: 16 ns in shift mode and 40% of
# the 120 MHz period (3.333 ns) in the other modes. Like the other port
# budgets this stays in ns in every speed grade.
if {$sdu_mode eq "shift"} {
    set scan_budget [expr {0.4 * $clk_period}]
} else {
    set scan_budget [expr {0.4 * 8.333}]
}
set scan_clock  [at_mean_arrival clk]

set_input_delay  {*}$scan_clock -max $scan_budget [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$scan_clock -min 0.0          [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0          [get_ports {scan_out[*]}]
