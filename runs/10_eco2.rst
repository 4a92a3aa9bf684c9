.. ============================================================================
.. 10_eco2.rst  ECO 2 and the sign-off of release 1.2
.. ============================================================================

================================================
Run 10: ECO 2, spare cells for metal fixes (1.2)
================================================

Release 1.1 has no spare cells, so any later change of its logic needs new
base layers. ECO 2 places clusters of unused gates, ties and scan
flip-flops in the free sites of release 1.1's routed layout, so that a
later change can be made in metal only. It is a scripted stage on release
1.1's final database (``flow/sdu/eco2.tcl``) and has no function: the RTL
and bench are release 1.1's patched copies. The figures below come from
``make signoff-record`` on a clean checkout of commit 84ff5f9, which
rebuilt releases 1.0 and 1.1, applied ECO 2, ran the sign-off command on
``sdu``, ``sdu_eco1`` and ``sdu_eco2`` side by side with both power loads,
recorded the figures of ``sdu_eco2`` in ``runs/signoff.csv`` and ran the
project's checks on all three layouts. Its layouts were identical, DEF for
DEF, to those of the working tree from which the earlier trials below ran.

1 Grid and mix
==============

The standard-cell regions are the rows that the floorplan left outside the
macros' 40 um keep-outs. The stage groups the row pieces with the same ends
on consecutive rows into rectangles, and gives each rectangle the fewest
points nx by ny whose half pitches add up to 180 um, the 200 um reach less
20 um for the spread of a legalized cluster. A point then covers every site
of its own part of the rectangle within the reach. A point closer than
15 um to a port buffer moves along its rectangle to the nearest place with
that clearance, and blockages 5 um round the port buffers keep the cells
out from among them while they are legalized.

.. table:: Regions and clusters

   =================================  ===============  ===============  ========  =====
   Region                             x (um)           y (um)           Clusters  Row
   =================================  ===============  ===============  ========  =====
   South band, full width             10-4,229         8-125            18 x 1    r0
   TAP band and the four column gaps  5 pieces         125-355          1 each    r1
   Centre column below the channel    1,748-2,531      427-631          6 x 1     r2
   Compare channel, full width        10-4,229         631-745          18 x 1    r3
   Centre column above the channel    1,748-2,531      745-1,021        4 x 2     r4, r5
   North band, full width             10-4,229         1,021-1,062      14 x 1    r6
   Total                                                                69
   =================================  ===============  ===============  ========  =====

Clusters are named by grid row and column, west to east
(``spare_c07_r3_nand2_1``). Each holds the same 13 spare cells and 6 ties.
Inverters, NAND2 and NOR2 take most small fixes of control logic (an
inverted condition, a qualified enable, an extra term), AOI21 and OAI21 add
a term to a product or a sum, the multiplexer gives a register a hold or
select path, the exclusive-OR fixes a polarity or a parity, the
sg13g2_buf_4 drives a long or heavy net, and the two sg13g2_sdfrbpq_1, the
chains' own scan master, give a register or a pipeline stage that can join
a chain and the capture test.

.. table:: Cells of one cluster

   ==============================  =====  ==================================================
   Cell                            Count  Inputs
   ==============================  =====  ==================================================
   sg13g2_inv_2                    2      tie-low
   sg13g2_nand2_1, sg13g2_nor2_1   2, 2   tie-low
   sg13g2_a21oi_1, sg13g2_o21ai_1  1, 1   tie-low
   sg13g2_mux2_1, sg13g2_xor2_1    1, 1   tie-low
   sg13g2_buf_4                    1      tie-low
   sg13g2_sdfrbpq_1                2      D, SCD, SCE and RESET_B on tie-low 1 (reset held
                                          active); CLK on a leaf of the clock tree
   sg13g2_tielo                    5      1 for the flip-flops (8 loads), 3 for the gates'
                                          22 inputs (8, 8, 6), 1 free
   sg13g2_tiehi                    1      free
   ==============================  =====  ==================================================

Every spare output drives a net of its own named ``INSTANCE_PIN`` with no
load. The 69 clusters hold 897 spare cells, 2.7% of the 33,394 placed logic
cells of release 1.1, and 414 ties. ``doc/images/sdu_eco2_spares.png``
(``make doc/images/sdu_eco2_spares.png``, ``scripts/spare_cells_picture.py``)
shows where they went, with a line from each spare flip-flop to the driver
of its leaf.

2 Clocks of the spare flip-flops
================================

