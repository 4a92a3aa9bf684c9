# ============================================================================
# synth_wrapper.tcl  gatesyn script for one SRAM wrapper of ECO 1
# ============================================================================

set_thread_count 4

set design    $::env(WRAPPER)
set build_dir $::env(BUILD_DIR)
set macros    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

proc view {folder file} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/$folder/$file
    if {[file exists $platform]} {
        return $platform
    }
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    foreach library {sg13g2_stdcell sg13g2_sram} {
        if {[file exists $kit/$library/$folder/$file]} {
            return $kit/$library/$folder/$file
        }
    }
    error "no view $folder/$file"
}

# ---------------------------------------------------------------- libraries
read_liberty [view lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
    read_liberty [view lib ${macro}_slow_1p08V_125C.lib]
}
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach macro $macros {
    read_lef [view lef $macro.lef]
}

set_dont_use {
    sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf*
    sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_design_rules -same_polarity

# ---------------------------------------------------------------- design
# The wrapper alone, without constraints: it holds no register, and the
# layout maps its bypass by hand
read_rtl -top $design $::env(WRAPPER_FILE)
synthesize
report_results
write_netlist $build_dir/$design.v
