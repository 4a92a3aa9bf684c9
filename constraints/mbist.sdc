# ============================================================================
# mbist.sdc  Memory built-in self-test mode
# ============================================================================

set sdu_mode mbist
set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here test_controls.sdc]

# ---------------------------------------------------------------- case analysis
# Scan mode is off while MBIST runs
set_case_analysis 0 $scan_mode_pins
# Scan enable is low outside scan shift
set_case_analysis 0 [get_ports scan_en]
# MBIST mode is on in both core clock domains
set_case_analysis 1 $mbist_mode_pins

# ---------------------------------------------------------------- ports and crossings
source /opt/signoff/sdc.tcl
source [file join $here core_ports.sdc]
source [file join $here apb_ports.sdc]
source [file join $here tap_ports.sdc]
source [file join $here scan_ports.sdc]
source [file join $here resets.sdc]
source [file join $here crossings.sdc]
