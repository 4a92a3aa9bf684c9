# ============================================================================
# scan_swap.tcl  Plain flip-flops to scan flip-flops
# ============================================================================

# Every flip-flop off the tck domain becomes its scan twin, with SCE on
# scan_en. The TAP and its reset stay plain, since they hold the block in test
# mode while the chains shift. Until the chains are stitched SCD reads the
# flop's own Q, so the flop keeps its function whatever scan_en does. The
# swap runs before the grid is built.
set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set unscanned {}
foreach cell [all_registers -clock tck -cells] {
    lappend unscanned [string map {\\ ""} [get_full_name $cell]]
}

set db         [ord::get_db]
set scan_block [ord::get_db_block]
set scan_en    [$scan_block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "scan swap: no net scan_en"
}

set swapped 0
foreach inst [$scan_block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twin $plain] || [string map {\\ ""} [$inst getName]] in $unscanned} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twin $plain]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $nets Q]} {
        set q_net [odb::dbNet_create $scan_block "${name}_scan_q"]
        dict set nets Q $q_net
    }
    dict set nets SCE $scan_en
    dict set nets SCD [dict get $nets Q]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $scan_block $twin $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}
puts "scan swap: $swapped flip-flops now scan flip-flops, [llength $unscanned] on tck left plain"
