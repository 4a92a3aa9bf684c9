# ============================================================================
# route.tcl  Global route, repair, antennas and detailed route
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib modes.tcl]
source [file join [file dirname [info script]] .. lib figures.tcl]
source [file join [file dirname [info script]] .. lib parasitics.tcl]
source [file join [file dirname [info script]] .. lib routing.tcl]

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
load_modes $repair_modes
apply_design_settings

# ---------------------------------------------------------------- global route
set_routing_capacity
lassign [routed_overflow $build_dir/5_1_congestion.rpt -allow_congestion] overflow_first edges_first

# ---------------------------------------------------------------- repair on global routes
estimate_parasitics -global_routing
puts [format "global route: setup %.3f ns, hold %.3f ns before repair" \
          [worst_slack -max] [worst_slack -min]]
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
lassign [routed_overflow $build_dir/5_1_congestion_repaired.rpt -end_incremental] overflow edges
puts "global route: overflow $overflow_first tracks and $edges_first short gcell edges at first,\
      $overflow tracks and $edges short gcell edges after repair"

estimate_parasitics -global_routing
write_figures 5_1_grt [dict create overflow_first $overflow_first overflow $overflow \
                           short_edges_first $edges_first short_edges $edges]

# ---------------------------------------------------------------- antennas
# Diodes go in on the global routes, 10% under each ratio
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- detailed route
# Antennas that the detailed wires still break get diodes and are routed
# again, twice at most
detailed_route -verbose 1
set antennas [check_antennas -report_file $build_dir/5_route_antenna.rpt]
for {set round 0} {$antennas > 0 && $round < 2} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    detailed_route -verbose 1
    set antennas [check_antennas -report_file $build_dir/5_route_antenna.rpt]
}
set violations [routing_markers $build_dir/5_route_drc.rpt]

write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def

# ---------------------------------------------------------------- figures
extract_corners $build_dir/5_route {slow fast}
write_figures 5_route [dict create overflow $overflow short_edges $edges drc $violations antenna $antennas]
