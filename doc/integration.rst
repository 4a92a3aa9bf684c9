.. ============================================================================
.. integration.rst  Hand-off notes for chip integration of Sperrylite-SDU
.. ============================================================================

===========================
Integration notes
===========================

1 Block and views
=================

Sperrylite-SDU is delivered as one hardened block, ``sdu``: a 4:1 strip of
4,238.88 um by 1,069.74 um to be placed between the CPU cluster (north) and
the flash array (south). ``make views`` builds every view from the final
routed database into ``build/sdu/views``. Nothing generated is committed.
The current release is 1.3, a metal revision of release 1.2 that sets the
IDCODE version to 0x2 (ECO 3, section 7). Release 1.2 adds spare-cell
clusters (ECO 2) to the routed layout of release 1.1, itself release 1.0
with the scan-mode read bypass (ECO 1). ``make eco3`` builds the views of
1.3 into ``build/sdu_eco3/views``, ``make eco2`` those of 1.2 into
``build/sdu_eco2/views``, and ``make eco1`` those of 1.1 into
``build/sdu_eco1/views``. The figures in sections 2 to 6 come from the
sign-off run of release 1.2 (``runs/10_eco2.rst``), which built the views
listed below. Release 1.3 keeps every cell, the clock tree and the power
grid of 1.2, and section 7 gives what it changes. Release 2.0 is a second
macro of the same function with clk at 150 MHz, and section 8 gives how it
differs from 1.3. Release 3.0 is a third macro of 1.3's function and timing
in the lower strip of the cost-down chip, and section 9 gives how it differs
from 1.3. CORNER and MODE stand for each corner and mode named beside them.

.. table:: Hand-off views

   ========================  =========================  ================================================
   File                      Corners or modes           Contents
   ========================  =========================  ================================================
   ``sdu.gds``               -                          layout with the kit's cells and SRAMs merged,
                                                        nothing on TopMetal2
   ``sdu.lef``               -                          abstract: every pin on its layer and edge,
                                                        obstructions on Metal1 to TopMetal1
   ``sdu_slow.lib``          1.08 V, 125 C              timing model, written in a session of its own
   ``sdu_typ.lib``           1.20 V, 25 C               timing model, written in a session of its own
   ``sdu_fast.lib``          1.32 V, -40 C              timing model, written in a session of its own
   ``sdu.v``                 -                          scan-inserted netlist without fill
   ``sdu.scan_chains``       -                          chain description (section 5)
   ``sdu_CORNER.spef``       slow, typ, fast            extracted parasitics
   ``sdu_MODE.sdc``          func, shift, mbist, tap    constraints of each mode as the block was
                                                        closed, with the port budgets of section 3
   ``sdu_north.pins``        -                          north edge pins, west to east
   ``sdu_south.pins``        -                          south edge pins, west to east
   ``sdu_west.pins``         -                          west edge pins, south to north
   ``sdu.spares``            -                          spare-cell map (from release 1.2): every spare
                                                        and tie cell with its cluster, master, place,
                                                        connections and the function that a metal
                                                        revision took it for
   ========================  =========================  ================================================

Each pin order gives the port, its direction, its layer and its position
along the edge in microns from the die origin. Signal pins are on Metal2 on
the long edges and on Metal3 on the west edge. The timing models are checked
against the flat timing of the block by ``make model-check`` (section 3).

Against release 1.0, the ports, the outline, the abstract's pins, the pin
orders, the chain description and the port budgets are unchanged, so a chip
floorplan for 1.0 holds for 1.1. Scan patterns must be generated anew from
the 1.1 netlist, whose macros return known values in scan mode. The GDS, the netlist,
the parasitics and the timing models changed: 2,035 cells were added in
free sites, and the macros' read paths inside the block are about 0.2 ns
longer. The constraints of each mode keep their budgets but name another
register as the budgets' reference pin, taken from the new clock arrivals.
The new timing models are checked against the flat timing of the new
layout by ``make model-check``, as for 1.0. ``scripts/compare_views.py``
compares the pin orders, the chain description and the LEF pins of the two
releases, and the run record shows its result.

Release 1.2 changes no function and no port. Its ports, outline, pin
shapes, pin orders, chain description and port budgets equal release 1.1's,
so a chip floorplan and the scan patterns of 1.1 hold for 1.2. The GDS, the
netlist, the parasitics and the timing models changed: 1,311 spare and tie
cells were added in free sites, 90 leaves of the clock tree each took one
or two spare flip-flops, and the router moved 223 nets aside. The antenna
figures of five pins in the LEF changed with the wiring of their nets
(``chain_resp[27]``, ``chain_resp[81]``, ``chain_resp[82]``,
``load_data[1]``, ``load_data[88]``); the largest ratio rose from 191.6 to
192.6.

The spare-cell map ``sdu.spares`` is for a later change in metal only. It
lists each of the 69 clusters with its 13 spare cells (two inverters, two
NAND2, two NOR2, an AOI21, an OAI21, a 2-input multiplexer, an exclusive-OR,
an sg13g2_buf_4 and two sg13g2_sdfrbpq_1 scan flip-flops) and its six ties,
each with its place and the nets on its pins. In release 1.2 every placed
logic cell has a spare of each kind within 200 um (section 7.3 gives where
1.3 leaves none). A spare gate's inputs sit on tie-lows of its own cluster;
each cluster keeps one tie-low and one tie-high free. The
spare flip-flops are clocked from a leaf of clk or pclk, hold their data,
scan data and scan enable low and their reset active, and stay off the
chains. A flip-flop taken into use must join a chain, and the chain
description and test patterns must then be made anew.