A spare flip-flop with a tied clock pin is an unclocked register to the
timer, and a metal change cannot build a clock branch, so each one joins a
leaf net of the tree. A leaf here feeds register clock pins only: nets into
the SRAMs and clock gates are left out, since the tree clocks those ahead
of the registers, and so is tck, whose registers are not on the chains.
Each leaf takes at most two spare pins and stays within the cell library's
fanout limit of 8.

The first builds took the nearest leaf with room. The first had branches of
up to 649 um, and in the second, which joined both flip-flops of a cluster
on one leaf, ``clknet_leaf_24_clk`` took three clusters' branches; it
carried the design's worst hold path (+0.079 ns), which fell to +0.007 ns
at the flow's extraction. Later builds held out leaves with less than 0.10
ns of hold or 0.20 ns of setup slack. One of them passed a full run of the
sign-off command on every check but the record (hold +0.076 ns), but its
spare flip-flops on leaves into the SRAMs and clock gates arrived up to 0.6
ns ahead of the registers, and a flat margin let long branches onto leaves
with little room. From these builds, a branch costs about 0.2 ps of hold at
the fast corner and 0.7 ps of setup at the slow corner for each micron, so
a leaf now takes a branch only where its registers' hold slack covers 0.05
ns plus that loss and their setup slack 0.10 ns plus that loss. Where no
leaf covers its branch, the nearest one with the base room of 0.05 and 0.10
ns is taken and the shortfall is logged; ten flip-flops of the north band
and the TAP band were placed so, since every leaf of the north band clocks
eight pin registers already.

.. table:: Spare clock pins

   ===================================  =====================================
   Figure                               Value
   ===================================  =====================================
   Leaves that took spare clock pins    90 (clk 84, pclk 6)
   Sinks on those leaves after          2 to 8
   Branch length, median and largest    49 um, 812 um (north band)
   Slew at a spare clock pin, largest   0.231 ns (slow)
   clk arrival at the registers, slow   1.799 to 2.087 ns, spare flip-flops
                                        1.799 to 2.091 ns
   Power of the 138 spare flip-flops    85.4 uW at the slow corner
   ===================================  =====================================

3 Frozen figures
================

The ``[frozen]`` table of ``signoff/sdu_eco2.toml`` starts from release
1.1's final DEF and keeps ports, pins, pin order, outline, clock tree,
placement and the netlist, with the spare cells listed in ``except``
(``spare_*``, which covers their clock pins on the leaf nets). Every item
passed.

.. table:: Frozen figures, run 10

   ===============  ======  ==============================================
   Figure           Value   Goal
   ===============  ======  ==============================================
   cells_added      1,311   exactly 1,311, the spare and tie cells
   cells_removed    0       at most 0
   cells_resized    0       at most 0
   cells_moved      0       held by the placement item
   nets_rerouted    589     at most 650 (593 in the first full run)
   ===============  ======  ==============================================

Of the rerouted nets, 276 are the loaded tie nets and 90 the leaves that
took spare clock pins. The other 223 kept their pins and were moved aside
by the router (``build/sdu_eco2/rerouted_nets.txt``, written by
``scripts/rerouted_nets.py`` in ``make eco2``): 182 signal nets, 12 nets of
the scan enable tree, five port nets (``chain_resp[27]``,
``chain_resp[81]``, ``chain_resp[82]``, ``load_data[1]``,
``load_data[88]``), whose antenna figures in the LEF changed with them,
seven leaves behind clock gates, one ungated leaf and one trunk net of the
clk tree. The frozen check compares the tree's cells, places and sinks,
which are unchanged but for the spare sinks.

4 Timing
========

Slack is in ns from the flow's corner reports of the final databases,
setup at the slow corner and hold at the fast one, for release 1.1 and
1.2. Nothing was repaired: ECO 2 may add only its spare and tie cells, and
its timing stage (``flow/sdu/eco2_timing.tcl``) stops the build on any miss.

.. table:: Worst slack of each mode before and after ECO 2

   =====  ===============  ===============  ===============  ===============
   Mode   Setup 1.1        Setup 1.2        Hold 1.1         Hold 1.2
   =====  ===============  ===============  ===============  ===============
   func   +1.275           +1.275           +0.079           +0.078
   shift  +3.092           +3.091           +0.091           +0.085
   mbist  +1.275           +1.275           +0.079           +0.078
   tap    +1.274           +1.274           +0.079           +0.078
   =====  ===============  ===============  ===============  ===============

A leaf that took a branch arrives later, by up to 150 ps at the slow
corner, so its registers lose hold where they capture and setup where they
launch. 62 of the 90 leaves lost more than 10 ps on one of the two.
``runs/10_eco2_leaves.txt`` lists every such leaf with its branch, its
arrival and slack before and after, and the start and end of its worst
path. The largest losses were:

