.. ============================================================================
.. 11_eco3.rst  ECO 3 and the sign-off of release 1.3
.. ============================================================================

================================================
Run 11: ECO 3, IDCODE version 0x2 in metal (1.3)
================================================

Releases 1.0, 1.1 and 1.2 all read IDCODE 0x1534_9001, so a test program
cannot tell them apart. ECO 3 sets the version field (bits 31:28) to 0x2 and
makes each version bit metal-programmable, by reconnecting spare cells of
release 1.2's routed layout to the TAP's capture logic. No cell is added,
removed, moved or resized, and fill stays in place. It is a scripted stage
on release 1.2's final database (``flow/sdu/eco3.tcl`` and the scripts
beside it), with the RTL and bench of 1.1 patched by ``eco/eco3/`` in a
copy of their own. The figures below come from ``make signoff-record`` on a
clean checkout of commit d21de13, which rebuilt releases 1.0, 1.1
and 1.2, applied ECO 3, ran the sign-off command on ``sdu``, ``sdu_eco1``,
``sdu_eco2`` and ``sdu_eco3`` with both power loads, recorded the figures
of ``sdu_eco3`` in ``runs/signoff.csv`` and ran the project's checks on all
four layouts.

1 The change
============

In release 1.2 the four version bits are stages of the TAP's data shift
register (``u_tap.dr_shift[31:28]``), whose next state the synthesis drew
as an AOI22 of the shift and hold terms, inverted, or for bit 28 (value 1)
NANDed with the IDCODE capture term. The capture term is net ``_16492_``,
low in Capture-DR with IDCODE selected (a NAND2 of the decoded instruction
and state); its buffered copy ``net9264`` already drives 6 loads and has a
Metal4 wire, so the change takes the unbuffered net, which has 3 loads and
wires on Metal1 to Metal3 only.

Each bit's register now takes its D input from a spare ``sg13g2_mux2_1``.
A1 carries the register's former next state, A0 one tie output of the
multiplexer's own cluster, and S the capture term through a spare
``sg13g2_buf_4``, which drives the four selects so that no net passes the
fanout limit of 8. With S low the register captures A0, the version bit;
otherwise it follows its former next state. The change list
(``eco/eco3/changes.txt``) gives each of the 17 pins with its master and
its net before and after.

.. table:: Pins of the change list

   ==============================  ===  =========================  =========================
   Cell                            Pin  Net before                 Net after
   ==============================  ===  =========================  =========================
   spare_c06_r0_buf4_1             A    spare_c06_r0_tielo_4_L_LO  _16492_
   u_tap.dr_shift[28] register     D    _16539_                    spare_c04_r0_mux2_1_X
   spare_c04_r0_mux2_1             A1   spare_c04_r0_tielo_4_L_LO  _16539_
   spare_c04_r0_mux2_1             A0   spare_c04_r0_tielo_4_L_LO  spare_c04_r0_tielo_5_L_LO
   spare_c04_r0_mux2_1             S    spare_c04_r0_tielo_4_L_LO  spare_c06_r0_buf4_1_X
   u_tap.dr_shift[29] register     D    _16541_                    spare_c05_r0_mux2_1_X
   spare_c05_r0_mux2_1             A1   spare_c05_r0_tielo_4_L_LO  _16541_
   spare_c05_r0_mux2_1             A0   spare_c05_r0_tielo_4_L_LO  spare_c05_r0_tiehi_1_L_HI
   spare_c05_r0_mux2_1             S    spare_c05_r0_tielo_4_L_LO  spare_c06_r0_buf4_1_X
   u_tap.dr_shift[30] register     D    _16543_                    spare_c06_r0_mux2_1_X
   spare_c06_r0_mux2_1             A1   spare_c06_r0_tielo_4_L_LO  _16543_
   spare_c06_r0_mux2_1             A0   spare_c06_r0_tielo_4_L_LO  spare_c06_r0_tielo_5_L_LO
   spare_c06_r0_mux2_1             S    spare_c06_r0_tielo_4_L_LO  spare_c06_r0_buf4_1_X
   u_tap.dr_shift[31] register     D    _16545_                    spare_c07_r0_mux2_1_X
   spare_c07_r0_mux2_1             A1   spare_c07_r0_tielo_4_L_LO  _16545_
   spare_c07_r0_mux2_1             A0   spare_c07_r0_tielo_4_L_LO  spare_c07_r0_tielo_5_L_LO
   spare_c07_r0_mux2_1             S    spare_c07_r0_tielo_4_L_LO  spare_c06_r0_buf4_1_X
   ==============================  ===  =========================  =========================

