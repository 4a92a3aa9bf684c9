# ============================================================================
# figures.tcl  Stage figures for the run table
# ============================================================================

# Rising-edge latency of each register clock pin, midway between early and
# late, as {instance latency}. Macros are reported apart from registers.
proc clock_pin_latencies {clock scene} {
    set head  "($clock ^) r "
    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            continue
        }
        set cell    [get_cells -of_objects $pin]
        set name    [get_full_name $cell]
        set latency [expr {($early + $late) / 2.0}]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            lappend macros $name $latency
        } else {
            lappend registers $name $latency
        }
    }
    list $registers $macros
}

# Registers that take an input or drive an output, past the resets and scan
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        set name [get_name $port]
        if {$name ni {rst_n preset_n trst_n scan_en} && ![string match scan_in* $name]} {
            lappend inputs $port
        }
    }
    set names {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        lappend names [get_full_name [get_cells -of_objects $pin]]
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[get_cells -quiet -of_objects $pin] ne ""} {
            lappend names [get_full_name [get_cells -of_objects $pin]]
        }
    }
    lsort -unique $names
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Latency, register skew, worst port register and macro offset of each
# clock at one scene
proc clock_figures {scene} {
    set at_ports [port_registers]
    set figures {}
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        lassign [clock_pin_latencies $clock $scene] registers macros
        if {[llength $registers] == 0} {
            continue
        }
        set times [dict values $registers]
        set average [mean $times]
        set port_offset 0.0
        dict for {name latency} $registers {
            if {$name in $at_ports} {
                set port_offset [expr {max($port_offset, abs($latency - $average))}]
            }
        }
        dict set figures ${clock}_latency      $average
        dict set figures ${clock}_skew         [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        dict set figures ${clock}_port_offset  $port_offset
        if {[llength $macros]} {
            dict set figures ${clock}_macro_offset [expr {[mean [dict values $macros]] - $average}]
        }
    }
    return $figures
}

# Cells and utilization without fill, as placed
proc placement_figures {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
            incr cells
            set area [expr {$area + $size}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    dict create cells $cells cell_area_um2 $area utilization_pct [expr {100.0 * ($area + $macro_area) / $core_area}]
}

# Buffers, inverters and delay cells of the scan enable tree behind its
# port, its depth in cells, and the largest fanout among its nets
proc scan_enable_figures {} {
    set block   [ord::get_db_block]
    set nets    [list [[$block findBTerm scan_en] getNet]]
    set buffers 0
    set largest 0
    set depth   0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr loads
                set master [[$iterm getInst] getMaster]
                if {[string match *_buf_* [$master getName]] || [string match *_inv_* [$master getName]] ||
                    [string match *_dlygate* [$master getName]]} {
                    incr buffers
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set largest [expr {max($largest, $loads)}]
        }
        set nets $next
        if {[llength $nets]} {
            incr depth
        }
    }
    dict create scan_en_buffers $buffers scan_en_depth $depth scan_en_max_fanout $largest
}

# Delay of the scan enable tree from its port to the loads that it enables,
# early and late, over every load. Only the shift mode leaves scan_en free.
proc scan_enable_window {} {
    set block [ord::get_db_block]
    set port  [get_ports scan_en]
    set early_port [get_property $port arrival_min_rise]
    set late_port  [get_property $port arrival_max_rise]
    set nets [list [[$block findBTerm scan_en] getNet]]
    set early {}
    set late {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match *_buf_* $master] || [string match *_inv_* $master] || [string match *_dlygate* $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                    continue
                }
                set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
                foreach edge {rise fall} {
                    lappend early [expr {[get_property $pin arrival_min_$edge] - $early_port}]
                    lappend late  [expr {[get_property $pin arrival_max_$edge] - $late_port}]
                }
            }
        }
        set nets $next
    }
    if {[llength $early] == 0} {
        error "scan enable window: no loads behind scan_en"
    }
    dict create scan_en_loads [expr {[llength $early] / 2}] \
        scan_en_delay_early_min [tcl::mathfunc::min {*}$early] scan_en_delay_early_max [tcl::mathfunc::max {*}$early] \
        scan_en_delay_late_min [tcl::mathfunc::min {*}$late] scan_en_delay_late_max [tcl::mathfunc::max {*}$late]
}

# The worst setup path at the slow corner and the worst hold path at the
# fast corner of every mode, into the log
proc report_worst_paths {} {
    foreach mode $::active_modes {
        puts "==== $mode: worst setup path at the slow corner"
        report_checks -path_delay max -scenes [scene_of $mode slow] -group_path_count 1 -digits 3
        puts "==== $mode: worst hold path at the fast corner"
        report_checks -path_delay min -scenes [scene_of $mode fast] -group_path_count 1 -digits 3
    }
}

# Setup at the slow corner and hold at the fast corner of every mode, the
# clocks, the placement and what the stage adds, one figure a line
proc write_figures {stage {extra {}}} {
    global build_dir
    set figures {}
    foreach mode $::active_modes {
        set slow [scene_of $mode slow]
        set fast [scene_of $mode fast]
        dict set figures setup_wns_${mode} [worst_slack -max -scene $slow]
        dict set figures setup_tns_${mode} [total_negative_slack -max -scene $slow]
        dict set figures hold_wns_${mode}  [worst_slack -min -scene $fast]
        dict set figures hold_tns_${mode}  [total_negative_slack -min -scene $fast]
        dict set figures hold_wns_${mode}_slow [worst_slack -min -scene $slow]
    }
    foreach corner {slow fast} {
        dict for {name value} [clock_figures [scene_of [lindex $::active_modes 0] $corner]] {
            dict set figures ${name}_$corner $value
        }
    }
    set figures [dict merge $figures [placement_figures] [scan_enable_figures] $extra]
    report_worst_paths

    set channel [open $build_dir/$stage.figures w]
    dict for {name value} $figures {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.3f $value]
        }
        puts $channel [format "%-28s %s" $name $value]
    }
    close $channel
    puts "figures of $stage:"
    dict for {name value} $figures {
        puts [format "  %-28s %s" $name $value]
    }
}
