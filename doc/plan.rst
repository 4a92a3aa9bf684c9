.. ============================================================================
.. plan.rst  Sperrylite-SDU design plan, floorplan and clocking
.. ============================================================================

================================
Sperrylite-SDU design plan
================================

1 Design
========

Sperrylite-SDU is the scan diagnostic unit of an automotive safety
microcontroller. At key-on the chip's logic self-test shifts stored patterns
through the CPU and peripheral partitions, and this unit compares the 128
unloaded chain responses with expected values and masks held in SRAM, one
shift every two core clocks, and logs every failing shift. It is one flat
hardened level, ``sdu``, in IHP SG13G2 with 13 SRAM macros and about 30,000
standard cells, placed as a 4:1 strip between the CPU cluster and the flash
array. The requirements are the Statement of Work. The ports, registers and
behaviour are specified in the interface specification.

The data path is cut into four slices of 32 chains. A slice owns its chain
inputs, its two store macros, the compare logic, 32 fail counters, its
locator channels, a 32-bit lane of the capture FIFO and its log macro. Only
narrow control and per-slice reductions cross the strip, so no wide bus runs
its full length.

2 Units
=======

The RTL has one module per file. The table lists the units with the cell
counts planned at 32 locator channels. Measured counts are in the README and
in the run records.

.. table:: Units

   ====================  ======  =============================================================  ===========
   Module                Clock   Function                                                       Cells, plan
   ====================  ======  =============================================================  ===========
   sdu                   all     top level, clock and reset distribution                        100
   sdu_slice (4)         clk     chain input and transport registers, read registers,           4 x 2,400
                                 compare, slice popcount and first fail, fail counters,
                                 FIFO lane, log write lane, MBIST collars
   sdu_locator (4)       clk     8 locator channels in each slice                               4 x 1,300
   sdu_store_ctrl        clk     load port, half select, read prefetch, write addressing        900
   sdu_capture           clk     record header, FIFO control, arbiter, log write pointer        1,500
   sdu_reduce            clk     total popcount, first failing chain, totals                    1,200
   sdu_regs              clk     control and status registers, read multiplexer                 3,000
   sdu_apb               pclk    APB slave, bridge, log read pointer and readout                900
   sdu_mbist (2)         clk,    March C- controllers, A ports on clk, log B ports on pclk      2 x 400
                         pclk
   sdu_tap               tck     IEEE 1149.1 TAP                                                600
   wrappers                      SRAMs, clock gates, synchronizers, reset synchronizers
   ====================  ======  =============================================================  ===========

The sizing parameter is LOCATOR_CHANNELS, a multiple of 4 from 16 to 64. A
channel never watches a chain outside its own slice (interface
specification, section 4).

3 Memories
==========

All macros are the kit's own and sit behind wrappers that tie the delay pins
to 1 and connect the BIST pins.

.. table:: Macros

   ========================  =====  ==================================  ================  ====================
   Role                      Count  Kit cell                            Size (um)         Ports
   ========================  =====  ==================================  ================  ====================
   expected and mask store   8      RM_IHPSG13_1P_512x64_c2_bm_bist     784.48 x 191.34   A on clk
   fail log                  5      RM_IHPSG13_2P_512x32_c2_bm_bist     685.49 x 219.77   A on clk, B on pclk
   ========================  =====  ==================================  ================  ====================

The macros cover 1.954 mm2. A store word holds the expected bits of 32
chains in bits 31:0 and their mask bits in bits 63:32. The expected beat is
held for one cycle and written with its mask beat, so each half is written in
alternate cycles only and a read always finds a free cycle on its port.

The clock-to-output of the macros is 6.4 to 6.6 ns at the slow corner. With
0.25 ns of uncertainty this leaves about 1.5 ns of an 8.333 ns cycle for the
wire and the setup of the next register, so every read port is registered in
the channel beside its own pins and the half-select multiplexer follows that
register. Read data is prefetched after each strobe, so it is never on a
strobe's path.

4 Clocks and resets
===================

The block has three clocks from their own ports and no generated clock.

