.. ============================================================================
.. 33_mends.rst  RTL mends in releases 2.1 and 3.2
.. ============================================================================

=====================================================================
Runs 33 to 41: the RTL mends in the grade and the revision (2.1, 3.2)
=====================================================================

Four faults lay in the RTL that every release shares. A START that rose
during a run started a new A pass beside the running B pass, so the two
ports of a log macro were tested at once and good log macros failed. A reset
of one domain alone started a pass that no START asked for, since each start
synchronizer and edge register left reset at 0 while the level was still
high, and ``rst_n`` cleared B done through the B controller's
``FOLLOW_START``. A fail record that the FIFO accepted one edge before a log
reset lost its ``status_fail`` pulse, which came from registers that the log
reset clears, and was not counted as lost either. A reset of the APB domain
cleared the bridge request's fields while the clk side could still be
sampling them.

The mends are patches in ``eco/mends/`` that the 150 MHz grade and the
low-power revision apply after their own, and both levels were laid out
anew. The clk controller starts a run only once the pclk controller has
returned the A done level (``ack``, which follows its start input only while
it is idle) and is not busy; SELECT is taken with the START edge; the start
levels cross through synchronizers that leave reset at 1; B done clears when
a run's A pass starts. ``status_fail`` comes from the accept registered under
the clk domain's reset. The request fields have no reset and load only at
the edge that raises the request.

1 Runs
======

Runs 33 and 34 are the first layouts with the mends of commit 4139d85. Run
35, the sign-off command on run 33, failed one crossing: the scan stitch
knew the synchronizers of release 1.0's RTL only, so it put a lockup latch
behind the first stage of the new ``u_sync_start_pclk``::

   FAIL  crossings    15 of 16 items passed, 314 s
     fail synchroniser/...: u_mbist_a.done to u_sync_start_pclk.stage1: stage 1 of 2
     (u_sync_start_pclk.stage1) must feed one flip-flop of its own clock and nothing
     else, and feeds scan_lockup_1_8, u_sync_start_pclk.stage2

The stitch now reads the synchronizers of the RTL that was synthesized
(``RTL_FILES``), and the chain check of each level reads the same RTL; the
run was stopped after its LVS check, since its layout was being rebuilt. A
review of the mended RTL in simulation found three more faults before the
final layouts (design review, section 8): a ``rst_n`` in the B pass left A
done at 0, equal to the idle pclk controller's returned level, so a new START
still ran an A pass beside the B pass (M1); the request fields, loaded while
the request was low, took the pin registers' reset value one pclk edge after
``preset_n`` (M2); and a START edge in the cycle that served a held START
was lost (M3). Commit ba36c6d mends all three, and the tests gained a case
for each. Runs 36 and 37 are the final layouts, run 38 the sign-off command
on both, run 39 the recorded sign-off on a clean checkout and run 40 the
release run.

.. table:: Runs 33 to 41

   ===  ========  =====================  ===========  ===========  ========  ================  =====================================
   Run  Commit    Level, stage           Setup (ns)   Hold (ns)    Overflow  Cells, util.      Result
   ===  ========  =====================  ===========  ===========  ========  ================  =====================================
   33   4139d85   2.1, final             +0.192 tap   +0.082       -         37,942, 59.5%     0 DRC, 0 antenna
   34   4139d85   3.2, final             +0.930 tap   +0.086       -         34,994, 70.9%     0 DRC, 0 antenna
   35   4139d85   2.1, sign-off          -            -            -         -                 crossings 15 of 16, stopped
   36   24e7b6e   2.1, final             +0.367 tap   +0.050       0         39,285, 59.7%     0 DRC, 0 antenna
   37   24e7b6e   3.2, final             +0.767       +0.070       3         35,329, 71.1%     0 DRC, 0 antenna
   38   6a7b856   both, sign-off         +0.374,      +0.067,      -         -                 30 passed each; record differs
                                         +0.783       +0.065
   39   fea289e   both, sign-off         +0.374,      +0.067,      -         -                 SIGNOFF PASS, 30 each, recorded
                                         +0.783       +0.065
   40   5dee0fc   both, release          +0.374,      +0.067,      -         -                 SIGNOFF PASS, 31 each
                                         +0.783       +0.065
   41   5dee0fc   1.0 to 1.3, 3.0        -            -            -         -                 SIGNOFF PASS each, records equal
   ===  ========  =====================  ===========  ===========  ========  ================  =====================================

