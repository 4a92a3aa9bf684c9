.. ============================================================================
.. interface.rst  Sperrylite-SDU ports, registers and behaviour
.. ============================================================================

============================================
Sperrylite-SDU interface specification
============================================

1 Overview
==========

Sperrylite-SDU compares the unloaded responses of 128 scan chains with an
expected value and a mask, one shift at a time, and logs every failing shift
as a 160-bit record. This document specifies everything that is seen at the
ports and in the registers, and is the reference for the testbench and the
reference model. The requirements are the Statement of Work, sections 2 to 4.

The block has three clock domains, each with its own active-low reset.

.. table:: Clock domains

   ======  ========  ========  ==========  =======================================
   Clock   Reset     Period    Frequency   Logic
   ======  ========  ========  ==========  =======================================
   clk     rst_n     8.333 ns  120 MHz     store, compare, capture, locator, registers, MBIST of every A port
   pclk    preset_n  20 ns     50 MHz      APB, log readout, MBIST of the log B ports
   tck     trst_n    50 ns     20 MHz      TAP
   ======  ========  ========  ==========  =======================================

The clocks are asynchronous to each other in functional use. In scan shift
clk and pclk both run at 40 ns from one tester edge. The 150 MHz speed grade,
release 2.0, runs clk at 6.667 ns and is otherwise the same block (section
11).

2 Ports
=======

Every input except the clocks and resets is registered at its pin before any
logic uses it, and every output comes straight from a register. The table
lists the ports of the level ``sdu``.

.. table:: Ports

   ====================  ====  =====  ======  ===============================================
   Port                  Dir   Width  Clock   Function
   ====================  ====  =====  ======  ===============================================
   clk                   in    1              core clock
   rst_n                 in    1              core reset, active low, asynchronous
   chain_resp            in    128    clk     scan-chain outputs, bit k is chain k
   chain_shift           in    1      clk     shift strobe, one cycle high per shift
   load_valid            in    1      clk     load beat valid
   load_data             in    128    clk     load beat
   load_ready            out   1      clk     load beat accepted when high with load_valid
   status_log_full       out   1      clk     controller must halt shifting
   status_store_ready    out   1      clk     store holds the words for the next strobes
   status_fail           out   1      clk     one-cycle pulse for each fail record
   pclk                  in    1              APB clock
   preset_n              in    1              APB reset, active low, asynchronous
   apb_psel              in    1      pclk    APB select
   apb_penable           in    1      pclk    APB enable
   apb_pwrite            in    1      pclk    APB write
   apb_paddr             in    12     pclk    APB byte address, bits 1:0 ignored
   apb_pwdata            in    32     pclk    APB write data
   apb_prdata            out   32     pclk    APB read data
   apb_pready            out   1      pclk    APB ready
   apb_pslverr           out   1      pclk    APB error, valid with apb_pready
   tck                   in    1              test clock
   trst_n                in    1              TAP reset, active low, asynchronous
   tms                   in    1      tck     TAP mode select
   tdi                   in    1      tck     TAP data in
   tdo                   out   1      tck     TAP data out, changes on the falling edge of tck
   scan_en               in    1      clk     scan shift enable
   scan_in               in    16     clk     scan chain inputs
   scan_out              out   16     clk     scan chain outputs
   ====================  ====  =====  ======  ===============================================

In the RTL, ``scan_out`` is tied low and ``scan_in`` and ``scan_en`` drive
only the clock gates' test enables. The tester drives and samples the scan
ports with 40% of the clk period against clk: 16 ns in scan shift and 3.333 ns
in the other modes. The 150 MHz grade keeps both figures in ns (section
11.2). The chains are stitched into the netlist after placement, as the plan
describes.

3 Shift compare
===============

3.1 Strobes
-----------

A strobe is a clk edge at which ``chain_shift`` is high. ``chain_resp`` is
sampled at the same edge. Strobes may come at most every second clk cycle. A
strobe in the cycle right after another strobe is a protocol error: it is
dropped and counted in DROPPED_STROBES.

A strobe is taken when the unit is armed (CTRL.ENABLE is 1), MBIST mode is
off and the clk domain is out of reset. Any other strobe is dropped. A strobe
whose previous edge also had ``chain_shift`` high is dropped, so in a run of
consecutive high cycles only the first is taken. A strobe at the edge at which
the bridge performs the write that arms the unit is dropped. A strobe at or
after the edge at which the bridge performs a write of ENABLE 0 is dropped
too. Dropped strobes are counted in DROPPED_STROBES, except those during
``rst_n`` and at the first two clk edges after it rises, which no counter
can see.

3.2 Store
---------

The store holds two halves. Pattern p uses half p mod 2, counting patterns
from START_PATTERN. A pattern has PATTERN_LENGTH+1 shifts (1 to 512), and
word n of its half holds the expected values and the mask for shift n.

The DMA sends two 128-bit beats for each word, in word order: first the
expected values, then the mask. Bit k of a beat belongs to chain k. A mask bit
of 1 excludes its chain from the compare. A beat is transferred at a clk edge
where both ``load_valid`` and ``load_ready`` are high. The load position
(pattern, word, beat) starts at (START_PATTERN, 0, expected) when the unit is
armed and advances by one beat with every transfer.

The read position (pattern, word) starts at (START_PATTERN, 0). Every taken
strobe uses the word at the read position and then advances it. After the
last word of a pattern the read position moves to word 0 of the next pattern.

A word is loaded once its mask beat has been transferred at least 3 clk
edges before the edge that samples the strobe. A taken strobe whose word is
not loaded by then is an underrun: it is not compared, it makes no
record and it is counted in UNDERRUNS. A word that is transferred after its
strobe has passed is discarded, but the load position still advances, so one
underrun costs exactly one compare.

``load_ready`` is high only while the unit is armed, the clk domain is out of
reset, MBIST mode is off and the load pattern is at most one ahead of the read
pattern. Pattern numbers are compared modulo 2^15: with d = (load pattern -
read pattern) mod 2^15, the load is ahead by d for d from 0 to 16,383, and
behind for d from 16,384 up, so a load that lags the read by any number of
patterns up to 16,384 discards words and is never taken for one that runs
ahead. A half is therefore refilled only after every strobe of its previous
pattern has passed and every word of that pattern has been transferred or
discarded. ``load_ready`` looks two beats ahead, so near that limit it may
fall up to two beats early. After the edge at which the bridge performs a
write of ENABLE 0, ``load_ready`` and ``status_log_full`` change at the next
edge, and beats transferred at those two edges are discarded but advance the
load position.

``status_store_ready`` is high while the unit is armed and either at least 6
words from the read position on are loaded, less a strobe taken in the same
cycle (a word written in a cycle counts from the next), or every word up to
the end of the final pattern is loaded. The final pattern is the last of
TEST_PATTERNS patterns from START_PATTERN, START_PATTERN+TEST_PATTERNS-1
modulo 2^15, when TEST_PATTERNS is not 0. With TEST_PATTERNS 0 the flag needs
6 words loaded up to the last shift, so a test that is to end sets
TEST_PATTERNS. After the last strobe of the final pattern the flag is free.
The margin of 6 words covers one strobe inside the unit and the controller's
reaction time (section 3.6), so a controller that obeys the flag never causes
an underrun. Because the load runs at most one pattern ahead, a pattern of
fewer than 6 shifts can hold the flag low until the final pattern is loaded.
Tests of more than two patterns therefore use patterns of at least 6 shifts.

3.3 Compare and record
----------------------

For a taken strobe that is not an underrun the fail vector is

   fail[k] = (chain_resp[k] XOR expected[k]) AND NOT mask[k]

