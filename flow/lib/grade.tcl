# ============================================================================
# grade.tcl  Speed grade of a build: its constraints and flow settings
# ============================================================================

# Release 1.x (120 MHz) reads the mode files in constraints/ and the flow's
# own settings. A speed grade, named in SDU_GRADE, has mode files of its own
# in constraints/GRADE/, which set the grade's figures and then read those
# of release 1.x, and its flow settings in flow/sdu/grades/GRADE.tcl, which
# may set any entry of grade_settings below.
set grade   [expr {[info exists ::env(SDU_GRADE)] ? $::env(SDU_GRADE) : ""}]
set sdc_dir constraints

# Defaults: the flow as release 1.x runs it
set grade_settings [dict create]

if {$grade ne ""} {
    set sdc_dir constraints/$grade
    set grade_file [file join [file dirname [info script]] .. sdu grades $grade.tcl]
    if {![file exists $grade_file] || ![file isdirectory $sdc_dir]} {
        error "grade $grade: no $grade_file or no $sdc_dir"
    }
    source $grade_file
    # A trial run may change settings from a file outside the project
    # (SDU_GRADE_TRIAL); the make targets of a grade never set it
    if {[info exists ::env(SDU_GRADE_TRIAL)] && $::env(SDU_GRADE_TRIAL) ne ""} {
        source $::env(SDU_GRADE_TRIAL)
        puts "grade $grade: trial settings from $::env(SDU_GRADE_TRIAL): $grade_settings"
    }
}

# The constraint file of one mode
proc mode_sdc {mode} {
    return [file join $::sdc_dir $mode.sdc]
}

# A flow setting of the grade, or the default that release 1.x uses
proc grade_setting {name default} {
    if {[dict exists $::grade_settings $name]} {
        return [dict get $::grade_settings $name]
    }
    return $default
}