Slack of runs 33 to 37 is the flow's, the worst over the four modes; that of
runs 38 to 40 the sign-off command's. Run 41 compared the five releases
without the mends with their records (section 4). Overflow is the global route's after
its repair; detailed routing cleared the revision's three tracks. Run 38
passed every check of both levels but the record, whose figures were those
of releases 2.0 and 3.1 (``excepted_endpoints`` 20,420 against 20,531 and
14,082 against 14,222, the revision's ``logic_power_mw`` 29.21 against
28.57 mW). It also ran the grade's power and IR with the macros' counted
power (``signoff/true_power/sdu_150.toml``): 106.39 mW and 0.194% in the
burst, 156.37 mW and 0.195% in the MBIST A pass, on a layout equal to run
39's (md5 f448c6e0).

2 Tests of the mends
====================

``make mends`` runs the four directed tests of ``tb/mends/`` in a compiled
two-state and an event-driven four-state build. Each takes the fault's own
input and sweeps around it:

- mbist_overlap: a second START 60 us and 20 us into a run, and a third
  START swept over 16 points around the cycle that serves a held START;
- mbist_reset: ``rst_n`` and ``preset_n`` alone after a run, with and
  without MBIST mode, each watched for 200 us; ``preset_n`` in the B pass,
  and ``rst_n`` in the B pass and at the end of the A pass, each followed by
  a new run that must wait for the B pass that the reset left running;
- log_reset_fail: ``preset_n`` at nine phases around the record's entry and
  MBIST mode set by Update-DR at five;
- bridge_reset: ``preset_n`` swept in 1.3 ns steps over a write of
  START_PATTERN, with the request fields watched while the clk side sees
  the request.

.. table:: Mend tests on each RTL (8 runs each)

   ========================================  ============  ======================================
   RTL                                       Result        Failing tests
   ========================================  ============  ======================================
   release 3.0 (``make mends-before``)       8 of 8 fail   all four
   release 3.2 at commit 4139d85             6 of 8 fail   mbist_overlap, mbist_reset, bridge_reset
   release 3.2 (``make mends``)              8 of 8 pass   none
   release 2.1                               8 of 8 pass   none
   ========================================  ============  ======================================

The locked bench's twelve runs pass on both mended RTLs. ``make lockstep``
now runs release 3.0's RTL with the same mends against release 3.2's, so
that it holds the power patches alone: 82 of 82 runs, 18.8 million
compares. ``make mends-faults`` shows the runner failing on a missing file,
a missing summary line, a crash, a time-out, a FAIL line with exit status 0
and a pass where a fail is expected (6 of 6).

3 Against releases 2.0 and 3.1
==============================

.. table:: Sign-off figures before and after the mends

   ==================================  ===========  ===========  ===========  ===========
   Figure                              2.0 (r. 17)  2.1 (r. 39)  3.1 (r. 30)  3.2 (r. 39)
   ==================================  ===========  ===========  ===========  ===========
   setup slack                         +0.258 ns    +0.374 ns    +0.679 ns    +0.783 ns
   hold slack                          +0.088 ns    +0.067 ns    +0.061 ns    +0.065 ns
   power, burst                        89.65 mW     89.74 mW     78.34 mW     78.99 mW
   logic power, burst                  44.17 mW     44.25 mW     28.57 mW     29.21 mW
   power, MBIST A pass                 133.37 mW    133.36 mW    119.19 mW    119.81 mW
   IR drop, burst                      0.191%       0.187%       0.161%       0.148%
   IR drop, MBIST A pass               0.211%       0.184%       0.149%       0.157%
   synthesized cells                   25,273       25,735       24,617       24,590
   cell area                           688,302 um2  701,229 um2  657,978 um2  666,563 um2
   wire length                         3.183 m      3.232 m      2.893 m      2.913 m
   clock skew, slow corner             1.02 ns      1.10 ns      0.55 ns      0.40 ns
   MBIST run, clk cycles               20,550       20,550       17,458       17,458
   ==================================  ===========  ===========  ===========  ===========

The mends add 28 flip-flops (the held selects, the start, busy and ack
synchronizers, ``active``, ``ack`` and the accept copy) and leave the MBIST
run length unchanged. Synthesis of the grade mapped its logic differently
(462 more cells and 0.25% more area than 2.0 when 2.0's RTL is synthesized
again on this machine), and the route stage's hold repair added 867
buffers. The revision's power by group against run 30 (``make
power-groups``):

.. table:: Power by group in the burst, releases 3.1 and 3.2

   =====================================  ========  ========  =======
   Group                                  3.1       3.2       Change
   =====================================  ========  ========  =======
   Flip-flops behind gates                10.22 mW  10.24 mW  +0.02
   Free-running flip-flops (683, 711)     3.08 mW   3.18 mW   +0.10
   Chain and load pin registers           2.38 mW   2.43 mW   +0.05
   Spare flip-flops                       0.73 mW   0.75 mW   +0.02
   Clock-tree buffers (1,318, 1,466)      7.69 mW   8.12 mW   +0.43
   Clock gates                            0.45 mW   0.46 mW   +0.01
   Hold cells (852, 1,022)                0.29 mW   0.28 mW   -0.01
   Other cells                            3.42 mW   3.44 mW   +0.02
   Logic                                  28.57 mW  29.21 mW  +0.64
   =====================================  ========  ========  =======

