# ============================================================================
# corner.tcl  Session with the views of one corner alone
# ============================================================================

# Timing views must come from a session with a single corner: with several
# loaded, a view of the fast corner takes the slow clock-to-output.

set design    sdu
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/sdu"}]
set macros    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set corner    $::env(SDU_CORNER)

# The flow platform's view where it has one, else the kit's, as for layout
proc kit_view {folder file} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/$folder/$file
    if {[file exists $platform]} {
        return $platform
    }
    foreach library {sg13g2_stdcell sg13g2_sram} {
        set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/$library/$folder/$file
        if {[file exists $kit]} {
            return $kit
        }
    }
    error "no view $folder/$file"
}

set cell_corner  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_lef [kit_view lef sg13g2_tech.lef]
read_lef [kit_view lef sg13g2_stdcell.lef]
foreach macro $macros {
    read_lef [kit_view lef $macro.lef]
}
# The platform's copy of the single-port SRAM gives the read data's load
# limit in farads (6.4e-14) in a library counted in pF; the kit's own files
# say 0.064. A run-time copy with the kit's value serves the timer.
proc timer_view {path} {
    global build_dir
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[regsub -all {(max_capacitance\s*:\s*)"6\.4e-14"} $text {\10.064} text] == 0} {
        return $path
    }
    file mkdir $build_dir/liberty
    set copy $build_dir/liberty/[file tail $path]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    return $copy
}

read_liberty [kit_view lib sg13g2_stdcell_$cell_corner.lib]
foreach macro $macros {
    read_liberty [timer_view [kit_view lib ${macro}_$macro_corner.lib]]
}