2 Clocks
========

clk, pclk and tck are asynchronous in functional use, and the block has no
generated clock. Insertion delay is the mean arrival of a clock at the
registers' clock pins from the block's clock port, and skew is the spread of
those arrivals. The chip's trees must be balanced to the block's ports with
these delays, because the port budgets of section 3 count from the mean
arrival at the block's port registers.

.. table:: Clock insertion delay and skew (run 10)

   =====  ==================  =========  ==================  =========
   Clock  Insertion, slow     Skew slow  Insertion, fast     Skew fast
   =====  ==================  =========  ==================  =========
   clk    1.914 ns            0.292 ns   0.773 ns            0.096 ns
   pclk   1.964 ns            0.103 ns   0.810 ns            0.051 ns
   tck    0.814 ns            0.017 ns   0.346 ns            0.011 ns
   =====  ==================  =========  ==================  =========

The SRAMs are clocked ahead of the registers to serve their read paths (for
clk at slow 0.74 ns on average, and 0.57 ns at the worst read register);
this is inside the block. The figures come from the flow's corner reports of
the run (``build/sdu_eco2/6_final_CORNER.figures``) and count the spare
flip-flops as registers. The spare clock branches of release 1.2 raised the
clk skew at slow from 0.248 to 0.292 ns and the pclk skew from 0.053 to
0.103 ns; the mean insertion moved by 3 ps at most.

In scan test clk and pclk come from one tester edge at 25 MHz. The pclk
tree carries 9 delay buffers at its root, so that its mean arrival equals
clk's at slow (1.940 against 1.966 ns in the sign-off figures of run 10).

3 Port budgets
==============

The block was closed to the budgets below at both corners, with a 10 fF
load on every output and an ``sg13g2_buf_4`` driving every input. An input
budget is the latest arrival at the block pin after the launching clock edge
at the block's mean port-register arrival; the chip's logic and wiring must
deliver within it. An output budget is the time that the chip's capture path
may take after the block pin, so the block delivers within the period less
that budget. Every port has a hold budget of 0 ns: the chip must not change
an input before the clock edge at the block's registers, and may capture an
output from the edge on.

.. table:: Port budgets

   ===================================  =====================  ==========  ===========
   Ports                                Clock                  Input       Output
   ===================================  =====================  ==========  ===========
   ``chain_resp``, ``chain_shift``      clk                    4.5 ns      -
   ``load_valid``, ``load_data``        clk                    3.7 ns      -
   ``load_ready``, ``status_*``         clk                    -           3.3 ns
   ``apb_*``                            pclk                   8.0 ns      8.0 ns
   ``tms``, ``tdi``, ``tdo``            tck                    20.0 ns     20.0 ns
   ``scan_*``                           clk                    16.0 ns in  16.0 ns in
                                                               shift,      shift,
                                                               3.333 ns    3.333 ns
                                                               otherwise   otherwise
   ===================================  =====================  ==========  ===========

The resets are asynchronous. ``rst_n`` must reach the block's reset
synchronizers within 4 ns (3.3 ns in release 2.0, section 8), ``preset_n``
within 8 ns and ``trst_n`` within 20 ns; a timing model cannot carry these
bounds, so the chip times them from the netlist. ``make model-check``
compares the model's setup and hold at every other port with the flat timing
of the block at slow and fast, in func and shift, and passes within 30 ps.
The model cannot give the clock reconvergence credit of an output's
launching register, at most 0.08 ns on the APB outputs, so it is slightly
pessimistic there.

4 Supply
========