Most of the rise is in the clock tree, which the builder made of 148 more
buffers for the new placement, with a lower skew; the logic stays 0.79 mW
under its goal of 30.0 mW. The macros' counted power of the revision,
counted again on run 38, equals the committed ``signoff/macro_power/``
values, so those files are unchanged.

4 Sign-off
==========

Run 39 is ``make signoff-record`` with ``SIGNOFF_CONFIGS="sdu_lp sdu_150"``
on a clean checkout of commit fea289e with an empty build folder. It rebuilt
the seven layouts in 21 minutes: releases 1.0 to 1.3 and 3.0 to the same
synthesized netlist and final DEFs as runs 30 and 31 (md5 98f83861 for 1.0's
netlist; 3ebd654d, f41981b3, 728d2fbb, a31235a4, dc20644d), and 2.1 and 3.2
to the DEFs of runs 36 and 37 (f448c6e0, 31e32464). Its first sign-off pass
ran with ``HOME`` unset, and Magic, which the LVS check runs, crashed on
start in both levels (``lvs`` ERROR, 5 of 6 items); the sign-off part was
run again on the same build with ``HOME`` set to an empty folder, as CI
sets it, and gave the figures below for both levels::

   PASS  lock         3 of 3        PASS  crossings    16 of 16
   PASS  design       14 of 14      PASS  coverage     3 of 3
   PASS  size         2 of 2        PASS  routing      6 of 6
   PASS  structure    7 of 7        PASS  power        5 of 5
   PASS  placement    3 of 3        PASS  gatesim      24 of 24
   PASS  grid         7 of 7        PASS  exceptions   3 of 3
   PASS  equiv        6 of 6        PASS  constrained  33 of 33
   PASS  frozen       4 of 4        PASS  clocks       44 of 44
   PASS  antenna      1 of 1        PASS  sdc          40 of 40
   PASS  bench        17 of 17      PASS  ir           2 of 2
   PASS  macros       11 of 11      PASS  mutants      2 of 2
   PASS  parasitics   3 of 3        PASS  rtl          7 of 7
   PASS  electrical   37 of 37      PASS  lvs          11 of 11
   PASS  corners      18 of 18      PASS  drc          3 of 3
   PASS  slack        84 of 84      PASS  goals        5 of 5 (2.1), 6 of 6 (3.2)
   SIGNOFF PASS sdu_lp: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sdu_150: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check held each level's ports, pin shapes, pin order and outline
against release 1.3's and 3.0's final DEFs (4 of 4). The revision's goals
held its logic power (29.21 mW, at most 30.0). The mutant check left the
survivors of the releases before (the log's reset synchronizer without its
reset, the bit total's saturation, bit 9 of the pattern underrun count). The
MBIST load passed power and IR on both (133.36 mW and 0.184% for 2.1; 119.81
mW and 0.157% with the counted macro power for 3.2). Every own check of both
layouts passed, 34 of 34: the spare-cell checks and their faults, the
grade's SRAM clock lead and its faults, the chain, shift and capture checks
(256 patterns on each, 18 of 18 read ports), the netlist bench, the timing
models, the views and pins, the four-state reset runs, the random-state
runs, the grade's period and constraint fault cases, the floorplan and
TopMetal2 checks, the lock step and its planted fault, and the mend tests
on both levels and on release 3.0's RTL. The sign-off runs took 2,080 s, and
the second pass with the own checks 3,449 s.

Run 40 is the sign-off command with ``--release`` on run 39's build at
commit 5dee0fc, which holds the recorded rows::

   SIGNOFF PASS sdu_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sdu_150: 31 passed; not applicable: rebuilt, levels, faults

Run 41 is ``make signoff`` with the other five configurations on run 39's
build at commit 5dee0fc. It compared each with its record (23 of 23
figures each) and ran both power loads and every own check of the five
layouts: 65 of 65 steps in 4,885 s, 3,876 s of it in the sign-off runs::

   SIGNOFF PASS sdu_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sdu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sdu_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sdu_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sdu_eco3: 31 passed; not applicable: rebuilt, levels, faults

5 Not run or unchecked
======================

``make signoff`` over all seven was not run as one run, and ``make
release`` was run on the two recorded levels only. Review finding M5 (a log
reset within one flip-flop's setup and hold window at a record's accept) is
neither mended nor covered by a test.