The spares are the nearest unused ones of each kind to the capture logic.
Measured from the centre of the four registers (x and y added), the
multiplexers of clusters c05_r0, c06_r0, c04_r0 and c07_r0 lie 97, 245,
319 and 462 um away, and the next one (c03_r0) 564 um. The buffer of
c06_r0 lies 124 um from the capture term's driver, the next (c05_r0)
213 um. Each version bit takes the free tie of its cluster that has its
value (tie-low 5 of c04, c06 and c07, tie-high 1 of c05), so the free tie
of the other value stays beside it for a later revision. The stage checks
each listed pin's net and master and each taken spare's state (inputs on
its own cluster's tie-lows, output unloaded) in release 1.2's database
before it changes anything.

2 Routing
=========

The stage applies the list to release 1.2's database, checks that no cell
moved or changed and that only the 18 listed nets changed pins, removes
the wires of those nets and writes the patched DEF. A scratch session reads
that DEF, makes every other routed net special with its own shapes as
special wires (34,804 nets, 631,010 shapes), and routes the 18 nets with
Metal1 to Metal3 as the only routing layers
(``flow/sdu/eco3_route.tcl``). ``scripts/splice_def_nets.py`` then puts
their wiring into the patched DEF, from which the routed database, the
final DEF, GDS and views are written. The router's own checker found no
violation and no antenna fault, and the route took 4 s.

.. table:: Wiring of the 18 nets

   ===========  =========  ====
   Layer        Length     Vias
   ===========  =========  ====
   Metal1       31 um      51 (Via1)
   Metal2       539 um     76 (Via2)
   Metal3       2,709 um
   Metal4 up    0          0
   Total        3,280 um   127
   ===========  =========  ====

The nets had 232 um of wire in release 1.2, of which 86 um on the capture
term. The masks that 1.3 changes against 1.2 are Metal1, Via1, Metal2, Via2
and Metal3; Via3 and everything above are those of 1.2, and the base
layers are unchanged. The picture shows the new wiring
(``doc/images/sdu_eco3_connections.png``, drawn by
``scripts/eco3_picture.py`` from the final DEF and the change list).

.. image:: ../doc/images/sdu_eco3_connections.png

3 Frozen figures
================

The ``[frozen]`` table of ``signoff/sdu_eco3.toml`` starts from release
1.2's final DEF. It keeps the base layers (the same cells in the same
places, fill included), ports, pins, pin order, outline and clock tree, and
its ``layers`` list names the layers that must equal 1.2's: Via3, Metal4,
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. Every one of the
14 items passed with 0 changes.

.. table:: Frozen figures, run 11

   ===============  ======  ==============================================
   Figure           Value   Goal
   ===============  ======  ==============================================
   cells_added      0       at most 0
   cells_removed    0       at most 0
   cells_resized    0       at most 0
   cells_moved      0       at most 0
   nets_rerouted    18      exactly 18, the nets of the change list
   ===============  ======  ==============================================

``scripts/rerouted_nets.py`` finds the same 18 nets with other pins and no
net moved aside (``build/sdu_eco3/rerouted_nets.txt``).

4 Timing
========

Slack is in ns from the flow's corner reports of the final databases,
setup at the slow corner and hold at the fast one. Nothing was repaired: a
metal-only change may not add or resize cells, and the timing stage
(``flow/sdu/eco3_timing.tcl``) stops the build on any miss. The worst path
of every mode lies outside the TAP, so no worst slack moved.

.. table:: Worst slack of each mode before and after ECO 3

   =====  ===============  ===============  ===============  ===============
   Mode   Setup 1.2        Setup 1.3        Hold 1.2         Hold 1.3
   =====  ===============  ===============  ===============  ===============
   func   +1.275           +1.275           +0.078           +0.078
   shift  +3.096           +3.096           +0.084           +0.084
   mbist  +1.275           +1.275           +0.078           +0.078
   tap    +1.274           +1.274           +0.078           +0.078
   =====  ===============  ===============  ===============  ===============

