.. ============================================================================
.. 08_release.rst  Sign-off and release runs of release 1.0
.. ============================================================================

=========================================
Run 08: sign-off and release of sdu 1.0
=========================================

Two runs from clean checkouts make release 1.0. ``make signoff`` on commit
5cd3e24 rebuilt the block from RTL to GDS and views, ran the sign-off command
with ``--record`` on the burst load, the MBIST load for power and IR, and the
project's checks of the final layout. Its figures went into
``runs/signoff.csv`` at commit dc121cf. ``make release`` on that commit
rebuilt the same layout and ran the command with ``--release``, which takes
every check and the release bars and compares the figures with the record.
Both runs used 8 threads for the layout; the layout came out identical to
the one of run 07's final commit, since no layout input changed.

1 Sign-off run (make signoff, commit 5cd3e24)
=============================================

The verdict of the sign-off command was:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 231 s
   PASS  crossings    16 of 16 items passed, 256 s
   PASS  coverage     3 of 3 items passed, 261 s
   PASS  electrical   37 of 37 items passed, 309 s
   PASS  slack        84 of 84 items passed, 315 s
   PASS  clocks       44 of 44 items passed, 444 s
   PASS  gatesim      24 of 24 items passed, 456 s
   PASS  power        5 of 5 items passed, 479 s
   PASS  mutants      2 of 2 items passed, 520 s
   PASS  ir           2 of 2 items passed, 546 s
   PASS  lvs          11 of 11 items passed, 694 s
   PASS  drc          3 of 3 items passed, 2568 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS sdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The steps of ``make signoff`` took these times.

.. table:: Steps of make signoff

   ==============================  ==========  =========
   Step                            Result      Time
   ==============================  ==========  =========
   Layout, synthesis to views      done        293 s
   Sign-off command, --record      PASS        2,575 s
   MBIST load, power and IR        PASS        329 s
   Scan chain check                PASS        3 s
   Scan shift, 16 chains           PASS        1 s
   Scan capture                    PASS        5 s
   Timing model against flat       PASS        16 s
   Four-state reset                PASS        1 s
   Bench from a random state       PASS        26 s
   Floorplan check                 PASS        34 s
   TopMetal2 check                 PASS        1 s
   Whole run                       PASS        3,284 s
   ==============================  ==========  =========

.. table:: Sign-off figures, run 08

   ===============================  ======================================
   Figure                           Value
   ===============================  ======================================
   setup slack, worst mode          +1.440 ns (func, mbist and tap, slow)
   hold slack, worst mode           +0.069 ns (func, mbist and tap, fast)
   hold slack, shift                +0.091 ns (fast)
   clock skew, port skew            0.304 ns, 0.138 ns
   clock slew, sign-off figure      55 ps
   synthesized, placed cells        22,682, 31,359
   die area                         4,534,499 um2 (goal 4,535,000)
   power, all-fail burst            69.6 mW over 2.70 us
   IR drop, all-fail burst          0.167% (2.00 mV)
   power, MBIST A pass              105.0 mW over 42.4 us
   IR drop, MBIST A pass            0.158% (1.90 mV)
   mutants caught                   27 of 30, 19 of 20 in control logic
   ===============================  ======================================

The project's checks passed on the same layout: 16 chains of 366 or 367
flops with 107 lockup latches; the shift simulation through all 16 chains;
the capture test (5,320 flops compared, 0 mismatches, 544 listed as unknown
from macro read data, 14 flops from clk to pclk and 18 from pclk to clk
capturing new values); the timing model within 30 ps of flat timing at slow
and fast in func (720 comparisons) and shift (361); the four-state reset;
rst_core, rst_apb and rst_min from start states 1, 2 and 3 in both
simulators (18 of 18); the floorplan check (frozen outline, 53.94% at the
floorplan, five taps per rail) and no shape on TopMetal2.

2 Final timing
==============

The five worst setup paths of func at slow and the five worst hold paths of
shift at fast, from the flow's corner reports:

