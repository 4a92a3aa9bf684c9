# ============================================================================
# synth_module.tcl  gatesyn script for one module with its registers kept
# ============================================================================

set_thread_count 4

set design    $::env(MODULE)
set build_dir $::env(BUILD_DIR)

proc view {folder file} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/$folder/$file
    if {[file exists $platform]} {
        return $platform
    }
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/$folder/$file
    if {[file exists $kit]} {
        return $kit
    }
    error "no view $folder/$file"
}

# ---------------------------------------------------------------- libraries
read_liberty [view lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]

set_dont_use {
    sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf*
    sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# ---------------------------------------------------------------- registers
# As in the synthesis of the whole design, so that the registers keep the
# names and polarity of that netlist
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------- design
# Without constraints, since the module's ports have no budget of their own
read_rtl -top $design {*}$::env(MODULE_FILES)
synthesize
report_results
write_netlist -flat $build_dir/$design.v
