# ============================================================================
# views.tcl  Hand-off views of the final layout at one corner
# ============================================================================

source [file join [file dirname [info script]] .. lib corner.tcl]

set views_dir $build_dir/views
file mkdir $views_dir
read_db $build_dir/6_final.odb
set ::clock_tree_built 1

# ---------------------------------------------------------------- layout views
# Written once, from the slow session: abstract, netlist, the constraints of
# every mode as the timer reads them, and the pin orders of both neighbours
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views_dir/$design.v
    foreach mode {func shift mbist tap} {
        read_sdc -mode $mode constraints/$mode.sdc
        write_sdc -mode $mode -no_timestamp $views_dir/${design}_$mode.sdc
    }

    # Ports on the long edges, west to east, for the CPU cluster to the
    # north and the flash array to the south
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    foreach {edge y} [list north [$die yMax] south [$die yMin]] {
        set ports {}
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {($edge eq "north" && [$box yMax] == $y) || ($edge eq "south" && [$box yMin] == $y)} {
                        lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                           [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName]]
                    }
                }
            }
        }
        set channel [open $views_dir/${design}_$edge.pins w]
        puts $channel "# $design $edge edge, west to east: x (um), port, direction, layer"
        foreach port [lsort -real -index 0 $ports] {
            puts $channel [format "%10.3f  %-22s %-7s %s" {*}$port]
        }
        close $channel
        puts "pin order: [llength $ports] ports on the $edge edge"
    }
}

# ---------------------------------------------------------------- timing model
# The model is timed from constraints without set_driving_cell, which would
# otherwise count the driver of the clock port into every arc. The
# constraint files are copied with those lines left out.
set model_sdc $build_dir/views_sdc_$corner
file delete -force $model_sdc
file mkdir $model_sdc
foreach path [glob constraints/*.sdc] {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}]
    set channel [open $model_sdc/[file tail $path] w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}
read_sdc -mode model $model_sdc/func.sdc
define_scene model -mode model -liberty [lmap library [get_libs *] {get_name $library}]
read_spef -corner model $build_dir/6_final_$corner.spef
write_timing_model -scene model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
file copy -force $build_dir/6_final_$corner.spef $views_dir/${design}_$corner.spef
