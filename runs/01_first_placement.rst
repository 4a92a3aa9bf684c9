.. ============================================================================
.. 01_first_placement.rst  First synthesis and placement at 32 channels
.. ============================================================================

==============================
Run 01: first placement
==============================

The first full synthesis of the RTL at 32 locator channels gave 25,825
cells with 6,552 registers and 0.496 mm2 of standard cells. The flow sized
the core from that area at 54% to 4,263.8 um by 1,066.0 um (4.00:1) and
placed it at 57% utilization after the scan swap and repair.

Placed timing at the slow corner, with scan flops, clock gates, 5% derates
and the locked uncertainty, met in func and mbist:

.. table:: Placed timing, run 01

   =====  ========  =====  =================================================
   Mode   WNS (ns)  TNS    Worst path
   =====  ========  =====  =================================================
   func   +0.545    0      clk reset synchronizer to slice 0 (recovery)
   mbist  +0.545    0      same
   shift  +2.48     0
   tap    +0.52     0
   =====  ========  =====  =================================================

The worst paths by unit were the reset tree across the strip (+0.545), the
store macros into their read registers (+0.55 to +0.74, the macros'
clock-to-output of about 6.5 ns), the log macros into capture (+0.75) and the
slice popcounts (+1.09). All are within the period, so the RTL was not
repipelined.

The placement held 34,054 standard cells, against a planned 30,000 as
placed. Of these, about 6,300 were buffers and inverters added for the
fanout limit of 8 and the long nets of the strip, and 1,854 were tie cells.
Run 02 sets the locator size from this count.