.. table:: Clocks

   ======  ==========  ==================  ======================  =====================
   Clock   Period      Setup uncertainty   Hold uncertainty        Tree root
   ======  ==========  ==================  ======================  =====================
   clk     8.333 ns    0.25 ns             0.05 ns                 north edge, centre
   pclk    20 ns       0.60 ns             0.05 ns                 south edge, centre
   tck     50 ns       1.50 ns             0.05 ns                 west edge
   ======  ==========  ==================  ======================  =====================

In scan shift, clk and pclk both run at 40 ns (setup uncertainty 1.2 ns) from
the same tester edge and are timed as one synchronous pair.

The clk tree runs as a trunk along the strip with a tap for each column, so
every column sees about the same insertion delay. Placement-ordered chains
cross distant branches of this tree, which is the main hold risk in shift
mode, and lockup latches are placed at those crossings (section 8).

Each domain has an active-low asynchronous reset that is released through a
two-stage synchronizer. The port output registers are reset synchronously
from the synchronized reset, so a port changes only at an edge of its clock.
Minimum reset lengths and the effect of each reset alone are given in the
interface specification, section 6.

Every crossing goes through a two-stage synchronizer or is held data
qualified by a synchronized toggle. The log pointers cross as Gray codes. The
APB bridge holds its request in pclk registers and its response in clk
registers while a toggle crosses.

5 Modes
=======

Sign-off closes four modes.

.. table:: Modes

   ======  ============================  =======================================================
   Mode    Clocks (ns)                   Case analysis
   ======  ============================  =======================================================
   func    clk 8.333, pclk 20, tck 50    scan mode 0, scan enable 0, MBIST mode 0
   shift   clk 40, pclk 40, tck 50       scan mode 1, scan enable free for shift and capture
   mbist   clk 8.333, pclk 20, tck 50    MBIST mode 1 on the synchronizer outputs, scan mode 0
   tap     clk 8.333, pclk 20, tck 50    scan enable 0 only
   ======  ============================  =======================================================

Scan mode is a static test control from a TAP register, set before the tester
stops the functional clocks. MBIST mode passes through synchronizers into clk
and pclk, and each domain enters and leaves it through a quiesce step.

6 Pipeline and timing budget
============================

The table gives the stage of each shift, counting the edge that samples
``chain_shift`` as cycle 1.

.. table:: Shift pipeline

   =====  ===========================================================  ================
   Cycle  Stage                                                        Place
   =====  ===========================================================  ================
   1      pin registers                                                north band
   2      transport registers                                          slice channel
   3      compare with the prefetched read registers                   slice channel
   4      slice popcount, slice first fail, fail counters              slice channel
   5      transport of the slice reductions to the centre              centre
   6      total popcount, first failing chain, record header           centre
   7      push into the four FIFO lanes and the header lane            slices, centre
   =====  ===========================================================  ================

The port budgets leave the following time inside the block at the slow
corner, after the setup uncertainty.

.. table:: Port budgets

   ===============  ===========  ========  ==========================================
   Interface        External     Internal  Consequence
   ===============  ===========  ========  ==========================================
   chain inputs     4.5 ns in    3.58 ns   pin register within the north band
   load inputs      3.7 ns in    4.38 ns   pin register within the south band
   load and status  3.3 ns out   4.78 ns   output register beside its pin
   APB              8.0 ns       11.4 ns   pin registers at the south centre
   TAP              20 ns        28.5 ns   pin logic at the west end
   ===============  ===========  ========  ==========================================

7 Floorplan
===========

The outline is a 4:1 strip at 54% starting utilization, counting standard
cells and macros over the core at the floorplan. With about 0.6 mm2 of
standard cells and 1.954 mm2 of macros the core is about 4.73 mm2, which is
about 4,350 um by 1,090 um. The outline was computed from the synthesis area
at RTL freeze and is now fixed: a core of 4,218.72 um by 1,054.62 um in a die
of 4,238.88 um by 1,069.74 um, which gave 53.9% at the floorplan.

Each slice is a column one store macro wide (784.5 um). From north to south a
column holds the band of chain input registers, the half-0 store macro (R0,
pins facing south), the slice channel with the compare and counter logic, the
half-1 store macro (MX, pins facing north into the same channel), the log
macro (R0, pins facing south) and a south band with the load registers and the
log write lane. The macros take 602 um of the height, and the free height is
shared 36% to the south band, which carries the write buses of all five log
macros along the strip, 45% to the channel and 19% to the north band.