A strobe with a fail vector other than zero is a failing shift. Each failing
shift makes one fail record. For every compared strobe, each chain k with
fail[k] = 1 increments its 8-bit fail counter, which saturates at 255.

A record is 160 bits. The log holds it as a 32-bit header and four 32-bit
vector words.

.. table:: Record format

   ===========  =======================  ===============================================
   Bits         Fail record (type 0)     Summary record (type 1)
   ===========  =======================  ===============================================
   159          0                        1
   158:144      pattern number           pattern number
   143:135      shift (word) number      shift number of the pattern's first failing shift
   134:128      first failing chain      first failing chain of that shift
   31:0         fail vector bits 31:0    failing shifts in the pattern
   63:32        fail vector bits 63:32   fail bits in the pattern
   95:64        fail vector bits 95:64   underruns in the pattern
   127:96       fail vector bits 127:96  0
   ===========  =======================  ===============================================

The first failing chain is the lowest-numbered chain whose fail bit is set.
The pattern number is the read pattern modulo 2^15.

A summary record is written after the last strobe of every pattern that had
at least one failing shift. A clean pattern writes nothing to the log. In the
log the summary of pattern p follows every fail record of pattern p and
precedes every record of pattern p+1. Summaries pass through the capture FIFO
with the fail records, which keeps this order.

3.4 Latency and rate
--------------------

``status_fail`` is high for one clk cycle for each fail record that enters the
capture FIFO. It does not pulse for summaries or for lost records. Counting the edge that samples the strobe as cycle 1, the record
enters the FIFO and ``status_fail`` rises at the edge of cycle 7, so the
latency is 7 cycles. It does not depend on traffic.

The unit takes one strobe every two clk cycles indefinitely, with one fail
record for each strobe, for patterns of 8 shifts or more, provided the DMA
transfers a beat in every cycle and software drains the log fast enough.

3.5 Log
-------

The log holds 512 records in five two-port macros and is a circular buffer.
Records are written on clk and read over APB on pclk (section 5.3). A record
that finds the capture FIFO full, the log without a free entry, or the log in
reset is dropped and counted in LOST_RECORDS. Records still in the FIFO when
the log is reset are discarded and not counted.

3.6 Controller reaction and the log-full threshold
--------------------------------------------------

The chip's test controller samples ``status_log_full`` and
``status_store_ready`` at clk edges. It may still send at most 4 strobes after
the first edge at which either flag shows a halt at the pin (log full high or
store ready low), besides one sampled at that edge, and sends none after that
until the flag clears. A controller that starts while a flag shows a halt
sends its first strobe once the flag has cleared.

``status_log_full`` is high while the free entries of the log are at most 16,
and also while the unit is disarmed, in MBIST mode, or while the log or the
clk domain is in reset. The threshold of 16 is the sum of the records that
can still arrive once the flag is high:

.. table:: Log-full threshold

   ==================================================  =======
   Source                                              Records
   ==================================================  =======
   capture FIFO contents                               4
   strobes inside the 7-cycle pipeline                 4
   one summary record                                  1
   strobes that the controller sends after the flag    4
   flag computation and output register                2
   margin                                              1
   total                                               16
   ==================================================  =======

A controller that halts on the flag as stated never loses a record.

4 Chain-integrity locator
=========================

The locator has LOCATOR_CHANNELS channels (16 as built, from 16 to 64 by
the parameter), LOCATOR_CHANNELS/4 in each slice. Channel c belongs to slice s = c div M with j = c mod M, where M =
LOCATOR_CHANNELS/4. In pass g (LOC_CTRL.PASS) it watches chain 32s + j + gM.
Where j + gM is 32 or more, the channel is unused in that pass and reports
itself unused. A sweep of all 128 chains takes ceil(32/M) passes (8 at 16
channels, 4 at 32).

Setting LOC_CTRL.ENABLE from 0 to 1 clears every channel's results and the
locator's strobe index. While ENABLE is 1, every taken strobe (underruns
included) has an index i, counted from 0 and saturating at 4095. For i of 1 or
more, a channel's chain toggles when its response bit differs from the one of
the previous taken strobe. Each channel keeps

* FIRST, the index of the first toggle (4095 while there is none),
* LAST, the index of the last toggle (4095 while there is none),
* COUNT, the number of toggles, saturating at 4095.

Results stay readable after ENABLE returns to 0 and until the next rising
edge of ENABLE or a reset of the clk domain. PASS does not change while
ENABLE stays 1. A write of PASS changes the chain field and bit 31 of
LOC_RESULT at once, while FIRST, LAST and COUNT keep their values until
ENABLE rises, so results are read before PASS changes. An unused channel
records nothing, so after ENABLE rises it reports chain 0, FIRST and LAST
4095 and COUNT 0.

5 Registers
===========

5.1 Access
----------

Registers are 32 bits wide at word addresses. Registers of the clk domain
are reached through a bridge, so an access to them takes several pclk
cycles, during which ``apb_pready`` is low. Registers of the pclk domain
answer after 2 wait states, and reads of LOG_HEADER and LOG_VECTOR0 to 3 that
return a record after 4. The master must accept any number of wait states.

An access completes with ``apb_pslverr`` high and has no effect when

* the address is not in the map,
* a write targets a read-only register, or a read targets LOG_POP,
* a clk-domain register is accessed while the clk domain is in reset,
* LOG_HEADER, LOG_VECTOR0 to 3 or LOG_POP is accessed while the log is
  empty, in reset or in MBIST mode (LOG_STATUS is always readable),
* PATTERN_LENGTH, START_PATTERN or TEST_PATTERNS is written while
  CTRL.ENABLE is 1.

Read data is 0 with an error. Writes of CTRL.ENABLE during MBIST mode are
ignored without an error, while CLEAR still acts. After ``rst_n`` rises,
accesses to clk registers end with an error for up to 8 pclk cycles, until the
bridge is up again. After ``preset_n`` alone an access to a clk register may
wait a few cycles longer than usual. Fields not listed read 0, and writes to
them are ignored. While ``preset_n`` is low ``apb_pready`` is low.

5.2 Register map
----------------

.. table:: Register map

   ==========  ================  ======  ======  =========================================
   Address     Name              Access  Domain  Reset
   ==========  ================  ======  ======  =========================================
   0x000       ID                RO      pclk    0x5344_5501
   0x004       CTRL              RW      clk     0
   0x008       PATTERN_LENGTH    RW      clk     0x1FF
   0x00C       START_PATTERN     RW      clk     0
   0x010       TEST_PATTERNS     RW      clk     0
   0x014       STATUS            RO      clk     see below
   0x018       SHIFT_COUNT       RO      clk     0
   0x01C       FAIL_SHIFTS       RO      clk     0
   0x020       FAIL_BITS         RO      clk     0
   0x024       UNDERRUNS         RO      clk     0
   0x028       LOST_RECORDS      RO      clk     0
   0x02C       DROPPED_STROBES   RO      clk     0
   0x030       READ_POSITION     RO      clk     0
   0x034       LOAD_POSITION     RO      clk     0
   0x040       LOC_CTRL          RW      clk     0
   0x100       LOG_STATUS        RO      pclk    0x0001_0000 (in reset) or 0
   0x104       LOG_HEADER        RO      pclk
   0x108       LOG_VECTOR0       RO      pclk    fail vector bits 31:0
   0x10C       LOG_VECTOR1       RO      pclk    bits 63:32
   0x110       LOG_VECTOR2       RO      pclk    bits 95:64
   0x114       LOG_VECTOR3       RO      pclk    bits 127:96
   0x118       LOG_POP           WO      pclk
   0x200-27C   FAIL_COUNT[0:31]  RO      clk     0
   0x400-5FC   LOC_RESULT        RO      clk     FIRST and LAST 4095
   ==========  ================  ======  ======  =========================================

