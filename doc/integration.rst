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
The current release is 1.2, which adds spare-cell clusters (ECO 2) to the
routed layout of release 1.1, itself release 1.0 with the scan-mode read
bypass (ECO 1). ``make eco2`` builds the views of 1.2 into
``build/sdu_eco2/views``, and ``make eco1`` those of 1.1 into
``build/sdu_eco1/views``. The figures in these notes come from the sign-off
run of release 1.2 (``runs/10_eco2.rst``), which built the views listed
below. CORNER and MODE stand for each corner and mode named beside them.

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
   ``sdu.spares``            -                          spare-cell map (release 1.2): every spare and
                                                        tie cell with its cluster, master, place and
                                                        connections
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
each with its place and the nets on its pins. Every placed logic cell has a
spare of each kind within 200 um. A spare gate's inputs sit on tie-lows of
its own cluster; each cluster keeps one tie-low and one tie-high free. The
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

The SRAMs are clocked ahead of the registers (0.74 ns for clk at slow) to
serve their read paths; this is inside the block. The figures come from the
flow's corner reports of the run (``build/sdu_eco2/6_final_CORNER.figures``)
and count the spare flip-flops as registers. The spare clock branches of
release 1.2 raised the clk skew at slow from 0.248 to 0.292 ns and the pclk
skew from 0.053 to 0.103 ns; the mean insertion moved by 3 ps at most.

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
   ``scan_in``, ``scan_en``,            clk                    16.0 ns in  16.0 ns in
   ``scan_out``                                                shift       shift
   ===================================  =====================  ==========  ===========

The resets are asynchronous. ``rst_n`` must reach the block's reset
synchronizers within 4 ns, ``preset_n`` within 8 ns and ``trst_n`` within
20 ns; a timing model cannot carry these bounds, so the chip times them from
the netlist. ``make model-check`` compares the model's setup and hold at
every other port with the flat timing of the block at slow and fast, in func
and shift, and passes within 30 ps. The model cannot give the clock
reconvergence credit of an output's launching register, at most 0.08 ns on
the APB outputs, so it is slightly pessimistic there.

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
after START. After MBIST, as after ``rst_n``, the unit is disarmed and
software must re-arm it at a pattern boundary. The interface specification
gives the register map (section 8), the run length of each pass (section 7),
the resets and the re-arm procedure (section 6) and the test sequences step
by step (section 10).

6 Test controller
=================

The controller must send strobes no more often than every second clk cycle,
and must stop within 4 strobes after ``status_log_full`` rises or
``status_store_ready`` falls at the pin. The log-full threshold and the store
margin are derived from this reaction time (interface specification, section
3.6). A controller that reacts more slowly can lose records or cause
underruns, which the counters then show. The DMA and the test controller do
not see a reset of the block.

7 Not checked and open
======================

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
- The spare cells of release 1.2 have no function and are not exercised by
  any test beyond their constant state. A spare flip-flop taken into use is
  clocked by its leaf, whose new branch adds up to 0.15 ns of late arrival
  at the slow corner to that leaf's registers (``runs/10_eco2.rst``).
