# ============================================================================
# kit.tcl  Paths of the kit's cell and SRAM views
# ============================================================================

# SRAM views come from the kit itself in every stage. Cell and technology
# views come from the flow platform where it has them, as sign-off reads
# them there.
proc kit_view {folder file} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    if {[string match RM_IHPSG13_* $file]} {
        set path $kit/sg13g2_sram/$folder/$file
    } else {
        set path $::env(FLOW_HOME)/platforms/ihp-sg13g2/$folder/$file
        if {![file exists $path]} {
            set path $kit/sg13g2_stdcell/$folder/$file
        }
    }
    if {![file exists $path]} {
        error "no view $folder/$file"
    }
    return $path
}