The fields are:

.. table:: Register fields

   ==================  =======  ===============================================================
   Register            Bits     Meaning
   ==================  =======  ===============================================================
   CTRL                0        ENABLE: 1 arms the unit. A write of 1 while it is 0 starts the
                                load and read positions at START_PATTERN, restarts the sums of
                                the summary record and marks both store halves empty. Cleared
                                by ``rst_n`` and on entry to MBIST mode.
   CTRL                1        CLEAR: write 1 to clear the six counters and the 128 fail
                                counters. Reads 0.
   PATTERN_LENGTH      8:0      shifts per pattern minus one
   START_PATTERN       14:0     number of the first pattern after arming
   TEST_PATTERNS       15:0     patterns in the test, 0 for no limit
   STATUS              0        ENABLE
   STATUS              1        ``status_log_full``
   STATUS              2        ``status_store_ready``
   STATUS              3        MBIST mode active in the clk domain
   STATUS              4        log in reset, as seen in the clk domain
   STATUS              8        MBIST A pass done
   STATUS              9        MBIST B pass done
   STATUS              10       MBIST found a failure
   SHIFT_COUNT         31:0     compared strobes
   FAIL_SHIFTS         31:0     failing shifts
   FAIL_BITS           31:0     sum of the fail vectors' popcounts
   UNDERRUNS           31:0     underruns
   LOST_RECORDS        31:0     dropped records
   DROPPED_STROBES     31:0     dropped strobes
   READ_POSITION       8:0      read word; 30:16 read pattern
   LOAD_POSITION       8:0      load word; 30:16 load pattern; 31 mask beat next
   LOC_CTRL            0        ENABLE
   LOC_CTRL            5:4      PASS (g); bits 6:4 at 16 channels, where a sweep has 8 passes
   LOG_STATUS          9:0      records in the log
   LOG_STATUS          16       log in reset (by ``rst_n`` or ``preset_n``) or in MBIST mode
   LOG_HEADER          31:0     record bits 159:128 of the oldest record
   LOG_POP             any      write to remove the oldest record
   FAIL_COUNT[i]       31:0     counters of chains 4i+3 to 4i, one byte each, chain 4i lowest
   LOC_RESULT, 8c      27:16    LAST of channel c; 11:0 FIRST
   LOC_RESULT, 8c+4    31       unused in this pass; 22:16 chain; 11:0 COUNT
   LOC_RESULT          all      channels at or above LOCATOR_CHANNELS read 0 without error
   ==================  =======  ===============================================================

The six counters saturate at 0xFFFF_FFFF. A CLEAR in the same cycle as an
increment wins. A read of a counter returns its value at the clk edge at
which the bridge performs the read; the order against strobes in flight is
free.

5.3 Log readout
---------------

LOG_HEADER and LOG_VECTOR0 to 3 read the oldest record. LOG_POP removes it,
and the next read returns the next record. A record becomes visible in
LOG_STATUS a few pclk cycles after it is written. Reads and the writing of new
records never touch the same entry, so their order is free.

6 Resets
========

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The port output registers have no
asynchronous reset. They take their reset values at the first edge of their
clock after the reset is asserted, so they never change between clock edges.
A reset of one domain alone returns that domain to its reset state and clears
the far side of every crossing that the domain owns.

.. table:: Resets

   ========  ==================  ===========================================================
   Reset     Minimum length      Effect
   ========  ==================  ===========================================================
   rst_n     4 pclk cycles       clk domain to reset. CTRL.ENABLE is 0 afterwards, so
             (80 ns), clocks     ``load_ready`` stays low and ``status_log_full`` high until
             running             software arms the unit again. Strobes are dropped. The log
                                 is emptied. APB accesses to clk registers end with an
                                 error. One already waiting in the bridge ends with
                                 an error, or with its data where the clk side had
                                 performed it before the reset.
   preset_n  4 pclk cycles       pclk domain to reset. The log is emptied. While the log is
             (80 ns), clocks     in reset, and until both pointers are out of reset again,
             running             ``status_log_full`` is high and arriving records are dropped
                                 and counted in LOST_RECORDS.
   trst_n    4 tck cycles        TAP to Test-Logic-Reset with IDCODE selected, scan mode and
             (200 ns)            MBIST mode off.
   ========  ==================  ===========================================================

The chip's DMA and test controller do not see a reset of this block. After
``rst_n`` alone, software re-arms the unit at a pattern boundary:

1. Abort the test controller and the DMA.
2. Write PATTERN_LENGTH and LOC_CTRL again, since ``rst_n`` returned them to
   their reset values, and TEST_PATTERNS with the number of patterns left from
   the one to repeat. Write START_PATTERN with the number of the pattern to
   repeat, and write CTRL.ENABLE to 1.
3. Restart the DMA at word 0 of that pattern, then restart the controller at
   shift 0 of the same pattern.

The controller cannot reach a pattern boundary by itself while
``status_log_full`` is high, so it must be aborted rather than run on.

``load_ready`` falls at the first clk edge after ``rst_n`` falls. A beat
transferred at that edge is lost, which the re-arm procedure covers. After
``trst_n`` rises the TAP leaves Test-Logic-Reset only from the third rising
edge of ``tck``, since its reset is released through a two-stage
synchronizer, so a TAP host keeps ``tms`` high for two edges first.

7 MBIST
=======

Thirteen macros are tested, numbered as follows.

.. table:: Macro numbers

   ======  =====================================
   Number  Macro
   ======  =====================================
   0-3     store half 0 of slices 0 to 3
   4-7     store half 1 of slices 0 to 3
   8-11    log vector lanes 0 to 3
   12      log header lane
   ======  =====================================

MBIST mode is set in the TAP (section 8) and synchronized into clk and pclk.
On entry each domain stops functional traffic: ``load_ready`` goes low,
``status_log_full`` goes high, strobes are dropped, CTRL.ENABLE is cleared and
log reads end with an error. Every memory enable is low for at least one
cycle on each side of each change of a macro's BIST enable.