The TAP paths through the reconnected spares run on tck (50 ns) and have
wide margins. The timing stage writes each changed net with its routed
length and the worst slack through each spare input that now carries
logic (``build/sdu_eco3/5_eco3_paths.rpt``); func and tap modes give the
same figures.

.. table:: TAP paths through the reconnected spares

   ====================  ===  =====================  ===========  ==========  =========
   Spare                 Pin  Net                    Wire (um)    Setup (ns)  Hold (ns)
   ====================  ===  =====================  ===========  ==========  =========
   spare_c06_r0_buf4_1   A    _16492_                187.3        +20.701     +0.599
   spare_c04_r0_mux2_1   A1   _16539_                314.7        +20.815     +0.345
   spare_c04_r0_mux2_1   S    spare_c06_r0_buf4_1_X  724.9        +21.016     +0.648
   spare_c05_r0_mux2_1   A1   _16541_                90.5         +21.204     +0.275
   spare_c05_r0_mux2_1   S    spare_c06_r0_buf4_1_X  724.9        +21.124     +0.599
   spare_c06_r0_mux2_1   A1   _16543_                247.5        +20.828     +0.369
   spare_c06_r0_mux2_1   S    spare_c06_r0_buf4_1_X  724.9        +21.005     +0.646
   spare_c07_r0_mux2_1   A1   _16545_                460.2        +20.305     +0.493
   spare_c07_r0_mux2_1   S    spare_c06_r0_buf4_1_X  724.9        +20.701     +0.736
   ====================  ===  =====================  ===========  ==========  =========

The multiplexer outputs to the registers' D pins are 301.2 um (bit 28),
91.3 um (29), 249.3 um (30) and 465.7 um (31) long. The setup paths start
at the instruction register, on the falling edge of tck, and have half a
period. The sign-off command's own timing of the two layouts, each read at
its corners with its own parasitics, gave these figures.

.. table:: Sign-off figures, releases 1.2 (run 10) and 1.3 (run 11)

   ===============================  ======================  ======================
   Figure                           1.2                     1.3
   ===============================  ======================  ======================
   setup slack, worst mode          +1.292 ns               +1.292 ns
   hold slack, worst mode           +0.076 ns               +0.076 ns
   clock skew at the registers      0.350 ns                0.350 ns
   clock slew, largest              138 ps                  138 ps
   placed cells                     34,705                  34,705
   utilization                      59.0%                   59.0%
   wire length                      3.189 m                 3.193 m
   power, all-fail burst            71.473 mW               71.474 mW
   IR drop, all-fail burst          0.169% (2.03 mV)        0.169% (2.03 mV)
   power, MBIST A pass              105.998 mW              105.999 mW
   IR drop, MBIST A pass            0.160% (1.93 mV)        0.160% (1.93 mV)
   ===============================  ======================  ======================

Setup, hold, skew and slew are those of 1.2 to the picosecond, since the
worst paths and the clock tree lie outside the change. The wire grew by
3.05 mm, the 18 nets' 3,280 um less their 232 um in 1.2, and the power by
about 1 uW at either load. Both figures of 1.2 in this table come from run
11, in which ``sdu_eco2`` was rebuilt and compared with its record.

5 Verdicts
==========

The four sign-off runs passed. ``sdu``, ``sdu_eco1`` and ``sdu_eco2`` were
compared with their records, and ``sdu_eco3`` was recorded. Their last lines
were:

::

   SIGNOFF PASS sdu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sdu_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sdu_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sdu_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

The checks of ``sdu_eco3`` ended as follows (all others of the list passed
before them):

::

   PASS  equiv        6 of 6 items passed, 143 s
   PASS  frozen       14 of 14 items passed, 191 s
   PASS  slack        84 of 84 items passed, 289 s
   PASS  gatesim      24 of 24 items passed, 478 s
   PASS  clocks       44 of 44 items passed, 482 s
   PASS  mutants      2 of 2 items passed, 559 s
   PASS  ir           2 of 2 items passed, 580 s
   PASS  rtl          7 of 7 items passed, 651 s
   PASS  lvs          11 of 11 items passed, 720 s
   PASS  drc          3 of 3 items passed, 2487 s
   PASS  goals        11 of 11 items passed, 0 s