The block's supply pins are on TopMetal1 straps, five for each rail, spread
along the strip. The chip's TopMetal2 straps must land on each of them. The
block draws nothing on TopMetal2. A TopMetal2 line wider than 5 um must keep
5 um from its neighbour where they run side by side for over 50 um (the
kit's rule TM2.bR), which applies to the chip's straps over the block too.

.. table:: Supply taps and their VDD currents (run 10)

   ====  ==========  ==========  =====================  =====================
   Tap   VDD at x    VSS at x    Current, burst load    Current, MBIST load
   ====  ==========  ==========  =====================  =====================
   1     454.1 um    431.3 um    10.78 mA               19.06 mA
   2     1,274.9 um  1,297.7 um  13.42 mA               20.21 mA
   3     2,141.3 um  2,118.5 um  11.71 mA               10.51 mA
   4     2,962.1 um  2,984.9 um  12.90 mA               19.59 mA
   5     3,828.5 um  3,805.7 um  10.75 mA               18.97 mA
   ====  ==========  ==========  =====================  =====================

Each tap runs the full height of the core (y from 10.7 to 1,062.8 um). The
currents come from the sign-off IR run of each load, summed over the vias
below each tap strap by ``scripts/tap_currents.py``. VSS carries the same
within 0.7 mA a tap. The all-fail burst draws 71.5 mW (59.6 mA) and the
parallel MBIST A pass 106.0 mW (88.3 mA), the heavier load. The centre tap
carries less in MBIST, since the centre column holds one macro of thirteen.

The Statement of Work allows 2% of the supply at 1.25 times the heavier
load, shared between the block and the chip's grid. The block's own drop,
with ideal supplies at its taps, is 0.160% at the MBIST load and 0.169% at
the burst load, each at its own power. At 1.25 times the larger of the two
that is 0.21% (2.5 mV), so 1.79% of the supply (21.5 mV) is left for the
chip's grid up to the taps.

5 Test
======

Scan mode is set through the TAP (SCAN_CTRL) before the tester stops the
functional clocks. The block has 16 chains from ``scan_in[i]`` to
``scan_out[i]``, each of 366 or 367 flip-flops, with lockup latches where a
chain changes clock or tree branch. ``sdu.scan_chains`` gives for each chain
its ports, its length, its lockup latches, the clocks it crosses and every
cell in shift order. In shift, clk and pclk run at 25 MHz from one tester
edge. A capture cycle may pulse both clocks together, because the shift mode
times the paths between them as one synchronous pair at both corners.

MBIST is started through the TAP (MBIST_CTRL) and read through MBIST_STATUS
or the STATUS register. A run on all 13 macros sets both done bits 145.4 us
after START (136.8 us in release 2.0). After MBIST, as after ``rst_n``, the
unit is disarmed and software must re-arm it at a pattern boundary. The
interface specification gives the register map (section 8), the run length
of each pass (section 7), the resets and the re-arm procedure (section 6)
and the test sequences step by step (section 10).

6 Test controller
=================

The controller must send strobes no more often than every second clk cycle,
and must stop within 4 strobes after ``status_log_full`` rises or
``status_store_ready`` falls at the pin. The log-full threshold and the store
margin are derived from this reaction time (interface specification, section
3.6). A controller that reacts more slowly can lose records or cause
underruns, which the counters then show. The DMA and the test controller do
not see a reset of the block.

7 Release 1.3
=============

Release 1.3 is a metal revision of release 1.2 (ECO 3). Its only change of
function is the version field of IDCODE, which now reads 0x2534_9001
(interface specification, section 8.3). The change is a list of spare-cell
connections (``eco/eco3/changes.txt``) applied to 1.2's routed database.
Five spare cells and four tie cells of 1.2 are connected to the TAP's
capture logic, and no cell is added, removed, moved or resized. The 18 nets
of the list were routed anew on Metal1 to Metal3 while every other net was
held, and ``build/sdu_eco3/rerouted_nets.txt`` finds exactly these 18 nets
changed and no other net moved. The picture
``doc/images/sdu_eco3_connections.png`` (``scripts/eco3_picture.py``) shows
the cells and the new wiring.

7.1 Views and masks
-------------------

``make eco3`` writes the final database of 1.3 (``build/sdu_eco3/6_final``)
and builds every view of section 1 from it into ``build/sdu_eco3/views``,
the spare-cell map included. The ports, the outline, the pin orders, the
chain description and the LEF pins with their antenna figures equal release
1.2's (``scripts/compare_views.py``), so a chip floorplan for 1.2 holds for
1.3. The TAP registers that the change reaches are on no chain. The
constraints of each mode keep 1.2's budgets, and only the register that the
clk budgets take as their reference pin differs
(``g_slice[0].u_slice.fail_hold[1]`` in place of
``u_store_ctrl.underrun_count_low[9]``), since the views stage picks it
from the clock arrivals of the new database. The GDS, the netlist, the
parasitics and the timing models are those of the new database, and
``make model-check`` compares the models with its flat timing and passed
in run 11.

Only the masks of the first three metal layers and their vias differ from
release 1.2. The layers compare as follows.

.. table:: Masks of release 1.3 against release 1.2

   =================================================  ==============================
   Layers                                             Release 1.3
   =================================================  ==============================
   wells, diffusion, poly, contacts                   unchanged, every cell in its
                                                      place, fill cells included
   Metal1, Via1, Metal2, Via2, Metal3                 changed
   Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1     unchanged
   TopVia2, TopMetal2                                 unchanged, nothing drawn
   =================================================  ==============================

Sign-off's frozen check compares the cells, the base layers and every layer
from Via3 up with release 1.2's final DEF and found no change in run 11.

7.2 Version bits
----------------

The four version bits are the IDCODE shift stages ``u_tap.dr_shift[31:28]``.
Each register takes its D input from a spare ``sg13g2_mux2_1``. Input A1 of
the multiplexer carries the register's own next state. Its select S is low
in Capture-DR with IDCODE selected, and the multiplexer then passes A0,
which takes the bit's value from one tie cell of the multiplexer's own
cluster. The capture term (net ``_16492_``) reaches the four selects through
the spare buffer ``spare_c06_r0_buf4_1``, which drives four loads, so that
no net passes the fanout limit of 8. The ties and pins of each bit are
listed below.

.. table:: Version bits of IDCODE in release 1.3

   ===  =====  ===================  ===========================  ===========================
   Bit  Value  Multiplexer          A0 driven by (cell, pin)     Free tie of the other value
   ===  =====  ===================  ===========================  ===========================
   28   0      spare_c04_r0_mux2_1  spare_c04_r0_tielo_5, L_LO   spare_c04_r0_tiehi_1, L_HI
   29   1      spare_c05_r0_mux2_1  spare_c05_r0_tiehi_1, L_HI   spare_c05_r0_tielo_5, L_LO
   30   0      spare_c06_r0_mux2_1  spare_c06_r0_tielo_5, L_LO   spare_c06_r0_tiehi_1, L_HI
   31   0      spare_c07_r0_mux2_1  spare_c07_r0_tielo_5, L_LO   spare_c07_r0_tiehi_1, L_HI
   ===  =====  ===================  ===========================  ===========================

A later metal revision changes a bit by moving that one A0 connection to the
free tie of the other value in the same cluster. The free tie is placed 5 to
21 um from its multiplexer (between cell centres, x and y added), about as
close as the present one, whose routed net is 5.5 to 19.8 um long. The new
wire therefore needs Metal1 to Metal3 and their vias only, the five masks
that 1.3 changed. The tie that is left keeps its place without a load, as
every free tie does. The revision writes its own change list with the A0
pin's net before and after.
``tests/idcode/idcode_cases.sh`` makes this move for bit 28 on a copy of the
1.3 netlist, and the scan shift simulation on that copy reads 0x3534_9001.

In the ECO stage's own timing (``build/sdu_eco3/5_eco3_paths.rpt``), the
paths through the taken spares have at least 20.305 ns of setup slack at
the slow corner and 0.275 ns of hold slack at the fast corner, in the func
and tap modes. The sign-off figures are in run 11.

7.3 Spare cells
---------------

The spare-cell map of 1.3 marks each spare and tie cell that the change
list took with its function, and its header counts 5 used and 892 unused
spare cells, 4 used and 410 unused tie cells, and 138 unused spare
flip-flops. The change list takes these cells:

.. table:: Spare and tie cells taken by release 1.3

   ====================  ================  =======  ===========================
   Cell                  Master            Cluster  Function
   ====================  ================  =======  ===========================
   spare_c04_r0_mux2_1   sg13g2_mux2_1     c04_r0   idcode_version_bit_28
   spare_c05_r0_mux2_1   sg13g2_mux2_1     c05_r0   idcode_version_bit_29
   spare_c06_r0_mux2_1   sg13g2_mux2_1     c06_r0   idcode_version_bit_30
   spare_c07_r0_mux2_1   sg13g2_mux2_1     c07_r0   idcode_version_bit_31
   spare_c06_r0_buf4_1   sg13g2_buf_4      c06_r0   idcode_capture_select
   spare_c04_r0_tielo_5  sg13g2_tielo      c04_r0   idcode_version_bit_28_value
   spare_c05_r0_tiehi_1  sg13g2_tiehi      c05_r0   idcode_version_bit_29_value
   spare_c06_r0_tielo_5  sg13g2_tielo      c06_r0   idcode_version_bit_30_value
   spare_c07_r0_tielo_5  sg13g2_tielo      c07_r0   idcode_version_bit_31_value
   ====================  ================  =======  ===========================

Every other spare input stays on a tie of its own cluster. Clusters c04_r0,
c06_r0 and c07_r0 have given their free tie-low to a version bit and c05_r0
its free tie-high, so each of the four keeps one free tie, of the other
value. That tie is where its version bit moves, and a later change must
leave it free.

The four clusters lie in the south band, so parts of that band now have no
unused spare of three kinds within 200 um. ``make eco3-spare-check`` lists every logic cell that has no
unused spare of a kind within 200 um, as a fact of the layout and not a
failure. The cells lie in the areas below, and the last column gives the
largest distance from such a cell to the nearest unused spare of its kind.

.. table:: Logic cells with no unused spare of the kind within 200 um (release 1.3)

   ======  ===========  ======================  ===============  ==================
   Kind    Logic cells  x                       y                Largest distance
   ======  ===========  ======================  ===============  ==================
   mux2    2,122        982.6 to 1,849.4 um     9.4 to 122.8 um  588.4 um
   buf4    515          1,434.2 to 1,610.4 um   9.4 to 122.8 um  285.8 um
   tiehi   343          1,205.3 to 1,386.0 um   9.4 to 122.8 um  285.3 um
   ======  ===========  ======================  ===============  ==================

The check counts the free tie-highs of c04_r0, c06_r0 and c07_r0 as
unused, although they are kept for the version bits. Every other kind still
has an unused spare within 193.9 um of every placed logic cell. A later
change in the band that needs a multiplexer must take one from up to
588.4 um away or build it from other spare gates.

8 Release 2.0, the 150 MHz speed grade
======================================

Release 2.0 is a second hard macro of the same function, the level
``sdu_150``, which closes clk at 150 MHz (6.667 ns) for a faster member of
the chip family. It is built from the RTL to GDS by the same flow, with the
constraints in ``constraints/sdu_150`` and the flow settings in
``flow/sdu/grades/sdu_150.tcl``. Its RTL is release 1.0's with ECO 1's read
bypass and its own IDCODE, patched in a copy of its own. ``make sdu150``
builds its layout and views into ``build/sdu_150/views``. Release 1.3 stays
the 120 MHz macro and is built as before. The interface specification,
section 11, derives the grade's budgets and bounds for both macros.

8.1 Against release 1.3
-----------------------

The die, the ports, their pin shapes and order and the five supply taps per
rail equal release 1.3's, and the views of both carry the cell name ``sdu``.
The chip therefore takes either macro in the same place, with the same
floorplan, pin orders, TopMetal2 straps and instance. Everything inside the
outline is laid out anew, and the table lists what differs.

.. table:: Release 2.0 against release 1.3

   ========================================  ==============================  ======================================
   Item                                      Release 1.3                     Release 2.0
   ========================================  ==============================  ======================================
   level, make target                        ``sdu`` with ECO 1 to 3,        ``sdu_150``, ``make sdu150``
                                             ``make eco3``
   views                                     ``build/sdu_eco3/views``        ``build/sdu_150/views``
   clk period, setup uncertainty             8.333 ns, 0.25 ns               6.667 ns, 0.20 ns
   IDCODE                                    0x2534_9001                     0x1534_A001
   part number, version                      0x5349, 0x2                     0x534A, 0x1
   ``rst_n`` to the reset synchronizers      within 4.0 ns                   within 3.3 ns
   SRAM clock lead, read registers, slow     0.57 ns at the worst register,  at least 1.0 ns at every register,
                                             0.74 ns on average              1.158 ns at the worst (run 17)
   clk insertion delay, slow and fast        1.914 ns, 0.773 ns              1.893 ns, 0.766 ns (run 17)
   MBIST run on all 13 macros                145.4 us                        136.8 us
   chain description                         that of releases 1.0 to 1.3     that of its own placement
   ========================================  ==============================  ======================================

The timing views (the three timing models, the parasitics, the netlist and
the constraints of each mode) are the grade's own, and the chip closes its
timing at 150 MHz with them. The port budgets of section 3 are the same in
ns for both macros, the scan ports included in every mode, so the chip's
side of every port keeps its budget. Inside the block less of the period is
left, which the interface specification, section 11.2, lists. The chip
balances its clk tree to the grade's own insertion delay, which the grade's
sign-off run gives (run 17, table above). The SRAMs are clocked earlier against the read
registers than in release 1.3, and that lead stays inside the block.

The chains follow the grade's own placement, so its chain description
differs from 1.3's and the scan patterns are generated from its netlist. The
test sequences are those of release 1.3. The first scan clock edge must come
at least 25 ns after the falling edge of ``tck`` that sets scan mode
(interface specification, section 10.2), which every tester that follows the
sequence already meets, and the grade's timing of scan mode rests on it. The
grade carries spare-cell clusters of release 1.2's make-up, placed before
the clock tree so that its spare flip-flops are ordinary leaves of it.

8.2 Supply and power
--------------------

The supply pins are those of section 4, so the chip's TopMetal2 straps serve
both macros. At 150 MHz the grade draws more. The table compares the two
loads, each from the sign-off run's power and IR groups (run 17 for the
grade), and the current of each VDD tap, summed below each tap strap by
``scripts/tap_currents.py`` as in section 4.