A rising edge of START starts a run. The clk controller runs March C-
(up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on the A port of
every selected macro in parallel, at clk. When it ends, the pclk controller
runs the same test on the B ports of the selected log macros at pclk. A
selected macro fails if any read differs from the expected word. A macro
that the select leaves out is not accessed and keeps its contents.

The data backgrounds are all zeros and all ones. Every macro's BIST enable
follows MBIST mode whatever the macro select. The B pass starts when the A
pass ends, and a new START clears both done bits, except in a run with no
macro selected (section 8.2). Leaving MBIST mode during a
run aborts it. Outside scan mode the log is held in reset for the whole of
MBIST mode.

The length of each pass does not depend on the macro select, except that a
run with SELECT 0 ends at once (section 8.2) and a B pass with no log macro
selected ends at once. The table gives the rising edge of its own clock at
which each done bit is set.

.. table:: MBIST run length

   ======  =====  ==============================================  =====  =========
   Pass    Clock  Edges counted after                             Edges  Time
   ======  =====  ==============================================  =====  =========
   A       clk    the falling edge of tck in Update-DR that       5,130  42.75 us
                  sets START
   B       pclk   the clk edge that sets A done                   5,130  102.6 us
   B       pclk   the same, with no log macro selected            4      80 ns
   ======  =====  ==============================================  =====  =========

Each count of 5,130 holds 5,120 March operations (ten for each of 512
addresses), 4 cycles to synchronize START or A done and start the pass, and 6
cycles for the last reads and their compare. In silicon each synchronizer can
take one cycle more. A run on all 13 macros therefore sets both done bits
145.4 us after START, about 17,440 clk cycles, which is well under the limit
of 40,000 clk cycles.

STATUS bit 8 follows A done directly, and STATUS bit 9 follows B done through
a two-stage synchronizer in clk. MBIST_STATUS reaches the TAP as section 8.4
describes.

On leaving MBIST mode both store halves are empty and the log is emptied.
CTRL.ENABLE stays 0 and the other registers keep their values, so
``load_ready`` stays low and ``status_log_full`` high until software arms the
unit again. This holds also when MBIST mode was entered in mid-pattern
between the expected beat and the mask beat of a word: the mask beat is never
taken, however long the DMA offers it. Software re-arms the unit at a pattern
boundary with the procedure of section 6, repeating the interrupted pattern.

8 TAP
=====

The TAP follows IEEE 1149.1 on ``tck`` and ``trst_n``. It has no
boundary-scan register, so it carries IDCODE and BYPASS and three data
registers of its own. The controller changes state at the rising edge of
``tck``, where the shift registers also capture and shift. The instruction
and the control registers update at the falling edge of ``tck`` in Update-IR
and Update-DR. ``tdo`` changes at the falling edge and presents bit 0 of the
selected shift register in Shift-IR and Shift-DR. It is 0 in every other
state, since the block has no tri-state output. Every register shifts in and
out least significant bit first.

8.1 Instruction register
------------------------

The instruction register is 4 bits long. It captures 0101 in Capture-IR and
holds IDCODE after Test-Logic-Reset. The instructions are:

.. table:: Instructions

   ======  ============  =============  ======
   Code    Instruction   Data register  Length
   ======  ============  =============  ======
   0001    IDCODE        IDCODE         32
   0010    SCAN_CTRL     SCAN_CTRL      1
   0011    MBIST_CTRL    MBIST_CTRL     15
   0100    MBIST_STATUS  MBIST_STATUS   16
   1111    BYPASS        BYPASS         1
   others  BYPASS        BYPASS         1
   ======  ============  =============  ======

The codes 0000 and 0101 to 1110 select BYPASS as well. EXTEST, SAMPLE and
PRELOAD are not implemented.

8.2 Data registers
------------------

Capture-DR loads the selected register's shift stage and Shift-DR moves it
from ``tdi`` towards ``tdo``. SCAN_CTRL and MBIST_CTRL also have an update
stage, which takes the shift stage at the falling edge of ``tck`` in
Update-DR and drives the block. The other registers discard the bits shifted
in. The registers behave as follows.

.. table:: Data registers

   ============  ======  ======  ==========================  ===========  ==================
   Register      Length  Access  Capture-DR loads            Update-DR    Reset
   ============  ======  ======  ==========================  ===========  ==================
   IDCODE        32      RO      IDCODE_VALUE (section 8.3)  none         constant
   SCAN_CTRL     1       RW      the update stage            bit 0        0
   MBIST_CTRL    15      RW      the update stage            bits 14:0    0
   MBIST_STATUS  16      RO      the MBIST controllers'      none         0 after ``rst_n``
                                 status                                   and ``preset_n``
   BYPASS        1       RO      0                           none         constant
   ============  ======  ======  ==========================  ===========  ==================

A DR scan of SCAN_CTRL or MBIST_CTRL therefore returns the value in force
before the scan and writes the value shifted in. The fields are:

.. table:: Data register fields

   ============  =====  ======  ==============================================================
   Register      Bits   Name    Meaning
   ============  =====  ======  ==============================================================
   SCAN_CTRL     0      SCAN    1 sets scan mode (section 9)
   MBIST_CTRL    0      MODE    1 sets MBIST mode (section 7)
   MBIST_CTRL    1      START   a change from 0 to 1 in MBIST mode starts a run
   MBIST_CTRL    14:2   SELECT  bit 2+k selects macro k for the next run
   MBIST_STATUS  0      ADONE   the A pass on clk has ended
   MBIST_STATUS  1      BDONE   the B pass on pclk has ended
   MBIST_STATUS  2      BUSY    a controller is running, draining or holds a pending start
   MBIST_STATUS  15:3   FAIL    bit 3+k is set when macro k has failed (section 8.4)
   ============  =====  ======  ==============================================================

START is a level. A run starts when the clk domain sees START change from 0
to 1 while it sees MODE at 1. MODE and START cross into clk through separate
synchronizer flip-flops, so a scan that sets both from 0 can lose the start.
MODE is therefore set in one scan and START in a later one, and a new run
needs START written 0 and then 1. A START written while MODE is 0 starts
nothing, but the update stage keeps it, so a run then needs START written 0
and then 1 with MODE at 1. A START that rises during a run is held, and its
run starts once the B pass of the running one has ended. A START that rises
while another is held replaces it, with its SELECT.

SELECT is taken when the clk domain sees START rise and may be written in
the same scan as START. Later writes act on the next START only. A run with SELECT 0 ends at
once with both done bits set. If an earlier run had ended, such a run leaves
the done bits set without a change and does not restart the B pass, so the
fail flags of macros 8 to 12 keep the earlier run's values.

8.3 IDCODE
----------

IDCODE reads 0x2534_9001 in release 1.3, the 120 MHz macro, 0x2534_A001 in
release 2.1, the 150 MHz macro (section 11), 0x1534_B001 in release 3.0, the
compact macro, and 0x3534_B001 in release 3.2, its low-power revision. Its
fields are:

.. table:: IDCODE fields

   =====  =====================  ===========  ===========  ===========  ===========
   Bits   Field                  Release 1.3  Release 2.1  Release 3.0  Release 3.2
   =====  =====================  ===========  ===========  ===========  ===========
   31:28  version                0x2          0x2          0x1          0x3
   27:12  part number            0x5349       0x534A       0x534B       0x534B
   11:1   manufacturer identity  0x000        0x000        0x000        0x000
   0      fixed                  1            1            1            1
   =====  =====================  ===========  ===========  ===========  ===========

The part number tells the three macros apart, and the version field tells
revisions of one macro's die apart. Each release reads the IDCODE given
below.

.. table:: IDCODE of each release

   =======  ===========  =======  ============================================================
   Release  IDCODE       Version  Change against the release before
   =======  ===========  =======  ============================================================
   1.0      0x1534_9001  0x1      first release
   1.1      0x1534_9001  0x1      every SRAM read port returns a bypass value in scan mode
                                  (section 9.1)
   1.2      0x1534_9001  0x1      spare-cell clusters added, no change of function
   1.3      0x2534_9001  0x2      version field 0x2, set by tie connections in metal, no
                                  other change of function
   2.0      0x1534_A001  0x1      150 MHz speed grade, a separate macro with its own timing
                                  views, part number 0x534A (section 11)
   3.0      0x1534_B001  0x1      compact outline, a separate macro of 1.3's function and
                                  timing in a lower die, part number 0x534B
   3.1      0x2534_B001  0x2      low-power revision of the compact macro: clock gates on
                                  further register groups and a tree sized for power, the
                                  same function at every port, timing, outline and pins
   2.1      0x2534_A001  0x2      revision of 2.0 laid out anew with the RTL mends: one MBIST
                                  run at a time and no pass started by a reset (sections 8.2
                                  and 8.4), the fail pulse of a record that the FIFO took
                                  before a log reset (section 3.4), and bridge request fields
                                  that an APB reset leaves as they were (section 6)
   3.2      0x3534_B001  0x3      revision of 3.1 laid out anew with the same RTL mends as 2.1
   =======  ===========  =======  ============================================================

Releases 1.0 to 1.3 are the 120 MHz macro and read part number 0x5349.
Release 2.0 is the 150 MHz macro, laid out anew from the same RTL with its
own timing views, and reads part number 0x534A. Release 3.0 is the compact
macro, laid out anew from the same RTL at 120 MHz in the lower strip of the
cost-down chip, and reads part number 0x534B. Releases 3.1 and 3.2 are
revisions of that die and read versions 0x2 and 0x3 of part number 0x534B,
and release 2.1 reads version 0x2 of part number 0x534A. Only releases 2.1
and 3.2 carry the RTL mends. Each macro counts its versions
on its own, so version 0x1 of part number 0x534A or 0x534B is the first die
of that macro and not a revision of release 1.0. A test program identifies the
macro by bits 27:12 and the revision of its die by bits 31:28. Only a part
that reads part number 0x534A may run clk at 150 MHz.

Releases 1.0, 1.1 and 1.2 cannot be told apart by IDCODE, because all three
read 0x1534_9001. Release 1.0 differs from the two later ones only in the
read data of the macros in scan mode, and 1.1 and 1.2 behave the same at
every port and register. A test program that reads version 0x1 with part
number 0x5349 must therefore allow for any of the three.

The value is the constant IDCODE_VALUE of the RTL package ``sdu_pkg``. It is
not a parameter of the module ``sdu``, and no port or strap sets it, so chip
integration cannot change it at instantiation. The manufacturer identity 0x000
is a placeholder and not an assigned JEDEC code. In release 1.3 each
version bit is captured from a tie cell in the layout, so a later metal
revision of the 120 MHz macro can change the version by moving one
connection for each bit that changes (integration notes, section 7.2). A
different part number or manufacturer identity needs the RTL constant
changed, followed by a new synthesis and a new layout with its hand-off
views, as release 2.0 has. The testbench, the scan shift simulation and the
capture test check the value that the layout under test must read.

8.4 MBIST status of each macro
------------------------------

Bit 3+k of MBIST_STATUS is the fail flag of macro k, with the macros numbered
as in section 7. The flag covers the ports that a run tests on that macro:

.. table:: MBIST fail flags

   =====  ======  ===========  ==========================
   Bits   Macros  Ports        Controllers
   =====  ======  ===========  ==========================
   6:3    0-3     A            clk
   10:7   4-7     A            clk
   14:11  8-11    A, then B    clk, then pclk
   15     12      A, then B    clk, then pclk
   =====  ======  ===========  ==========================

A flag is set by the first read of its macro that differs from the expected
word and stays set until its controller starts again. The flags of the A
ports clear when a run starts, and those of the B ports when the B pass
starts. The flag of a macro that the run did not select reads 0 afterwards,
except after a run with SELECT 0 (section 8.2). A capture that shows bits 2:0
as 011 holds the run's final fail flags. BUSY can read 0 for a few pclk
cycles between the A and the B pass, so the end of a run is taken from the
done bits. STATUS bits 8 to 10 give the same done bits and the OR of the fail
flags (section 5.2).

Every MBIST_STATUS bit reaches the TAP through a two-stage synchronizer on
``tck``. With the clocks of section 1, a capture at the eighth rising edge of
``tck`` after the Update-DR that sets START, or later, shows the new run. The
flags belong to the controllers, so ``rst_n`` clears the A flags and ADONE,
``preset_n`` the B flags and BDONE, and ``trst_n`` neither. A reset of one
domain alone starts no pass and leaves the other controller's done bit and
flags as they were.

8.5 Test-Logic-Reset
--------------------

The TAP is in Test-Logic-Reset while ``trst_n`` is low, and reaches it from
any state within five rising edges of ``tck`` with ``tms`` high. ``trst_n``
resets the TAP at once. In
Test-Logic-Reset reached through ``tms``, the reset takes effect at the next
falling edge of ``tck``. Either way the instruction becomes IDCODE, and
SCAN_CTRL and MBIST_CTRL become 0, which ends scan mode and MBIST mode and
aborts a run in progress. The MBIST results stay in the controllers. A TAP
reset in MBIST mode leaves the unit disarmed, as any exit from MBIST mode does
(section 10.4).

9 Scan
======

The netlist has 16 scan chains, chain i running from ``scan_in[i]`` to
``scan_out[i]``. Every flip-flop on clk or pclk is a mux-scan flip-flop on a
chain, with its scan enable on ``scan_en``. The flip-flops of the TAP and of
its reset synchronizer, on ``tck``, are not scanned, because they hold the
block in scan mode while the chains shift. The chains are ordered by
placement and hold 366 or 367 flip-flops each in the final layout.

The chain description, a hand-off view, gives for each chain its ports, its
length in flip-flops and its number of lockup latches, followed by every cell
in shift order from ``scan_in`` with its kind, clock, floorplan column and
instance name. Its lengths are the ones that the tester uses.

A lockup latch (``sg13g2_dllrq_1``, reset tied inactive) follows every
flip-flop whose successor on the chain is on the other clock or in another
floorplan column. It is transparent while the launching flip-flop's clock is
low, so it holds the bit across the launching edge and adds no shift cycle.
Each latch is placed beside its launching flip-flop and is clocked from that
flip-flop's branch of the tree. The first stage of every synchronizer is
stitched directly ahead of its own second stage, and no chain ends on a first
stage.

Shift and capture run at 25 MHz (40 ns), with clk and pclk driven from one
tester edge. The shift mode of sign-off, in which ``scan_en`` is left free,
times every path between clk and pclk as one synchronous pair at that period,
for setup and hold at the slow and the fast corner. A capture cycle may
therefore pulse clk and pclk together from one tester edge, or either clock
alone. ``tck`` is not part of the capture, and the TAP stays in Run-Test/Idle.

Scan mode (SCAN_CTRL bit 0) and ``scan_en`` act on the block as listed below.

.. table:: Scan controls

   ===================  ============================================================
   Item                 Behaviour
   ===================  ============================================================
   Internal resets      Scan mode holds the resets of the clk and pclk domains and of
                        the log inactive, including their synchronizers, so ``rst_n``
                        and ``preset_n`` have no effect, and MBIST mode leaves the log
                        out of reset. The TAP reset is not affected.
   Macros               Scan mode holds the memory enables of every A, B and BIST
                        port low. The macros keep their contents. In release 1.0
                        their read data is not controlled by the chains, so patterns
                        treat it as unknown. From release 1.1 every read port returns
                        the bypass value of section 9.1. An MBIST run during scan
                        mode fails, since its accesses are blocked.
   Clock gates          ``scan_en`` high opens every clock gate. With ``scan_en`` low
                        each gate follows its functional enable. This holds whatever
                        scan mode is.
   Flip-flops           ``scan_en`` high selects the chain input of every scanned
                        flip-flop, also outside scan mode.
   ===================  ============================================================

``scan_en`` must therefore be low whenever scan mode is 0. The sequences for
entering and leaving scan mode and for shift and capture are given in section
10.2.

9.1 Read bypass (release 1.1)
-----------------------------

From release 1.1 each macro wrapper replaces the read data of every read port
with a bypass value while scan mode is 1. A port's bypass value is formed only
from that port's own inputs, ahead of the scan-mode gating of its memory
enable, and on that port's clock, so the bypass adds no clock-domain crossing.
The macro's own read data is ignored in scan mode. With scan mode 0 the
wrapper behaves exactly as in release 1.0.

Each port has a 13-bit fold vector F, and bit i of its read data takes
F[i mod 13]. The fold vectors are listed below, bit 0 first.

.. table:: Fold vectors of the read ports

   ========================  ======================================================
   Port                      F[0] to F[12]
   ========================  ======================================================
   Store, 512 x 64           ``addr[0]`` to ``addr[8]``, ``men``, ``wen``, ``ren``,
                             ``bist_en``
   Log port A, 512 x 32      ``a_addr[0]`` to ``a_addr[8]``, ``a_men``, ``a_wen``,
                             ``a_ren``, ``a_bist_en``
   Log port B, 512 x 32      ``b_addr[0]`` to ``b_addr[8]``, ``b_men``, ``b_wen``,
                             ``b_ren``, ``b_bist_en``
   ========================  ======================================================

The read data in scan mode is then as follows.

.. table:: Read data in scan mode

   ==================  ===================================================  ========
   Port                Bit i of the read data                               Clock
   ==================  ===================================================  ========
   Store               ``din[i] XOR F[i mod 13]``, i = 0 to 63              clk
   Log port A          ``a_din[i] XOR F[i mod 13]``, i = 0 to 31            clk
   Log port B          ``F[i mod 13]``, i = 0 to 31                         pclk
   ==================  ===================================================  ========

Port B only reads, and its write data is the constant 0, so it returns its
address and enables alone. In the design ``a_ren`` and ``b_wen`` of the log
macros are constant 0, so bits 11 and 24 of log port A return ``a_din`` itself
and bits 10 and 23 of log port B are 0. The BIST inputs other than the BIST
enable, and the BIST memory enables, are not folded.

Functional operation may continue in scan mode with ``scan_en`` low, and the
unit's ports then see the bypass values as follows. The store is read after
each taken strobe, and its read register captures one cycle after the
access, when the port is idle. An idle store port has its enables low, its
address at the next word to be written and its write data at the last
complete word loaded, so the compare takes that word folded with that
address as the expected and mask data. An APB read of LOG_HEADER or
LOG_VECTOR0 to LOG_VECTOR3 takes port B's data when its enables are low and
its address is the read pointer, and so returns that pointer folded into the
fold vector. Log entries are written in address order from 0 after a log
reset. Records made in scan mode leave the macros' contents unchanged.

The read data is combinational in the port's inputs, which are driven by
scanned flip-flops on the port's clock. A capture cycle therefore loads each
read register with the bypass value of the loaded state, and ATPG sees no
unknown from the macros. A read register captures only while its clock gate
is open, that is when its functional enable is 1 in the loaded state or
``scan_en`` is high. In scan mode the wrapper's bypass multiplexer is timed in
shift and tap. In func and mbist scan mode is 0 by case analysis, and only
the macro's read path is timed.

10 Test access sequences
========================

The tester and chip integration reach scan and MBIST through the TAP with the
sequences below. Every scan starts and ends in Run-Test/Idle. The host drives
``tms`` and ``tdi`` after a falling edge of ``tck`` and samples ``tdo`` at the
rising edge.

10.1 TAP scans
--------------

An IR scan takes 10 rising edges of ``tck``. The table gives the state in
which each edge occurs and the values that the host drives for it.

.. table:: IR scan from Run-Test/Idle

   =====  ==============  ===  ==============  =========================================
   Edge   State           tms  tdi             Effect
   =====  ==============  ===  ==============  =========================================
   1      Run-Test/Idle   1    0               to Select-DR-Scan
   2      Select-DR-Scan  1    0               to Select-IR-Scan
   3      Select-IR-Scan  0    0               to Capture-IR
   4      Capture-IR      0    0               shift stage loads 0101, to Shift-IR
   5-7    Shift-IR        0    code bits 0-2   ``tdo`` gives captured bits 0-2
   8      Shift-IR        1    code bit 3      ``tdo`` gives captured bit 3, to Exit1-IR
   9      Exit1-IR        1    0               to Update-IR, instruction taken at the
                                               falling edge that follows
   10     Update-IR       0    0               to Run-Test/Idle
   =====  ==============  ===  ==============  =========================================

A DR scan of an n-bit register takes n+5 rising edges.

.. table:: DR scan of n bits from Run-Test/Idle

   ========  ==============  ===  ===============  ===================================
   Edge      State           tms  tdi              Effect
   ========  ==============  ===  ===============  ===================================
   1         Run-Test/Idle   1    0                to Select-DR-Scan
   2         Select-DR-Scan  0    0                to Capture-DR
   3         Capture-DR      0    0                register captured, to Shift-DR
   4 to n+2  Shift-DR        0    bits 0 to n-2    ``tdo`` gives captured bits 0 to n-2
   n+3       Shift-DR        1    bit n-1          ``tdo`` gives captured bit n-1, to
                                                   Exit1-DR
   n+4       Exit1-DR        1    0                to Update-DR, update at the falling
                                                   edge that follows
   n+5       Update-DR       0    0                to Run-Test/Idle
   ========  ==============  ===  ===============  ===================================

10.2 Scan test
--------------

Scan mode is entered as follows.

1. Hold ``scan_en`` low and ``trst_n`` high, with MBIST mode off. After a
   reset of the TAP, keep ``tms`` high for five edges and then low for one to
   reach Run-Test/Idle.
2. IR scan of 0010 (SCAN_CTRL). ``tdo`` returns 0101.
3. DR scan of 1 bit with ``tdi`` 1. ``tdo`` returns 0. At the falling edge of
   ``tck`` in Update-DR scan mode is set, the internal resets are held
   inactive and the macros are disabled.
4. Optionally, a second DR scan of 1 returns 1, which confirms scan mode.
5. Leave the TAP in Run-Test/Idle with ``tms`` low and ``trst_n`` high until
   scan test ends, since Test-Logic-Reset ends scan mode. ``tck`` may stop.
6. The tester stops the functional clocks and drives clk and pclk at 40 ns
   from one tester edge.

The first edge of the scan clocks must come at least 25 ns after the falling
edge of ``tck`` in the Update-DR of step 3, which sets scan mode. Steps 5 and
6 already give this interval, since the TAP reaches Run-Test/Idle only at the
next rising edge of ``tck``, half a ``tck`` period later, and the scan clocks
start after that. Section 11.4 bounds the delay of scan mode by it.

Each pattern is then shifted and captured as follows, with L the length of
the longest chain in the chain description (367 in the final layout).

1. Set ``scan_en`` high. For L cycles, drive ``scan_in[15:0]`` and pulse clk
   and pclk together, with the scan port timing of section 2. A chain of n
   flip-flops holds the last n bits driven on its input and shows at
   ``scan_out`` the bit driven n cycles earlier. The bits shifted out are the
   response of the previous pattern.
2. Set ``scan_en`` low and apply the pattern's values at the functional
   inputs.
3. Give one capture cycle, in which one tester edge pulses clk and pclk
   together, or either of them alone.
4. Set ``scan_en`` high and shift L cycles as in step 1, which unloads the
   response and loads the next pattern.

Scan mode is left as follows. The chains leave every flip-flop in an
arbitrary state, so both domains are reset on the way out.

1. Set ``scan_en`` low and assert ``rst_n`` and ``preset_n``. They take no
   effect while scan mode holds the internal resets inactive.
2. Return clk and pclk to their functional sources.
3. DR scan of 1 bit with ``tdi`` 0, with SCAN_CTRL still the instruction
   (otherwise an IR scan of 0010 first). At the falling edge of ``tck`` in
   Update-DR scan mode ends and both domains and the log enter reset.
   Test-Logic-Reset, by ``trst_n`` or ``tms``, ends scan mode the same way.
4. Hold ``rst_n`` and ``preset_n`` for their minimum length (section 6) with
   the clocks running, then release them.
5. Arm the unit as after ``rst_n`` (section 10.4).

10.3 MBIST run
--------------

A run on the macros selected by the 13-bit mask S (bit k for macro k, section
7) goes as follows. The values given are those for all 13 macros.

1. Stop the test controller and the DMA, and hold ``scan_en`` low with scan
   mode off. MBIST mode disarms the unit (section 7).
2. IR scan of 0011 (MBIST_CTRL).
3. DR scan of 15 bits with MODE 1, START 0 and SELECT S, which is the value
   4S+1 (0x7FFD). MBIST mode is set at the falling edge of ``tck`` in
   Update-DR.
4. DR scan of 15 bits with MODE 1, START 1 and SELECT S, which is 4S+3
   (0x7FFF). ``tdo`` returns the value of step 3. START rises at the falling
   edge of ``tck`` in Update-DR, and the run starts once the clk domain has
   completed its MBIST entry.
5. IR scan of 0100 (MBIST_STATUS). The first status capture then falls on
   the fourteenth rising edge of ``tck`` after the Update-DR of step 4, past
   the eight edges of section 8.4, so every capture shows the new run.
6. DR scan of 16 bits with ``tdi`` 0, repeated until bits 2:0 read 011. The
   run ends within the length given in section 7. A host that does not poll
   waits that long in Run-Test/Idle and reads once. A run that has not ended
   by then has failed.
7. Bits 15:3 of the last capture are the fail flags of macros 0 to 12. The
   run passes when the flag of every selected macro is 0, and a passing run
   reads 0x0003.
8. For another run, return to step 2 and repeat from there. Step 3 writes
   START 0, so that step 4 gives a new rising edge.
9. To leave MBIST mode, IR scan of 0011 and a DR scan of 15 bits with the
   value 0. Test-Logic-Reset ends MBIST mode too. Leaving during a run aborts
   it. The results stay readable in MBIST_STATUS and STATUS.
10. Arm the unit again (section 10.4).

10.4 Re-arming the unit
-----------------------

After ``rst_n``, and after scan test, which ends with ``rst_n``, the unit is
armed by the procedure of section 6. Every clk register then holds its reset
value and is written again.

On leaving MBIST mode, by MBIST_CTRL or by a TAP reset, the unit is disarmed.
CTRL.ENABLE is 0, ``load_ready`` and ``status_store_ready`` stay low and
``status_log_full`` stays high until software arms the unit. The store halves
are empty and the log has been emptied. MBIST mode resets no other register,
so PATTERN_LENGTH, START_PATTERN, TEST_PATTERNS and LOC_CTRL keep their
values. Software re-arms the unit as follows.

1. Read STATUS until bits 4:0 read 00010, which shows MBIST mode ended in
   the clk domain (bit 3) and the log out of reset (bit 4). A write of
   CTRL.ENABLE before bit 3 clears is ignored.
2. If MBIST interrupted a test, abort the test controller and the DMA.
3. Write START_PATTERN with the number of the pattern to run or repeat,
   TEST_PATTERNS with the patterns left from that one, and PATTERN_LENGTH and
   LOC_CTRL where they change. Write CTRL with ENABLE 1, and with CLEAR 1
   where the counters start again.
4. Restart the DMA at word 0 of that pattern, then the test controller at
   shift 0 of the same pattern.

11 Speed grade at 150 MHz (release 2.0)
=======================================

Release 2.0 is a second hard macro of the block, the level ``sdu_150``, which
runs clk at 150 MHz (6.667 ns) for a faster member of the chip family. Its
function is that of release 1.3 (release 1.0 with the read bypass of section
9.1), and its ports, registers, resets, modes and test sequences are those of
sections 2 to 10. It differs from release 1.3 in the clk period, in the
figures of this section that follow from it and in its IDCODE (section 8.3).
Release 1.3 stays the 120 MHz macro.

pclk, tck, the 40 ns scan shift clock, a setup uncertainty of 3% of each
period and a hold uncertainty of 0.05 ns are kept. The port budgets are the
wire and launch delays of the neighbouring partitions, which the grade does
not change, so they stay in ns. Every other figure of the constraints that
follows from the clk period is derived again below for both macros, and
release 1.x keeps its own figures. Figures of release 2.0 marked as planned
are the estimates that the layout was planned to; the grade's sign-off run
(run 17) measured the figures given after each table.

11.1 Core clock and read paths
------------------------------

The macro read paths set the grade's ceiling. Each store read and each log
port A read runs from the macro's clock pin through its access time and the
bypass multiplexer of section 9.1 into a read register next to the macro's
pins. The table gives the core clock and the worst of these paths at the
slow corner with the 5% derate, and the other macro paths that the macro's
clock timing moves. The figures of release 1.3 are those of release 1.1 (run
09), whose read paths 1.2 and 1.3 keep.

.. table:: Core clock and macro paths

   ================================================  =================  ==============================
   Figure                                            Release 1.3        Release 2.0
   ================================================  =================  ==============================
   clk period                                        8.333 ns, 120 MHz  6.667 ns, 150 MHz
   setup uncertainty, 3% of the period               0.25 ns            0.20 ns
   hold uncertainty                                  0.05 ns            0.05 ns
   macro access time, slow corner, 5% derate         6.93 ns            6.93 ns
   read register setup time                          about 0.33 ns      about 0.33 ns
   macro clock lead at the worst read register       0.57 ns            at least 1.0 ns, about 1.1 ns
                                                                        planned
   read setup slack, log port A                      +1.275 ns          +0.09 ns at a 1.0 ns lead,
                                                                        +0.19 ns at 1.1 ns (planned)
   read setup slack, store                           +1.324 ns          +0.14 ns at a 1.0 ns lead,
                                                                        +0.24 ns at 1.1 ns (planned)
   setup slack into the macros                       about +5 ns        about +2.9 ns at a 1.0 ns lead
                                                                        (planned)
   hold slack at the read registers, fast corner     +1.946 ns (store)  about +1.7 ns (planned)
   ================================================  =================  ==============================

The period is 1.666 ns shorter and the setup uncertainty 0.05 ns smaller, so
with release 1.3's clock tree the read slacks would be -0.34 ns (log port A)
and -0.29 ns (store). The access time, the multiplexer and the register
setup are fixed, and the term that the layout can change is the time by
which the macro's clock leads the read register, which adds to the read path
in full. In release 2.0 every macro's clock pin must therefore lead each of
its read registers by at least 1.0 ns at the slow corner, taking the
register's early clock arrival against the macro's late one, as a setup
check with the 5% derate sees them. About 1.1 ns is planned. The lead is built in the
clock tree stage and measured register by register, after that stage and on
the final layout, at both corners. A mean over the registers does not serve.
In release 1.3 the macros lead their read registers by 0.74 ns on average,
but the worst register's clock arrives at 1.792 ns against its macro's
``A_CLK`` at 1.219 ns, a lead of 0.57 ns. The estimates take release 1.3's
worst read slack to lie at that register, so a register that already had
more lead gains less than the 0.43 ns of a 1.0 ns lead.

Run 17 measured, at the slow corner on the extracted wires of the final
layout, a least lead of 1.158 ns over the 672 read registers, read setup
slacks of +0.238 ns (log port A, tap mode) and +0.407 ns (store), and
+2.112 ns of setup into the macros (+3.592 ns in release 1.3); at the fast
corner, hold at the read registers of +1.659 ns (store) and +1.693 ns (log
port A) and hold into the macros of +0.089 ns (+0.078 ns in release 1.3).

The paths into the macros (address, write data and enables) start at
registers and end at the macro's pins, so they give up the lead that the
read paths gain. They have about 5 ns in hand at 120 MHz and keep about
+2.9 ns at 150 MHz with a 1.0 ns lead. Hold into the macros (+0.87 ns at the
slow corner in release 1.3) gains the added lead, and hold at the read
registers loses it, which leaves about +1.7 ns at the fast corner.

11.2 Port budgets
-----------------

Each port budget counts from the mean arrival of its clock at the block's
registers, for which the constraints take the register whose clock arrives
nearest that mean as reference. The clock tree's insertion delay (for clk
1.914 ns at the slow corner and 0.773 ns at the fast corner in release 1.3,
integration notes, section 2) therefore lies outside every budget, and the
chip balances its own tree against it. Counted from the clock port instead,
an output of release 2.0 would lose the whole insertion delay, and 3.167 ns
would shrink to about 1.25 ns.

