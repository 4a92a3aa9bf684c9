# ============================================================================
# eco2_timing.tcl  Timing of the spare-cell layout, without repair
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
# ECO 2 may add only its spare and tie cells, so nothing is repaired here:
# a miss stops the build once the reports below are written, and its cause
# goes back into the cluster plan
extract_corners $build_dir/5_eco {slow fast}
set setup_worst [worst_slack -max]
set hold_worst  [worst_slack -min]
set limits      [expr {[sta::max_slew_violation_count] + [sta::max_fanout_violation_count]}]
set antennas    [check_antennas]
set violations  [routing_markers $build_dir/5_eco_drc.rpt]
puts [format "eco2 timing: setup %.3f ns, hold %.3f ns, %d slew or fanout, %d antenna nets, %d routing violations" \
          $setup_worst $hold_worst $limits $antennas $violations]

set channel [open $build_dir/5_eco.rounds w]
puts $channel [format "%-6s %10s %10s %7s %9s %11s" round setup_ns hold_ns limits antennas violations]
puts $channel [format "%-6d %10.3f %10.3f %7d %9d %11d" 0 $setup_worst $hold_worst $limits $antennas $violations]
close $channel

# ---------------------------------------------------------------- leaves
# Each leaf that took spare clock pins, before and after: a longer leaf
# arrives later, which costs hold where it captures and setup where it
# launches. Losses over 10 ps are listed with the branch that caused them.
set channel [open $build_dir/5_eco2_leaves.txt]
gets $channel
set rows {}
while {[gets $channel line] >= 0} {
    lappend rows $line
}
close $channel
set block [ord::get_db_block]
set report [open $build_dir/5_eco2_leaves.rpt w]
puts $report [format "%-28s %-5s %5s %6s %9s %15s %15s %15s %15s" leaf clock sinks spares branch_um \
                  "late arrival" "early arrival" "hold capture" "setup launch"]
set losses 0
set lost {}
set spare_slew 0.0
foreach line $rows {
    lassign $line leaf root sinks spares branch hold_before setup_before late_before early_before
    set net [$block findNet $leaf]
    set late  {}
    set early {}
    set hold  1e9
    set setup 1e9
    set hold_pin  {}
    set setup_pin {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set clock_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[string match spare_* [$inst getName]]} {
            set spare_slew [expr {max($spare_slew, [get_property $clock_pin slew_max])}]
            continue
        }
        lappend late  [get_property $clock_pin arrival_max_rise]
        lappend early [get_property $clock_pin arrival_min_rise]
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] eq "input"} {
                set slack [get_property $pin slack_min]
                if {[string is double -strict $slack] && $slack < $hold} {
                    set hold $slack
                    set hold_pin $pin
                }
            } else {
                set slack [get_property $pin slack_max]
                if {[string is double -strict $slack] && $slack < $setup} {
                    set setup $slack
                    set setup_pin $pin
                }
            }
        }
    }
    set cells {}
    foreach {before after} [list $late_before [mean $late] $early_before [mean $early] $hold_before $hold $setup_before $setup] {
        lappend cells [format "%6.3f %+7.1f" $after [expr {($after - $before) * 1000.0}]]
    }
    puts $report [format "%-28s %-5s %5d %6d %9.2f %15s %15s %15s %15s" $leaf $root $sinks $spares $branch {*}$cells]
    if {$hold - $hold_before < -0.010 || $setup - $setup_before < -0.010} {
        incr losses
        lappend lost [list $leaf $branch $hold_before $hold $hold_pin min $setup_before $setup $setup_pin max]
    }
}

# The worst path of each leaf that lost, by its start and end
puts $report "\nPaths of the leaves that lost more than 10 ps (worst hold path captured on the leaf,"
puts $report "worst setup path launched from it), slack before and after in ns:"
foreach entry $lost {
    lassign $entry leaf branch
    puts $report [format "%s, spare branch %.0f um:" $leaf $branch]
    foreach {before after pin delay} [lrange $entry 2 end] {
        if {$after - $before >= -0.010 || $pin eq {}} {
            continue
        }
        if {$delay eq "min"} {
            set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
        } else {
            set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
        }
        set check [expr {$delay eq "min" ? "hold" : "setup"}]
        if {$path eq {}} {
            puts $report [format "  %-5s %7.3f -> %7.3f  through %s" $check $before $after [get_full_name $pin]]
            continue
        }
        puts $report [format "  %-5s %7.3f -> %7.3f  %s -> %s" $check $before $after \
                          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
puts $report "\n[llength $rows] leaves took spare clock pins; $losses lost more than 10 ps of hold or setup"
puts $report [format "largest slew at a spare clock pin: %.3f ns" $spare_slew]
close $report
puts [format "eco2 timing: %d leaves, %d lost over 10 ps, spare clock slew up to %.3f ns" \
          [llength $rows] $losses $spare_slew]

# Clock arrival of the registers without and with the spare flip-flops,
# which sit at the ends of the new branches
foreach corner {slow fast} {
    set scene [scene_of func $corner]
    foreach clock {clk pclk} {
        set own   {}
        set spare {}
        foreach {name latency} [lindex [clock_pin_latencies $clock $scene] 0] {
            if {[string match spare_* $name]} {
                lappend spare $latency
            } else {
                lappend own $latency
            }
        }
        set line [format "%-4s at %-4s: registers %.3f to %.3f ns (skew %.3f)" $clock $corner \
                      [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] \
                      [expr {[tcl::mathfunc::max {*}$own] - [tcl::mathfunc::min {*}$own]}]]
        if {[llength $spare] > 0} {
            append line [format ", %d spare flip-flops %.3f to %.3f ns" [llength $spare] \
                             [tcl::mathfunc::min {*}$spare] [tcl::mathfunc::max {*}$spare]]
        }
        puts "eco2 timing: $line"
        lappend arrivals $line
    }
}
set report [open $build_dir/5_eco2_leaves.rpt a]
puts $report "\nClock arrival at the register clock pins, func mode:"
foreach line $arrivals {
    puts $report "  $line"
}
close $report

# Clock power of the spare flip-flops, which is all the power they draw
set_scene [scene_of func slow]
report_power -scene [scene_of func slow] -instances [get_cells spare_*_sdff_*] > $build_dir/5_eco2_spare_power.rpt
set channel [open $build_dir/5_eco2_spare_power.rpt]
set flops 0
set total 0.0
foreach line [split [read $channel] \n] {
    if {[llength $line] == 5 && [string match spare_* [lindex $line 4]]} {
        incr flops
        set total [expr {$total + [lindex $line 3]}]
    }
}
close $channel
if {$flops == 0} {
    error "eco2 timing: no spare flip-flop in the power report"
}
puts [format "eco2 timing: %d spare flip-flops draw %.1f uW at the slow corner" $flops [expr {$total * 1e6}]]

if {$setup_worst < 0 || $hold_worst < 0 || $limits > 0 || $antennas > 0 || $violations > 0} {
    error "eco2 timing: the spare cells leave violations, see 5_eco2_leaves.rpt"
}
write_db  $build_dir/5_eco.odb
write_def $build_dir/5_eco.def
write_figures 5_eco [dict create eco_rounds 0 drc $violations antenna $antennas]
