.. ============================================================================
.. 06_signoff.rst  Full sign-off of the routed block
.. ============================================================================

=========================
Run 06: full sign-off
=========================

``make signoff`` at commit dc97c4b rebuilt the layout (unchanged, from
content hashes), ran the sign-off command on the burst load with every group,
then on the MBIST load for power and IR, then the project's checks of the
final layout. Every step passed, in 43 minutes, most of them in DRC. The
verdict of the main run was:

::

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        84 of 84 items passed
   PASS  clocks       44 of 44 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2217 s
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS sdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures follow. The full set is recorded in ``runs/signoff.csv``.

.. table:: Sign-off figures, run 06

   ===============================  ======================================
   Figure                           Value
   ===============================  ======================================
   setup slack, worst mode          +1.270 ns (func, mbist and tap, slow)
   hold slack, worst mode           +0.073 ns (shift, fast)
   clock skew, port skew            0.373 ns, 0.134 ns
   clock-pin slew at typical        62 ps
   placed cells, cell area          33,396, 0.636 mm2
   utilization                      58.2%
   power, all-fail burst            69.8 mW over 2.70 us
   IR drop, all-fail burst          0.115% (1.38 mV)
   power, MBIST A pass              105.4 mW over 42.4 us
   IR drop, MBIST A pass            0.112% (1.34 mV)
   mutants caught                   26 of 30, 19 of 20 in control logic
   coverage                         96.8% of lines, 91.4% of branches
   ===============================  ======================================

The project's own checks passed on the same layout: the chain check (16
chains of 366 or 367 flops, 115 lockup latches, every latch in its launching
column, cells at most 20 um out of their planned column), the shift
simulation through all 16 chains of the final netlist, the four-state reset
simulation of the final netlist, the floorplan check (core 4,218.7 um by
1,054.6 um, 53.9% at the floorplan, five taps per rail) and the TopMetal2
check of the GDS (no shape).

The run left these unchecked: the crossings of the shift mode (the command
searches the other three), the listed static and held test controls (taken
on their reasons), and the capture cycle between clk and pclk, which no test
exercises yet. The IR drop is low because the five TopMetal1 taps of each
rail feed Metal5 straps across the full height, while the load is spread
along the strip.
