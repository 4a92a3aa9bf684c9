.. ============================================================================
.. 04_clock_tree.rst  Choice of the clk tree structure
.. ============================================================================

=========================
Run 04: clock tree
=========================

The plan calls for a clk trunk along the strip with a tap for each column.
Three structures were built on the same placement and compared after the
tree and timing repair:

.. table:: Clock tree trials

   ==================================  ==========  ===========  ========  ============
   Structure                           clk skew    Port offset  Buffers   Hold into
                                       (ns)        (ns)                   SRAMs (ns)
   ==================================  ==========  ===========  ========  ============
   own trunk, taps per column          1.36        0.78         1,375     met
   tree builder, skew bounded 0.15     0.15        -            -         -0.65
   tree builder, unbounded             0.17        0.08         1,153     met
   ==================================  ==========  ===========  ========  ============

The own trunk left the 72 gated branches unbalanced, which gave 1.36 ns of
skew and put the port registers 0.78 ns from the mean arrival, beyond the
0.5 ns that sign-off allows. Bounding the skew took away the early clock of
the SRAMs, whose inputs need 0.87 ns of hold at the slow corner, and left
hold at -0.65 ns into them. The unbounded tree builder already forms a trunk:
from the north-centre port down to the slice channel, east and west along it,
and a branch for each column. It clocks the SRAMs about 0.7 ns before the
registers, which helps both their read paths and their input hold, so it was
kept.

pclk gets six buffers at its root that bring its arrival to clk's mean. In
shift mode the two clocks come from one tester edge, and without the
alignment every path from pclk to clk missed hold by about 0.5 ns.