From west to east the columns are slice 0, slice 1, the centre column, slice
2 and slice 3. The centre column holds the header log macro (685.5 um) and the
central logic: store control, capture, reduce, registers and APB. The four
slices and the centre take 3,824 um, which leaves about 100 um for each of the
vertical gaps that carry the chain, load and log lanes between the bands, and
the TAP and the scan port logic at the west end.

.. table:: Pin sides

   ==================================================  ==============================
   Ports                                               Edge
   ==================================================  ==============================
   chain_resp[32s+31:32s]                              north, over slice s
   chain_shift, clk, rst_n                             north, centre
   load_data[32s+31:32s]                               south, under slice s
   load_valid, load_ready, status_*, apb_*, pclk,      south, centre
   preset_n
   tck, trst_n, tms, tdi, tdo, scan_*                  west
   ==================================================  ==============================

8 Test
======

Every flip-flop except the TAP's is scanned, in 16 chains ordered by
placement, with the longest no more than 4 flip-flops over the shortest. The
scan ports sit on the west edge, so each chain runs east and returns west. A
lockup latch (``sg13g2_dllrq_1``, reset tied inactive) goes wherever a chain
passes between clk and pclk flip-flops in either direction, and between two
distant branches of one clock tree. No chain ends on the first stage of a
synchronizer. Clock gates are ``sg13g2_slgcp_1`` with their test enable on
``scan_en``. In scan mode the macros are held disabled and the internal resets
inactive. A capture cycle may pulse clk and pclk together from one tester
edge, since the shift mode times the paths between them as one synchronous
pair at 25 MHz.

MBIST runs March C- on every macro at its port's functional clock: all 13 A
ports in parallel on clk, then the five log B ports on pclk. At 10 operations
a word over 512 words, the A pass takes 5,120 clk cycles and the B pass 5,120
pclk cycles (12,288 clk cycles), so a run with its handshakes fits well under
the 40,000-cycle limit. In releases 2.1 and 3.2 the clk controller starts a
run only when the pclk controller has taken the A pass's done level and is
idle, so the two ports of a log macro are never under test at once, and the
start levels leave reset at 1, so a reset of one domain alone starts no
pass.

9 Power
=======

The grid has Metal1 rails tied by via stacks to vertical TopMetal1 straps of
2.4 um, a strap of each rail every 45.6 um, and horizontal Metal5 straps
that carry the current along the strip. The Metal5 straps lie across the
macro rows only, where they also reach the macros' Metal4 supply pins, so
that the channels keep their Metal5 tracks. The block's supply pins are on
TopMetal1 at five places along the length for each rail, under the chip's
TopMetal2 straps. No shape is drawn on TopMetal2.

The static IR-drop limit is 2% per rail at 1.25 times the higher of two
loads, which is 1.6% at the load's own power. The two loads are a shift burst
with every chain failing at full load rate, and the parallel A pass of MBIST.
Each power window covers only its load, bounded by times that the testbench
prints.

10 Speed grade at 150 MHz
=========================

A second macro of the same function runs clk at 150 MHz (6.667 ns) for a
faster member of the chip family. It is the level ``sdu_150``, released as
2.0, and keeps everything else of release 1.3: the RTL of release 1.0 with
the read bypass of release 1.1, pclk, tck, the modes, the port names and
budgets in ns, the 13 macros, the die, the pins and their order, and the
five supply taps per rail, so that the chip can take either macro in the
same place. Its IDCODE has a part number of its own, 0x534A.

The same flow scripts and constraints build it from RTL to GDS. The grade's
settings lie in files of their own: its mode files in a constraint folder of
their own set the figures that follow from the clk period, and a settings
file of the flow asks for three things that release 1.x does not have.

- Each SRAM's clock leads every one of its read registers by at least
  1.0 ns at the slow corner. The macro access time with its derate leaves
  the read paths no room at 6.667 ns otherwise. The clock tree stage builds
  the lead with clock buffers behind the read clock gates and measures it
  register by register.
- The spare-cell clusters of release 1.2 are placed with the logic, after
  the chains are stitched and before the clock tree, so that the spare
  flip-flops are ordinary sinks of the tree.
