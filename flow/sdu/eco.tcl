# ============================================================================
# eco.tcl  Timing, hold and antenna repair on the routed design
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib modes.tcl]
source [file join [file dirname [info script]] .. lib figures.tcl]
source [file join [file dirname [info script]] .. lib parasitics.tcl]
source [file join [file dirname [info script]] .. lib routing.tcl]
source [file join [file dirname [info script]] .. lib eco.tcl]

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
load_modes $signoff_modes
apply_design_settings

set_routing_capacity

# ---------------------------------------------------------------- rounds
# Each round times the sign-off modes on freshly extracted wires; the scan
# enable paths that the flow constraints add were closed before routing.
# Hold is kept 0.05 ns clear at both corners, since sign-off extracts the
# layout anew. Load limits are left out of the count: the platform's view of
# the single-port SRAM gives its read data's limit in farads, so every one of
# its 512 outputs reads as over.
set hold_target 0.05
set rounds      4
set history     {}
for {set round 1} {$round <= $rounds} {incr round} {
    extract_corners $build_dir/5_eco {slow fast}
    set setup_worst [worst_slack -max]
    set hold_worst  [worst_slack -min]
    set limits      [expr {[sta::max_slew_violation_count] + [sta::max_fanout_violation_count]}]
    set antennas    [check_antennas]
    set violations  [routing_markers $build_dir/5_eco_drc.rpt]
    lappend history [list $round $setup_worst $hold_worst $limits $antennas $violations]
    puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d slew or fanout, %d antenna nets, %d routing violations" \
              $round $setup_worst $hold_worst $limits $antennas $violations]
    if {$setup_worst >= 0 && $hold_worst >= $hold_target && $limits == 0 && $antennas == 0 && $violations == 0} {
        break
    }
    if {$round == $rounds} {
        puts "eco: violations remain after $rounds rounds"
        break
    }

    set places      [placement_snapshot]
    set connections [connection_snapshot]
    global_route -start_incremental
    if {$limits > 0} {
        repair_design
    }
    if {$setup_worst < 0} {
        repair_timing -setup
    }
    if {$hold_worst < $hold_target} {
        repair_timing -hold -hold_margin $hold_target
    }
    if {$antennas > 0} {
        repair_antennas sg13g2_antennanp -ratio_margin 10
    }
    legalize_changed $places
    set rewired [destroy_wires [changed_nets $places $connections]]
    puts "eco round $round: $rewired nets routed anew"
    global_route -end_incremental
    detailed_route -verbose 1
}

write_db  $build_dir/5_eco.odb
write_def $build_dir/5_eco.def

# ---------------------------------------------------------------- figures
set channel [open $build_dir/5_eco.rounds w]
puts $channel [format "%-6s %10s %10s %7s %9s %11s" round setup_ns hold_ns limits antennas violations]
foreach entry $history {
    puts $channel [format "%-6d %10.3f %10.3f %7d %9d %11d" {*}$entry]
}
close $channel
write_figures 5_eco [dict create eco_rounds [llength $history] drc $violations antenna $antennas]
