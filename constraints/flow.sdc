# ============================================================================
# flow.sdc  Functional timing for synthesis and layout
# ============================================================================

set sdu_mode func
set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here test_controls.sdc]

# ---------------------------------------------------------------- case analysis
# Scan enable stays free here, so that the layout buffers and times it.
# Scan mode is off in functional use
set_case_analysis 0 $scan_mode_pins
# MBIST mode is off in functional use (TAP register)
set_case_analysis 0 $mbist_mode_tap_pins
# MBIST mode is off in functional use (synchronizer outputs)
set_case_analysis 0 $mbist_mode_pins

# ---------------------------------------------------------------- ports and crossings
source /opt/signoff/sdc.tcl
source [file join $here core_ports.sdc]
source [file join $here apb_ports.sdc]
source [file join $here tap_ports.sdc]
source [file join $here scan_ports.sdc]
source [file join $here resets.sdc]
source [file join $here crossings.sdc]