.. table:: Power and IR drop of both macros

   ====================================  ==========================  ==========================
   Load                                  Release 1.3 (run 11)        Release 2.0 (run 17)
   ====================================  ==========================  ==========================
   all-fail burst, power                 71.5 mW                     89.7 mW
   parallel MBIST A pass, power          106.0 mW                    133.4 mW
   IR drop, all-fail burst               0.169% (2.03 mV)            0.191% (2.29 mV)
   IR drop, MBIST A pass                 0.160% (1.93 mV)            0.211% (2.53 mV)
   ====================================  ==========================  ==========================

.. table:: VDD tap currents of release 2.0 (run 17)

   ====  ==========  =====================  =====================
   Tap   VDD at x    all-fail burst         MBIST A pass
   ====  ==========  =====================  =====================
   1     454.1 um    13.67 mA               24.02 mA
   2     1,274.9 um  16.55 mA               25.33 mA
   3     2,141.3 um  14.44 mA               12.87 mA
   4     2,962.1 um  16.52 mA               25.17 mA
   5     3,828.5 um  13.52 mA               23.75 mA
   all               74.71 mA               111.14 mA
   ====  ==========  =====================  =====================

At 1.25 times the heavier load, the MBIST A pass, the block's own drop is
about 0.26% of the supply, well inside the locked 1.6% at the load's own
power and the 2% of the Statement of Work at 1.25 times it.

