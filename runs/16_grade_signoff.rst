.. ============================================================================
.. 16_grade_signoff.rst  Sign-off of the 150 MHz grade, release 2.0
.. ============================================================================

=====================================================================
Runs 16 and 17: sign-off of the 150 MHz grade (sdu_150, release 2.0)
=====================================================================

Run 16 is ``make signoff-record`` on a clean checkout of commit fbeea31: it
rebuilt releases 1.0 to 1.3 and the grade (run 15's layout with the spare
cells' supply pins joined) and started the sign-off command on all five.
Run 17 is ``make signoff-record`` with ``SIGNOFF_CONFIGS=sdu_150`` on a
clean checkout of commit add7339, which adds the grade's antenna stage: it
rebuilt all five layouts and signed off and recorded the grade. Both runs
shared the machine with other runs, so their times are long.

1 Run 16
========

Releases 1.0 to 1.3 came out of the rebuild with the same synthesized
netlist and the same final DEFs as before this release (md5
98f83861f88b0ad96f7a097cf678e8c0 for 1.0's netlist; 3ebd654d, f41981b3,
728d2fbb and a31235a4 for the four DEFs), and the sign-off command compared
each with its record:

::

   SIGNOFF PASS sdu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sdu_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sdu_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sdu_eco3: 31 passed; not applicable: rebuilt, levels, faults

Every own check of the five layouts passed, the grade's included (65 of
66 steps, 10,709 s with the machine shared). The grade's sign-off run
passed every group that ended but one:

::

   FAIL  antenna      0 of 1 items passed, 108 s
           fail nets: 1 nets break an antenna rule: net15280 on Metal2 at
           g_slice[1].u_slice.g_half[1].u_store.u_macro/A_BIST_ADDR[2]
           (ratio 453.57, at most 200.00)

The net runs from a repair buffer to the BIST address pin of a store macro
in the compare channel, with 586 um of Metal1 and 454 um of Metal2 among
its 1,356 um of wire. The flow's
antenna check, in the layout tool, read a Metal2 ratio of 1.52 on the same
net: it leaves out the metal inside the SRAM's pin (ANTENNAPARTIALMETALAREA
10.63 um2 on Metal2 against a gate area of 0.20 um2), which OpenROAD, as the
sign-off command runs it, counts. Its LVS, DRC so far, equivalence, gate
simulation, power and IR groups passed. The run on the grade was stopped
before its DRC ended, to give the machine's memory to the grade's rebuild.

Fix: the grade's repair rounds after routing end with an antenna stage
(``flow/sdu/eco_antenna.tcl``): OpenROAD's antenna check reads the routed
DEF (``flow/lib/antenna_report.tcl``), and each net that it names gets an
``sg13g2_antennanp`` beside the named pin, legalized with every other cell
locked, and is routed again; the stage repeats until OpenROAD finds no net,
at most twice. On the grade it placed one diode on net15280, and the second
check found none. Timing did not move (setup +0.238 ns, hold +0.089 ns in
the flow).

2 Run 17
========

The rebuild gave the same grade DEF as the working build of the same
commit (md5 6460ae1a) and the same DEFs of releases 1.0 to 1.3 as run 16.
The antenna stage placed its one diode, and the sign-off command, with the
grade's configuration and both power loads, gave:

::

   PASS   lock         3 of 3        PASS   power        5 of 5
   PASS   design       14 of 14      PASS   routing      6 of 6
   PASS   size         2 of 2        PASS   ir           2 of 2
   PASS   placement    3 of 3        PASS   mutants      2 of 2
   PASS   structure    7 of 7        PASS   clocks       44 of 44
   PASS   antenna      1 of 1        PASS   exceptions   3 of 3
   PASS   grid         7 of 7        PASS   constrained  33 of 33
   PASS   equiv        6 of 6        PASS   sdc          40 of 40
   PASS   frozen       4 of 4        PASS   rtl          7 of 7
   PASS   crossings    16 of 16      PASS   lvs          11 of 11
   PASS   macros       11 of 11      PASS   drc          3 of 3 (3,736 s)
   PASS   bench        17 of 17      PASS   goals        5 of 5
   PASS   parasitics   3 of 3
   PASS   electrical   37 of 37
   PASS   gatesim      24 of 24
   PASS   corners      18 of 18
   PASS   slack        84 of 84
   PASS   coverage     3 of 3
   SIGNOFF PASS sdu_150: 30 passed; not applicable: rebuilt, levels, faults, record