- Long wires get repeaters every 500 um in the placement and clock tree
  repairs, for the MBIST state that crosses the strip.

The interface specification, section 11, derives the grade's budgets and
bounds for both macros.

11 Compact outline
==================

A third macro of release 1.3's function fits the lower strip of the
cost-down chip, between the CPU cluster and the flash array. It is the level
``sdu_compact``, released as 3.0. It keeps release 1.3's RTL, bench,
clocks, modes, constraints, 13 macros, scan and MBIST, and its length, so
that the chain, load, status and APB pins keep their x positions. Only the
height goes. Its IDCODE has the part number 0x534B. The outline of section 7
(a 4:1 strip at 54%) stays that of releases 1.0 to 2.0; this outline is the
compact macro's own target.

.. table:: Outline of the compact macro against release 1.3

   ====================================  ======================  ======================
   Item                                  Release 1.3             sdu_compact
   ====================================  ======================  ======================
   Core                                  4,218.72 x 1,054.62 um  4,218.72 x 873.18 um
   Rows                                  279                     231
   Aspect                                4.00:1                  4.83:1
   Die                                   4,238.88 x 1,069.74 um  4,238.88 x 888.30 um
   Die area                              4,534,499 um2           3,765,397 um2 (-17.0%)
   Starting utilization                  53.94%                  65.15% (1.3's cells),
                                                                 65.83% (own synthesis)
   Free height beside the macro stack    442.2 um                260.7 um
   ====================================  ======================  ======================

The compact macro's own synthesis holds ECO 1's read bypass, which release
1.3 received as a layout ECO, so its starting utilization is 0.7 points
above the figure for 1.3's synthesized cells. The floorplan check holds it
to 65.15% within one point.

11.1 Keep-outs
--------------

Release 1.3 keeps 40 um round every macro edge. In the compact strip that
would take 160 um of the 260.7 um free height and leave rows for only about
80% of 1.3's placed cells. Each edge is therefore sized for what it carries.
The SRAM pins all lie on one long edge (348 Metal2 pins on a store macro,
376 on a log macro, at about 2.2 um pitch), which faces the channel on a
store macro and the south band on a log macro.

.. table:: Keep-outs by macro edge

   =====================================  ======  ==================================================
   Edge                                   Keep    Reason
   =====================================  ======  ==================================================
   Store macro, pin edge (channel side)   20 um   Pin escapes on Metal2 and their turns onto Metal3;
                                                  1.3's 40 um zones carried 9 to 11% of their
                                                  Metal3 tracks and 6 to 7% of Metal5
   Log macro, pin edge (south side)       20 um   As above; 1.3's zone carried 24% of Metal3 and
                                                  22% of Metal5, as much as the band itself
   Edges without pins (north of half 0,   5 um    No pins; the macro grid's halo is 2 um, and the
   stack between half 1 and the log,              stack gap of 10.8 um holds no row either way
   north of the header log)
   Side edges (column gaps)               10 um   No pins; a 69 um gap less 20 um is under the
                                                  50 um row minimum, so the gaps beside the store
                                                  macros keep no rows and carry the vertical lanes
   =====================================  ======  ==================================================

The rows are cut at these keep-outs edge by edge by the floorplan script,
since an instance halo cannot hold a bottom edge larger than its top edge.

11.2 Bands
----------

The free height is shared by the north band, the channel and the south
band. Release 1.3's placed cells (671,356 um2 with spares, from its final
layout) lie as follows.

.. table:: Release 1.3's placed cells by band

   ==========================================  ==============  ==========
   Band                                        Cells           Spares
   ==========================================  ==============  ==========
   North band, outside the centre column       16,508 um2      3,248 um2
   Channel, outside the centre column          173,285 um2     3,912 um2
   Beside the log macros and in the gaps       19,657 um2      559 um2
   South band, whole length                    171,610 um2     5,030 um2
   Centre column above the header log          285,152 um2     5,694 um2
   TAP band                                    902 um2         279 um2
   ==========================================  ==============  ==========

