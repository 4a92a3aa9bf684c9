# ============================================================================
# corner_report.tcl  Final timing of every mode at one corner
# ============================================================================

source [file join [file dirname [info script]] corner.tcl]
source [file join [file dirname [info script]] figures.tcl]

set stage     $::env(SDU_STAGE)
set modes     {func shift mbist tap}
set libraries [lmap library [get_libs *] {get_name $library}]

read_db $build_dir/$stage.odb
set ::clock_tree_built 1

# Each mode is read as sign-off reads it: parasitics first, then the SDC, so
# that the port budgets take their reference registers on the routed delays.
# An empty file gives the mode its scene until then.
set empty_sdc $build_dir/${stage}_${corner}_empty.sdc
close [open $empty_sdc w]
foreach mode $modes {
    read_sdc -mode $mode $empty_sdc
    define_scene $mode -mode $mode -liberty $libraries
    read_spef -corner $mode $build_dir/${stage}_$corner.spef
    read_sdc -mode $mode [mode_sdc $mode]
}

# ---------------------------------------------------------------- modes
set figures {}
foreach mode $modes {
    set_scene $mode
    puts "==== $mode at $corner: setup"
    report_checks -path_delay max -scenes $mode -group_path_count 3 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3
    puts "==== $mode at $corner: hold"
    report_checks -path_delay min -scenes $mode -group_path_count 3 -endpoint_path_count 1 -digits 3
    puts "==== $mode at $corner: limits"
    report_check_types -scenes $mode -violators -max_slew -max_capacitance -max_fanout -digits 3

    dict set figures setup_wns_$mode [worst_slack -max -scene $mode]
    dict set figures setup_tns_$mode [total_negative_slack -max -scene $mode]
    dict set figures hold_wns_$mode  [worst_slack -min -scene $mode]
    dict set figures hold_tns_$mode  [total_negative_slack -min -scene $mode]
}
dict set figures slew_violations        [sta::max_slew_violation_count]
dict set figures capacitance_violations [sta::max_capacitance_violation_count]
dict set figures fanout_violations      [sta::max_fanout_violation_count]

# ---------------------------------------------------------------- worst paths
# Five worst setup paths of the functional mode and five worst hold paths of
# the shift mode, one line each
set channel [open $build_dir/${stage}_${corner}_paths.rpt w]
foreach {mode kind} {func max shift min} {
    puts $channel [format "%s %s at %s: slack, startpoint, endpoint, launch and capture clocks" \
                       $mode [dict get {max setup min hold} $kind] $corner]
    set ends {}
    foreach path_end [find_timing_paths -path_delay $kind -scenes $mode -group_path_count 5 \
                          -endpoint_path_count 1 -sort_by_slack] {
        set clocks {}
        foreach property {startpoint_clock endpoint_clock} {
            set clock [get_property $path_end $property]
            lappend clocks [expr {$clock eq "" ? "-" : [get_name $clock]}]
        }
        lappend ends [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
                          [get_full_name [get_property $path_end endpoint]] {*}$clocks]
    }
    foreach end [lrange [lsort -real -index 0 $ends] 0 4] {
        puts $channel [format "  %7.3f  %-60s %-60s %s %s" {*}$end]
    }
}
close $channel

# ---------------------------------------------------------------- read paths
# Worst setup and hold of the macros' read data in each mode, and of the
# scan-mode read bypass where the layout has one
set read_pins [dict create store {} log_a {} log_b {} bypass {}]
foreach cell [get_cells *] {
    switch [get_property $cell ref_name] {
        RM_IHPSG13_1P_512x64_c2_bm_bist {
            dict lappend read_pins store {*}[get_pins [get_full_name $cell]/A_DOUT*]
        }
        RM_IHPSG13_2P_512x32_c2_bm_bist {
            dict lappend read_pins log_a {*}[get_pins [get_full_name $cell]/A_DOUT*]
            dict lappend read_pins log_b {*}[get_pins [get_full_name $cell]/B_DOUT*]
        }
    }
}
dict set read_pins bypass [get_pins -quiet eco1_*_mux/A0]
set channel [open $build_dir/${stage}_${corner}_read_paths.rpt w]
puts $channel [format "%-6s %-7s %5s %10s %10s" mode path pins setup_ns hold_ns]
foreach mode $modes {
    dict for {path pins} $read_pins {
        set slacks {}
        foreach kind {max min} {
            set ends [expr {[llength $pins] ? [find_timing_paths -through $pins -path_delay $kind -scenes $mode \
                                                   -group_path_count 1 -sort_by_slack] : {}}]
            lappend slacks [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "untimed"}]
        }
        puts $channel [format "%-6s %-7s %5d %10s %10s" $mode $path [llength $pins] {*}$slacks]
    }
}
close $channel

# ---------------------------------------------------------------- clocks
# Latencies from the functional mode; the slowest edge at a register clock
# pin over all clocks
set_scene func
dict for {name value} [clock_figures func] {
    dict set figures $name $value
}
set slowest 0.0
foreach pin [all_registers -clock_pins] {
    foreach slew [get_property $pin slew_max] {
        set slowest [expr {max($slowest, $slew)}]
    }
}
dict set figures clock_pin_slew_max $slowest

# ---------------------------------------------------------------- macro lead
# A grade with a designed SRAM clock lead reports it for every read register
if {[grade_setting macro_lead 0] > 0} {
    source [file join [file dirname [info script]] macro_lead.tcl]
    set lead_rows [macro_leads [macro_read_registers] func]
    write_macro_leads $lead_rows $build_dir/${stage}_${corner}_macro_lead.rpt
    dict set figures macro_lead_least [tcl::mathfunc::min {*}[dict values [least_leads $lead_rows]]]
    dict set figures macro_lead_registers [llength $lead_rows]
}

# ---------------------------------------------------------------- scan enable
set_scene shift
set figures [dict merge $figures [scan_enable_figures] [scan_enable_window]]

set channel [open $build_dir/${stage}_$corner.figures w]
dict for {name value} $figures {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
        set value [format %.3f $value]
    }
    puts $channel [format "%-28s %s" $name $value]
}
close $channel
puts "figures of $stage at $corner:"
dict for {name value} $figures {
    puts [format "  %-28s %s" $name $value]
}
