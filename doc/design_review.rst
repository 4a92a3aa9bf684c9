.. ============================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ============================================================================

=======================
Design review findings
=======================

1 Findings
==========

The plan was reviewed by working concrete cases through it. Each finding
below shows a failing case, and the plan and the interface specification now
carry its fix. The last column names the testbench run or flow step that
exercises the failing case. Runs are those of the top-level testbench
(``+test=NAME``).

.. table:: Review findings

   ====  ========  ==========================================================  ==========================================================  =========================
   No.   Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  =========================
   R1    high      At one strobe every two clocks a freed half gets only as    The expected beat is held and written with its mask as one  run bubbles, run workload
                   many write cycles as it needs, so the last mask write       word, so a half is written in alternate cycles. Loading is
                   meets the prefetch of word 0 and strobe 0 compares against  tracked per word, reads take the port first, the read
                   a stale word without any flag.                              registers carry a valid bit and a strobe without valid
                                                                               data is an underrun.
   R2    high      MBIST mode rises at a random phase while the store is       MBIST mode is synchronized into clk and pclk, with a        run mbist
                   written every cycle. Traffic stays live during the march,   quiesce step on entry and exit. On exit both store halves
                   and afterwards the store reads all zeros.                   are empty and the log is emptied.
   R3    high      rst_n alone in mid-pattern restarts the write address at    After rst_n the unit stays disarmed (load_ready low,        run rst_core
                   0 while the DMA and controller carry on, so every later     status_log_full high) until software re-arms it at a
                   compare uses the wrong word.                                pattern boundary. Strobes during reset are dropped.
   R4    high      preset_n alone empties the log during an all-fail burst;    The log reset is synchronized into clk and holds            run rst_apb
                   records are overwritten and the full flag stays low.        status_log_full high until both pointers are out of reset.
                                                                               Records that still arrive are counted as lost.
   R5    high      The MBIST power load averaged over both passes is a third   Each power window covers only its own load, bounded by      power runs of sign-off
                   of the parallel A pass, so the grid is under-designed.      FIGURE lines of the testbench.
   R6    medium    At 48 channels a channel watches a chain in the next slice  A channel whose chain lies outside its slice is unused in   run locator (RTL at 16,
                   or beyond chain 127.                                        that pass and says so.                                      model at 32, 48, 64)
   R7    medium    Summary records of clean patterns fill the log and halt     A summary is written only for a pattern with a failing      run log
                   the controller after about 500 patterns.                    shift.
   R8    medium    A chain steps from pclk back to clk with no lockup latch,   A lockup latch at every crossing between clk and pclk in    chain description and
                   so shift hold fails.                                        either direction and between distant tree branches, placed  scan chain check, shift
                                                                               beside the launching flop.                                  hold in sign-off
   C1    high      After rst_n the controller halts on the full flag and can   The re-arm procedure aborts the controller and the DMA and  run rst_core
                   never reach the pattern boundary that re-arming needs.      restarts both at shift 0 of the same pattern.
   C2    high      status_store_ready reflects the word of the strobe just     The flag requires 6 loaded words beyond the read position,  run underrun
                   sampled, so a controller that obeys it still sends one      or the rest of the final pattern, which covers the
                   strobe without its word.                                    controller's reaction time.
   C3    medium    An underrun on the last word of a pattern leaves the half   A late word is discarded but advances the load position,    run underrun
                   never freed or shifts every later compare by one.           so a half is freed once all its strobes have passed and
                                                                               all its words were transferred or discarded.
   C4    medium    In scan capture clk and pclk pulse together from one        The shift mode leaves scan_en free, so the paths between    shift mode of sign-off
                   tester edge with unmatched trees, so short paths between    clk and pclk are timed as one synchronous pair at 25 MHz,   (setup at slow, hold at
                   the domains race and good parts fail.                       setup at the slow corner and hold at the fast corner. A     fast), capture test
                                                                               capture cycle may then pulse both clocks.                   (make scan-capture)
   C5    medium    Asynchronous assertion of rst_n changes load_ready and the  Port output registers have no asynchronous reset and take   four-state reset
                   status flags between clock edges, inside the receiving      their reset values at the next edge of their clock.         simulation, run rst_core
                   logic's sampling window.
   C6    high      MBIST mode is entered between the expected and the mask     Leaving MBIST mode leaves the unit disarmed (CTRL.ENABLE    run mbist_exit
                   beat of a word in mid-pattern. On exit the emptied store    cleared on entry), with load_ready low and
                   would take the mask beat as the expected beat of word 0     status_log_full high until software re-arms it and
                   while the controller resumes from its old shift.            restarts the DMA and the controller at a pattern boundary.
   ====  ========  ==========================================================  ==========================================================  =========================

