# ============================================================================
# setup.tcl  Libraries, corners, wire values and cell limits for sdu
# ============================================================================

set_thread_count 8

set design     sdu
set build_dir  [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/sdu"}]
set macros     {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

source [file join [file dirname [info script]] .. lib kit.tcl]
source [file join [file dirname [info script]] .. lib grade.tcl]

proc view {folder file} {
    kit_view $folder $file
}

# ---------------------------------------------------------------- corners
# slow: 1.08 V, 125 C, for setup; fast: 1.32 V, -40 C (SRAM -55 C), for hold
define_corners slow fast
read_liberty -corner slow [view lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty -corner fast [view lib sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros {
    read_liberty -corner slow [view lib ${macro}_slow_1p08V_125C.lib]
    read_liberty -corner fast [view lib ${macro}_fast_1p32V_m55C.lib]
}

# ---------------------------------------------------------------- layout views
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach macro $macros {
    read_lef [view lef $macro.lef]
}

# ---------------------------------------------------------------- design settings
# Wire values, barred cells and routing layers, applied by each stage once
# its design is read, since the timer needs a linked design for them.
set signal_layers Metal1-TopMetal1
set clock_layers  Metal2-TopMetal1

proc apply_design_settings {} {
    global signal_layers clock_layers

    # Resistance in kohm/um, capacitance in pF/um. Metal1 to Metal5 are fitted
    # to extraction of IHP blocks; TopMetal1 follows its sheet values in the LEF.
    set_layer_rc -layer Metal1    -resistance 8.54576e-03 -capacitance 1.0e-10
    set_layer_rc -layer Metal2    -resistance 2.53519e-03 -capacitance 1.69121e-04
    set_layer_rc -layer Metal3    -resistance 1.54329e-03 -capacitance 1.82832e-04
    set_layer_rc -layer Metal4    -resistance 6.31424e-04 -capacitance 1.66454e-04
    set_layer_rc -layer Metal5    -resistance 6.84051e-04 -capacitance 8.57431e-05
    set_layer_rc -layer TopMetal1 -resistance 1.28e-05    -capacitance 1.11e-04
    set_layer_rc -via Via1    -resistance 2.0e-03
    set_layer_rc -via Via2    -resistance 2.0e-03
    set_layer_rc -via Via3    -resistance 2.0e-03
    set_layer_rc -via Via4    -resistance 2.0e-03
    set_layer_rc -via TopVia1 -resistance 4.0e-04
    set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.73072e-04
    set_wire_rc -clock  -resistance 2.48603e-03 -capacitance 1.44812e-04

    # Clock gates stay as instantiated; repair may not add them. Scan flops
    # come only from the scan swap. sighold and dfrbp_2 are barred by the
    # kit's flow.
    set_dont_use {
        sg13g2_sighold
        sg13g2_dfrbp_2
        sg13g2_lgcp_1
        sg13g2_slgcp_1
        sg13g2_antennanp
        sg13g2_fill_*
        sg13g2_decap_*
    }

    # Signals use Metal1 to TopMetal1; TopMetal2 is left to the chip
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ---------------------------------------------------------------- shared procs
source [file join [file dirname [info script]] .. lib floorplan.tcl]
source [file join [file dirname [info script]] .. lib timing.tcl]
