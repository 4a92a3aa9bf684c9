.. ============================================================================
.. 05_first_layout.rst  First routed layout and sign-off figures
.. ============================================================================

===========================
Run 05: first full layout
===========================

Commit b93d82c took the placed block through the clock tree, global and
detailed routing, a scripted ECO stage and the finish in about four minutes
on 8 threads. Each stage repairs all four modes at both corners.

.. table:: Figures by stage (ns, slow corner for setup and skew, fast for hold)

   ===================  =======  =======  ========  ===========  ========  =====  ======  =====
   Stage                Setup    Hold     clk skew  Port offset  Overflow  DRC    Cells   Util.
   ===================  =======  =======  ========  ===========  ========  =====  ======  =====
   clock tree           +0.021   +0.078   0.169     0.081        -         -      31,864  57.9%
   global route         +0.894   +0.099   0.325     0.151        2         -      32,966  58.1%
   detailed route       +0.518   +0.038   0.292     0.114        2         0      32,967  58.1%
   ECO and finish       +1.254   +0.078   0.292     0.114        -         0      33,396  58.2%
   ===================  =======  =======  ========  ===========  ========  =====  ======  =====

The +0.021 ns after the tree lies on scan-enable paths that only the flow's
own constraints time at 120 MHz. The ECO stage took two rounds on extracted
wires and added 429 hold buffers, most of them into SRAM address pins.

Global routing ended with two gcell edges one track over capacity, in
TopMetal1 strap columns of the centre column's south band, where the grid's
via stacks from Metal1 to TopMetal1 block vertical tracks on Metal2 and Metal4
and the capture logic is packed at 0.9 to 1.0 local density. About ten sets
of layer adjustments, seeds and cell padding left that edge's capacity at
six tracks. Detailed routing finished with no violation, so the run went on.
The cause lies in the grid's via stacks or the local density, and is open.

A sign-off run of this layout, without the bench and decks, passed size,
structure, placement, equivalence, grid, antenna, crossings, macros,
parasitics, electrical, corners, slack, power, routing, constrained, clocks,
exceptions, sdc, rtl and ir. It read setup slack +1.270 ns, hold +0.073 ns
(shift, fast corner), clock skew 0.373 ns, port skew 0.134 ns, power 69.8 mW
over the all-fail burst and an IR drop of 0.115% (1.38 mV). DRC with the
extra rules and LVS passed on the same layout in a separate run of the
decks. The full sign-off of ``make signoff`` is recorded in run 06.

Two weaknesses remain. The scan-enable tree has 1,624 buffers in 24 levels,
because the flow's constraints time scan enable at 120 MHz; timing it at the
shift clock would allow a shallow tree. The platform's Liberty of the
single-port SRAM gives the read-data load limit in farads, so placement puts
a buffer on each of its 512 read-data pins; the final timing reads a copy
with the kit's value, as sign-off does.