2 Findings on ECO 1
===================

The plan of ECO 1, the scan-mode read bypass of release 1.1, was reviewed
in the same way before it was built. Its findings and their fixes are
listed below, with the check that covers each.

.. table:: Review findings on ECO 1

   ====  ========  ==========================================================  ==========================================================  =========================
   No.   Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  =========================
   E1    high      The tap mode leaves scan mode free. A log port B bypass     Each port's bypass uses only that port's own inputs, on     crossings check of
                   fed from port A's write data (clk) would reach the APB      its own clock. The bypass paths are timed in tap as well    sdu_eco1 in every mode;
                   read registers on pclk as an unsynchronized crossing.       as in shift.                                                bypass slack in shift and
                                                                                                                                           tap (run 09)
   E2    medium    The frozen bench's log run checks that a disabled macro     The bench patch moves the model and that check to the 1.1   run log of the patched
                   returns its old word in scan mode, so the patched RTL       rule inside the existing runs.                              bench; fails on the
                   fails it.                                                                                                               release 1.0 RTL
   E3    medium    Without a synthesis of the patched RTL, the reference       make builds the reference netlist from the synthesized      equiv and gatesim of
                   netlist would be release 1.0's, and equivalence and gate    patched wrappers in place of their macros in release        sdu_eco1
                   simulation fail on it.                                      1.0's synthesis (``make eco1-reference``).
   E4    medium    One random capture pattern opens the read-register clock    The capture test runs 64 patterns and requires, for each    ``make scan-capture``
                   gates of at most 11 of the 13 macros, so "every macro       of the 18 read ports, a flop that captures through its      with ``CAPTURE_BYPASS=1``
                   covered" fails.                                             bypass with its clock gate open.
   E5    low       ``make signoff`` ran sdu with ``--record``, which compares  ``make signoff`` runs sdu against its record, and           record check of both
                   nothing.                                                    sdu_eco1 is recorded once by ``make signoff-record``.       configurations
   ====  ========  ==========================================================  ==========================================================  =========================

3 Findings on ECO 2
===================

The plan of ECO 2, the spare-cell clusters of release 1.2, was reviewed
before it was built. Its findings and their fixes are listed below, with the
check that covers each.

.. table:: Review findings on ECO 2

   ====  ========  ==========================================================  ==========================================================  =========================
   No.   Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  =========================
   S1    high      A spare flip-flop with its clock pin tied is an unclocked   Each spare flip-flop is clocked from an ungated clk or      constrained and clocks
                   register to the timer, so the constrained check fails in    pclk leaf net with room (at most 8 sinks). The new sinks    checks of sdu_eco2;
                   every mode whatever the pin's constant.                     are listed in the frozen check's exceptions.                frozen clock_tree item
   S2    medium    One tie-low and one tie-high for a whole cluster carry 16   Ties carry at most 8 loads: a cluster has five tie-lows     electrical check;
                   or more loads, over the cell library's fanout limit of 8.   (four loaded, one free) and one free tie-high.              ``make spare-check``,
                                                                                                                                           which fails a tie with 9
   S3    medium    A spare flip-flop of another master cannot join a chain,    The spare flip-flops are sg13g2_sdfrbpq_1. The scan chain   ``make scan-check`` and
                   and a skip by name would hide a used spare flip-flop left   check and the capture test skip one only when its data,     ``make scan-capture``
                   out of the chains.                                          scan data, scan enable and reset sit on a tie-low of its    with the spare-cell map;
                                                                               own cluster and its output drives nothing, and the count    their fault cases
                                                                               skipped must equal the map's.
   S4    low       CI with both ECO layouts and their frozen and equivalence   The ECO 2 layout runs beside the ECO 1 checks, and the two  CI step times
                   steps in sequence would take about 26 minutes.              configurations' frozen and equivalence runs overlap.
   ====  ========  ==========================================================  ==========================================================  =========================

4 Findings on ECO 3
===================