The north band holds the chain input registers and its spare clusters. It
is sized at 25% density over the 3,356 um outside the centre column, which
gives 6 rows (22.7 um) and, with its 5 um keep-out, 27.7 um. Spare clusters
of some 20 by 20 um fit in it, so that they stay near the middle of each
slice and do not move into the column gaps, some 390 um away. The south
band (the full length) and the channel (outside the centre column) share
the remaining 173 um of rows at one density, 53.4%, which gives a south band
of 95.6 um and a channel of 137.5 um. The floorplan script derives every
one of these heights from the core height and the macro sizes.

.. table:: Placement budget at the floorplan

   ======================  ===============  ===============  ========
   Band                    Rows left        1.3's cells      Density
   ======================  ===============  ===============  ========
   South band              318,654 um2      171,610 um2      53.9%
   Channel                 317,102 um2      173,500 um2      54.7%
   North band              76,104 um2       16,507 um2       21.7%
   Centre column           502,987 um2      289,394 um2      57.5%
   Other rows              118,909 um2      20,345 um2       17.1%
   Total                   1,333,756 um2    671,356 um2      50.3%
   ======================  ===============  ===============  ========

Release 1.3 placed its cells at 41.8% of its 1.607 mm2 of rows, and the
compact macro places the same cells at about 50%. The placer spreads to a
target density of 0.65, against 0.60 in release 1.x, since the centre column
and the bands are filled to 54 to 58% before the tree and the repairs add
their buffers. Lower targets spread the central logic further and lengthen
its wires (section 11.4).

11.3 Track budget
-----------------

The horizontal layers are Metal1, Metal3 and Metal5 on a 0.42 um pitch. The
flow's global routing keeps 20%, 50% and 85% of them, or 3.69 tracks per um
of band height. The Metal5 straps are taken out of the bands. The demand is
the most nets that release 1.3's final routes carry across one vertical
line in each band, its pin keep-outs included, with a line every 25 um
(``scripts/band_usage.py``).

.. table:: Horizontal tracks per band

   ============  ==========  ==========  ======================  =====
   Band          Height      Capacity    1.3's worst line        Use
   ============  ==========  ==========  ======================  =====
   South band    95.6 um     353         313 nets (x 2,045 um)   89%
   Channel       137.5 um    507         318 nets (x 1,595 um)   63%
   North band    27.7 um     102         75 nets (x 2,520 um)    73%
   ============  ==========  ==========  ======================  =====

