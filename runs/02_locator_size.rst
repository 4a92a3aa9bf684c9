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