The plan of ECO 3, the metal-only IDCODE revision of release 1.3, was
reviewed before it was built. Its findings and their fixes are listed below,
with the check that covers each.

.. table:: Review findings on ECO 3

   ====  ========  ==========================================================  ==========================================================  =========================
   No.   Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  =========================
   T1    high      A [frozen] layers list of the layers that the change may    The layers list names the held layers: Via3, Metal4, Via4,  frozen check of sdu_eco3
                   touch fails the first new wire on Metal2 and leaves Metal5  Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2.          (layer items)
                   and above uncompared, since every layer named there is
                   held unchanged.
   T2    high      On release 1.2's routed database the incremental router     The changed nets are routed in a scratch session from the   frozen check of sdu_eco3;
                   moves neighbouring nets (a Metal5 jog on a store address    patched DEF in which every other net is special with its    nets_rerouted goal of
                   net in ECO 2) and takes branches up to TopMetal1, whatever  own shapes, on Metal1 to Metal3 only, and their wiring is   exactly 18
                   their wire type or dont-touch.                              spliced into the patched DEF.
   T3    high      ECO 1's make include applies every ``eco/*.patch``, and     ECO 3's patches stay in ``eco/eco3/``, outside that         gatesim and rtl checks of
                   releases 1.1 and 1.2 take their RTL from that copy, so an   wildcard, and are applied after ECO 1's two patches by      sdu_eco1 and sdu_eco2
                   ECO 3 patch there puts 0x2534_9001 into both and fails      name in a copy of their own.
                   their gatesim and rtl checks.
   T4    high      The scan shift simulation and the capture test compare      Each takes the expected IDCODE of its layout                IDCODE cases
                   IDCODE with a literal 0x1534_9001 and stop before           (SCAN_IDCODE), with 0x1534_9001 as the default, so the      (``tests/idcode``); scan
                   shifting, so both fail on release 1.3.                      runs on 1.0 to 1.2 stay as they were.                       shift and capture of each
                                                                                                                                           release
   T5    medium    ECO 1's reference script replaces SRAM wrappers only, and   The patched TAP is synthesized alone and replaces the       equiv check of sdu_eco3;
                   the TAP is flat and unnamed in 1.1's reference. A flat      fan-in cones of the u_tap registers and outputs in a copy   reference proofs and
                   synthesis of the patched RTL draws the fail-count adders    of 1.1's reference, found by register and port name. The    their fault cases
                   anew, which equivalence leaves undecided.                   script fails on a cone that leaves the TAP.
   ====  ========  ==========================================================  ==========================================================  =========================

5 Findings on the 150 MHz speed grade
=====================================

The plan of the 150 MHz speed grade, release 2.0, was reviewed against the
requirements, its sign-off limits and release 1.3 as built, with the slow
and fast corner reports of a clean rebuild, before the grade was built. Its
findings and their fixes are listed below, with the check or run that covers
each.

.. table:: Review findings on the 150 MHz speed grade

   ====  ========  ==========================================================  ==========================================================  ==================================
   No.   Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ==================================
   G1    high      The read-path budget was taken from release 1.0's log port  Every macro's clock leads each of its read registers by at  per-register macro lead reports at
                   A read and left out ECO 1's bypass multiplexer. With it,    least 1.0 ns at the slow corner (about 1.1 ns planned),     both corners, at least 1.0 ns at
                   1.1's record gives +1.275 ns (log port A) and +1.324 ns     set in the clock tree stage and measured for each register  slow (make sdu150-macro-lead,
                   (store) at 120 MHz, which become -0.34 ns and -0.29 ns at   rather than as a mean.                                      run 17)
                   150 MHz. The worst read register sees its macro clock only
                   0.57 ns early, since the 0.74 ns lead is a mean.
   G2    high      In tap mode the scan-mode spine reaches the reset and       The bound of scan mode is derived in ns from the scan test  20 ns bound (constraints/sdu_150/
                   bypass pins of slice 3 in 6.370 ns plus 0.322 ns of         sequence of the interface specification (section 11.4),     grade.sdc); the scan shift
                   recovery, through about 40 repair buffers. Under one clk    and the spine is placed or routed to meet it. No other      simulation's 25 ns assertion,
                   period it misses by 0.03 ns at 6.667 ns, and repair has     bound is eased.                                             50.7 ns measured (runs 15, 17)
                   nothing left to gain.
   G3    medium    The random-state reset runs take their RTL and bench from   Every bench run of the grade takes the period and the       make sdu150-clock-period-faults:
                   the grade's design description but the clock period and     plusargs from the grade's own design description. The       each script states the bench's
                   plusargs from the root design description (8.333 ns), so    project's own scripts state the period that the bench       period and fails at 8.333 ns
                   the grade's reset runs would pass at 120 MHz.               printed and fail on a run at 8.333 ns.                      (run 17)
   G4    medium    The scan port budget was computed as 40% of the clk         Every figure of the constraints that follows from the clk   interface specification, section
                   period, 2.667 ns at 150 MHz, against the 3.333 ns of the    period is derived again for the grade and listed for both   11, for both macros; sdc,
                   sign-off configuration, and the ``rst_n`` bound was a       macros. The scan port budgets stay at 3.333 ns like the     constrained and exceptions pass
                   literal 4.0 ns described as half a clk period.              other budgets in ns, and release 1.x keeps its figures.     (run 17)
   G5    low       CI already takes 1,236 s, 36 s over its 20-minute aim, and  The grade's RTL checks and its flow to placement run in     CI measured again (README)
                   the grade adds a synthesis, a placement, an equivalence     the background beside the other layouts. CI is measured
                   run and an early sign-off run.                              again, and the README lists any time over the aim.
   ====  ========  ==========================================================  ==========================================================  ==================================

