# ============================================================================
# eco3_finish.tcl  Final database of ECO 3, with the start's fill kept
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib modes.tcl]
source [file join [file dirname [info script]] .. lib figures.tcl]
source [file join [file dirname [info script]] .. lib parasitics.tcl]
source [file join [file dirname [info script]] .. lib routing.tcl]

read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
load_modes $signoff_modes
apply_design_settings

# ---------------------------------------------------------------- checks
# Every base layer stays as in the start, fill cells too, so no fill is
# placed here
check_placement -verbose
set violations [routing_markers $build_dir/6_final_drc.rpt]
set antennas   [check_antennas -report_file $build_dir/6_final_antenna.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ---------------------------------------------------------------- final database
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ---------------------------------------------------------------- parasitics and figures
extract_corners $build_dir/6_final {slow typ fast}
write_figures 6_final [dict create drc $violations antenna $antennas]

if {$violations > 0 || $antennas > 0} {
    error "finish: $violations routing violations and $antennas antenna nets remain"
}
