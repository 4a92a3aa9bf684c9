# ============================================================================
# grade.sdc  Figures of the 150 MHz speed grade (level sdu_150)
# ============================================================================

# Each mode file of the grade sources this file and then the mode file of
# release 1.x, whose constraints read these figures in place of their own.
# The derivations are in the interface specification, sections 11.3 and
# 11.4.

# Core clock at 150 MHz with 3% of it as setup uncertainty (0.2 ns)
set grade_clk_period       6.667
set grade_clk_setup_margin 0.2

# Core reset pin to its synchronizers within half a clk period (3.333 ns),
# taken below it as release 1.x's 4.0 ns is below its 4.167 ns
set grade_rst_n_bound      3.3

# Scan mode from the TAP into the clk domain: scan mode is written at the
# falling edge of tck in Update-DR, and the scan clocks start only after
# the next rising edge has taken the TAP to Run-Test/Idle, half a tck
# period (25 ns) later; 5 ns of that is left for the tck tree's insertion
# delay and for where the scan clock edges fall against tck
set grade_scan_mode_bound  20.0