6 Findings on the compact outline
=================================

The plan of the compact outline, release 3.0, was reviewed against the
requirements, its sign-off limits and release 1.3 as built before the
outline was laid out. Its findings and their fixes are listed below, with
the check or run that covers each.

.. table:: Review findings on the compact outline

   ====  ========  ==========================================================  ==========================================================  ==================================
   No.   Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ==================================
   A1    high      With release 1.3's 40 um keep-outs on every macro edge the  Keep-outs are derived edge by edge (20 um on the pin        design plan, section 11; floorplan
                   bands keep some 379,000 um2 of rows against 375,000 um2 of  edges, 5 um on edges without pins, 10 um at the sides),     check of the level (keep-outs and
                   cells that release 1.0's bands hold, the rows left put      and each band is sized from 1.3's placed cells in it at a   rows, make compact-floorplan);
                   1.3's placed cells at about 80%, and the north band keeps   stated density before the first run. The north band keeps   band densities and spare reach of
                   9.5 um of rows, which pushes its spare clusters about 390   6 rows with its spare clusters.                             runs 18 to 21
                   um away.
   A2    high      The outline departs from the 4:1 strip at 54%, and the      The compact outline is this level's target. The floorplan   make compact-floorplan and make
                   floorplan check (aspect 4.0, utilization 54%, keep-outs of  check takes each level's outline, aspect, utilization and   ci-flow, make sdu150-floorplan
                   40 um) would fail it.                                       keep-outs from that level's settings, so releases 1.x and   (each level held to its own
                                                                               2.0 stay held to theirs.                                    targets)
   A3    medium    The 18.8% routing usage is an average that includes Metal5  The design plan gives a horizontal track budget per band    design plan, section 11.3; global
                   over the macros; release 1.0's first global route           from 1.3's routed wiring, and the split is judged at        route of runs 18 to 21 with the
                   overflowed 28,800 tracks, and the 103% gcell lies over a    global route with the congestion report.                    congestion report (run record 18)
                   log macro.
   A4    medium    Another level in the background would take CI to about      The rebuild of the routed releases, CI's critical path,     table of CI's steps and times in
                   1,510 s.                                                    leaves CI for make signoff, and a table of CI's steps and   the run records; README
                                                                               times shows the total.
   A5    low       The frozen check's pins item fails on every moved north     [frozen] keeps ports and pin order only. A project check    make compact-pins and
                   and west pin, and pin_order passes a pin moved in x.        holds each north and south pin's x position, layer and      compact-pins-placed (CI); make
                                                                               shape, every pin's edge and order and the supply taps' x    compact-pins-faults, 11 of 11
                                                                               positions against 1.3's layout.                             faulty inputs fail
   ====  ========  ==========================================================  ==========================================================  ==================================

7 Findings on the low-power revision
====================================

The plan of the low-power revision, release 3.1, was reviewed against the
requirements, its sign-off limits and release 3.0 as built before the first
layout. Its findings and their fixes are listed below, with the check or
run that covers each.

