.. ============================================================================
.. 07_closure.rst  Scan enable, SRAM views and routing overflow
.. ============================================================================

======================================================
Run 07: scan enable, SRAM views and routing overflow
======================================================

Run 06 signed the block off, but left four weaknesses in the layout that
the sign-off command does not see: scan enable was timed only at the core
clock, the single-port SRAM was timed from a patched Liberty copy, global
routing ended with two gcell edges over capacity, and the outline followed
the netlist. This run fixed each at its cause. All figures below come from
``make layout`` at commit de4c8ca unless a line names another source. Run 06
figures are re-timed on its database (commit dc97c4b) with the new
constraints and views, so that both columns are read the same way.

1 Scan enable
=============

Every sign-off mode held ``scan_en`` by case analysis, and only the flow's
own constraints timed it, at 120 MHz. Repair built 1,624 buffers in 24
levels and closed those paths with +0.021 ns after the clock tree (run 05).
The shift mode now leaves ``scan_en`` free (scan mode stays set by case
analysis), so scan enable is timed at 25 MHz against its 16 ns budget at both
corners, and the flow repairs from the four sign-off modes. The flow's own
constraint file is gone.

``flow/sdu/scan_enable.tcl`` builds the distribution after the stitch. It
finds every load behind the port by query, removes what placement had
inserted, and lays a spine of five ``sg13g2_buf_16`` along the channel
between the store rows, one in each column. Each spine buffer drives the
tree of its own column, built bottom up in groups of at most 8 nearby loads.
A delay cell ahead of the root holds the loads nearest the port at the fast
corner, since the tester may change ``scan_en`` at the clock edge. The first
trial left the structure free, and setup repair after the clock tree traded
its buffers for area (rebuffered inverter chains of 18 levels); the
structure is now dont-touch.

The window is the delay from the port to the 5,936 scan-enable pins (scan
flops and clock-gate test enables), as each corner report gives it.

.. table:: Scan enable before and after

   ==============================  =====================  =====================
   Figure                          Run 06 (dc97c4b)       Run 07 (de4c8ca)
   ==============================  =====================  =====================
   Buffers, delay cells            1,624                  861
   Depth in cells                  24                     10
   Largest fanout                  8                      8
   Delay window at slow (early)    0.665 to 3.224 ns      1.492 to 2.869 ns
   Delay window at fast (early)    0.260 to 1.289 ns      0.620 to 1.194 ns
   Delay window at slow (late)     0.735 to 3.563 ns      1.649 to 3.171 ns
   ==============================  =====================  =====================

The fanout limit alone needs 742 leaf buffers, 93, 12 and 2 above them,
about 850 in all; the spine, root and delay cell bring it to 861. The depth
is the root, the delay cell, up to five spine buffers and three tree levels
at the east end. The tree is met by over 20 ns at slow.

2 Capture between clk and pclk
==============================

With ``scan_en`` free in shift mode, the functional paths between clk and
pclk are timed there as one synchronous pair at 25 MHz. Both trees are built
as before, with 9 delay buffers at the pclk root that bring its mean arrival
to clk's at the slow corner (1.921 against 1.968 ns). Hold in shift mode is
+0.098 ns at fast over every path, including these. The capture test
(``make scan-capture``, seed 1) passed on this netlist: 5,320 flops
compared, 0 mismatches, 544 listed as unknown from macro read data, with 14
flops on paths from clk to pclk and 18 from pclk to clk capturing a value
that differs from the one shifted in.

3 SRAM views
============

The flow read the flow platform's Liberty of the single-port SRAM, whose
read-data ``max_capacitance`` is 6.4e-14 in a library counted in pF, and
patched a copy for the final timing. Placement honoured the wrong value and
buffered every read-data pin, in the slowest path class of the block. Every
stage now reads the kit's own views of both SRAMs (identical but for that
value and the GDS), and sign-off names them too.

.. table:: Single-port SRAM read path before and after

   ==============================  ============  ============
   Figure                          Run 06        Run 07
   ==============================  ============  ============
   Buffers on read-data pins       512           0
   Read path slack, placed         +0.725 ns     +0.972 ns
   Read path slack, final, slow    +1.254 ns     +1.518 ns
   ==============================  ============  ============

4 Global route overflow
=======================

Every edge over capacity lay under a TopMetal1 strap. The rails tie to the
straps through via stacks as wide as the strap, and under a 4 um strap each
stack blocked nine Metal2 and Metal4 tracks, which left those gcells 5 to 8
vertical tracks where logic is dense:

::

   violation type: Vertical congestion
           comment: capacity:5 usage:7 congestion:2
           bbox = (1771.2000, 705.6000) - (1778.4000, 712.8000) on Layer -
   edge 1774.8 709.2: nearest TM1 strap 0.0 um (VDD), density 0.69