and recorded its figures (``runs/signoff.csv``, commit 3bbf868). The MBIST
load (``-D load=mbist --only power,ir``) passed power and IR. The frozen
check holds the die, ports, pin shapes and pin order of release 1.3's final
DEF; the goals are the locked bench figures and die area.

On commit 3bbf868, which holds the recorded rows, the sign-off command
with ``--release`` on the same layout gave ``SIGNOFF PASS sdu_150: 31
passed; not applicable: rebuilt, levels, faults`` in 16 minutes, its record
check comparing 23 figures. Release 2.0 is commit 3bbf868. The sign-off
command's period figure of ``sdu_150`` reads 6.667 ns, and its bench ran at
that period (MBIST 20,550 cycles, at most 39,999).

3 Release 1.3 against the grade
===============================

The table gives the flow's final timing on extracted wires for each mode
and corner, and the sign-off command's figures where named. Release 1.3's
column is its layout as rebuilt in runs 16 and 17 (the same DEF as run 11).

.. table:: Release 1.3 against the 150 MHz grade, sign-off figures

   ==============================  ================  ================
   Figure                          Release 1.3       Release 2.0
   ==============================  ================  ================
   setup, func, slow               +1.292 ns         +0.258 ns
   setup, func, fast               +2.985 ns         +1.398 ns
   hold, func, slow                +0.257 ns         +0.256 ns
   hold, func, fast                +0.076 ns         +0.088 ns
   setup, shift, slow              +3.115 ns         +2.821 ns
   setup, shift, fast              +3.323 ns         +3.097 ns
   hold, shift, slow               +0.281 ns         +0.281 ns
   hold, shift, fast               +0.076 ns         +0.088 ns
   setup, mbist, slow              +1.292 ns         +0.258 ns
   setup, mbist, fast              +2.985 ns         +1.398 ns
   hold, mbist, slow               +0.257 ns         +0.256 ns
   hold, mbist, fast               +0.076 ns         +0.088 ns
   setup, tap, slow                +1.292 ns         +0.258 ns
   setup, tap, fast                +2.985 ns         +1.398 ns
   hold, tap, slow                 +0.257 ns         +0.256 ns
   hold, tap, fast                 +0.076 ns         +0.088 ns
   clock latency (sign-off)        1.966 ns          1.993 ns
   clock skew (sign-off)           0.350 ns          1.017 ns
   port skew (sign-off)            0.174 ns          0.768 ns
   clock slew, typical (sign-off)  138 ps            57 ps
   synthesized cells               25,330            25,273
   placed cells                    34,705            37,693
   cell area                       671,355 um2       688,302 um2
   wire length                     3,192,530 um      3,182,538 um
   power, all-fail burst           71.5 mW           89.7 mW
   IR drop, all-fail burst         0.169% (2.03 mV)  0.191% (2.29 mV)
   power, MBIST A pass             106.0 mW          133.4 mW
   IR drop, MBIST A pass           0.160% (1.92 mV)  0.211% (2.53 mV)
   ==============================  ================  ================

Setup at the slow corner falls by 1.034 ns with the period's 1.666 ns: the
lead of 1.158 ns at the worst read register gives back the rest. Clock and
port skew of the grade are wide by design: the read registers are held back
against the mean arrival, and the sign-off command's port skew counts
registers that share a port path with them. Power grows with the clock
(89.7 mW against 71.5 mW in the burst, 133.4 mW against 106.0 mW in the
MBIST A pass), and the IR drop stays well under the locked 1.6%.