8.3 Telling the macros apart
----------------------------

Because either macro fits the same place, the chip tells them apart by
IDCODE. After a TAP reset IDCODE is the instruction, and a DR scan of 32
bits reads it (interface specification, sections 8.3 and 10.1). The part
number in bits 27:12 is 0x5349 for the 120 MHz macro (releases 1.0 to 1.3)
and 0x534A for the 150 MHz macro (release 2.0). Bits 31:28 give the revision
of either die, counted for each macro on its own. A chip that sets its core
clock from IDCODE runs clk above 120 MHz only with part number 0x534A.

9 Release 3.0, the compact outline
==================================

Release 3.0 is a third hard macro of release 1.3's function, the level
``sdu_compact``, for the cost-down member of the chip family, whose strip
between the CPU cluster and the flash array is lower. It keeps 1.3's
length, clocks, modes, port budgets, macros, scan and MBIST, and fits a die
of 4,238.88 um by 888.30 um (3,765,397 um2, 17.0% less). It is built from
the RTL to GDS by the same flow with release 1.x's constraints and the
settings in ``flow/sdu/grades/sdu_compact.tcl``. Its RTL is release 1.0's
with ECO 1's read bypass and its own IDCODE, patched in a copy of its own.
``make compact`` builds its layout and views into ``build/sdu_compact/views``
(GDS, LEF, Liberty at slow, typical and fast, scan-inserted netlist and
chain description, pin orders, constraints of each mode, spare-cell map).
The design plan, section 11, derives its floorplan.

9.1 Against release 1.3
-----------------------

