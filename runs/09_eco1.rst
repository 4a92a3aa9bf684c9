.. ============================================================================
.. 09_eco1.rst  ECO 1 and the sign-off of release 1.1
.. ============================================================================

============================================
Run 09: ECO 1, scan-mode read bypass (1.1)
============================================

Release 1.0 leaves 544 scan flops uncompared by the capture test, because
the 13 macros are disabled in scan mode and their read data is unknown.
Chip-level ATPG sees the same unknowns. ECO 1 replaces the read data of every
read port with a bypass value in scan mode (interface specification, section
9.1) and is built as a scripted stage on release 1.0's routed database. The
figures below come from ``make signoff-record`` on a clean checkout of
commit 3f22a24, which rebuilt release 1.0 from RTL, applied the ECO, ran the
sign-off command on ``sdu`` and ``sdu_eco1`` side by side with both power
loads, recorded the figures of ``sdu_eco1`` in ``runs/signoff.csv`` and ran
the project's checks on both layouts. Both layouts came out identical to the
ones of the working tree, whose first full sign-off run of ``sdu_eco1``
showed the two problems of section 3.

1 Change
========

The RTL and bench stay frozen. ``eco/rtl.patch`` adds the bypass to both
SRAM wrappers and ``eco/tb.patch`` moves the bench's scan-mode model and
check to the new rule, and ``make`` applies both to a copy of the tree in the
build folder. The ECO stage (``flow/sdu/eco1.tcl``) reads release 1.0's
final database, finds each macro's pins by query, and for each read-data bit
moves the macro pin onto a new net and inserts a multiplexer ahead of the old
loads. The store ports and the log macros' port A get an exclusive-OR of the
write-data bit and the fold bit; port B takes the fold bit directly. The
fold vector's memory enable is the input of the AND gate that blocks it in
scan mode, and the select is that gate's inverted scan mode, so the
multiplexer passes the macro in functional use. A select buffer sits at each
macro and one drives each group of eight multiplexers.

Only the new cells are legalized; every start cell is locked and held from
repair. Repair then buffered the write-data and address nets that now also
feed the exclusive-ORs, whose start drivers may not be sized. It first moved
eight start cells by one site, which the stage puts back before legalizing
and checks again after routing. Routing is incremental on the changed nets.
The repair rounds on the extracted routes found nothing to do, and the finish
stage filled and wrote DEF, GDS and views as for release 1.0.

.. table:: Cells added by ECO 1

   ==============================  ======  ==========================================
   Cells                           Count   Where
   ==============================  ======  ==========================================
   Multiplexers (sg13g2_mux2_1)    832     a row along the read pins of each macro
   Exclusive-ORs (sg13g2_xor2_1)   672     beside the multiplexers, store and port A
   Select buffers                  117     9 at each macro
   Repair buffers                  414     on the fold nets, at the write-data and
                                           address drivers of each slice
   Total                           2,035
   ==============================  ======  ==========================================

``doc/images/sdu_eco1_cells.png`` shows where they went: rows below the
upper store macros and above the lower ones, facing the compare channel, and
rows below the log macros. The legalizer moved 110 new cells by up to
64.5 um where a row was full.

2 Frozen figures
================

The ``[frozen]`` table of ``signoff/sdu_eco1.toml`` starts from release 1.0's
final DEF and keeps ports, pins, pin order, outline, clock tree and
placement. Every item passed.

.. table:: Frozen figures, run 09

   ===============  ======  ========================================
   Figure           Value   Goal
   ===============  ======  ========================================
   cells_added      2,035   at most 2,100 (1,621 bypass cells, 414
                            repair buffers, room for hold repair)
   cells_removed    0       at most 0
   cells_resized    0       -
   cells_moved      0       held by the placement item
   nets_rerouted    4,361   -
   ===============  ======  ========================================

3 Found on the way
==================

