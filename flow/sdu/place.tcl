# ============================================================================
# place.tcl  Timing-driven global placement, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_floorplan.odb
read_sdc constraints/func.sdc
apply_design_settings

# ---------------------------------------------------------------- ports
buffer_ports -inputs -outputs

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density 0.60

# ---------------------------------------------------------------- scan chains
# Chains are ordered on the legalized global placement; the stitch also
# buffers scan_en and writes the chain description
source [file join [file dirname [info script]] scan_stitch.tcl]

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design

# ---------------------------------------------------------------- legalization
detailed_placement
optimize_mirroring
check_placement -verbose

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def

write_verilog $build_dir/3_place.v

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