The path inside the block, from the pin to a register's data pin or from a
register's clock pin to the pin, has the period less the budget and the
setup uncertainty. The register's setup time or clock-to-output delay and
the distance of its clock from the mean arrival come out of that time. The
table gives it for both macros. The rows on clk apply in func, mbist and
tap. In shift the chain, load, status and APB ports keep their budgets
against the 40 ns shift clock, and the scan ports take 16 ns.

.. table:: Port budgets and the time left inside the block

   ===============================  ====  ==========  ========  ===========  ===========
   Ports                            Dir   Clock       Budget    Left in 1.3  Left in 2.0
   ===============================  ====  ==========  ========  ===========  ===========
   ``chain_resp``, ``chain_shift``  in    clk         4.5 ns    3.583 ns     1.967 ns
   ``load_valid``, ``load_data``    in    clk         3.7 ns    4.383 ns     2.767 ns
   ``load_ready``, ``status_*``     out   clk         3.3 ns    4.783 ns     3.167 ns
   ``scan_*``                       both  clk         3.333 ns  4.750 ns     3.134 ns
   ``scan_*``, shift                both  clk, 40 ns  16.0 ns   22.8 ns      22.8 ns
   ``apb_*``                        both  pclk        8.0 ns    11.4 ns      11.4 ns
   ``tms``, ``tdi``                 in    tck         20.0 ns   28.5 ns      28.5 ns
   ``tdo``                          out   tck         20.0 ns   3.5 ns       3.5 ns
   ===============================  ====  ==========  ========  ===========  ===========

