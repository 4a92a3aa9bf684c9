# ============================================================================
# eco3_timing.tcl  Timing of the ECO 3 layout, without repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib modes.tcl]
source [file join [file dirname [info script]] .. lib figures.tcl]
source [file join [file dirname [info script]] .. lib parasitics.tcl]
source [file join [file dirname [info script]] .. lib routing.tcl]

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
load_modes $signoff_modes
apply_design_settings

# ---------------------------------------------------------------- timing
# A metal-only change may not add or resize cells, so nothing is repaired
# here: a miss stops the build once the reports are written
extract_corners $build_dir/5_eco {slow fast}
set setup_worst [worst_slack -max]
set hold_worst  [worst_slack -min]
set limits      [expr {[sta::max_slew_violation_count] + [sta::max_fanout_violation_count] \
                           + [sta::max_capacitance_violation_count]}]
set antennas    [check_antennas]
set violations  [routing_markers $build_dir/5_eco_drc.rpt]
puts [format "eco3 timing: setup %.3f ns, hold %.3f ns, %d slew, fanout or capacitance, %d antenna nets, %d routing violations" \
          $setup_worst $hold_worst $limits $antennas $violations]

set channel [open $build_dir/5_eco.rounds w]
puts $channel [format "%-6s %10s %10s %7s %9s %11s" round setup_ns hold_ns limits antennas violations]
puts $channel [format "%-6d %10.3f %10.3f %7d %9d %11d" 0 $setup_worst $hold_worst $limits $antennas $violations]
close $channel

# ---------------------------------------------------------------- reconnected spares
# Worst setup (slow) and hold (fast) through each input of the spares that
# the change list took, in the functional and the TAP mode, with the wire
# length of each changed net
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set channel [open $build_dir/5_eco3_nets.txt]
set listed [split [string trim [read $channel]] \n]
close $channel

set report [open $build_dir/5_eco3_paths.rpt w]
puts $report "Changed nets, their loads and routed length:"
foreach name $listed {
    set net  [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    puts $report [format "  %-32s %2d loads %9.1f um" $name [expr {[llength [$net getITerms]] - 1}] $length]
}
puts $report "\nSlack through each spare input that the change connected to logic, ns (setup at slow,"
puts $report "hold at fast); the version bits' tie inputs carry no path:"
puts $report [format "  %-26s %-4s %-32s %9s %9s %9s %9s" spare pin net func_setup func_hold tap_setup tap_hold]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [[$inst getMaster] getName] ni {sg13g2_mux2_1 sg13g2_buf_4}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $listed || [$iterm isOutputSignal]
            || [regexp {_tie(lo|hi)_\d+_L_(LO|HI)$} [$net getName]]} {
            continue
        }
        set pin  [[$iterm getMTerm] getName]
        set cells {}
        foreach mode {func tap} {
            foreach {corner delay} {slow max fast min} {
                set paths [find_timing_paths -through [get_pins $name/$pin] -path_delay $delay \
                               -scene [scene_of $mode $corner] -group_path_count 1]
                lappend cells [expr {[llength $paths] == 0 ? "untimed" : [format %.3f [get_property [lindex $paths 0] slack]]}]
            }
        }
        puts $report [format "  %-26s %-4s %-32s %9s %9s %9s %9s" $name $pin [$net getName] {*}$cells]
    }
}
close $report
puts [exec cat $build_dir/5_eco3_paths.rpt]

if {$setup_worst < 0 || $hold_worst < 0 || $limits > 0 || $antennas > 0 || $violations > 0} {
    error "eco3 timing: the change leaves violations, see the log and 5_eco3_paths.rpt"
}
write_db  $build_dir/5_eco.odb
write_def $build_dir/5_eco.def
write_figures 5_eco [dict create eco_rounds 0 drc $violations antenna $antennas]