The mutants check kept the three survivors of earlier releases (FAIL_BITS
carry, stage 1 of the log reset synchronizer, underrun bit 9), which the
README lists. The steps of ``make signoff-record`` took these times on 8
layout threads.

.. table:: Steps of make signoff-record, run 11

   ===============================================  ======================  ===========
   Step                                             Result                  Time
   ===============================================  ======================  ===========
   Releases 1.0 to 1.3, synthesis to views          done                    about 760 s
   Sign-off of sdu, sdu_eco1 and sdu_eco2 side by   PASS, PASS, PASS, PASS  5,514 s
   side, then sdu_eco3
   MBIST load of all four, power and IR             PASS                    about 350 s
   Own checks of release 1.0 (8 steps)              PASS                    99 s
   Own checks of release 1.1 (9 steps)              PASS                    122 s
   Own checks of release 1.2 (9 steps)              PASS                    102 s
   Own checks of release 1.3 (14 steps)             PASS                    210 s
   Whole run                                        PASS                    7,155 s
   ===============================================  ======================  ===========

The sign-off runs were the long step: the DRC's extra rules run on one
core, and ``sdu_eco3`` started only when the first of the other three had
ended, since four runs at once come close to the machine's memory. Its DRC
alone took about 1,770 s. The own checks of release 1.3 are the spare-cell
check and its five faulty layouts, the scan chain check, the shift
simulation, the IDCODE cases, the capture test with the bypass (83 s), the
bench on the netlist with ``tap_regs``, the timing model check, the views
comparison, the four-state reset simulation, the bench from a random state,
the reference proofs and their fault cases, and the TopMetal2 check. The
views comparison printed:

::

   view                  release      eco  changed
   sdu_north.pins            132      132        0
   sdu_south.pins            217      217        0
   sdu_west.pins              39       39        0
   sdu.scan_chains          6006     6006        0
   sdu.lef pins              387      387        0
   sdu.lef antenna           387      387        0
   VIEW COMPARISON: PASS pin orders, chains and 387 LEF pins equal

The figures of ``sdu_eco3`` were committed in f7449a6. The layouts of this
run were identical, DEF for DEF, to those of the working tree in which the
change was built and tried.

Release run
-----------

``make release`` on a clean checkout of f902205, which holds the recorded
figures and this record up to here, rebuilt the four layouts, identical DEF
for DEF to those above, and ran the sign-off command on all four with
``--release``, which takes every check and the release bars with nothing
open and compares the figures with the record:

::

   SIGNOFF PASS sdu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sdu_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sdu_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sdu_eco3: 31 passed; not applicable: rebuilt, levels, faults

All four MBIST loads passed power and IR, and all 40 own checks passed. The
whole run took 3,665 s: 1,913 s for the four sign-off runs (the DRC of
``sdu_eco3`` took 711 s here, against about 1,770 s in the recorded run),
595 s of own checks, and about 1,160 s of layout and MBIST loads.

6 Tests of the change
=====================

- The IDCODE cases (``tests/idcode/idcode_cases.sh``) on the final
  netlist: the scan shift simulation reads IDCODE through the TAP and
  compares it with its own literal 0x2534_9001, and passes through all 16
  chains; with release 1.2's value 0x1534_9001 it fails at the IDCODE read,
  before any chain is shifted. On a copy of the netlist in which bit 28's
  A0 is moved from ``spare_c04_r0_tielo_5`` to ``spare_c04_r0_tiehi_1``, as
  a later metal revision would, it reads 0x3534_9001 and passes with that
  value, and fails with 0x2534_9001 (4 of 4 cases as expected).