The chain inputs on the north edge and the load, status and APB ports on
the south edge keep 1.3's x positions, layers and shapes, so the
neighbours' pin orders and channels stay as they are. The north pins lie
181.44 um lower, with the die's north edge. The west ports keep their
order, spread between a quarter and three quarters of the lower edge. The
five TopMetal1 supply taps per rail keep their x positions and run the
height of the lower core. ``make compact-pins`` holds every pin's edge and
order, each north and south pin's x extent, layer and shape and the taps'
x positions against 1.3's final layout.

.. table:: Release 3.0 against release 1.3

   ========================================  ==============================  ======================================
   Item                                      Release 1.3                     Release 3.0
   ========================================  ==============================  ======================================
   level, make target                        ``sdu`` with ECO 1 to 3,        ``sdu_compact``, ``make compact``
                                             ``make eco3``
   views                                     ``build/sdu_eco3/views``        ``build/sdu_compact/views``
   die                                       4,238.88 x 1,069.74 um          4,238.88 x 888.30 um
   north pins, y                             1,069.74 um (die edge)          888.30 um (die edge)
   west pins, y                              278.0 to 791.7 um               231.4 to 656.9 um
   IDCODE                                    0x2534_9001                     0x1534_B001
   part number, version                      0x5349, 0x2                     0x534B, 0x1
   clk insertion delay, slow and fast        1.914 ns, 0.773 ns              1.933 ns, 0.784 ns (run 21)
   chain description                         that of releases 1.0 to 1.3     that of its own placement
   ========================================  ==============================  ======================================

The timing views, the parasitics and the netlist are the compact macro's
own, and the chip closes its timing with them; the port budgets and the
constraints of each mode are 1.3's. The chains follow its own placement, so
scan patterns are generated from its netlist. Its spare-cell clusters, of
release 1.2's make-up, are placed with the logic before the clock tree, as
in release 2.0.

9.2 Supply and power
--------------------

The supply pins are those of section 4 at the same x positions. The table
gives both loads from the sign-off run's power and IR groups.

.. table:: Power and IR drop, release 1.3 and release 3.0

   ====================================  ==========================  ==========================
   Load                                  Release 1.3 (run 11)        Release 3.0 (run 22)
   ====================================  ==========================  ==========================
   all-fail burst, power                 71.5 mW                     71.2 mW
   parallel MBIST A pass, power          106.0 mW                    106.0 mW
   IR drop, all-fail burst               0.169% (2.03 mV)            0.158% (1.90 mV)
   IR drop, MBIST A pass                 0.160% (1.93 mV)            0.142% (1.71 mV)
   ====================================  ==========================  ==========================

Both loads draw what release 1.3 draws, and both drops stay well inside the
locked 1.6%.

9.3 Telling the macros apart
----------------------------

The compact macro fits only the lower strip, and the 120 MHz and 150 MHz
macros only the strip of section 1, so a chip holds one of the three. Its
test program tells them apart by IDCODE (interface specification, section
8.3): part number 0x5349 for release 1.3, 0x534A for release 2.0 and 0x534B
for release 3.0. The compact macro runs clk at 120 MHz, like release 1.3.

10 Release 3.1, the low-power revision
======================================

Release 3.1 is a revision of the compact macro, the level ``sdu_lp``, that
draws less power with release 3.0's function at every port, its timing,
outline, pins and supply taps, so that the cost-down chip takes it in 3.0's
place without a change. It is built from the RTL to GDS by the same flow
with the compact outline's settings and its own
(``flow/sdu/grades/sdu_lp.tcl``). Its RTL is release 3.0's with 25 more
instances of the RTL's clock gate on register groups that load under an
enable or are read only under one, and its own IDCODE. ``make lp`` builds
its layout and views into ``build/sdu_lp/views`` (GDS, LEF, Liberty at slow,
typical and fast, scan-inserted netlist and chain description, pin orders,
constraints of each mode, spare-cell map). The design plan, section 12,
derives its power budget.

10.1 Against release 3.0
------------------------

The sign-off command's frozen check holds its ports, pin shapes, pin order
and outline equal to 3.0's final layout. 3.0's and 3.1's RTL run in lock
step under the bench and a random test of APB reads during bursts and
loads, with every output compared after every clock edge (``make
lockstep``).

.. table:: Release 3.1 against release 3.0

   ========================================  ==============================  ======================================
   Item                                      Release 3.0                     Release 3.1
   ========================================  ==============================  ======================================
   level, make target                        ``sdu_compact``,                ``sdu_lp``, ``make lp``
                                             ``make compact``
   views                                     ``build/sdu_compact/views``     ``build/sdu_lp/views``
   die, pins, supply taps                    4,238.88 x 888.30 um            the same, frozen against 3.0's layout
   IDCODE                                    0x1534_B001                     0x2534_B001
   part number, version                      0x534B, 0x1                     0x534B, 0x2
   clock gates                               72                              97
   clk insertion delay, slow and fast        1.933 ns, 0.784 ns (run 21)     2.039 ns, 0.811 ns (run 29)
   worst setup, worst hold (sign-off)        +1.179 ns, +0.083 ns (run 22)   +0.679 ns, +0.061 ns (run 30)
   chain description                         its own                         its own (123 lockup latches)
   ========================================  ==============================  ======================================

The timing views, parasitics, netlist and chain description are the
revision's own, and the chip closes its timing and generates its scan
patterns with them. The tap mode's setup slack is +0.577 ns at the flow's
timer (3.0: +1.170 ns), on the scan-mode spine that the tap mode bounds by
one clk period. Its 75 spare-cell clusters (3.0: 68) are fixed where they
were placed, and the spare-cell map in the views lists them.

