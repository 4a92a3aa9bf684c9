.. ============================================================================
.. 03_scan_stitch.rst  Placement-ordered scan chains in the place stage
.. ============================================================================

==========================
Run 03: scan stitching
==========================

The place stage now stitches 16 chains on the legalized global placement.
The chains are balanced to 365 and 366 flops and carry 111 lockup latches,
one at each change of clock or of column. scan_en reaches its 5,926 enable
pins through a tree of 1,257 buffers and inverters in 19 levels.

A first version put each lockup latch beside its receiving flop. Such a latch
would join the receiving column's branch of the clock tree, where it opens
with the capturing clock and gives no hold margin. The latches now sit beside
their launching flops, and the chain check requires that.

.. table:: Before and after scan stitching

   ==============  =========  =========
   Figure          Run 02     Run 03
   ==============  =========  =========
   WNS func (ns)   +0.796     +0.795
   Placed cells    29,665     29,939
   Lockups         -          111
   Chain spread    -          1 flop
   ==============  =========  =========

The chain check and the shift simulation through all 16 chains pass on the
placed netlist. Three chains (5, 13 and 14) lie wholly in the logic west of
the header log macro and need no lockup. Shift hold with the built clock tree
is judged in later runs.