``tdo`` is launched at the falling edge of ``tck``, so it has half the period
before its budget. The scan ports keep 3.333 ns outside shift, 40% of the
120 MHz period, like the other budgets in ns, so that the tester times them
the same way for both macros. Taken as 40% of the grade's period the budget
would be 2.667 ns, which would give the tester less time.

11.3 Bounds of the constraints
------------------------------

The crossings between the asynchronous clocks and the paths from the reset
pins are bounded by a maximum delay with clock latency ignored, and have no
hold check. The table lists every such bound for both macros. Outside shift
each crossing between clk and another clock is bounded by one clk period,
the faster of the two. In shift, clk and pclk are timed as one synchronous
pair at 40 ns, and the bounds against tck take the 40 ns shift clock.

.. table:: Bounds with clock latency ignored

   =======================================  ================  ===========  ===========  ====================================
   Bound                                    Modes             Release 1.3  Release 2.0  Rule
   =======================================  ================  ===========  ===========  ====================================
   tck to clk, clk to tck                   func, mbist, tap  8.333 ns     6.667 ns     one clk period
   tck to clk, clk to tck                   shift             40.0 ns      40.0 ns      one period of the shift clock
   clk to pclk, pclk to clk                 func, mbist, tap  8.333 ns     6.667 ns     one clk period
   tck to pclk, pclk to tck                 func, mbist, tap  20.0 ns      20.0 ns      one pclk period
   tck to pclk, pclk to tck                 shift             40.0 ns      40.0 ns      one period of the shift clock
   ``rst_n`` to its synchronizers           all               4.0 ns       3.3 ns       half a clk period, rounded down
   ``preset_n`` to its synchronizers        all               8.0 ns       8.0 ns       the APB port budget
   ``trst_n`` to the TAP                    all               20.0 ns      20.0 ns      the TAP port budget
   scan mode to the clk domain              tap               8.333 ns     20.0 ns      1.3: the tck to clk bound;
                                                                                        2.0: section 11.4
   =======================================  ================  ===========  ===========  ====================================

