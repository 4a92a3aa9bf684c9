# ============================================================================
# macro_lead.tcl  SRAM clock lead over the read registers
# ============================================================================

# A macro's read registers are the registers in the fanout of its port A
# read data (through ECO 1's bypass). A register's lead is its clock pin
# arrival less that of the macro's clock pin at one scene: early is the
# register's early arrival less the macro's late one, as a setup check sees
# them with the derates, which is the figure held to the target; mean and
# late are given beside it.

# Early and late clock arrival of one clock pin, or {} when none
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Macros on clk with their A read registers: {macro {register ...} ...}
proc macro_read_registers {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set macro [$inst getName]
        set data  [get_pins -quiet $macro/A_DOUT*]
        if {[llength $data] == 0} {
            error "macro lead: $macro has no A_DOUT pins"
        }
        set registers {}
        foreach pin [get_fanout -from $data -endpoints_only -flat] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne "" && [get_full_name $pin] eq "[get_full_name $cell]/D"} {
                lappend registers [get_full_name $cell]
            }
        }
        if {[llength $registers] == 0} {
            error "macro lead: no read register behind $macro"
        }
        dict set result $macro [lsort -unique $registers]
    }
    return $result
}

# Lead of every read register: {macro register early_lead mean_lead late_lead}
# where early_lead is the register's early arrival less the macro's late one
proc macro_leads {reads scene} {
    set rows {}
    dict for {macro registers} $reads {
        set arrival [clock_arrival [get_pins $macro/A_CLK] $scene]
        if {$arrival eq ""} {
            error "macro lead: no clk arrival at $macro/A_CLK"
        }
        lassign $arrival macro_early macro_late
        foreach register $registers {
            set arrival [clock_arrival [get_pins $register/CLK] $scene]
            if {$arrival eq ""} {
                error "macro lead: no clk arrival at $register/CLK"
            }
            lassign $arrival early late
            lappend rows [list $macro $register [expr {$early - $macro_late}] \
                              [expr {($early + $late - $macro_early - $macro_late) / 2.0}] \
                              [expr {$late - $macro_early}]]
        }
    }
    return $rows
}

# Least early lead of each macro: {macro lead ...}
proc least_leads {rows} {
    set least {}
    foreach row $rows {
        lassign $row macro register early
        if {![dict exists $least $macro] || $early < [dict get $least $macro]} {
            dict set least $macro $early
        }
    }
    return $least
}

# The net that clocks a register, traced up through the tree's buffers and
# inverters to the first other cell (the read clock gate): its output net
proc gated_root_net {register} {
    set net [[[ord::get_db_block] findInst $register] findITerm CLK]
    set net [$net getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            return $net
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return $net
        }
        set net $input
    }
}

# Delays each macro's read registers behind their gated clock root with
# clock buffers, one a macro a round, until every macro's least early lead at
# the scene reaches the target. Returns {buffers rows}.
proc build_macro_lead {target scene cell {rounds 16}} {
    set reads [macro_read_registers]
    set roots {}
    dict for {macro registers} $reads {
        set nets [lsort -unique [lmap register $registers {[gated_root_net $register] getName}]]
        dict set roots $macro $nets
    }
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set least [least_leads [macro_leads $reads $scene]]
        set short [dict filter $least script {macro lead} {expr {$lead < $target}}]
        puts [format "macro lead round %d: least %.3f ns, %d macros under %.3f ns" \
                  $round [tcl::mathfunc::min {*}[dict values $least]] [dict size $short] $target]
        if {[dict size $short] == 0} {
            break
        }
        dict for {macro lead} $short {
            foreach name [dict get $roots $macro] {
                set net    [$block findNet $name]
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver $iterm
                    }
                }
                lassign [[$driver getInst] getLocation] x y
                incr added
                insert_buffer -buffer_cell $cell -net [get_nets $name] \
                    -buffer_name macro_lead_$added -net_name macro_lead_$added \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
    }
    estimate_parasitics -placement
    return [list $added [macro_leads $reads $scene]]
}

# Per-register report and the least lead of each macro
proc write_macro_leads {rows path} {
    set channel [open $path w]
    puts $channel [format "%-45s %-52s %8s %8s %8s" macro register early_ns mean_ns late_ns]
    foreach row [lsort -index 2 -real $rows] {
        lassign $row macro register early mean late
        puts $channel [format "%-45s %-52s %8.3f %8.3f %8.3f" [string map {\\ {}} $macro] $register $early $mean $late]
    }
    puts $channel ""
    puts $channel "least early lead of each macro"
    dict for {macro lead} [least_leads $rows] {
        puts $channel [format "  %-45s %8.3f" [string map {\\ {}} $macro] $lead]
    }
    close $channel
}

# The net at each read register's D pin is kept from later repairs. With the
# registers' clock delayed, the short scan-mode bypass paths into the same
# pin need hold delay; kept off the shared D net, that delay goes onto the
# bypass branch and not onto the macro's read path. Returns the net count.
proc keep_read_inputs {reads} {
    set block [ord::get_db_block]
    set count 0
    dict for {macro registers} $reads {
        foreach register $registers {
            set net [[[$block findInst $register] findITerm D] getNet]
            if {$net eq "NULL"} {
                error "macro lead: $register/D is not connected"
            }
            if {![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                incr count
            }
        }
    }
    return $count
}
