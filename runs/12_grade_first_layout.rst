.. ============================================================================
.. 12_grade_first_layout.rst  First layouts of the 150 MHz grade
.. ============================================================================

================================================================
Runs 12 and 13: first layouts of the 150 MHz grade (sdu_150)
================================================================

The grade is the RTL of release 1.1 (release 1.0 with ECO 1's read bypass)
with IDCODE 0x1534_A001, synthesized and laid out anew by the flow with the
grade's settings: the constraint folder ``constraints/sdu_150/`` (clk at
6.667 ns, 0.2 ns setup uncertainty, ``rst_n`` bound 3.3 ns, scan-mode bound
20 ns) and ``flow/sdu/grades/sdu_150.tcl``. Both runs were made on the
working tree on top of commit 835bd29, from synthesis to the final report,
with the spare-cell clusters switched off by a trial settings file, since
the stage that places them was not yet written. Figures are the flow's own
timer on extracted wires, slack in ns.

1 Plan before the first run
===========================

Release 1.3's slow-corner reports, timed again at 6.667 ns, gave 803
endpoints under 1.7 ns of slack at 8.333 ns, that is, failing at 150 MHz:
the 512 store read registers (+1.325 ns at 120 MHz), the 160 log port A read
registers (+1.275), slice 0's store address registers from the MBIST A state
(+1.440), three registers of the capture FIFO (+1.667, +1.699) and, in tap
mode only, the scan-mode spine into the clk domain's reset pins (+1.615
against one clk period). Three fixes went into the first run.

- Macro clock lead. The macro access time with its derate (6.93 ns) and
  the bypass multiplexer leave the read registers no room at 6.667 ns
  unless the macro's clock leads each read register by about 1 ns. The
  clock tree stage now measures every read register's lead, the register's
  early clock arrival against its macro's late one at the slow corner, and
  delays each macro's read registers with clock buffers behind their read
  clock gate, one buffer a macro a round, until every register reaches the
  grade's target (``flow/lib/macro_lead.tcl``). Release 1.3's least lead,
  timed so, was 0.57 ns.
- Long wires. The MBIST A address to slice 0 runs some 2 mm on a weakly
  buffered wire with 0.8 to 1.1 ns slews; the placement and clock tree
  repairs of the grade cut wires at 500 um (``repair_design
  -max_wire_length 500``).
- Scan-mode spine. Its bound comes from the scan test sequence (interface
  specification, sections 10.2 and 11.4): 20 ns in place of one clk period.

Synthesis at 6.667 ns estimated a miss of 0.83 ns with ideal clocks, at the
log port A read path, which the lead addresses; its netlist has 25,286
cells.

2 Run 12
========

The lead target was first 1.1 ns on the mean of early and late arrival,
then 1.03 ns on the early figure (seven rounds, 70 buffers). After the clock
tree, setup was +0.004 ns and hold +0.100 ns; after routing and the repair
rounds, setup stalled at -0.020 ns.

.. table:: Run 12, final layout

   ==========================  ==========  ==========
   Figure                      slow        fast
   ==========================  ==========  ==========
   setup, func                 -0.018      +1.389
   setup, tap                  -0.020      +1.389
   hold, func                  +0.253      +0.093
   least lead (early)          1.063 ns    0.449 ns
   clk latency, mean           1.870 ns    0.760 ns
   ==========================  ==========  ==========

Every failing endpoint was a log port A read register (``u_capture``'s
first). The worst path::

   u_capture.u_log.u_macro/A_CLK       1.160
   A_DOUT[17]                   6.928  8.088
   _39211_ (nand2)              0.094  8.182   bypass gate, read data
   _39213_ (nand2)              0.063  8.245   bypass gate, output
   hold16299 (buf_1)            0.112  8.357
   hold16816 (buf_1)            0.112  8.469   D
   required                            8.451   clock 2.276 + 6.667 - 0.2 - setup

Two hold buffers sat on the D net of the read register. With the read
registers' clocks delayed by the lead, the short bypass paths into the same
D pin (write data and address registers through the bypass XOR, live in
tap mode) missed hold at the fast corner, and hold repair put its delay on
the net that they share with the macro's read data, 0.224 ns of setup.

Fix for run 13: the D nets of the 672 read registers are kept from repair
after the lead is built, so that hold delay goes onto the bypass branch,
and the lead target rises to 1.1 ns on the early figure.

3 Run 13
========

Eight rounds and 79 buffers built the lead; hold repair after the tree
inserted 10 buffers in place of the earlier ones at the D pins.

.. table:: Run 13, final layout

   ==========================  ==========  ==========
   Figure                      slow        fast
   ==========================  ==========  ==========
   setup, func                 +0.219      +1.404
   setup, tap                  +0.188      +1.404
   hold, func                  +0.188      +0.064
   least lead (early)          1.116 ns    0.453 ns
   clk latency, mean           1.880 ns    0.766 ns
   cells, utilization          35,219, 58.8% (clock tree stage)
   ==========================  ==========  ==========

The worst setup path is again a log port A read (slice 3), now +0.219 ns.
The sign-off command's timing groups on this layout (``--only
slack,clocks,electrical,sdc,constrained,exceptions``) gave setup +0.171 ns
and hold +0.047 ns, and failed two items:

- clocks, port skew: ``g_slice[0].u_slice.log_a_word[0]`` drives
  ``scan_out`` and arrives 0.642 ns after the mean clock arrival, against
  0.5 ns for a register on a port path. The chains are stitched by
  placement, and four chains ended on read registers, whose clocks the
  lead delays.
- constrained, crossings in tap: the scan-mode bound started at the scan
  mode register's Q pin. The timer then cut every other path through that
  pin, so that 6,295 endpoints in clk and 245 in pclk had no bound.

Fixes for run 14: no chain ends on a read register (the stitch swaps the
last flop of such a chain with the nearest flop on the same clock that is
neither a read register nor a synchronizer stage), and the scan-mode bound
starts at the register as a cell. The first also showed that the patterns
of ``constraints/test_controls.sdc`` had been written without the cell-name
suffix at first: synthesis gives a register the name that the constraints
use, so a pattern without the suffix renamed ``u_tap.scan_mode`` in release
1.0's synthesis (``$_DFFE_NN0P_`` for ``$_DFFE_PN0P_``) and changed one
instance name in every netlist and DEF of releases 1.0 to 1.3. The patterns
keep the suffixes of release 1.x, so that those releases rebuild exactly;
the grade's synthesis takes the same names, and the constraints now stop
when a pattern matches other than its registers (run 14).
