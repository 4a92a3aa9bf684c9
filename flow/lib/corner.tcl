# ============================================================================
# corner.tcl  Session with the views of one corner alone
# ============================================================================

# Timing views must come from a session with a single corner: with several
# loaded, a view of the fast corner takes the slow clock-to-output.

set design    sdu
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/sdu"}]
set macros    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set corner    $::env(SDU_CORNER)

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] grade.tcl]

set cell_corner  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_lef [kit_view lef sg13g2_tech.lef]
read_lef [kit_view lef sg13g2_stdcell.lef]
foreach macro $macros {
    read_lef [kit_view lef $macro.lef]
}
read_liberty [kit_view lib sg13g2_stdcell_$cell_corner.lib]
foreach macro $macros {
    read_liberty [kit_view lib ${macro}_$macro_corner.lib]
}
