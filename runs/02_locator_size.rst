.. ============================================================================
.. 02_locator_size.rst  Locator channel count from the placed cell count
.. ============================================================================

===============================
Run 02: locator channel count
===============================

The locator channel count is the sizing parameter of the plan. Each channel
added about 195 synthesized cells and, with repair, about 257 placed cells.
Two placements compared the counts:

.. table:: Placed cells by channel count

   ========  ==============  ==============  ========  ======
   Channels  Synth cells     Placed cells    Passes    WNS
   ========  ==============  ==============  ========  ======
   32        25,825          34,054          4         +0.545
   16        22,600          29,665          8         +0.796
   ========  ==============  ==============  ========  ======

16 channels come nearest the planned 30,000 cells as placed, so
LOCATOR_CHANNELS is 16, and a full sweep takes 8 passes. The synthesized
count at 16 channels is 22,600 with 0.445 mm2 of standard cells. The same run
bounded the log readout multiplexer in the RTL, after which the equivalence
job passed without treating open reads as don't-care.

A synthesis with the unit boundaries kept (slow corner, 16 channels, without
the flow's register-keeping settings, so 20,943 cells against the flow's
22,682) gives the count of each unit. Each figure includes the unit's macros.

.. table:: Cells by unit, 16 locator channels

   ==================  =======  ==========  =====================
   Unit                Copies   Cells each  Plan at 32 channels
   ==================  =======  ==========  =====================
   sdu_slice           4        2,790       2,400
   sdu_locator         4        826         1,300
   sdu_store_ctrl      1        1,425       900
   sdu_reduce          1        1,349       1,200
   sdu_regs            1        943         3,000
   sdu_capture         1        879         1,500
   sdu_apb             1        876         900
   sdu_tap             1        350         600
   sdu_mbist           2        291, 234    400
   sdu (top)           1        139         100
   ==================  =======  ==========  =====================

The register block is a third of its plan because the fail counters and
locator results are read through per-slice multiplexers that sit in the
slices.
