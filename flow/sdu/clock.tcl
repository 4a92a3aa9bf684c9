# ============================================================================
# clock.tcl  Clock trees, then setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_place.odb
read_sdc constraints/flow.sdc
apply_design_settings

# ---------------------------------------------------------------- trees
# The kit's fanout limit of 8 binds the tree too, so leaf clusters stay at 8
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
# Hold into the SRAMs gets 0.1 ns in hand
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
