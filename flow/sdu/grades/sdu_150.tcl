# ============================================================================
# sdu_150.tcl  Flow settings of the 150 MHz speed grade (level sdu_150)
# ============================================================================

# Sourced by flow/lib/grade.tcl when SDU_GRADE is sdu_150. The constraints
# are those of constraints/sdu_150/.

# Spare-cell clusters of release 1.2's make-up, placed with the cells
dict set grade_settings spares_before_cts 1

# Each SRAM's clock leads every one of its read registers by at least this
# much at the slow corner (the register's early arrival less the macro's
# late one), built in the clock tree stage: the macro access time with its
# derate leaves the read paths no room at 6.667 ns otherwise (interface
# specification, section 11). 1.0 ns is required; 0.1 ns more is kept, since
# the first layout's read paths missed by 0.02 ns at a lead of 1.06 ns.
dict set grade_settings macro_lead 1.1

# Long wires get repeaters in the placement and clock tree repairs: the
# MBIST A state crosses some 2 mm of the strip to slice 0's store address
# registers, on a weakly buffered wire with 0.8 to 1.1 ns slews in 1.3
dict set grade_settings repair_design_args {-max_wire_length 500}

# After the repair rounds, OpenROAD's antenna check reads the routed layout
# and each net that it finds over a ratio gets a diode beside the pin that
# it names: the layout tool's check leaves out the SRAM pins' own metal, and
# one net into an SRAM's BIST address passed it at a ratio of 453
dict set grade_settings antenna_eco 1