::

   Leaf                  Branch   Check  Slack before, after  Path
   clknet_leaf_296_clk   671 um   setup  +6.554, +6.323       g_slice[3].u_slice.load_pin[25] -> load_pin[15]/SCD
   clknet_leaf_86_clk    364 um   setup  +5.930, +5.771       u_reduce.summary_word[36] -> g_slice[1] entry_data[4]
   clknet_leaf_289_clk   665 um   setup  +5.882, +5.727       g_slice[3].u_slice.store_addr_q[7] -> store macro A_ADDR[7]
   clknet_leaf_296_clk   671 um   hold   +0.253, +0.194       load_data[119] -> g_slice[3].u_slice.load_pin[23]/D
   clknet_leaf_86_clk    364 um   hold   +0.164, +0.121       g_slice[0] fail_count[30][5] -> taken_d4/SCD
   clknet_leaf_288_clk   313 um   hold   +0.111, +0.084       chain_resp[120] -> g_slice[3].u_slice.chain_pin[24]/D

The sign-off command's own timing of the three layouts, each read at its
corners with its own parasitics, gave these figures.

.. table:: Sign-off figures, releases 1.1 and 1.2 (run 10)

   ===============================  ======================  ======================
   Figure                           1.1                     1.2
   ===============================  ======================  ======================
   setup slack, worst mode          +1.292 ns               +1.292 ns
   hold slack, worst mode           +0.091 ns               +0.076 ns
   clock skew at the registers      0.307 ns                0.350 ns
   clock slew, largest              56 ps                   138 ps
   placed cells                     33,394                  34,705
   utilization                      58.6%                   59.0%
   wire length                      3.166 m                 3.189 m
   power, all-fail burst            70.5 mW                 71.5 mW
   IR drop, all-fail burst          0.167% (2.01 mV)        0.169% (2.03 mV)
   power, MBIST A pass              105.0 mW                106.0 mW
   IR drop, MBIST A pass            0.158% (1.90 mV)        0.160% (1.93 mV)
   ===============================  ======================  ======================

Hold fell by 15 ps. The worst hold path of 1.2 runs from ``chain_resp[120]``
to its pin register in slice 3, whose leaf ``clknet_leaf_288_clk`` took two
spare flip-flops by a 313 um branch; release 1.1's worst, from
``apb_paddr[11]``, is unchanged at +0.091 ns. The largest clock slew, 138 ps, is at a spare flip-flop at
the end of a long branch. The power rose by 1.0 mW, of which about 0.09 mW
is the spare flip-flops' own clock power and the rest the branches' wire
and the leaf drivers.

5 Verdicts
==========

The three sign-off runs passed. ``sdu`` and ``sdu_eco1`` were compared
with their records, and ``sdu_eco2`` was recorded. Their last lines were:

::

   SIGNOFF PASS sdu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sdu_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sdu_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The checks of ``sdu_eco2`` ended as follows (all others of the list passed
before them):

::

   PASS  frozen       8 of 8 items passed, 249 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  slack        84 of 84 items passed, 587 s
   PASS  clocks       44 of 44 items passed, 693 s
   PASS  constrained  33 of 33 items passed, 694 s
   PASS  gatesim      24 of 24 items passed, 807 s
   PASS  ir           2 of 2 items passed, 893 s
   PASS  rtl          7 of 7 items passed, 1002 s
   PASS  lvs          11 of 11 items passed, 1058 s
   PASS  drc          3 of 3 items passed, 2725 s
   PASS  goals        10 of 10 items passed, 0 s

The steps of ``make signoff-record`` took these times on 8 layout threads,
with the three sign-off runs side by side.

.. table:: Steps of make signoff-record, run 10

   ===============================================  ================  =========
   Step                                             Result            Time
   ===============================================  ================  =========
   Releases 1.0 and 1.1 and ECO 2, synthesis to     done              about 530 s
   views
   Sign-off of sdu, sdu_eco1 and sdu_eco2           PASS, PASS, PASS  2,730 s
   MBIST load of all three, power and IR            PASS              about 310 s
   Own checks of release 1.0 (8 steps)              PASS              77 s
   Own checks of release 1.1 (9 steps)              PASS              87 s
   Own checks of release 1.2 (9 steps)              PASS              72 s
   Whole run                                        PASS              3,802 s
   ===============================================  ================  =========

The own checks of release 1.2 are the spare-cell check and its three
faulty layouts, the scan chain check, the shift simulation, the capture
test with the bypass (39 s), the timing model check, the views comparison,
the four-state reset simulation and the TopMetal2 check. The views
comparison printed, after the five pins' antenna lines:

