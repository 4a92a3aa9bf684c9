# ============================================================================
# views.tcl  Hand-off views of the final layout at one corner
# ============================================================================

source [file join [file dirname [info script]] .. lib corner.tcl]

set views_dir $build_dir/views
file mkdir $views_dir
read_db $build_dir/6_final.odb
set ::clock_tree_built 1

# Each mode is read as sign-off reads it: parasitics first, then the SDC,
# so that at_mean_arrival picks its reference registers on the routed
# delays. A mode needs constraints before it can have a scene, so an empty
# file stands in until the parasitics are read.
set empty_sdc $build_dir/views_empty.sdc
close [open $empty_sdc w]
proc read_mode {mode sdc} {
    global empty_sdc build_dir corner
    read_sdc -mode $mode $empty_sdc
    define_scene $mode -mode $mode -liberty [lmap library [get_libs *] {get_name $library}]
    read_spef -corner $mode $build_dir/6_final_$corner.spef
    read_sdc -mode $mode $sdc
}

# ---------------------------------------------------------------- layout views
# Written once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views_dir/$design.v

    # Constraints of every mode for chip integration, with the reference
    # registers of the port budgets as sign-off finds them at this corner
    foreach mode {func shift mbist tap} {
        read_mode $mode [mode_sdc $mode]
        write_sdc -mode $mode -no_timestamp $views_dir/${design}_$mode.sdc
    }

    # ------------------------------------------------------------ pin orders
    # North and south edges west to east, for the CPU cluster and the flash
    # array; west edge south to north, for the TAP and scan wiring
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    foreach edge {north south west} {
        set ports {}
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    switch $edge {
                        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
                        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
                        west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
                    }
                    if {!$on_edge} {
                        continue
                    }
                    if {$edge eq "west"} {
                        set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                    } else {
                        set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                    }
                    lappend ports [list $along [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName]]
                }
            }
        }
        set axis [expr {$edge eq "west" ? "y" : "x"}]
        set order [expr {$edge eq "west" ? "south to north" : "west to east"}]
        set channel [open $views_dir/${design}_$edge.pins w]
        puts $channel "# $design $edge edge, $order: $axis (um), port, direction, layer"
        foreach port [lsort -real -index 0 $ports] {
            puts $channel [format "%10.3f  %-22s %-7s %s" {*}$port]
        }
        close $channel
        puts "pin order: [llength $ports] ports on the $edge edge"
    }

    # ------------------------------------------------------------ chain description
    # Each chain is traced on the final netlist from its scan_in port,
    # through the buffers and delay cells that repair and ECO put on it, to
    # its scan_out port. The order must be the stitch's, whose description
    # gives each cell's clock and column.
    set channel [open $build_dir/$design.scan_chains]
    set stitched {}
    foreach line [split [read $channel] \n] {
        set words [regexp -inline -all {\S+} $line]
        switch -- [lindex $words 0] {
            chain  { set chain [lindex $words 1]; dict set stitched $chain {} }
            flop   -
            lockup { dict lappend stitched $chain $words }
        }
    }
    close $channel

    # Scan inputs that a net reaches through buffers, delay cells and
    # inverter pairs, each with the count of inversions on the way
    proc scan_targets {net} {
        set targets {}
        set pending [list [list $net 0]]
        while {[llength $pending]} {
            set pending [lassign $pending next]
            lassign $next net inverted
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend targets [list port [$bterm getName] $inverted]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                set pin    [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    lappend targets [list flop [$inst getName] $inverted]
                } elseif {$pin eq "D" && [$master findMTerm GATE_N] ne "NULL"} {
                    lappend targets [list lockup [$inst getName] $inverted]
                } elseif {$pin eq "A" && [regexp {_(buf|dlygate\w*)_\d+$} [$master getName]]} {
                    lappend pending [list [[$inst findITerm X] getNet] $inverted]
                } elseif {$pin eq "A" && [regexp {_inv_\d+$} [$master getName]]} {
                    lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
                }
            }
        }
        return $targets
    }

    set channel [open $views_dir/$design.scan_chains w]
    puts $channel "# $design scan chains of the final netlist: chain, ports, length in flops,"
    puts $channel "# lockup latches, clocks of its flops and the clock changes along it;"
    puts $channel "# then one line for each cell in shift order: kind, clock, column, instance"
    dict for {chain entries} $stitched {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set traced {}
        while 1 {
            set targets [scan_targets $net]
            if {[llength $targets] != 1} {
                error "chain $chain: after [llength $traced] cells the net [$net getName] reaches [llength $targets] scan inputs"
            }
            lassign [lindex $targets 0] kind name inverted
            if {$inverted} {
                error "chain $chain: the data reaches $name inverted"
            }
            if {$kind eq "port"} {
                break
            }
            lappend traced [list $kind $name]
            set net [[[$block findInst $name] findITerm Q] getNet]
        }
        if {$name ne "scan_out\[$chain\]"} {
            error "chain $chain ends on $name"
        }
        set planned [lmap entry $entries {list [lindex $entry 0] [lindex $entry 3]}]
        foreach found $traced expected $planned {
            if {$found ne $expected} {
                error "chain $chain: the final netlist has [lindex $found 1] where the stitch has [lindex $expected 1]"
            }
        }

        set flops   [lsearch -all -inline -index 0 $entries flop]
        set lockups [expr {[llength $entries] - [llength $flops]}]
        set clocks  {}
        set changes 0
        set previous ""
        foreach entry $flops {
            set clock [lindex $entry 1]
            if {$clock ni $clocks} {
                lappend clocks $clock
            }
            if {$previous ne "" && $clock ne $previous} {
                incr changes
            }
            set previous $clock
        }
        puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $flops] lockups $lockups\
                       clocks [join $clocks ,] changes $changes"
        foreach entry $entries {
            puts $channel [format "  %-6s %-4s %-6s %s" {*}$entry]
        }
        puts $channel "end"
    }
    close $channel
    puts "chain description: [dict size $stitched] chains traced on the final netlist"
}

# ---------------------------------------------------------------- timing model
# The model is timed from the functional constraints with two changes.
# set_driving_cell is left out, since it would count the clock port's
# driver into every arc; the constraint files are copied without it. Scan
# enable is left free, since a model timed with it held low has no arcs at
# scan_en, which the shift mode times.
set model_sdc $build_dir/views_sdc_$corner
file delete -force $model_sdc
file mkdir $model_sdc
# A speed grade's mode files keep their folder below the copy, since they
# read release 1.x's files from the folder above.
foreach path [glob constraints/*.sdc {*}[expr {$grade ne "" ? [glob $sdc_dir/*.sdc] : ""}]] {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}]
    set copy [file join $model_sdc [string range $path [string length constraints/] end]]
    file mkdir [file dirname $copy]
    set channel [open $copy w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}
read_mode model [file join $model_sdc [string range [mode_sdc func] [string length constraints/] end]]
set_scene model
unset_case_analysis [get_ports scan_en]
write_timing_model -scene model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
file copy -force $build_dir/6_final_$corner.spef $views_dir/${design}_$corner.spef
