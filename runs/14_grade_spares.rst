.. ============================================================================
.. 14_grade_spares.rst  The grade with its spare cells designed in
.. ============================================================================

=====================================================
Runs 14 and 15: spare cells designed in, chain ends
=====================================================

Both runs build the grade from synthesis to views with every setting of
``flow/sdu/grades/sdu_150.tcl``: the macro lead of 1.1 ns, the read
registers' D nets kept from repair, repeaters every 500 um, and now the
spare-cell clusters placed with the logic. Run 14 was made on the working
tree on top of commit c918328, run 15 on the working tree on top of commit
a8ad52a with the stitch rule of its section 2, which commit a848391 then
took in. Figures are the flow's own timer on extracted
wires, slack in ns, unless a line names the sign-off command.

1 Spare cells before the clock tree
===================================

The placement stage places the 69 clusters of release 1.2 after the chains
are stitched and the cells are legalized (``flow/sdu/spares.tcl`` on
``flow/lib/spares.tcl``, whose procedures ECO 2 now shares; ECO 2's layout
came out unchanged). Every existing cell is locked while the 1,311 new ones
(897 spare cells, 414 ties) take sites, and the stage stops if one moved.
Each cluster's two flip-flops go onto the clk or pclk port net that most of
its eight nearest registers use (134 on clk, 4 on pclk), so that the tree
builder hangs them on its leaves like any other register; the clock tree
stage then keeps them from repair. Port buffers keep 10 um clear of spare
cells, where ECO 2 kept 5 um: in a first trial the hold repair after the
tree turned port buffers into wider delay cells, which brought eight spares
within 3.4 to 4.8 um of them.

.. table:: Spare cells of run 15

   ==============================  ==========================================
   Figure                          Value
   ==============================  ==========================================
   clusters, spare cells, ties     69, 897, 414
   worst reach at placement        194.5 um (sdff); every kind under 200 um
   spare flip-flops                138, on ungated leaves of the tree
   spare-cell check                PASS, start items not applicable
   scan chain check                138 spare flip-flops skipped, map 138
   ==============================  ==========================================

2 Run 14
========

.. table:: Run 14, final layout

   ==========================  ==========  ==========
   Figure                      slow        fast
   ==========================  ==========  ==========
   setup, func                 +0.263      +1.407
   setup, tap                  +0.238      +1.407
   hold, func                  +0.241      +0.091
   least lead (early)          1.141 ns    0.481 ns
   clk latency, mean           1.888 ns    0.764 ns
   cells, utilization          37,852, 59.4%
   ==========================  ==========  ==========

The sign-off command's timing groups gave setup +0.252 ns and hold +0.089
ns, passed slack, electrical, constrained, sdc, exceptions and frozen (the
die, ports, pins and pin order of release 1.3), and failed one item, port
skew in func, mbist and tap: ``g_slice[0].u_slice.read_word[1]`` arrives
0.684 ns after the mean clock arrival and takes a scan input. The stitch of
run 14 kept read registers off the last place of a chain only; three chains
began on one.

Fix for run 15: neither end of a chain is a read register. The stitch
swaps such a flop with the nearest flop inward on the same clock that is
neither a read register nor a synchronizer stage; six chain ends moved in
run 15, and the chains stay 366 or 367 flops long (spread 1).

3 Run 15
========

.. table:: Run 15, final layout

   ==========================  ==========  ==========
   Figure                      slow        fast
   ==========================  ==========  ==========
   setup, func                 +0.268      +1.400
   setup, tap                  +0.238      +1.400
   hold, func                  +0.246      +0.089
   hold, shift                 +0.290      +0.094
   least lead (early)          1.160 ns    0.482 ns
   clk latency, mean           1.893 ns    0.766 ns
   clk skew, registers         0.964 ns    0.408 ns
   pclk latency, mean          1.990 ns    0.825 ns
   cells, utilization          37,692, 59.4%
   global route overflow       0 tracks
   routing and antenna faults  0, 0
   ==========================  ==========  ==========

The clock tree stage built the lead in eight rounds with 81 buffers; the
repair rounds after routing needed two rounds (hold 0.009 to 0.089 ns at
the fast corner). The worst setup paths are the log port A reads of slice
2 (+0.263 to +0.272 ns); the clk skew figure is that of the read registers
held back by design. The sign-off command's timing groups on run 15 passed
every item: setup +0.258 ns, hold +0.088 ns, clocks 44 of 44, constrained
33 of 33, frozen 4 of 4. Run 15's layout is the one that the sign-off run
rebuilt from a clean checkout (``16_grade_signoff.rst``).

The scan-mode spine is bounded by 20 ns (interface specification, section
11.4) and no longer drives repair. In run 15, tap mode, slow corner, on the
extracted wires, its longest path runs to ``g_slice[3].u_slice.log_a_word[30]``
through the bypass select in 13.739 ns (5.920 ns inside the bound; a chain
of small repair buffers and the bypass branch's hold delay), and its
longest path to a reset pin, to ``g_slice[1].u_slice.read_word[125]``,
takes 7.585 ns with the recovery time (12.091 ns inside). The scan shift
simulation measured 50.726 ns from the write of scan mode to the first scan
clock edge, against the 25 ns that the test sequence guarantees.
