# ============================================================================
# report.tcl  Placed timing of one mode at both corners
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set mode  $::env(SDU_MODE)
set stage $::env(SDU_STAGE)
read_db $build_dir/$stage.odb
read_sdc [mode_sdc $mode]
apply_design_settings
estimate_parasitics -placement

puts "==== $mode: constraints"
with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts $findings
if {[string trim $findings] eq ""} {
    puts "constraint check: clean"
} else {
    puts "constraint check: FAILED"
}

puts "==== $mode: setup"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3

puts "==== $mode: hold"
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3

puts "==== $mode: units"
report_unit_slack