.. table:: Review findings on the low-power revision

   ====  ========  ==========================================================  ==========================================================  ==================================
   No.   Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ==================================
   P1    high      A goal on all 2,312 flip-flops at 4.6 uW or more counts     The goal is on the logic's power. The design plan, section  design plan, section 12; power by
                   713 that are already gated, 256 pin registers and 128       12, budgets it group by group from 3.0's report, with the   group of runs 23 to 26 (make
                   spares; the 1,281 left are worth some 4 to 4.5 mW.          clock tree as the second lever.                             power-groups)
   P2    high      Synthesis clock gating cannot act here: the gate cells are  New gates are instances of the RTL's gate wrapper in the    power patches in eco/sdu_lp/;
                   barred, the registers keep their multiplexers, and gates    level's patches, and the enable of a register already       structure and rtl checks of the
                   in series stop the capture test.                            behind a gate folds into that gate.                         sign-off; make lp-scan-capture
   P3    high      The sign-off power books the macros from independent pin    The goal is on the logic, the macros' pins keep their       make macro-power; signoff/
                   duties, some 13 mW under what they draw in the burst, in    waveforms, a project count gives their true power, the      macro_power/; runs/
                   every release.                                              docs of every release state it, and IR is judged at it      27_true_power.rst
                                                                               through power.macro_mw.
   P4    high      Nothing proves the ports cycle for cycle against 3.0; a     3.0's and 3.1's RTL run in lock step under the bench and a  make lockstep (82 runs) and make
                   read-path register loaded one shift late would pass every   random test that reads every counter and the log during     lockstep-faults (CI)
                   check.                                                      bursts and loads, every output compared on every edge.
   P5    medium    Dropping balancing buffers and adding gated branches works  The tree keeps the builder's balancing; only the gates'     hold and skew of runs 23 to 26;
                   against hold (+0.088 ns in 3.0, free-to-gated paths).       root buffers are sized down. Hold cells count against the   sign-off slack and clocks checks
                                                                               budget, and every run gives their count and power.
   ====  ========  ==========================================================  ==========================================================  ==================================

8 Findings on the RTL mends
===========================

The RTL mends of releases 2.1 and 3.2 (one MBIST run at a time, no pass
started by a reset of one domain, the fail pulse of a record taken before a
log reset, and bridge request fields that an APB reset leaves as they were)
were reviewed against the interface specification, sections 3.4, 3.5, 6, 7
and 8, by working reset and START cases through the mended RTL in
simulation before the layouts. The findings and their fixes are listed
below.

.. table:: Review findings on the RTL mends

   ====  ========  ==========================================================  ==========================================================  ==================================
   No.   Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ==================================
   M1    high      ``rst_n`` for 100 ns in the B pass (or 20 clk cycles after  The clk controller also waits on the pclk controller's      make mends, test mbist_reset,
                   A done), then START written 0 and 1: the reset clears A     busy flag, through a synchronizer of its own.               cases with ``rst_n`` in the B pass
                   done, which then equals the idle pclk controller's                                                                      and at the end of the A pass
                   returned level, so a new A pass runs beside the B pass and
                   the run ends with MBIST_STATUS 0xF803.
   M2    high      ``preset_n`` 8 ns after the request rises on a write of     The fields load only at the edge that raises the request,   make mends, test bridge_reset
                   START_PATTERN: the fields, loaded while the request was     never in reset.
                   low, take the pin registers' reset value one pclk edge
                   later, 33 ps before the clk edge that samples them.
   M3    medium    A START edge in the clk cycle that serves a held START is   The serve keeps a START edge of the same cycle pending.     make mends, test mbist_overlap,
                   lost: the serve clears the pending flag over it.                                                                        16-point sweep around the serve
   M4    low       Two STARTs during one run are not both served: the later    The interface specification, section 8.2, states that a     make mends, test mbist_overlap
                   one replaces the held one, with its SELECT.                 START that rises while another is held replaces it.
   M5    low       A log reset whose assertion falls in the setup and hold     None. The accept and the lost count both follow the         not covered (zero-delay
                   window of the clk edge that accepts a fail record can give  asynchronous reset of the log. Deciding them from a log      simulation cannot show it)
                   the record both a pulse and a lost count, or neither.       state synchronized into clk would move the decision by two
                                                                               cycles; the window is one flip-flop's setup and hold.
   ====  ========  ==========================================================  ==========================================================  ==================================