::

   func setup at slow
       1.396  u_mbist_a.mode_state[0]/Q                   g_slice[0].u_slice.store_addr_q[12]/D                clk clk
       1.474  g_slice[2].u_slice.u_log.u_macro/A_DOUT[9]  g_slice[2].u_slice.log_a_word[9]/D                   clk clk
       1.478  g_slice[2].u_slice.u_log.u_macro/A_DOUT[31] g_slice[2].u_slice.log_a_word[31]/D                  clk clk
       1.478  g_slice[2].u_slice.u_log.u_macro/A_DOUT[13] g_slice[2].u_slice.log_a_word[13]/D                  clk clk
       1.478  g_slice[2].u_slice.u_log.u_macro/A_DOUT[30] g_slice[2].u_slice.log_a_word[30]/D                  clk clk
   shift hold at fast
       0.090  u_capture.write_gray[0]/Q                   u_apb.u_sync_log.stage1[0]/D                         clk pclk
       0.092  g_slice[3].u_slice.read_data[21]/Q          g_slice[3].u_slice.u_locator.g_channel[3].count[3]/SCD clk clk
       0.092  g_slice[0].u_slice.read_data[8]/Q           g_slice[0].u_slice.u_locator.g_channel[2].last[7]/SCD  clk clk
       0.094  g_slice[3].u_slice.read_data[9]/Q           g_slice[3].u_slice.u_locator.g_channel[3].count[9]/SCD clk clk
       0.095  g_slice[1].u_slice.bist_data_d2/Q           g_slice[1].u_slice.g_lane[0].entry_data[12]/SCD      clk clk

The flow's own timer reads setup 0.044 ns and hold 0.015 ns below the
sign-off command, which reads the same parasitics with its own reference
registers for the port budgets. The worst shift hold path is a capture path
from clk into the first stage of the log pointer's synchronizer on pclk,
which the shift mode now times (review case C4).

.. table:: Clock trees, run 08

   =====  =============  =========  =============  =========
   Clock  Latency, slow  Skew slow  Latency, fast  Skew fast
   =====  =============  =========  =============  =========
   clk    1.906 ns       0.249 ns   0.771 ns       0.095 ns
   pclk   1.960 ns       0.053 ns   0.808 ns       0.024 ns
   tck    0.807 ns       0.016 ns   0.343 ns       0.011 ns
   =====  =============  =========  =============  =========

The SRAMs are clocked 0.74 ns (clk) and 0.11 ns (pclk) ahead of the
registers at slow. The scan-enable tree has 861 cells in 10 levels and
delays 1.49 to 2.93 ns at slow and 0.62 to 1.21 ns at fast (early).

3 Release run (make release, commit dc121cf)
============================================

``make release`` rebuilt the layout, which came out equal to that of the
sign-off run, and ran the sign-off command with ``--release``. Its record
check compared 23 figures with ``runs/signoff.csv`` and passed. The DRC
step took 696 s here against 2,568 s in the sign-off run, with the same
result. The verdict was:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 206 s
   PASS  electrical   37 of 37 items passed, 258 s
   PASS  slack        84 of 84 items passed, 263 s
   PASS  coverage     3 of 3 items passed, 271 s
   PASS  gatesim      24 of 24 items passed, 455 s
   PASS  power        5 of 5 items passed, 486 s
   PASS  mutants      2 of 2 items passed, 534 s
   PASS  ir           2 of 2 items passed, 553 s
   PASS  lvs          11 of 11 items passed, 696 s
   PASS  drc          3 of 3 items passed, 696 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS sdu: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. table:: Steps of make release

   ==============================  ==========  =========
   Step                            Result      Time
   ==============================  ==========  =========
   Layout, synthesis to views      done        about 330 s
   Sign-off command, --release     PASS        702 s
   MBIST load, power and IR        PASS        320 s
   Scan chain check                PASS        2 s
   Scan shift, 16 chains           PASS        2 s
   Scan capture                    PASS        4 s
   Timing model against flat       PASS        14 s
   Four-state reset                PASS        1 s
   Bench from a random state       PASS        23 s
   Floorplan check                 PASS        39 s
   TopMetal2 check                 PASS        2 s
   Whole run                       PASS        1,430 s
   ==============================  ==========  =========

Nothing stood open: there is no ``signoff/pending`` and no ``tb/pending``.

4 Not checked
=============

The sign-off command did not check metal density (its note: density was not
checked) or the inside of the SRAM macros, which are the kit's black boxes.
Its crossing search holds ``scan_en`` at 0, so paths along the chains are
not searched as crossings; shift and capture timing covers them. The rtl
check proved 21,764 of 21,784 compare points and ran 20,000 random cycles on
the other 20 (the popcount outputs of slice 0). The power figures rest on a
zero-delay run, without glitch power.
