# ============================================================================
# check_timing_model.tcl  Timing model and abstract against flat timing
# ============================================================================

set step      $::env(MODEL_STEP)
set mode      $::env(SDU_MODE)
set check_dir $::env(MODEL_CHECK_DIR)
set views_dir $::env(MODEL_VIEWS)

# The model holds the wire of each port as a lumped load on its pin, where
# the flat block sees a resistive net; on the long west-edge scan nets that
# moves the driver's delay by about 25 ps. The tolerance allows for it and
# stays under the 50 ps hold margin.
set tolerance 0.030

source [file join [file dirname [info script]] .. flow lib corner.tcl]
file mkdir $check_dir
set flat_file    $check_dir/flat_${mode}_$corner.tcl
set budgets_file $check_dir/budgets_${mode}_$corner.sdc

# Port groups that are compared; the asynchronous resets are only shown
set groups {
    chain_  {chain_*}
    load_   {load_*}
    status_ {status_*}
    apb_    {apb_*}
    scan_   {scan_*}
    TAP     {tms tdi tdo}
}
set reset_ports {rst_n preset_n trst_n}

proc format_slack {slack} {
    if {$slack eq "none"} {
        return $slack
    }
    format %.3f $slack
}

# Rows with the largest difference first
proc by_difference {rows} {
    set keyed [lmap row $rows {list [expr {abs([lindex $row 6])}] $row}]
    lmap entry [lsort -real -decreasing -index 0 $keyed] {lindex $entry 1}
}

