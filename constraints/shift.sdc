# ============================================================================
# shift.sdc  Scan shift and capture mode
# ============================================================================

set sdu_mode shift
set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here test_controls.sdc]

# ---------------------------------------------------------------- case analysis
# Scan mode is on, set through the TAP before the tester stops the clocks
set_case_analysis 1 $scan_mode_pins
# Scan enable stays free, so that both the shift paths and the capture
# paths are timed at the shift clock. Capture may pulse clk and pclk
# together from one tester edge.

# ---------------------------------------------------------------- ports and crossings
source /opt/signoff/sdc.tcl
source [file join $here core_ports.sdc]
source [file join $here apb_ports.sdc]
source [file join $here tap_ports.sdc]
source [file join $here scan_ports.sdc]
source [file join $here resets.sdc]
source [file join $here crossings.sdc]
