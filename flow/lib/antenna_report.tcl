# ============================================================================
# antenna_report.tcl  Antenna ratios of a routed DEF in OpenROAD
# ============================================================================

# Run in OpenROAD on ANTENNA_DEF, writing OpenROAD's antenna report to
# ANTENNA_REPORT. OpenROAD counts the SRAM pins' own metal toward each
# ratio, which the layout tool's check leaves out (run record 16).
source [file join [file dirname [info script]] kit.tcl]
read_lef [kit_view lef sg13g2_tech.lef]
read_lef [kit_view lef sg13g2_stdcell.lef]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef [kit_view lef $macro.lef]
}
read_def $::env(ANTENNA_DEF)
set count [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antenna report: $count nets"