::

   view                  release      eco  changed
   sdu_north.pins            132      132        0
   sdu_south.pins            217      217        0
   sdu_west.pins              39       39        0
   sdu.scan_chains          6006     6006        0
   sdu.lef pins              387      387        0
   sdu.lef antenna           387      387        5
   VIEW COMPARISON: PASS pin orders, chains and 387 LEF pins equal, antenna figures changed on 5 pins

The largest antenna ratio among the five pins rose from 191.6 to 192.6
(``chain_resp[82]``, Metal3).

Release run
-----------

The figures of ``sdu_eco2`` were committed in a791cb4. ``make release`` on a
clean checkout of 9c06912 rebuilt the three layouts, identical DEF for DEF
to those above, and ran the sign-off command on all three with
``--release``, which takes every check and the release bars with nothing
open and compares the figures with the record:

::

   SIGNOFF PASS sdu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sdu_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sdu_eco2: 31 passed; not applicable: rebuilt, levels, faults

All three MBIST loads passed power and IR, and all 26 own checks passed,
among them the scan checks with the rule that an unused spare flip-flop
also drives nothing (59ed99c). The whole run took 2,187 s: about 560 s of
layout, 1,043 s for the three sign-off runs side by side (DRC took 1,036 s
here against 2,725 s in the recorded run, which shared the machine with
other work), about 320 s for the MBIST loads and 286 s of own checks.

``make signoff`` on a clean checkout of 10aaa35 (the same scripts, with the
documents of this release) compared all three with their records and gave
the same three verdicts, with all MBIST loads and all 26 own checks
passing, in 4,448 s.

6 Tests of the change
=====================

- ``make spare-check`` (``scripts/check_spares.py``) on the final DEF
  passes: 69 clusters of the same mix, every placed logic cell within
  193.9 um of a spare of each kind (limit 200 um), every spare input on a
  tie of its own cluster, ties with at most 8 loads and one free tie-low and
  tie-high in each cluster, every spare flip-flop on an ungated clk or pclk
  leaf with at most 8 sinks, every spare output unloaded, no spare on a
  chain, 5.28 um from the nearest port buffer, and the map equal to the
  DEF. ``make spare-check-test`` derives three faulty layouts and each
  fails in its own item: a cell moved 400 um (reach 231.5 um), an input
  left open, and a tie with 9 loads.
- The scan chain check skips 138 flip-flops as unused spares, the map's
  count; the shift simulation passes through all 16 chains, and the chain
  description equals release 1.1's line for line. The capture test with
  ``CAPTURE_BYPASS=1`` compares 5,864 of 5,864 scan flops, 0 unknown, 0
  mismatches, covers 18 of 18 read ports and finds every skipped spare
  flip-flop at 0. ``tests/scan_spares/fail_cases.sh`` on a one-cluster
  layout shows the skip failing for a spare whose scan enable or reset is
  moved off its tie, whose tie belongs to another cluster or whose output
  is taken up, for a count that differs from the map's, and for a layout
  with spares and no map, and the capture test failing on a spare whose Q
  leaves 0 (17 of 17 cases as expected).
- The four-state reset simulation and the bench on the final netlist
  (sign-off's gatesim) pass.
- Before the grid was built, a copy of release 1.1's database with one
  cluster (``SPARE_CLUSTERS=1``) passed ``constrained``, ``clocks``,
  ``electrical``, ``structure``, ``frozen``, ``equiv`` and ``rtl``. None of
  them needed an entry for the spare cells beyond the frozen ``except``:
  the constant spare outputs drive nothing, and the equivalence with
  release 1.1's reference netlist has no compare point in them.

7 Not checked
=============

- The spare cells have no function, so the bench cannot exercise them. A
  spare flip-flop that a later change takes into use arrives on its leaf's
  clock, whose branch adds the delay of section 2.
- Ten spare flip-flops of the north band and the TAP band hang on leaves
  whose slack did not cover the usual margin for their branch (section 2);
  the sign-off timing of the layout passes, but a later change that uses
  one of them starts with less room on its leaf.
- The one-cluster trial and the fault cases of the scan checks ran in the
  working tree, not in the recorded run; their commands are
  ``make BUILD_DIR=build/eco2_one ECO_START=build/sdu_eco1/6_final.odb
  ECO_SCRIPT=eco2.tcl ECO_ROUNDS=eco2_timing.tcl SPARE_CLUSTERS=1
  build/eco2_one/6_final.odb`` followed by the sign-off command with
  ``-D dir=build/eco2_one``, and ``tests/scan_spares/fail_cases.sh`` on
  that layout.
