# ============================================================================
# image.tcl  Picture of a placed stage
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(SDU_STAGE)
read_def $build_dir/$stage.def

# The grid would cover the cells, so the picture leaves it out
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

save_image -width 3000 $build_dir/$stage.png