10.2 Supply and power
---------------------

The supply pins are those of section 4 at the same x positions. The table
gives the logic's and the macros' power, and the IR drop at the counted
macro power (section 12), from release 3.0's runs 22 and 27 and the
revision's sign-off run 30.

.. table:: Power of release 3.0 and release 3.1

   ========================================  ==================  ==================
   Item                                      Release 3.0         Release 3.1
   ========================================  ==================  ==================
   Logic, all-fail burst                     34.69 mW            28.57 mW
   Macros, burst, booked and counted         36.47, 49.78 mW     36.46, 49.77 mW
   Total, burst, booked and counted          71.16, 84.48 mW     65.03, 78.34 mW
   Total, MBIST A pass, booked and counted   105.97, 124.38 mW   100.77, 119.19 mW
   IR drop, burst, counted power             0.167% (2.00 mV)    0.161% (1.93 mV)
   IR drop, MBIST A pass, counted power      0.153% (1.84 mV)    0.149% (1.78 mV)
   ========================================  ==================  ==================

.. table:: Power by group in the burst, release 3.0 and release 3.1

   =====================================  ========  ========
   Group                                  3.0       3.1
   =====================================  ========  ========
   Flip-flops behind gates                9.26 mW   10.22 mW
   Free-running flip-flops                8.04 mW   3.08 mW
   Chain and load pin registers           2.38 mW   2.38 mW
   Spare flip-flops                       0.66 mW   0.73 mW
   Clock-tree buffers                     9.55 mW   7.69 mW
   Clock gates                            0.42 mW   0.45 mW
   Lockup latches                         0.37 mW   0.31 mW
   Hold cells                             0.37 mW   0.29 mW
   Other cells                            3.65 mW   3.42 mW
   =====================================  ========  ========

.. table:: Supply tap currents of VDD at the counted macro power

   ====  ==========  ==============  ==============  ==============  ==============
   Tap   VDD at x    3.0, burst      3.1, burst      3.0, MBIST      3.1, MBIST
   ====  ==========  ==============  ==============  ==============  ==============
   1     454.1 um    13.29 mA        12.82 mA        22.68 mA        22.41 mA
   2     1,274.9 um  16.75 mA        15.26 mA        24.36 mA        23.33 mA
   3     2,141.3 um  11.62 mA        8.85 mA         10.69 mA        7.94 mA
   4     2,962.1 um  15.70 mA        15.47 mA        23.41 mA        23.16 mA
   5     3,828.5 um  13.05 mA        12.88 mA        22.51 mA        22.49 mA
   All               70.40 mA        65.29 mA        103.65 mA       99.33 mA
   ====  ==========  ==============  ==============  ==============  ==============

The currents come from the IR runs at the counted power (run 27 for 3.0,
run 30 for 3.1) by ``scripts/tap_currents.py``; VSS carries
the same within 0.25 mA a tap. The centre tap's current falls most, since
the central logic holds most of the new gates.

10.3 Test
---------

Every new gate opens in the shift mode, as every other gate does, so scan
shift and capture see every flip-flop. A gate whose enable is stuck open
changes only the power, which no scan test sees; a gate stuck shut stops
its registers, which capture sees. The chains are the revision's own, 16 of
366 or 367 flip-flops with 123 lockup latches, and no chain ends on a flop
of another clock than clk, since the scan outputs are timed against clk.

11 Releases 2.1 and 3.2, the RTL mends
======================================

Releases 2.1 and 3.2 are the 150 MHz grade and the low-power revision laid
out anew with four RTL mends. A chip takes 2.1 in the place of 1.3 or 2.0
and 3.2 in the place of 3.0 or 3.1 with no change of its floorplan, since
the sign-off command's frozen check holds their ports, pin shapes, pin
order and outline equal to 1.3's and 3.0's layouts. ``make sdu150`` and
``make lp`` build them and their views into ``build/sdu_150/views`` and
``build/sdu_lp/views``, and the chip closes its timing and generates its
scan patterns with these views.

11.1 What the chip sees
-----------------------

The table lists what changes at the ports and registers, as the interface
specification gives it.

.. table:: Behaviour of releases 2.1 and 3.2 against the releases before

   ==========================================  ==============================================  ==============================================
   Case                                        Releases 1.0 to 2.0, 3.0 and 3.1                Releases 2.1 and 3.2
   ==========================================  ==============================================  ==============================================
   IDCODE                                      0x1534_A001 (2.0), 0x2534_B001 (3.1)            0x2534_A001 (2.1), 0x3534_B001 (3.2)
   START rising during a run                   can start an A pass beside the running B pass,  held until the B pass has ended; a later one
                                               and the log macros then fail                    replaces it, with its SELECT
   ``rst_n`` or ``preset_n`` alone in MBIST    can start a pass, and ``rst_n`` clears BDONE    starts no pass and leaves the other domain's
   mode                                                                                        done bit and flags
   A fail record that the FIFO takes just      no ``status_fail`` pulse and no count in        ``status_fail`` pulses
   before a log reset                          LOST_RECORDS
   ``preset_n`` during a write over the        the clk side can take another address or data   the write is performed or dropped as written
   bridge
   ==========================================  ==============================================  ==============================================

A test program tells the releases apart by the IDCODE (interface
specification, section 8.3). One that starts MBIST runs back to back, or
resets one domain in MBIST mode, must wait for both done bits before the
next START on a part that reads an earlier version.

