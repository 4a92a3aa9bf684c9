# ============================================================================
# clocks.sdc  Clocks, uncertainty, derates and port electrical settings
# ============================================================================

# The mode file sets sdu_mode before sourcing this file. A speed grade's
# mode files (constraints/GRADE/) set grade_clk_period and the grade's other
# figures first; without them the figures are those of release 1.x at 120 MHz.
if {![info exists grade_clk_period]} {
    set grade_clk_period       8.333
    set grade_clk_setup_margin 0.25
}
if {$sdu_mode eq "shift"} {
    set clk_period        40.0
    set clk_setup_margin  1.2
    set pclk_period       40.0
    set pclk_setup_margin 1.2
} else {
    set clk_period        $grade_clk_period
    set clk_setup_margin  $grade_clk_setup_margin
    set pclk_period       20.0
    set pclk_setup_margin 0.6
}
set tck_period        50.0
set tck_setup_margin  1.5
set hold_margin       0.05

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name tck  -period $tck_period  [get_ports tck]

set_clock_uncertainty -setup $clk_setup_margin  [get_clocks clk]
set_clock_uncertainty -setup $pclk_setup_margin [get_clocks pclk]
set_clock_uncertainty -setup $tck_setup_margin  [get_clocks tck]
set_clock_uncertainty -hold  $hold_margin       [get_clocks {clk pclk tck}]

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
