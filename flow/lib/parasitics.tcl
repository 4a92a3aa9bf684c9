# ============================================================================
# parasitics.tcl  Extraction and the parasitics of each corner
# ============================================================================

# The kit's extraction rules are nominal. The slow corner takes 12% more
# capacitance and the fast corner 12% less, the spread that sign-off gives
# these rules.
set extraction_rules   $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale  {slow 1.12 typ 1.0 fast 0.88}

# Extracts the routed design and writes STEM_CORNER.spef for each corner,
# then reads into each scene the file of its corner
proc extract_corners {stem corners} {
    global extraction_rules capacitance_scale
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $stem.spef

    set channel [open $stem.spef]
    set text [read $channel]
    close $channel
    file delete $stem.spef
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        error "extraction: $stem.spef has no capacitance unit of 1 PF"
    }
    foreach corner $corners {
        set scale [dict get $capacitance_scale $corner]
        set first [string first "*C_UNIT 1 PF" $text]
        set channel [open ${stem}_$corner.spef w]
        puts -nonewline $channel [string replace $text $first [expr {$first + 11}] "*C_UNIT $scale PF"]
        close $channel
    }
    foreach scene [lmap scene [get_scenes] {get_name $scene}] {
        set corner [lindex [split $scene _] end]
        if {$corner in $corners} {
            read_spef -corner $scene ${stem}_$corner.spef
        }
    }
}