Half a clk period is 4.167 ns at 120 MHz and 3.333 ns at 150 MHz. Release
1.x bounds ``rst_n`` by 4.0 ns and release 2.0 by 3.3 ns. Scan mode is timed
only in tap, since func and mbist hold it at 0 and shift at 1 by case
analysis.

No bound is eased without a reason. The bounds that follow from the clk
period tighten with it, those that stand for a port budget or for pclk and
tck stay, and the scan port budgets stay in ns (section 11.2). The one bound
that is eased is that of scan mode, from one clk period to 20 ns, because
the scan test sequence gives scan mode that long before its first use
(section 11.4).

11.4 Scan-mode bound
--------------------

Scan mode is a static test control. The update stage of SCAN_CTRL, on
``tck`` at the west end, drives the hold of the internal resets and the
bypass select of every macro wrapper, as far as slice 3 at the east end. In
release 1.3 the longest of these paths, in tap mode, reaches the reset and
bypass pins of slice 3 in 6.370 ns plus a recovery time of 0.322 ns, through
about 40 buffers that repair inserted, and meets the one-period bound of
8.333 ns with 1.640 ns to spare. Under a bound of 6.667 ns it would fail by
0.03 ns, and the path is already buffered, so repair has nothing left to
gain.

Scan mode has to settle only before the first clk edge that uses it, the
first edge of the scan clocks. The sequence of section 10.2 gives it the
time below, counted from the falling edge of ``tck`` at which scan mode is
written, with ``tck`` at 50 ns.