11.2 Timing and power
---------------------

The table gives each level's figures before and after the mends, from the
sign-off runs 17 and 30 and this release's run 39. The mends add 28
flip-flops and three synchronizers; the rest of each difference comes from
the new placement and clock tree.

.. table:: Releases 2.1 and 3.2 against 2.0 and 3.1

   ==================================  ===============  ===============  ===============  ===============
   Item                                Release 2.0      Release 2.1      Release 3.1      Release 3.2
   ==================================  ===============  ===============  ===============  ===============
   setup slack, slow corner            +0.258 ns        +0.374 ns        +0.679 ns        +0.783 ns
   hold slack, fast corner             +0.088 ns        +0.067 ns        +0.061 ns        +0.065 ns
   clock skew, slow corner             1.02 ns          1.10 ns          0.55 ns          0.40 ns
   logic power, burst                  44.17 mW         44.25 mW         28.57 mW         29.21 mW
   IR drop, burst                      0.191%           0.187%           0.161%           0.148%
   IR drop, MBIST A pass               0.211%           0.184%           0.149%           0.157%
   cells placed                        37,693           39,285           34,851           35,329
   lockup latches                      113              117              123              127
   ==================================  ===============  ===============  ===============  ===============

The IR drops of releases 3.1 and 3.2 are at the macros' counted power and
those of 2.0 and 2.1 at the power that the sign-off runs booked; section 12
gives both for every release.

12 Counted macro power of every release
=======================================

The sign-off power check books each SRAM macro's access energy from its
control pins' duties as if the pins were independent. A store macro of the
active half makes one access every clock in the burst, with its read and
write enables alternating, and a log macro's memory and write enables are
one net, so the check books less than the macros draw. ``make macro-power``
counts each macro's accesses in each load's window and prices them at the
typical Liberty's energy per access (``runs/27_true_power.rst``). The table
gives each release's power as its sign-off run booked it and at the
counted macro power, with the IR drop at each. A chip's supply budget
should take the counted figures.

.. table:: Booked and counted power of every release

   =======  ===================  ===================  ===================  ===================
   Release  Burst, booked        Burst, counted       MBIST, booked        MBIST, counted
   =======  ===================  ===================  ===================  ===================
   1.0      69.62 mW, 0.167%     82.93 mW, 0.175%     104.95 mW, 0.158%    123.37 mW, 0.167%
   1.1      70.48 mW, 0.167%     83.79 mW, 0.175%     105.01 mW, 0.158%    123.43 mW, 0.167%
   1.2      71.47 mW, 0.169%     84.78 mW, 0.177%     106.00 mW, 0.160%    124.41 mW, 0.169%
   1.3      71.47 mW, 0.169%     84.79 mW, 0.177%     106.00 mW, 0.160%    124.41 mW, 0.169%
   2.0      89.65 mW, 0.191%     106.31 mW, 0.200%    133.37 mW, 0.211%    156.37 mW, 0.225%
   3.0      71.16 mW, 0.158%     84.48 mW, 0.167%     105.97 mW, 0.142%    124.38 mW, 0.153%
   3.1      65.03 mW, not run    78.34 mW, 0.161%     100.77 mW, not run   119.19 mW, 0.149%
   2.1      89.74 mW, 0.187%     106.39 mW, 0.194%    133.36 mW, 0.184%    156.37 mW, 0.195%
   3.2      65.67 mW, not run    78.99 mW, 0.148%     101.39 mW, not run   119.81 mW, 0.157%
   =======  ===================  ===================  ===================  ===================

The percentages are the static IR drop with ideal supplies at the taps. The
figures of releases 1.0 to 3.0 are those of their sign-off records and of
run 27, and those of 2.1 of run 39 and of run 38 on the same layout;
the sign-off runs of releases 3.1 and 3.2 take the counted power
themselves, so their booked drop is not computed and their booked figure
is the power check's without the setting. Every drop is far inside the locked 1.6%.

13 Not checked and open
=======================

These items were not checked or stay open; the README keeps the full list.

- The timing models do not carry the reset bounds of section 3; the chip
  times the resets from the netlist.
- The typical timing model and the mbist and tap modes are not compared
  with flat timing by the model check.
- The capture test compares every scan flop in zero-delay simulation. In
  release 1.1 no flop captures an unknown, since every read port returns its
  bypass value in scan mode. The BIST inputs other than the BIST enable are
  not folded into the bypass, so ATPG does not observe their driving logic
  through the macros. Capture timing rests on the shift mode of sign-off.
- Sign-off's crossing search holds ``scan_en`` at 0, so paths along the
  chains are not searched as crossings (shift and capture timing covers
  them), and the static test controls (scan mode, macro select) are taken on
  their written reason.
- Metal density was not checked by sign-off, and the SRAM macros are the
  kit's black boxes in DRC and LVS.
- The unused spare cells have no function and are not exercised by any
  test beyond their constant state. A spare flip-flop taken into use is
  clocked by its leaf, whose new branch adds up to 0.15 ns of late arrival
  at the slow corner to that leaf's registers (``runs/10_eco2.rst``).
- In release 1.3 the south band between x of about 980 and 1,850 um has no
  unused multiplexer within 200 um, and parts of it no unused sg13g2_buf_4
  or tie-high (section 7.3).
- Release 2.0's views carry the cell name ``sdu``, as release 1.3's do; a
  chip library that held both macros at once would need one renamed.
