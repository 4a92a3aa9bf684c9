# ============================================================================
# grade.sdc  Figures of the 150 MHz speed grade (level sdu_150)
# ============================================================================

# Each mode file of the grade sources this file and then the mode file of
# release 1.x, whose constraints read these figures in place of their own.
# The derivations are in the interface specification, section 11.

# Core clock at 150 MHz with 3% of it as setup uncertainty (0.2 ns)
set grade_clk_period       6.667
set grade_clk_setup_margin 0.2

# Core reset pin to its synchronizers within half a clk period, rounded
# down to 0.1 ns as release 1.x's 4.0 ns is
set grade_rst_n_bound      3.3

# Scan mode from the TAP into the clk domain: scan mode is written at the
# falling edge of tck in Update-DR, and the scan clocks start only after
# the next rising edge has taken the TAP to Run-Test/Idle, half a tck
# period (25 ns) later; 5 ns of that is left for the tck and clk trees'
# insertion delays, the recovery time and the tester's edge placement
set grade_scan_mode_bound  20.0