The first full run of ``sdu_eco1`` failed equivalence on eight registers,
bits 1 to 4 of ``fail_popcount`` in slices 1 and 2, which stayed undecided
against a flat synthesis of the patched RTL. Three synthesis seeds gave the
same eight. That synthesis draws the slices' 32-input adders anew, while the
layout keeps release 1.0's, and the two adder trees were beyond the proof's
effort. The reference netlist is therefore release 1.0's synthesis with each
macro and its enable gates replaced by the patched wrapper, synthesized on
its own (``scripts/eco1_reference.py``). Equivalence then passed in 20 s. A
copy of the layout with one exclusive-OR fed from the wrong address bit
failed it on ``g_slice[0].u_slice.read_word[5]``.

The frozen check could not read release 1.0's database (a newer schema), so
the start is its final DEF. The same run failed the goal on added cells,
whose first bound of 2,000 had not allowed for the repair buffers; the bound
is now 2,100 with that reason.

4 Timing
========

Slack is in ns, from the corner reports of the final databases (flow
timing), setup at the slow corner and hold at the fast one. The macros'
read paths lose the multiplexer's delay, about 0.2 ns. The bypass is timed in
shift and tap, where scan mode is free or 1, and is held off in func and
mbist by case analysis. The bypass paths needed no hold repair: the repair
rounds found hold at +0.079 ns over all modes after insertion, above their
0.05 ns target, and added no cell.

.. table:: Read paths before and after ECO 1

   =================================  ==============  ==============
   Path, mode                         1.0 (run 08)    1.1 (run 09)
   =================================  ==============  ==============
   Store read, func setup             +1.523          +1.324
   Store read, func hold              +1.877          +1.946
   Log port A read, func setup        +1.474          +1.275
   Log port B read, func setup        +5.096          +4.771
   Bypass, shift setup / hold         -               +26.516 / +0.273
   Bypass, tap setup / hold           -               +4.424 / +0.272
   =================================  ==============  ==============

.. table:: Sign-off figures, release 1.0 and 1.1

   ===============================  ======================  ======================
   Figure                           1.0 (run 08)            1.1 (run 09)
   ===============================  ======================  ======================
   setup slack, worst mode          +1.440 ns               +1.292 ns
   hold slack, worst mode           +0.069 ns               +0.091 ns
   placed cells                     31,359                  33,394
   power, all-fail burst            69.6 mW                 70.5 mW
   IR drop, all-fail burst          0.167%                  0.167%
   power, MBIST A pass              105.0 mW                105.0 mW
   IR drop, MBIST A pass            0.158%                  0.158%
   mutants caught                   27 of 30, 19 of 20      28 of 30, 19 of 20
   ===============================  ======================  ======================

The worst setup path of release 1.1 is a log port A read into
``log_a_word``, through the new multiplexer. Hold rose because the worst
hold paths of release 1.0 run from the write-data registers into the store
macros, and those nets now also load the exclusive-ORs and their buffers.

5 Verdicts
==========

Both sign-off runs passed. The ``sdu`` run compared release 1.0's rebuilt
layout with its record; ``sdu_eco1`` was recorded. Their last lines were:

::

   SIGNOFF PASS sdu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sdu_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The checks of ``sdu_eco1`` ended as follows (all others of the list passed
before them):

::

   PASS  equiv        6 of 6 items passed, 205 s
   PASS  frozen       6 of 6 items passed, 213 s
   PASS  bench        17 of 17 items passed, 287 s
   PASS  crossings    16 of 16 items passed, 373 s
   PASS  slack        84 of 84 items passed, 561 s
   PASS  gatesim      24 of 24 items passed, 709 s
   PASS  mutants      2 of 2 items passed, 716 s
   PASS  ir           2 of 2 items passed, 741 s
   PASS  rtl          7 of 7 items passed, 838 s
   PASS  lvs          11 of 11 items passed, 915 s
   PASS  drc          3 of 3 items passed, 2944 s
   PASS  goals        7 of 7 items passed, 0 s