.. table:: Scan mode entry

   ====================================================================  ==============
   Event (section 10.2)                                                  Time
   ====================================================================  ==============
   falling edge of ``tck`` in Update-DR, scan mode is set (step 3)       0 ns
   next rising edge of ``tck``, the TAP goes to Run-Test/Idle (step 5)   25 ns
   first edge of the scan clocks (step 6)                                25 ns or later
   ====================================================================  ==============

Because the bound ignores clock latency, 5 ns of the 25 ns are kept for what
it does not see, namely the insertion delay of the ``tck`` tree ahead of the
scan-mode register (0.814 ns at the slow corner in release 1.3) and the
placement of the scan clock edges against ``tck`` at the block's ports, by
the tester and the chip's clock paths. The insertion delay of the block's
clk tree only adds to the interval, and the recovery time at the reset pins
is part of the timed path. The bound of release 2.0 is therefore 20 ns from
the scan-mode register to every pin of the clk domain, and the spine is
placed or routed to meet it. Release 1.x keeps one clk period, 8.333 ns, so
its constraints keep their meaning. Functional clk edges that still come
during steps 3 to 5 may capture values that are settling, and the chains
overwrite every such flip-flop before the first capture.

11.5 Run length, latency and rates
----------------------------------

The MBIST run length, the record latency and the controller's reaction are
counted in clk cycles and keep their counts. The minimum reset lengths are
counted in pclk and tck cycles and keep their times. The table gives the
figures that change with the clk period.

.. table:: Figures that follow from the clk period

   ================================================  =====================  =====================
   Figure                                            Release 1.3            Release 2.0
   ================================================  =====================  =====================
   MBIST A pass, 5,130 clk edges                     42.75 us               34.20 us
   MBIST run on all 13 macros, START to both done    145.4 us, about        136.8 us, about
                                                     17,440 clk cycles      20,520 clk cycles
   record latency, 7 clk cycles                      58.3 ns                46.7 ns
   response rate at one shift every 2 clk cycles     7.68 Gb/s              9.60 Gb/s
   load rate at one beat a clk cycle                 15.36 Gb/s             19.20 Gb/s
   ``rst_n`` minimum length, 4 pclk cycles (80 ns)   9.6 clk cycles         12 clk cycles
   ================================================  =====================  =====================

The B pass runs on pclk and takes 102.6 us in both. The MBIST run stays well
under the limit of 40,000 clk cycles.
