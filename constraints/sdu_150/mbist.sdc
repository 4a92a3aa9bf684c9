# ============================================================================
# mbist.sdc  Mode mbist of the 150 MHz speed grade
# ============================================================================

# The grade's figures, then the mode file of release 1.x, which reads them
source [file join [file dirname [info script]] grade.sdc]
source [file join [file dirname [info script]] .. mbist.sdc]