# Worst setup and hold slack of the paths from each input or to each
# output, or none. The timer's own pin slack is not used, since it gives a
# figure also at a port that case analysis holds constant.
proc port_slacks {names} {
    set slacks {}
    foreach name $names {
        set port [get_ports $name]
        set end  [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set pair {}
        foreach side {max min} {
            set paths [find_timing_paths $end $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            lappend pair [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        }
        dict set slacks $name $pair
    }
    return $slacks
}

# ============================================================================
# Flat step
# ============================================================================
# The routed block with its parasitics: port slacks, the port budgets as
# plain delays for the wrapper, and the routing layers that it uses
if {$step eq "flat"} {
    read_db $build_dir/6_final.odb
    set ::clock_tree_built 1
    read_spef $build_dir/6_final_$corner.spef
    read_sdc [mode_sdc $mode]

    # ---------------------------------------------------------------- port slacks
    # The model cannot give the credit for the clock path that a launching
    # register shares with the reference register of an output budget. The
    # flat slack is taken without it for the comparison, and the credit is
    # kept for the report.
    set block [ord::get_db_block]
    set names {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    set signoff [port_slacks $names]
    set sta_crpr_enabled 0
    set plain [port_slacks $names]
    set sta_crpr_enabled 1
    set ports {}
    foreach name $names {
        dict set ports $name [list [get_property [get_ports $name] direction] {*}[dict get $plain $name] {*}[dict get $signoff $name]]
    }

    # ---------------------------------------------------------------- budgets
    # Budgets count from the clock arrival at a reference register. Outside
    # the block that arrival becomes part of the delay: late for input setup
    # and output hold, early for input hold and output setup, as the timer
    # takes it. Inner pins mean nothing at the wrapper and are left out.
    set written $check_dir/block_${mode}_$corner.sdc
    write_sdc -no_timestamp $written
    set channel [open $written]
    set text [string map [list "\\\n" ""] [read $channel]]
    close $channel
    set budgets {}
    set referenced 0
    foreach line [split $text \n] {
        set pattern {^set_(input|output)_delay (\S+) (.*) -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
        if {[regexp $pattern $line -> direction delay clock side reference targets]} {
            set late    [expr {($direction eq "input") == ($side eq "max")}]
            set arrival [get_property [get_pins $reference] [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
            set delay   [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
            lappend budgets [format "set_%s_delay %.4f %s -%s -add_delay %s" $direction $delay $clock $side $targets]
            incr referenced
        } elseif {[string match *-reference_pin* $line]} {
            error "cannot read the budget '$line'"
        } elseif {![regexp {get_pins|^current_design} $line]} {
            lappend budgets $line
        }
    }
    if {$referenced == 0} {
        error "no port budget against a reference register in $mode.sdc"
    }
    set channel [open $budgets_file w]
    puts $channel [join $budgets \n]
    close $channel

    # ---------------------------------------------------------------- layout
    # Routing layers of the wires, the grid, the pins and the cells' and
    # macros' own shapes
    set dbu    [$block getDbUnitsPerMicron]
    set layers {}
    set shape  [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {![$shape isVia]} {
                    dict set layers [[$shape getTechLayer] getName] 1
                }
            }
        }
    }
    set boxes {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            lappend boxes {*}[$swire getWires]
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
    }
    set masters [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]]
    foreach master $masters {
        lappend boxes {*}[$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            dict set layers [$layer getName] 1
        }
    }
    set die [$block getDieArea]
    set size [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

    set channel [open $flat_file w]
    puts $channel [list set flat_ports $ports]
    puts $channel [list set flat_layers [dict keys $layers]]
    puts $channel [list set flat_size $size]
    close $channel
    puts "flat step: [dict size $ports] ports, $referenced budgets, layers [dict keys $layers]"
    exit 0
}

# ============================================================================
# Model step
# ============================================================================
# The wrapper around the abstract and the model, timed with the same
# budgets, against the flat step's figures
# Problems are counted; the first ten are told
set problems {}
proc problem {text} {
    global problems
    lappend problems $text
    if {[llength $problems] <= 10} {
        puts "FAIL $text"
    }
}

if {[catch {
    source $flat_file

    read_lef $views_dir/$design.lef
    read_liberty $views_dir/${design}_$corner.lib
    read_verilog tests/model/sdu_model_top.v
    link_design sdu_model_top
    read_sdc $budgets_file
} message]} {
    puts "FAIL model check $mode at $corner could not run: $message"
    exit 1
}

# ---------------------------------------------------------------- ports
# The same ports in the block, its abstract, its model and the wrapper
set master [[ord::get_db] findMaster $design]
set abstract_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend abstract_pins [$mterm getName]
    }
}
# The model lists a bus by its name and by its bits; the bits are kept
set model_pins {}
set library_pins [lmap pin [get_lib_pins ${design}_$corner/$design/*] {get_name $pin}]
foreach name $library_pins {
    if {[lsearch -glob $library_pins "$name\\\[*"] < 0} {
        lappend model_pins $name
    }
}
set wrapper_ports [lmap port [get_ports *] {get_name $port}]
foreach {view names} [list abstract $abstract_pins model $model_pins wrapper $wrapper_ports] {
    foreach name [dict keys $flat_ports] {
        if {$name ni $names} {
            problem "$name is missing from the $view"
        }
    }
    foreach name $names {
        if {![dict exists $flat_ports $name]} {
            problem "$name of the $view is not a port of the block"
        }
    }
}

# ---------------------------------------------------------------- abstract
# Every signal pin on an edge of the outline, and an obstruction on every
# routing layer that the block uses
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {abs($width - [lindex $flat_size 0]) > 0.001 || abs($height - [lindex $flat_size 1]) > 0.001} {
    problem "abstract is $width by $height um, the block [join $flat_size { by }] um"
}
set edges {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set edge  inside
            if {[$box yMax] == [$master getHeight]} { set edge north }
            if {[$box yMin] == 0}                   { set edge south }
            if {[$box xMin] == 0}                   { set edge west }
            if {[$box xMax] == [$master getWidth]}  { set edge east }
            dict lappend edges [list [$mterm getSigType] $edge $layer] $name
            if {$edge eq "inside" && [$mterm getSigType] ni {POWER GROUND}} {
                problem "pin $name lies inside the outline on $layer"
            }
        }
    }
}
set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
foreach layer $flat_layers {
    if {$layer ni $blocked} {
        problem "the block uses $layer, which the abstract does not obstruct"
    }
}
if {$mode eq "func"} {
    puts [format "==== abstract %s.lef: %.2f by %.2f um" $design $width $height]
    puts [format "%-8s %-8s %-10s %6s" use edge layer shapes]
    foreach key [lsort [dict keys $edges]] {
        puts [format "%-8s %-8s %-10s %6d" {*}$key [llength [dict get $edges $key]]]
    }
    puts "obstructions on: $blocked"
    puts "layers the block uses: [lsort $flat_layers]"
}

# ---------------------------------------------------------------- timing
# Setup in the functional mode; hold in every mode
set checks [expr {$mode eq "func" ? {setup hold} : {hold}}]
set model_slacks [port_slacks $wrapper_ports]
set rows {}
set unchecked {}
foreach {group patterns} $groups {
    foreach name [dict keys $flat_ports] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched || ![dict exists $model_slacks $name]} {
            continue
        }
        lassign [dict get $flat_ports $name] direction flat_setup flat_hold signoff_setup signoff_hold
        lassign [dict get $model_slacks $name] model_setup model_hold
        foreach check $checks {
            set flat    [set flat_$check]
            set signoff [set signoff_$check]
            set model   [set model_$check]
            if {$flat eq "none" && $model eq "none"} {
                dict lappend unchecked $check $name
            } elseif {$flat eq "none" || $model eq "none"} {
                problem "$check at $name is checked only in the [expr {$flat eq "none" ? "model" : "flat block"}]"
            } else {
                lappend rows [list $group $check $name $signoff [expr {$signoff - $flat}] $model [expr {$model - $flat}]]
            }
        }
    }
}
foreach row $rows {
    lassign $row group check name signoff credit model difference
    if {abs($difference) > $tolerance} {
        problem [format "%s at %s differs by %.3f ns (flat %.3f, model %.3f)" $check $name $difference [expr {$signoff - $credit}] $model]
    }
}

puts [format "==== %s_%s.lib in %s at %s, tolerance %.3f ns" $design $corner $mode $corner $tolerance]
puts "Differences are model less flat slack, in ns; flat slack without the output credit."
puts [format "%-8s %-6s %6s %10s  %-22s" group check ports "worst diff" port]
foreach {group patterns} $groups {
    foreach check $checks {
        set members [lsearch -all -inline -exact -index 0 [lsearch -all -inline -exact -index 1 $rows $check] $group]
        if {![llength $members]} {
            continue
        }
        set worst [lindex [by_difference $members] 0]
        puts [format "%-8s %-6s %6d %+10.3f  %-22s" $group $check [llength $members] [lindex $worst 6] [lindex $worst 2]]
    }
}

puts "Largest differences:"
puts [format "%-6s %-22s %9s %7s %9s %9s" check port "flat" credit model diff]
set ranked [by_difference $rows]
foreach row [lrange $ranked 0 4] {
    lassign $row group check name signoff credit model difference
    puts [format "%-6s %-22s %9.3f %7.3f %9.3f %+9.3f" $check $name $signoff $credit $model $difference]
}
puts "The flat column is the sign-off slack; credit is the part of it that the model cannot give."
set credits [lsort -real -decreasing -index 4 $rows]
if {[llength $credits]} {
    lassign [lindex $credits 0] group check name signoff credit
    puts [format "Largest credit: %.3f ns, %s at %s" $credit $check $name]
}

# A reset is bounded by set_max_delay -ignore_clock_latency, while the
# model holds it as a clocked check with the clock latency inside, so the
# two cannot agree: the model reads the latency too well
foreach name $reset_ports {
    if {![dict exists $flat_ports $name] || ![dict exists $model_slacks $name]} {
        continue
    }
    lassign [dict get $flat_ports $name] direction flat_setup flat_hold signoff_setup signoff_hold
    lassign [dict get $model_slacks $name] model_setup
    puts [format "not judged: %-8s setup flat %s, model %s" $name [format_slack $signoff_setup] [format_slack $model_setup]]
}
dict for {check names} $unchecked {
    puts "$check unchecked in both: [llength $names] ports ([join [lrange $names 0 5] { }][expr {[llength $names] > 6 ? " ..." : ""}])"
}

if {![llength $rows]} {
    problem "no port was compared"
}
if {[llength $problems]} {
    puts "FAIL model check $mode at $corner: [llength $problems] problems"
    exit 1
}
set worst [lindex $ranked 0]
puts [format "PASS model check %s at %s: %d comparisons within %.3f ns, worst %+.3f ns (%s at %s)" \
          $mode $corner [llength $rows] $tolerance [lindex $worst 6] [lindex $worst 1] [lindex $worst 2]]