The straps are now 2.4 um wide, the narrowest that keeps two TopVia1 cuts at
each wide Metal5 crossing (2.0 um broke the minimum-cut rule at 338 places).
A remaining horizontal edge sat in the south band, under a lateral Metal5
strap. The lateral straps, which carry current along the strip from the five
taps, now lie at a 60.48 um pitch across the macro rows only, and the
channels keep every Metal5 track. A cap of 50% on the cell density under the
centre log macro was tried and made it worse (three edges, func slack down
to +0.285 ns), since the cells moved to the band's edges and the congestion
is from buses, not cells; it was dropped.

While judging these, the overflow figure was found to be read from a stale
report: the router writes its congestion report only when an edge is short
of tracks, and the stage counted the old file. The stage now removes the old
report, captures the router's log, and takes the tracks over capacity from
its final report and the short edges from its last round; with every layer
cut to 10% it reads 229,833 tracks on 445 edges.

With the corrected figure, one edge east of the centre log macro stayed one
track short after the rst_n fix of section 5 moved cells. It had one cell and
no power shape, so the horizontal buses of the five log macros and the APB
filled it. The south band now takes 36% of the free height (from 33%; the
middle channel gives 3%).

.. table:: Global route

   ==============================  =====================  =====================
   Figure                          Run 05                 Run 07
   ==============================  =====================  =====================
   Edges short, first route        8 (report file)        0
   Tracks over capacity, repaired  not read               0
   Edges short, after repair       2 (report file)        0
   Routing violations              0                      0
   ==============================  =====================  =====================

5 Port buffers
==============

A sign-off run of this layout failed one item: repair after the clock tree
had rebuffered ``rst_n`` and put an OR gate straight on the port. The nets
between each port and its own buffer are now dont-touch after placement.
The next trial failed the same item on ``scan_in[5]``: placement drops the
buffer of an input that reads nothing before the stitch, and that chain's
first flop took the port directly. The stitch now gives such a chain input a
buffer of its own beside its pin (commit after de4c8ca).

6 Final timing
==============

The five worst setup paths of func at slow are the log macros' read data
into their registers, and the five worst hold paths of shift at fast are APB
address inputs and chain links (``build/sdu/6_final_*_paths.rpt``):

::

   func setup at slow
       1.488  g_slice[3].u_slice.u_log.u_macro/A_DOUT[19]  g_slice[3].u_slice.log_a_word[19]/D   clk clk
       1.489  g_slice[3].u_slice.u_log.u_macro/A_DOUT[21]  g_slice[3].u_slice.log_a_word[21]/D   clk clk
       1.491  g_slice[3].u_slice.u_log.u_macro/A_DOUT[9]   g_slice[3].u_slice.log_a_word[9]/D    clk clk
       1.491  g_slice[3].u_slice.u_log.u_macro/A_DOUT[29]  g_slice[3].u_slice.log_a_word[29]/D   clk clk
       1.491  g_slice[3].u_slice.u_log.u_macro/A_DOUT[31]  g_slice[3].u_slice.log_a_word[31]/D   clk clk
   shift hold at fast
       0.098  apb_paddr[11]                                u_apb.paddr_q[11]/D                   pclk pclk
       0.099  apb_paddr[2]                                 u_apb.paddr_q[2]/D                    pclk pclk
       0.100  apb_paddr[3]                                 u_apb.paddr_q[3]/D                    pclk pclk
       0.103  g_slice[3].u_slice.chain_pin[19]/Q           g_slice[3].u_slice.response[19]/D     clk clk
       0.103  g_slice[0].u_slice.store_addr_q[12]/Q        g_slice[0].u_slice.read_word[96]/SCD  clk clk

Insertion delay is the mean arrival at the registers' clock pins, and skew
the spread of those arrivals.

.. table:: Clock trees, run 07

   =====  =============  =========  =============  =========
   Clock  Latency, slow  Skew slow  Latency, fast  Skew fast
   =====  =============  =========  =============  =========
   clk    1.906 ns       0.253 ns   0.774 ns       0.100 ns
   pclk   1.964 ns       0.051 ns   0.810 ns       0.021 ns
   tck    0.788 ns       0.013 ns   0.338 ns       0.011 ns
   =====  =============  =========  =============  =========

.. table:: Run 07 against run 06

   ==============================  =============  =============
   Figure                          Run 06         Run 07
   ==============================  =============  =============
   Setup slack, func, slow         +1.270 ns      +1.488 ns
   Hold slack, worst mode, fast    +0.073 ns      +0.091 ns
   Cells after routing             33,396         31,670
   Utilization                     58.2%          58.0%
   Routing violations, antennas    0, 0           0, 0
   ==============================  =============  =============

The sign-off command and the project's checks of this layout follow in the
record of the next run.
