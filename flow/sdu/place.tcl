# ============================================================================
# place.tcl  Timing-driven global placement, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_floorplan.odb
read_sdc [mode_sdc func]
apply_design_settings

# ---------------------------------------------------------------- ports
buffer_ports -inputs -outputs

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density 0.60

# ---------------------------------------------------------------- scan chains
# Chains are ordered on the legalized global placement; the stitch also
# buffers scan_en and writes the chain description
source [file join [file dirname [info script]] scan_stitch.tcl]

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design {*}[grade_setting repair_design_args {}]

# ---------------------------------------------------------------- legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- spare cells
# A grade that designs its spare cells in places their clusters here, off
# the chains and before the clock tree, so that the spare flip-flops become
# ordinary sinks of the tree
if {[grade_setting spares_before_cts 0]} {
    source [file join [file dirname [info script]] spares.tcl]
}

# ---------------------------------------------------------------- port nets
# The nets between each port and its own buffer are dont-touch from here
# on: timing repair after the clock tree had put a gate straight on rst_n.
# The clock ports have no port buffer and stay free for the tree.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set buffered [expr {[llength [$net getITerms]] == 1}]
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] &&
            ![string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 0
        }
    }
    if {$buffered} {
        $net setDoNotTouch 1
    }
}

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def

write_verilog $build_dir/3_place.v

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
