# ============================================================================
# shift.sdc  Scan shift mode
# ============================================================================

set sdu_mode shift
set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here test_controls.sdc]

# ---------------------------------------------------------------- case analysis
# Scan mode is on, set through the TAP before the tester stops the clocks
set_case_analysis 1 $scan_mode_pins
# Scan enable is high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- ports and crossings
source /opt/signoff/sdc.tcl
source [file join $here core_ports.sdc]
source [file join $here apb_ports.sdc]
source [file join $here tap_ports.sdc]
source [file join $here scan_ports.sdc]
source [file join $here resets.sdc]
source [file join $here crossings.sdc]