The steps of ``make signoff-record`` took these times on 8 layout threads,
with the two sign-off runs side by side.

.. table:: Steps of make signoff-record, run 09

   ===============================================  ==========  =========
   Step                                             Result      Time
   ===============================================  ==========  =========
   Release 1.0, synthesis to views                  done        278 s
   ECO 1, reference netlist to views                done        150 s
   Sign-off of sdu and sdu_eco1, side by side       PASS, PASS  2,952 s
   MBIST load of both, power and IR                 PASS, PASS  about 380 s
   Own checks of release 1.0 (8 steps)              PASS        99 s
   Own checks of release 1.1 (9 steps)              PASS        118 s
   Whole run                                        PASS        3,974 s
   ===============================================  ==========  =========

The own checks of release 1.1 are the scan chain check, the shift
simulation, the capture test with the bypass (62 s), the timing model check,
the views comparison, the four-state reset simulation, the bench from a
random state on the patched sources, the wrapper proofs and the TopMetal2
check.

The views comparison printed:

::

   view                  release      eco  changed
   sdu_north.pins            132      132        0
   sdu_south.pins            217      217        0
   sdu_west.pins              39       39        0
   sdu.scan_chains          6006     6006        0
   sdu.lef pins              387      387        0
   VIEW COMPARISON: PASS pin orders, chains and 387 LEF pins equal

Release runs
------------

The figures of ``sdu_eco1`` were committed in 3a92e36. ``make release`` on a
clean checkout of that commit rebuilt both layouts, identical to those
above, and ran the sign-off command on both with ``--release``, which takes
every check and the release bars with nothing open and compares the figures
with the record:

::

   SIGNOFF PASS sdu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sdu_eco1: 31 passed; not applicable: rebuilt, levels, faults

Both MBIST loads passed power and IR, and all 17 own checks passed. The
whole run took 3,164 s: 494 s of layout, 1,988 s for the two sign-off runs
side by side, about 450 s for the MBIST loads and 234 s of own checks.

``make signoff`` on another clean checkout of 3a92e36, side by side with the
release run, compared both configurations with their records and gave the
same two verdicts, with both MBIST loads and all 17 own checks passing.

6 Tests of the change
=====================

- Capture on the final netlist with ``CAPTURE_BYPASS=1``: 5,864 of 5,864
  scan flops compared in each of 64 patterns, 0 unknown, 0 mismatches, and
  18 of 18 read ports covered through their bypass (the last first covered
  by pattern 20; one pattern alone covers 10). On release 1.0's netlist the
  same mode fails with 544 unknown flops and 0 ports covered.
- The scan chain check and the shift simulation of all 16 chains pass on the
  ECO netlist, whose chain description equals release 1.0's line for line.
- ``make eco1-equiv`` proves each patched wrapper equal to release 1.0's with
  scan mode off. Inverting the select, enabling the bypass outside scan mode
  or feeding a macro pin from the bypass each failed it.
- The bench's ``log`` run checks store and log reads in scan mode against
  the bypass rule of the reference model; the patched bench fails on the
  release 1.0 RTL and the release 1.0 bench fails on the patched RTL. The
  ``mbist`` run gained two MBIST runs, one with scan mode only during the
  first March element, which catch a capture-unit read enable inverted and a
  BIST enable stuck on a deselected log macro.
- The pin orders, the chain description and the 387 LEF pins of 1.1 equal
  release 1.0's (``scripts/compare_views.py``); the timing model of 1.1 passes
  ``make model-check``.

7 Not checked
=============

- The fold enable bits of a read port (memory, write and read enable, BIST
  enable) are 0 whenever a read register captures, so a fault that holds one
  of them at 0 is not seen by the bench, and the log port A bypass is seen
  only by MBIST, which fails in scan mode whatever it returns.
- The BIST inputs other than the BIST enable are not folded, so ATPG still
  cannot observe the logic that drives them through the macros.