.. table:: Flow figures of both layouts, final report

   ==============================  =================  =================
   Figure                          Release 1.3        Release 2.0
   ==============================  =================  =================
   SRAM lead, worst read register  0.57 ns (slow)     1.158 ns (slow),
                                                      0.482 ns (fast)
   clk latency, slow / fast        1.914 / 0.773 ns   1.893 / 0.766 ns
   clk skew, slow / fast           0.292 / 0.096 ns   0.964 / 0.408 ns
   pclk latency, slow / fast       1.964 / 0.810 ns   1.990 / 0.825 ns
   tck latency, slow / fast        0.814 / 0.346 ns   0.846 / 0.357 ns
   cells, utilization              34,705, 59.0%      37,693, 59.4%
   read setup, store / log A       +1.325 / +1.275    +0.407 / +0.238
   read hold, fast, store / log A  +1.946 / +1.993    +1.659 / +1.693
   setup into the macros, slow     +3.592 ns          +2.112 ns
   hold into the macros, fast      +0.078 ns          +0.089 ns
   ==============================  =================  =================

4 Own checks of the grade
=========================

``make signoff-record`` then ran the grade's own checks on the final
layout; all 16 passed (18 of 18 steps with the two sign-off steps, 6,407 s
for the whole run).

.. table:: Own checks of the grade, run 17

   ==========================  ======  ================================================
   Step                        Result  Figures
   ==========================  ======  ================================================
   spare cells                 PASS    69 clusters, 1,311 cells, every kind within
                                       194.5 um of each of 36,382 logic cells; start
                                       items not applicable
   spare check faults          PASS    moved cell, open input and 9-load tie fail
   macro lead                  PASS    672 read registers of 13 macros, least early
                                       lead 1.158 ns against 1.0 ns
   macro lead faults           PASS    short lead, missing register, unparsed line
                                       and missing report fail
   scan chains                 PASS    16 chains, spread 1, 113 lockup latches, 138
                                       spare flip-flops skipped
   scan shift                  PASS    16 chains at 6.667 ns, IDCODE 0x1534_A001;
                                       scan clocks 50.726 ns after scan mode
   scan capture                PASS    5,864 of 5,864 flops in 64 patterns, 0
                                       unknown, 18 of 18 read ports via the bypass
   bench on the netlist        PASS    tap_regs and mbist at 6.667 ns, MBIST 20,550
                                       cycles
   timing model                PASS    4 of 4 cases within 0.030 ns
   views against 1.3           PASS    pin orders and 387 LEF pins equal; antenna
                                       figures of 348 pins differ
   four-state reset            PASS    932 checks at 6.667 ns
   bench from a random state   PASS    18 of 18 at 6.667 ns
   clock period faults         PASS    9 of 9 cases as expected
   floorplan                   PASS    outline, macros, pins, taps, 0 supply pins
                                       off the grid
   mode register faults        PASS    committed constraints read clean, a missing
                                       register stops them
   TopMetal2                   PASS    0 shapes
   ==========================  ======  ================================================

The scan-mode spine meets its 20 ns bound with 5.92 ns to spare on the
bypass select and 12.09 ns on the reset pins (run 15's layout, tap mode,
slow corner; run 17's differs by one diode).

5 Not checked
=============

- The sign-off command's RTL check rests 20 of the grade's 21,784 compare
  points (the slices' ``fail_popcount`` registers) on 20,000 random cycles,
  as it did for release 1.1.
- The released benches of 1.x keep the load-beat race that the grade's
  bench patch mends (``eco/sdu_150/tb_reset.patch``), and the bench's edge
  race at the fall of ``rst_n`` (rst_min at 7.0 ns, seed 5, and 9.0 ns, seed
  9) is not mended; neither period is used.
