# ============================================================================
# tap.sdc  TAP access mode with the test controls free
# ============================================================================

set sdu_mode tap
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# ---------------------------------------------------------------- case analysis
# Scan enable is low while the TAP is used; scan and MBIST mode may change
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- ports and crossings
source /opt/signoff/sdc.tcl
source [file join $here core_ports.sdc]
source [file join $here apb_ports.sdc]
source [file join $here tap_ports.sdc]
source [file join $here scan_ports.sdc]
source [file join $here resets.sdc]
source [file join $here crossings.sdc]