The south band is the tightest. Its worst lines lie under the header log,
where the APB and the write lanes of all five log macros fan out from the
centre. A taller south band can only come from the channel, and the channel
holds the read registers and the scan-mode spine, whose timing in the tap
mode is the first to suffer when the channel's cells spread (section 11.4).
The split is therefore held at equal density, and global route judges the
south band. The buses over the log macros can use only Metal5 between the
macro straps, so the gcells over the log macros (103% over slice 2's in
release 1.0's first global route) are watched there too.

11.4 What binds
---------------

Release 1.3's reports point to four places. The channel mouths at the
centre column carry the compare and read data between the slices and the
central logic, and the centre column itself is the densest region at 57.5%.
The south band under the header log is at 89% of its horizontal tracks.
Hold in shift mode rests on placement-ordered chains, which in a denser
layout have shorter wires between their flip-flops and so less delay; the
repair after the tree covers the shift mode, as in release 1.3.

The scan-mode spine binds as well. Release 1.3's constraints bound it in
the tap mode only, by one clk period (8.333 ns) from the TAP's scan mode
register to the clk domain's reset and bypass pins across the whole strip;
1.3 met it with 1.6 ns to spare. A placer that sees only the functional mode
buffers the spine for fanout alone, and in the denser compact layout it came
out of placement up to 1.6 ns short, more than the repair after the tree
could recover. The compact macro's placement therefore times all four
modes. A port buffer that the placer moves over 100 um from its pin is put
back at the pin, so that no port net crosses a macro.

11.5 Spare cells, grid and pins
-------------------------------

The spare-cell clusters of release 1.2's make-up are placed with the logic
before the tree, as in the grade. The cluster grid follows the rows: the
row pieces outside the keep-outs are grouped into rectangles, and each gets
the fewest grid points whose half pitches add up to 180 um, which gives 68
clusters in the compact rows (69 in release 1.3's). The north band's 6 rows
hold its clusters over the middle of each slice.

The power grid is that of section 9. The TopMetal1 straps keep their pitch
and x positions over the lower core, so the five taps per rail keep theirs;
the Metal5 straps lie across the three macro rows and are taken out of the
bands. The north and south pin rows keep their x positions, and the west
pins keep their order between a quarter and three quarters of the lower
edge.

12 Low-power revision
=====================

The cost-down chip has the family's tightest supply budget, so a revision
of the compact macro draws less power with the same function, timing,
outline and pins. It is the level ``sdu_lp``, released as 3.1, with the
IDCODE 0x2534_B001. Its sign-off limits are those of the compact macro with
a goal of at most 30.0 mW on the logic's power (``power_mw -
macro_power_mw``) in the all-fail burst. The sign-off power check of release
3.0 gives the logic 34.69 mW of 71.16 mW, so the revision must shed 4.69 mW
(13.5%). Power is judged on the bench's burst workload and window, unchanged,
so that 3.0 and 3.1 are compared on the same activity (324 clocks, one strobe
every two clocks and one load beat every clock).

Release 3.0's report splits the logic as the table below shows
(``make power-groups``).

.. table:: Release 3.0's logic power in the burst

   ===============================  =========  ========  ======================================
   Group                            Instances  Power     Note
   ===============================  =========  ========  ======================================
   Flip-flops behind gates          4,055      9.26 mW   their data toggles in the burst
   Free-running flip-flops          1,660      8.04 mW   where new gates can act
   Chain and load pin registers     256        2.38 mW   sample every clock, stay free-running
   Spare flip-flops                 136        0.66 mW   on ungated leaves, stay so
   Clock-tree buffers               1,221      9.55 mW   969 leaves, 6.23 mW
   Clock gates                      72         0.42 mW   5.8 uW each
   Lockup latches                   125        0.37 mW
   Hold cells                       905        0.37 mW
   Other cells                      27,350     3.65 mW
   ===============================  =========  ========  ======================================

12.1 Register groups
--------------------

A flip-flop clocked on every edge with quiet data draws 5.2 uW at 120 MHz.
Behind a gate that opens on a share d of the clocks it draws about 5.2d uW,
and each new gate costs 5.8 uW. The free-running groups that load under an
enable of their own, or whose value is read only under one, are listed
below with their power in 3.0's burst report, the enable of their gate and
its duty in the burst window as the bench sets it: the strobe comes every
second clock, load beats every clock, and the window holds no APB access,
no pattern end and no MBIST.

.. table:: Budget of the gated register groups

   ===========================================  =====  ========  ===============================  ====  ========
   Group (module)                               Flops  3.0       Gate enable                      Duty  Saving
   ===========================================  =====  ========  ===============================  ====  ========
   Readout (4 slices)                           168    0.867 mW  bridge busy                      0     0.867 mW
   MBIST collar copies (4 slices)               96     0.522 mW  bist_en | bist_en_q              0     0.522 mW
   MBIST collar copies (header log)             18     0.093 mW  bist_en | bist_en_q              0     0.093 mW
   Slice reductions (4 slices)                  48     0.256 mW  the counters' gate (no new one)  0.5   0.128 mW
   Summary header and words (reduce)            128    0.666 mW  summary_request                  0     0.666 mW
   Header, totals of stage 6 (reduce)           42     0.217 mW  taken_d5                         0.5   0.109 mW
   Strobe copy of stage 4 (reduce)              25     0.130 mW  taken_d3                         0.5   0.065 mW
   Slice reductions of stage 5 (reduce)         48     0.252 mW  taken_d4                         0.5   0.126 mW
   Pattern accumulators (reduce)                54     0.278 mW  arm | taken_d6                   0.5   0.139 mW
   Readout, response (regs)                     98     0.505 mW  busy; busy at step 3             0     0.505 mW
   Operands, settings, locator index (regs)     79     0.412 mW  start_op; write_step; index      0     0.412 mW
   Read position, stage 2 strobe (store)        50     0.261 mW  arm | take; take                 0.5   0.130 mW
   Load position (store)                        41     0.219 mW  arm | transfer                   1     0
   Written front (store)                        10     0.051 mW  arm | advance_front              0.5   0.026 mW
   March state (MBIST, clk and pclk)            72     0.279 mW  mode state ON                    0     0.279 mW
   **Total**                                    977    5.008 mW                                         4.067 mW
   ===========================================  =====  ========  ===============================  ====  ========

The 25 new gates cost some 0.15 mW, so the registers give about 3.9 mW. The
load position is gated although its gate stays open in the burst, because
it closes in MBIST and between patterns. The remaining free-running
flip-flops are the pin registers, the spare flip-flops, the macros' address
and control registers (whose waveforms stay), the stage flags that are the
gates' own enables, the synchronizers and a few flags that change in most
clocks.

12.2 Clock tree
---------------

Release 3.0's tree has 969 leaf buffers, which drive 6,360 sinks (6.6 a
leaf, at most 8 by the kit's fanout limit) and draw 6.23 mW, and 1,221
buffers in all at 9.55 mW. Of the leaves, 321 sit on the free-running clk
at 3.9 mW; the gated registers above take some 100 of them behind gates
that stay shut in the burst, worth about 1.0 mW. Each gate's tree starts
with the main tree's root buffer, a sg13g2_buf_16 that drives one or two
leaves (72 of them at 0.64 mW in 3.0). Sized to sg13g2_buf_4, the 97 gate
roots of the revision save about 0.4 mW. The builder may also take
sg13g2_buf_2 for light leaves. The main tree keeps its sg13g2_buf_16 root,
since the trunk runs 4.2 mm along the strip. The clocks check of the
sign-off bounds every clock pin's slew at the typical corner to 150 ps, and
the flow's repair after the tree holds setup and hold in every mode.

New gated branches move free-to-gated paths (chain pin to response,
release 3.0's worst hold at +0.088 ns) and gated-to-free ones, so the hold
repair will add cells on them. The budget allows 0.1 mW for them; 3.0's 905
hold cells draw 0.37 mW.

12.3 Budget
-----------

.. table:: Logic power budget of the revision in the burst

   ==========================================  ===========
   Item                                        Power
   ==========================================  ===========
   Release 3.0's logic                         34.69 mW
   Register groups behind gates                -4.07 mW
   25 new gates                                +0.15 mW
   Leaves behind shut gates                    -1.0 mW
   Gate roots sized down                       -0.4 mW
   Hold cells for the new branches             +0.1 mW
   **Revision's logic**                        **29.5 mW**
   ==========================================  ===========

The budget leaves 0.5 mW against the goal. After the tree, the cells on
paths with slack are sized down, and no repair buffering beyond what the
flow's limits ask is added.

12.4 Macro power
----------------

The sign-off power check books each macro's access energy from its control
pins' duties as if they were independent. A store macro of the active half
has its memory enable high on every clock, with read and write enables
alternating, so it makes one access a clock, which the typical Liberty
prices at 68.9 pJ for a read and 80.0 pJ for a write. Taken as independent,
the enables give a quarter of the clocks a read and a write together and a
quarter neither, and the check books 7.38 mW where the macro draws 9.11
mW. A log macro's memory and write
enables are one net at a duty of 0.49, and the check books 1.26 mW where the
macro draws 2.54 mW. ``make macro-power`` counts each macro's accesses in
each load's window with a monitor bound into the kit's models and prices
them at the Liberty's energy per access. It gives the macros' true power,
49.78 mW in 3.0's burst (36.47 mW booked) and 104.43 mW in its MBIST pass
(86.01 mW booked), and writes the difference, spread over each macro's
instances, as the sign-off setting ``power.macro_mw``. The revision's load
variants carry it, so that its IR drop is judged at the true power. The
macros' control pins keep their waveforms in the revision, so the logic's
figure does not move with them.

12.5 Spare cells and scan
-------------------------

The spare-cell clusters keep release 1.2's make-up and are placed with the
logic before the tree, as in release 3.0. The revision's repair after the
tree moves more cells than 3.0's did, so its spare cells stay fixed where
their own legalization put them, and its grid is laid for 170 um rather
than 180 um, which gives 75 clusters (68 in 3.0) and keeps every logic
cell within 200 um of each kind after the cells have moved. The chains are
stitched by placement as in 3.0. The scan outputs are timed against clk,
so no chain may end on a flop of pclk or tck; every new gate opens in the
shift mode, so scan shift and capture reach every flip-flop.