- The bench on the final netlist of 1.3 (sign-off's gatesim) passes with
  the patched model, 24 of 24 items. The same check run once on release
  1.2's final netlist (``-D dir=build/sdu_eco2 --only gatesim``) fails at
  its IDCODE checks, as it must:

  ::

     fail final/test=tap_regs,seed=1: ... BENCH FAIL, after: [2482.700 ns] IDCODE after reset 0x15349001
     fail final/test=rst_min,seed=5: ... BENCH FAIL, after: [51132.700 ns] IDCODE 0x15349001 right after trst_n

  ``make bench-netlist`` with the patched bench gives the same result in the
  event-driven simulator (pass on 1.3, ``IDCODE after reset 0x15349001`` on
  1.2).
- The scan chain check skips 138 unused spare flip-flops, the map's count,
  and the chain description equals release 1.2's line for line. The shift
  simulation passes through all 16 chains, and the capture test with
  ``CAPTURE_BYPASS=1`` compares 5,864 of 5,864 scan flops with 0 unknown and
  0 mismatches and covers 18 of 18 read ports. The four-state reset
  simulation passes (932 checks).
- The spare-cell check with the change list (``make eco3-spare-check``)
  passes: the five spares and four ties are connected exactly as the list
  says, every other spare input is still on a tie of its own cluster, no
  start cell moved, and the map of 1.3 counts 5 used and 892 unused spare
  cells, 4 used and 410 unused ties. Its two new faulty layouts fail in
  their own items (a version tie moved to the other value, an unused spare
  input taken off its tie). It lists 2,980 places where a logic cell has no
  unused spare of a kind within 200 um, which the README states:

  .. table:: Reach of the unused spares after release 1.3

     ======  ===========  ===============  ==================
     Kind    Logic cells  x (um)           Largest distance
     ======  ===========  ===============  ==================
     mux2    2,122        983 to 1,849     588.4 um
     buf4    515          1,434 to 1,610   285.8 um
     tiehi   343          1,205 to 1,386   285.3 um
     ======  ===========  ===============  ==================

  Every other kind keeps a spare within 193.9 um of every logic cell.
- The reference netlist script (``scripts/eco3_reference.py``) pairs 105
  of 105 TAP registers by name, removes 331 cells of 1.1's reference and
  adds the 329 cells of the patched TAP. ``make eco3-reference-equiv``
  proves the TAP's netlist equal to the patched ``sdu_tap`` and the whole
  reference equal to the patched RTL, and
  ``tests/eco3_reference/fail_cases.sh`` shows the script failing on a cone
  wired to a register outside the TAP, on one wired to a top input, and on
  a register renamed on either side.
- The stage's own checks ran in every build: each listed pin on its listed
  net and master, each taken spare unused on its own cluster's ties, no
  net over 8 loads, no cell moved or changed, exactly the 18 listed nets
  with other pins, and the routed database read back from the spliced DEF
  with the same cells and the same connections. Run by hand in the working
  tree, the stage stops before any change on a change list whose pin names
  another net than the start (``spare_c04_r0_mux2_1/A1: on
  spare_c04_r0_tielo_4_L_LO, listed spare_c04_r0_tielo_3_L_LO``) and on the
  1.3 database, whose taken spares and ties already carry loads (36
  differences). ``scripts/splice_def_nets.py`` stops on a listed net that
  the patched DEF lacks and on a routed net that the list leaves out.

7 Not checked
=============

- The three spares' free ties of the other value are not exercised by any
  test beyond the copy of the netlist in which bit 28's tie is moved; no
  layout of such a revision was built.
- The reference netlist's own proofs run with registers free, as the
  placed netlist's proof does; with registers paired the checker gives no
  verdict. Sign-off's equivalence check of the final netlist with the
  reference pairs them and passes.
- The unused spare cells still have no function.

CI
--

CI (``.ci/run``) on a clean clone of 74474a3, alone on the machine, passed
32 of 32 steps in 1,236 s. The RTL checks of release 1.0 and of ECO 1's
patched RTL run in the background while the flow runs, the ECO 3 layout
runs beside the ECO 2 checks, and its frozen and equivalence run beside the
ECO 1 and ECO 2 runs. The longest steps were the layout of releases 1.0 and
1.1 (464 s) and the two capture tests of 1.1 and 1.2 (78 s and 80 s); the
ECO 3 steps themselves took 19 s. Earlier clones took 1,508 s (393beef,
every check in sequence) and 1,411 s (0974808, the ECO 1 RTL checks in the
background).
