# ============================================================================
# eco_antenna.tcl  Repair rounds, then diodes where OpenROAD finds antennas
# ============================================================================

# The repair rounds of eco.tcl, then, for a grade that asks for it, a scripted
# stage on the routed database: OpenROAD's antenna check reads the DEF, and
# each net that it finds over a ratio gets a diode beside the pin that it
# names and is routed again, in at most three rounds. The layout tool's own
# check leaves out the SRAM pins' own metal, which OpenROAD counts.
source [file join [file dirname [info script]] eco.tcl]

if {[grade_setting antenna_eco 0]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set added {}
    for {set round 1} {$round <= 3} {incr round} {
        set def    $build_dir/5_eco_antenna_$round.def
        set report $build_dir/5_eco_antenna_$round.rpt
        write_def $def
        file delete -force $report
        if {[catch {exec env ANTENNA_DEF=$def ANTENNA_REPORT=$report \
                         {*}$::env(ANTENNA_CHECK_CMD) [file join [file dirname [info script]] .. lib antenna_report.tcl] \
                         >& $build_dir/5_eco_antenna_$round.log} message] || ![file exists $report]} {
            error "antenna eco: OpenROAD's antenna check did not finish ($message), see $build_dir/5_eco_antenna_$round.log"
        }
        # Net and pin of every violation: a "Net:" line, then its pins, then
        # layers with their ratios
        set channel [open $report]
        set violations {}
        set net ""
        set pin ""
        foreach line [split [read $channel] \n] {
            if {[regexp {^Net:\s+(\S+)} $line -> net]} {
                set pin ""
            } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
            } elseif {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} {
                dict set violations $net $pin
            }
        }
        close $channel
        puts "antenna eco round $round: [dict size $violations] nets over a ratio"
        if {[dict size $violations] == 0} {
            break
        }
        if {$round == 3} {
            error "antenna eco: [dict size $violations] nets remain over a ratio after two rounds"
        }

        # A diode for each violating pin, at the row site nearest the pin
        set places      [placement_snapshot]
        set connections [connection_snapshot]
        global_route -start_incremental
        dict for {name pin} $violations {
            set net_object [$block findNet $name]
            if {$net_object eq "NULL"} {
                error "antenna eco: no net $name"
            }
            lassign [split [string map {\\ {}} $pin] /] inst_name term_name
            set iterm ""
            foreach candidate [$net_object getITerms] {
                if {[string map {\\ {}} [[$candidate getInst] getName]] eq $inst_name
                    && [[$candidate getMTerm] getName] eq $term_name} {
                    set iterm $candidate
                }
            }
            if {$iterm eq ""} {
                error "antenna eco: $pin is not on $name"
            }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set cell_name antenna_eco_[llength $added]
            set cell [odb::dbInst_create $block $diode $cell_name]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net_object
            lappend added $cell_name
            puts [format "antenna eco: %s on %s at %s (%.1f, %.1f um)" $cell_name $name $pin \
                      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        legalize_changed $places
        global_connect
        set rewired [destroy_wires [changed_nets $places $connections]]
        puts "antenna eco round $round: [llength $added] diodes so far, $rewired nets routed anew"
        global_route -end_incremental
        detailed_route -verbose 1
    }

    set violations_left [routing_markers $build_dir/5_eco_drc.rpt]
    if {$violations_left > 0} {
        error "antenna eco: $violations_left routing violations after the diodes"
    }
    write_db  $build_dir/5_eco.odb
    write_def $build_dir/5_eco.def
    set channel [open $build_dir/5_eco_antenna.txt w]
    puts $channel "diodes added beside pins that OpenROAD's antenna check named: [llength $added]"
    foreach name $added {
        puts $channel $name
    }
    close $channel
}
