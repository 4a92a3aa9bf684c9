# ============================================================================
# modes.tcl  Timing modes and scenes of the layout stages
# ============================================================================

# Repair sees the functional mode and the three test modes, each at both
# corners. Scan enable is timed in the shift mode, at the shift clock. The first mode keeps the
# corners' own scenes (slow, fast); the others get scenes of their own.
set repair_modes  {func shift mbist tap}
set signoff_modes {func shift mbist tap}

proc corner_libraries {corner} {
    global macros
    set cell_corner  [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
    set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
    set libraries [list [view lib sg13g2_stdcell_$cell_corner.lib]]
    foreach macro $macros {
        lappend libraries [view lib ${macro}_$macro_corner.lib]
    }
    return $libraries
}

proc scene_of {mode corner} {
    if {$mode eq [lindex $::active_modes 0]} {
        return $corner
    }
    return ${mode}_$corner
}

proc read_mode_constraints {} {
    foreach mode $::active_modes {
        read_sdc -mode $mode [mode_sdc $mode]
    }
}

# Constraints of every mode, then a slow and a fast scene for each
proc load_modes {modes} {
    set ::active_modes $modes
    read_mode_constraints
    foreach mode [lrange $modes 1 end] {
        foreach corner {slow fast} {
            define_scene [scene_of $mode $corner] -mode $mode -liberty [corner_libraries $corner]
        }
    }
    set_scene [scene_of [lindex $modes 0] slow]
}
