.. ============================================================================
.. integration.rst  Notes for chip integration of Sperrylite-SDU
.. ============================================================================

===========================
Integration notes
===========================

1 Placement and supply
======================

The block is a 4:1 strip to be placed between the CPU cluster (north) and the
flash array (south). The chain inputs are on the north edge, each group of 32
over its own slice, and the load port, status and APB ports are on the south
edge. The TAP and scan ports are on the west edge. The pin orders for the
north and south neighbours are hand-off views built by make.

The block routes signals on Metal1 to TopMetal1 and draws nothing on
TopMetal2, which belongs to the chip. Its supply pins are on TopMetal1 at five
places along the length for each rail, and the chip's TopMetal2 straps must
reach each of them. The IR-drop limit of the Statement of Work (section 4) is
shared between the block and the chip grid. The block's own share is given in
the README with the run that measured it.

2 Clocks and resets
===================

clk, pclk and tck are asynchronous in functional use. The block has no
generated clock. Each reset is asserted asynchronously and must be held for
at least the length given in the interface specification, section 6, with
the clocks running. The block's port outputs change only at edges of their
own clocks, also when a reset is asserted.

The DMA and the test controller do not see a reset of the block. Software
must abort and restart both at a pattern boundary after ``rst_n``, as the
interface specification, section 6, describes.

3 Test controller
=================

The controller must send strobes no more often than every second clk cycle,
and must stop within 4 strobes after ``status_log_full`` rises or
``status_store_ready`` falls at the pin. The log-full threshold and the store
margin are derived from this reaction time (interface specification, section
3.6). A controller that reacts more slowly can lose records or cause
underruns, which the counters then show.

4 Production test
=================

Scan mode is set through the TAP (SCAN_CTRL) before the tester stops the
functional clocks. In shift, clk and pclk run at 25 MHz from one tester
edge. Each capture cycle must pulse either clk or pclk, never both, because
the paths between the two domains are timed only as asynchronous crossings.
The chain description hand-off view lists the flip-flops of each chain in
shift order and the lockup latches.

MBIST is started through the TAP (MBIST_CTRL) and read through MBIST_STATUS
or the STATUS register. After MBIST the unit must be armed again.
