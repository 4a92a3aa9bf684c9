# Sperrylite-SDU

Sperrylite-SDU is the scan diagnostic unit of an automotive safety
microcontroller. At key-on the chip's logic self-test unloads 128 scan chains,
and this block compares each shift's responses with an expected value and a
mask from a double-buffered SRAM store, counts fails per chain, logs each
failing shift as a 160-bit record in SRAM for readout over APB, and locates
blocked chains. It has a TAP, full scan and MBIST on its 13 SRAM macros, and
is hardened as one flat level, `sdu`, in IHP SG13G2 at 120 MHz, as a
second macro of the same function at 150 MHz, the speed grade `sdu_150`
(releases 2.0 and 2.1), as a third at 120 MHz in the lower strip of the
cost-down chip, the compact outline `sdu_compact` (release 3.0), and as a
revision of that macro that draws less power, the low-power revision
`sdu_lp` (releases 3.1 and 3.2). Releases 2.1 and 3.2 carry four RTL mends:
one MBIST run at a time, no MBIST pass started by a reset of one domain,
the fail pulse of a record that the FIFO takes just before a log reset, and
bridge request fields that an APB reset cannot change. Releases 1.0 to 1.3,
2.0, 3.0 and 3.1 do not carry them.

![Routed block](doc/images/sdu_layout.png)

The picture shows the routed block (4,219 um by 1,055 um core): the eight
store macros in two rows with the compare channel between them, the five log
macros below, the central logic in the middle column, the chain inputs on the
north edge and the load, status and APB ports on the south edge.

Release 1.1 added the scan-mode read bypass in free sites of that layout,
release 1.2 added 69 clusters of spare cells for changes in metal only, and
release 1.3 uses five of them to set the IDCODE version to 0x2 in metal
(`doc/images/sdu_eco1_cells.png`, `doc/images/sdu_eco2_spares.png`,
`doc/images/sdu_eco3_connections.png`).

![Routed block of the 150 MHz grade](doc/images/sdu_150_layout.png)

The 150 MHz grade is laid out anew from the same RTL in the same die, with
the same ports, pins and supply taps, so that the chip takes either macro in
the same place. Its SRAMs are clocked at least 1.0 ns ahead of each of their
read registers, and its spare-cell clusters are placed with the logic before
the clock tree. The picture shows release 2.1, the grade with the RTL mends,
which also serves a chip that runs the macro of release 1.3 at 120 MHz.

![Routed block of the compact outline](doc/images/sdu_compact_layout.png)

Release 3.0, the compact outline, is laid out anew from the same RTL at
120 MHz in a die of 4,238.88 um by 888.30 um, 17% less area, with release
1.3's north and south pin positions and supply taps. Its macro keep-outs
are sized edge by edge, its bands from release 1.3's placed cells, and its
placement is timed in every mode.

![Routed block of the low-power revision](doc/images/sdu_lp_layout.png)

The low-power revision keeps release 3.0's function at every port, its
timing, outline, pins and supply taps, and draws less power: 25 more clock
gates hold 977 free-running flip-flops, and its clock tree is sized for
power. The picture shows release 3.2, the revision with the RTL mends, whose
logic draws 29.21 mW in the all-fail burst (3.1: 28.57 mW, 3.0: 34.69 mW).

## Targets and results

The release 1.3 column gives the figures of the 120 MHz macro from `make
signoff-record` on a clean checkout of commit d21de13 (sign-off run 11,
`runs/11_eco3.rst`), unless the row names another source; runs 16 and 22
rebuilt releases 1.0 to 1.3 to the same layouts and compared them with
their records again, run 22 also release 2.0, and runs 30 and 31 rebuilt
releases 1.0 to 3.0 to the same layouts and compared all six with their
records, as runs 39 and 41 did for releases 1.0 to 1.3 and 3.0. The release 2.1 and 3.2 columns give the figures of the 150 MHz
grade and the low-power revision with the RTL mends from the sign-off run
39 (`runs/33_mends.rst`), `make signoff-record` with both levels'
configurations on a clean checkout of commit fea289e, which rebuilt every
other release to the same final DEFs. The release 3.0 column gives the
compact macro's figures from the sign-off run 22
(`runs/22_compact_signoff.rst`), `make signoff-record` on a clean checkout
of commit 61549ec. The IR drops of release 3.2 are at the macros' counted
power, which its load variants add, and the other columns' at the power
that their sign-off runs booked (counted figures in runs 27 and 39).
Release 3.1's figures are in `runs/30_lp_signoff.rst`, release 2.0's in
`runs/16_grade_signoff.rst`, release 1.2's in `runs/10_eco2.rst`, release
1.1's in `runs/09_eco1.rst` and release 1.0's in `runs/08_release.rst`.
Slack is the worst over all four modes (func, shift, mbist, tap).

| Target (Statement of Work) | Limit | Release 1.3, 120 MHz | Release 2.1, 150 MHz | Release 3.0, compact | Release 3.2, low power | Source |
|---|---|---|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV | 8.333 ns (1.3, 3.0, 3.2), 6.667 ns (2.1) | setup slack +1.292 ns | setup slack +0.374 ns | setup slack +1.179 ns | setup slack +0.783 ns | runs 11, 39, 22, 39 |
| Hold at the fast corner | 0 ns | hold slack +0.076 ns | hold slack +0.067 ns | hold slack +0.083 ns | hold slack +0.065 ns | runs 11, 39, 22, 39 |
| APB 50 MHz, TCK 20 MHz, shift and capture 25 MHz | met | slack positive in every mode | slack positive in every mode | slack positive in every mode | slack positive in every mode | runs 11, 39, 22, 39 |
| Port budgets (chains 4.5, load 3.7/3.3, status 3.3, APB 8, TAP 20, scan 16 and 3.333 ns) | as SDC | sdc and constrained pass | sdc and constrained pass, the same budgets in ns | sdc and constrained pass, 1.3's constraints | sdc and constrained pass, 1.3's constraints | runs 11, 39, 22, 39 |
| SRAM clock ahead of each read register, slow corner (grade) | 1.0 ns | 0.57 ns at the worst register | 1.170 ns at the worst of 672 registers | not required at 120 MHz | not required at 120 MHz | macro lead check, runs 39, 22 |
| Outline 4:1 at 54% starting utilization, fixed at freeze | die 4,535,000 um2 (3,766,000 for 3.0 and 3.2) | die 4,238.88 x 1,069.74 um (4,534,499 um2), 53.94% | the same die, 54.70% at the floorplan | its own outline (4:1 strip kept by 1.0 to 2.0): die 4,238.88 x 888.30 um (3,765,397 um2, limit 3,766,000), 4.83:1, 65.83% at the floorplan (65.15% with 1.3's cells) | 3.0's outline, frozen against its layout (3,765,397 um2), 65.81% at the floorplan | runs 11, 39, 22, floorplan check |
| Pin edges, macro orientation, Metal1 to TopMetal1 | plan | floorplan check passes; 1.3 pins equal to 1.2, 1.1 and 1.0 | floorplan check passes; ports, pins, pin order and outline equal 1.3's (frozen, 4 of 4; 387 LEF pins) | floorplan check passes with the outline's targets; ports and pin order equal 1.3's (frozen, 2 of 2); north and south pins' x, layers and shapes, every pin's edge and order equal 1.3's (pin check, 10 of 10) | ports, pins, pin order and outline equal 3.0's (frozen, 4 of 4) | runs 11, 39, 22, 39 |
| Nothing on TopMetal2 | 0 shapes | 0 shapes | 0 shapes | 0 shapes | 0 shapes | TopMetal2 check, runs 11, 39, 22, 39 |
| Five supply taps per rail on TopMetal1 | 5 | 5 per rail | 5 per rail, at 1.3's places | 5 per rail, at 1.3's x positions | 5 per rail, at 3.0's places | floorplan check, frozen |
| Static IR drop, all-fail burst | 1.6% | 0.169% (2.03 mV at 71.5 mW) | 0.187% (2.24 mV at 89.74 mW) | 0.158% (1.90 mV at 71.2 mW) | 0.148% (1.77 mV at 78.99 mW with the macros' counted power) | runs 11, 39, 22, 39 |
| Static IR drop, parallel MBIST A pass | 1.6% | 0.160% (1.93 mV at 106.0 mW) | 0.184% (2.21 mV at 133.36 mW) | 0.142% (1.71 mV at 106.0 mW) | 0.157% (1.89 mV at 119.81 mW, counted) | runs 11, 39, 22, 39 |
| Logic power (all but the 13 macros), all-fail burst | 30.0 mW (3.2) | 35.01 mW | 44.25 mW at 150 MHz | 34.69 mW | 29.21 mW | runs 11, 39, 22, 39 |
| Power with the macros' counted access energy, burst and MBIST A pass | stated | 84.79, 124.41 mW | 106.39, 156.37 mW | 84.48, 124.38 mW | 78.99, 119.81 mW | runs 27, 39 |
| Size | about 30,000 cells | 25,330 in the reference netlist, 34,705 placed (897 spare cells and 414 ties among them, 5 and 4 of them used by 1.3) | 25,735 synthesized, 39,285 placed (897 spare cells and 414 ties among them) | 25,233 synthesized, 35,782 placed (884 spare cells and 408 ties among them) | 24,590 synthesized, 35,329 placed (975 spare cells and 450 ties among them) | runs 11, 39, 22, 39 |
| Sustained rate | 2.0 clocks per shift | 2.000 | 2.000 | 2.000 | 2.000 | bench workload, runs 11, 39, 22, 39 |
| Fail records in an all-fail burst | 1.0 per shift | 1.000 | 1.000 | 1.000 | 1.000 | bench workload, runs 11, 39, 22, 39 |
| Latency, chain pin to FIFO | 7 cycles | 7 | 7 | 7 | 7 | bench workload, runs 11, 39, 22, 39 |
| MBIST on all 13 macros | < 40,000 cycles | 17,458 (RTL); gate simulation passes | 20,550 at 150 MHz on the RTL and on the final netlist | 17,458 on the RTL and on the final netlist | 17,458 on the RTL and on the final netlist | bench mbist, netlist bench, runs 11, 39, 22, 39 |
| Scan chains | 16, spread <= 4 | 16, 366 to 367 flops, 107 lockup latches, as in 1.0; 138 unused spare flip-flops off the chains; description equal to 1.2's | 16, 368 to 369 flops, 117 lockup latches, its own description; 138 spare flip-flops off the chains; no chain ends on a read register | 16, 366 to 367 flops, 125 lockup latches, its own description; 136 spare flip-flops off the chains | 16, 368 to 369 flops, 127 lockup latches, its own description; 150 spare flip-flops off the chains; every chain ends on clk | scan chain check, runs 11, 39, 22, 39 |
| Scan shift and capture on the final netlist | pass | all 16 chains; 5,864 of 5,864 flops compared, 0 unknown, 0 mismatches, 18 of 18 read ports covered | all 16 chains at the grade's period; 5,892 of 5,892 flops in each of 256 patterns, 0 unknown, 0 mismatches, 18 of 18 read ports covered | all 16 chains; 5,864 of 5,864 flops in each of 256 patterns, 0 unknown, 0 mismatches, 18 of 18 read ports covered | all 16 chains; 5,892 of 5,892 flops in each of 256 patterns, 0 unknown, 0 mismatches, 18 of 18 read ports covered | runs 11, 39, 22, 39 |
| Resets at minimum length from a random start | pass | rst_core, rst_apb, rst_min from start states 1, 2, 3 in both simulators: 18 of 18 | 18 of 18 at 6.667 ns; each run states its period and fails at 8.333 ns | 18 of 18 | 18 of 18 | runs 11, 39, CI |
| DRC and LVS | clean | DRC (main and extra rules) and LVS pass | DRC (main and extra rules), LVS and antennas pass | DRC (main and extra rules), LVS and antennas pass | DRC (main and extra rules), LVS and antennas pass | runs 11, 39, 22, 39 |
| Spare cells for metal-only changes | each kind within 200 um of every logic cell | 69 clusters, 193.9 um at most in 1.2; after 1.3 the unused mux2, buf4 and tie-high reach 588.4, 285.8 and 285.3 um in the south band (open) | 69 clusters placed with the logic, 194.2 um at most | 68 clusters placed with the logic, 196.1 um at most | 75 clusters placed with the logic and fixed, 190.6 um at most | spare-cell check, runs 10, 11, 39, 22 |
| RTL mends: one MBIST run at a time, no pass started by a reset of one domain, the fail pulse at a log reset, bridge request fields at an APB reset | interface specification, sections 3.4, 6, 8.2 and 8.4 | not carried | carried; the four tests pass (make mends, 8 of 8 runs) | not carried; the four tests fail on its RTL (make mends-before, 8 of 8 runs fail) | carried; the four tests pass (8 of 8 runs) | runs 39, CI |
| IDCODE | 0x2534_9001 (1.3), 0x1534_A001 (2.0); later dies count their versions (interface specification, section 8.3) | reads 0x2534_9001; each version bit from one tie connection; a moved tie reads 0x3534_9001 | reads 0x2534_A001 (version 0x2 of part number 0x534A) | reads 0x1534_B001 (part number 0x534B) | reads 0x3534_B001 (version 0x3 of part number 0x534B) | IDCODE cases, gatesim, scan shift, runs 11, 39, 22, 39 |
| Metal-only change (release 1.3) | no cell added, removed, moved or resized; Via3 and above, base layers unchanged; nets rerouted = change list | 0, 0, 0, 0; 14 of 14 frozen items; 18 of 18 nets | not applicable | not applicable | not applicable | frozen, run 11 |

## Releases 2.1 and 3.2, the RTL mends

Releases 2.1 and 3.2 are commit 5dee0fc. They are the 150 MHz grade
(`sdu_150`) and the low-power revision (`sdu_lp`) with four RTL mends, each
laid out anew from its RTL by the same flow with the level's settings and
signed off again. The frozen RTL of release 1.0 is unchanged: the mends are
patches in `eco/mends/` that both levels apply after their own
(`mbist.patch`, `capture.patch` and `apb.patch`, with `mbist_lp.patch` in
place of `mbist.patch` on the revision, whose march state is behind a
gate). Releases 1.0 to 1.3, 2.0, 3.0 and 3.1 do not carry the mends. Release
2.1 fits the place of 2.0 and of 1.3 (the same die, ports, pins and supply
taps), and release 3.2 the place of 3.0 and 3.1. `make sdu150` and `make lp`
build them and their hand-off views; releases 2.0 and 3.1 build at commit
34aff6b.

The mends:

- MBIST (interface specification, sections 7, 8.2 and 8.4): the clk
  controller starts a run only once the pclk controller has returned the A
  done level and is idle, so a START that rises during a run is held until
  the B pass has ended and no A pass runs beside a B pass on the log macros.
  SELECT is taken with the START edge. The start levels cross through
  synchronizers that leave reset at 1, so a reset of one domain alone
  starts no pass, and B done clears when a new run's A pass starts rather
  than with A done, which `rst_n` clears.
- Capture (section 3.4): `status_fail` comes from the record's accept,
  registered under the clk domain's own reset, so a record that the FIFO
  took just before a log reset still pulses it.
- Bridge (section 6): the request's address, write flag and data have no
  reset and load only at the edge that raises the request, so a reset of
  the APB domain alone cannot change them while the clk side samples them.

`make mends` runs four directed tests (`tb/mends/`), one for each fault
with the cases that showed it and sweeps around them, in a compiled and an
event-driven build: 8 of 8 runs pass on each level, and `make mends-before`
runs them on release 3.0's RTL, where all 8 fail. The locked bench's twelve
runs pass on both levels, and `make lockstep` runs release 3.0's RTL with
the same mends against 3.2's in lock step (82 of 82 runs), so the power
patches still change no port. The review of the mended RTL (design review,
section 8) found M1 to M5. M1 to M4 are mended or specified and covered by
the tests; M5, a log reset whose assertion falls within one flip-flop's
setup and hold window at the record's accept, stays open.

What differs from releases 2.0 and 3.1, from the sign-off runs 17 and 30
and this release's run 39:

| Item | Release 2.0 | Release 2.1 | Release 3.1 | Release 3.2 |
|---|---|---|---|---|
| IDCODE | 0x1534_A001 | 0x2534_A001 | 0x2534_B001 | 0x3534_B001 |
| Setup, hold slack (ns) | +0.258, +0.088 | +0.374, +0.067 | +0.679, +0.061 | +0.783, +0.065 |
| Logic power, burst | 44.17 mW | 44.25 mW | 28.57 mW | 29.21 mW |
| Power, burst and MBIST A pass | 89.65, 133.4 mW (booked) | 89.74, 133.36 mW (booked) | 78.34, 119.19 mW (counted) | 78.99, 119.81 mW (counted) |
| IR drop, burst and MBIST A pass | 0.191%, 0.211% | 0.187%, 0.184% | 0.161%, 0.149% | 0.148%, 0.157% |
| Cells, synthesized and placed | 25,273, 37,693 | 25,735, 39,285 | 24,617, 34,851 | 24,590, 35,329 |
| Lockup latches | 113 | 117 | 123 | 127 |
| Clock skew, slow corner (sign-off) | 1.02 ns | 1.10 ns | 0.55 ns | 0.40 ns |

The mends add 28 flip-flops and three synchronizers; the rest of the
differences come from the new placement and clock tree of each layout.
Synthesis of the grade restructured its logic (462 more cells, 0.25% more
area), and the route stage's hold repair of 2.1 added 867 buffers. The
revision's logic power rose by 0.64 mW, 0.43 mW of it in a clock tree of
1,466 buffers against 1,318, and stays under its goal of 30.0 mW. No ECO or
metal-change script became unneeded: both levels are laid out from RTL by
the flow as before, and ECO 1 to ECO 3 still build releases 1.1 to 1.3.

It rests on the sign-off run 39 (`runs/33_mends.rst`): `make
signoff-record` with `SIGNOFF_CONFIGS="sdu_lp sdu_150"` on a clean checkout
of commit fea289e, which rebuilt all seven layouts with an empty build
folder (releases 1.0 to 1.3 and 3.0 to the same final DEFs as before) and
ran the sign-off command on both levels with both power loads, gave

    SIGNOFF PASS sdu_lp: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sdu_150: 30 passed; not applicable: rebuilt, levels, faults, record

with the MBIST load passing power and IR and every own check of both
layouts passing, and recorded their figures (rows in runs/signoff.csv,
commit 5dee0fc). Run 41, `make signoff` with the other five configurations
on the same build at 5dee0fc, gave SIGNOFF PASS for `sdu_compact` (31),
`sdu` (30), `sdu_eco1`, `sdu_eco2` and `sdu_eco3` (31 each), each record
compared (23 of 23 figures), with both power loads and 65 of 65 steps. Its first sign-off pass ran with `HOME` unset, where the
LVS check's Magic crashes on start, and failed LVS on both levels; the
sign-off part ran again on the same build with `HOME` set to an empty
folder, as CI sets it. On that build, with the commit that holds the rows, the
sign-off command with `--release` gave (run 40), with the records compared
(24 of 24 and 23 of 23 figures),

    SIGNOFF PASS sdu_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sdu_150: 31 passed; not applicable: rebuilt, levels, faults

Nothing is pending: `signoff/pending` and `tb/pending` do not exist.

## Release 3.1, the low-power revision

Release 3.1 is commit e0607e8; since release 3.2 the level `sdu_lp`
builds 3.2, and release 3.1 builds at commit 34aff6b. It is the low-power revision `sdu_lp`
of the compact macro: release 3.0's function at every port on every cycle,
its timing at 120 MHz with 1.3's constraints, its outline, pins, pin
shapes and supply taps, with power-only RTL changes, built from RTL to GDS
by the same flow with the compact outline's settings, read from their file,
and its own (`flow/sdu/grades/sdu_lp.tcl`), and signed off as the level
`sdu_lp` (`signoff/sdu_lp.toml`, locked limits `signoff/sdu_lp.limits.toml`,
whose goal holds the logic's power in the all-fail burst to 30.0 mW). `make
lp` builds it and its hand-off views (`build/sdu_lp/views`: GDS, LEF,
Liberty at slow, typical and fast, scan-inserted netlist and chain
description, pin orders, constraints of each mode, spare-cell map). The
design plan, section 12, derives its budget, and the integration notes,
section 10, give what the chip sees.

What differs from release 3.0:

- Power: the logic draws 28.57 mW in the all-fail burst against 34.69 mW
  (17.6% less); the whole block draws 65.03 mW as the sign-off power check
  books it (3.0: 71.16 mW) and 78.34 mW with the macros' counted power
  (3.0: 84.48 mW), and 100.77 and 119.19 mW in the MBIST A pass (3.0:
  105.97 and 124.38 mW).
- RTL: seven power patches (`eco/sdu_lp/power_*.patch`, each with the
  register groups it gates, their power in 3.0's report and why a value
  no longer loaded is never read) put 977 free-running flip-flops (5.0 mW
  in 3.0's report) behind 25 more instances of the RTL's gate wrapper, on
  the groups' own enables; the slices' reductions move onto the fail
  counters' gate. 3.0's and 3.1's RTL run in lock step over the bench's
  runs and a random test of APB reads during bursts and loads with every
  output compared on every edge (`make lockstep`, 82 of 82 runs), and a
  read copy loaded one shift late fails it (`make lockstep-faults`).
- Clock tree: the gates' root buffers are sized down, the builder may take
  sg13g2_buf_2 leaves, and each leaf that drives registers only takes the
  smallest buffer that keeps its registers' clock arrival within 30 ps and
  their slew within 150 ps at the slow corner; after the tree the slack of
  half the paths that have it goes back as smaller cells. 1,030 leaves at
  4.93 mW against 969 at 6.23 mW.
- Spare cells: 75 clusters of release 1.2's make-up on a grid laid for
  170 um, fixed where their legalization put them, 186.9 um at most.
- IDCODE 0x2534_B001 (version 0x2 of part number 0x534B).
- Its own placement, chains (123 lockup latches, every chain ending on
  clk) and chain description.
- Timing at sign-off: setup +0.679 ns on the tap mode's scan-mode spine
  (+1.292 ns in the functional mode) and hold +0.061 ns, against 3.0's
  +1.179 and +0.083 ns.

It rests on the sign-off run 30 (`runs/30_lp_signoff.rst`): `make
signoff-record` with `SIGNOFF_CONFIGS=sdu_lp` on a clean checkout of commit
8803018, which rebuilt releases 1.0 to 1.3, 2.0, 3.0 and 3.1 with an empty
build folder and ran the sign-off command on the revision with both power
loads, gave

    SIGNOFF PASS sdu_lp: 30 passed; not applicable: rebuilt, levels, faults, record

with the MBIST load passing power and IR and every own check of the layout
passing, and recorded its figures (rows in runs/signoff.csv, commit
e0607e8).
On that build, with the commit that holds the rows, the sign-off command
with `--release` gave, with the record compared (24 of 24 figures),

    SIGNOFF PASS sdu_lp: 31 passed; not applicable: rebuilt, levels, faults

Runs 23 to 29 (`runs/23_lp_layouts.rst`) laid the revision out against the
budget of the design plan, section 12 (29.5 mW): the gates gave 3.9 mW as
budgeted, the tree 1.2 mW with its old settings, the leaf sizing some
0.7 mW more, and a chain end that the sign-off's crossings check failed and
two spare-cell faults that the project's spare-cell check found were mended
in the flow.

Nothing is pending: `signoff/pending` and `tb/pending` do not exist.

## Release 3.0, the compact outline

Release 3.0 is commit 027f351. It is the compact outline `sdu_compact`:
a third macro of the function of release 1.3 (release 1.0's RTL with ECO 1's
scan-mode read bypass) at 120 MHz in the lower strip of the cost-down chip,
built from RTL to GDS by the same flow with the outline's settings
(`flow/sdu/grades/sdu_compact.tcl`) and release 1.x's constraints, and signed
off as the level `sdu_compact` (`signoff/sdu_compact.toml`, locked limits
`signoff/sdu_compact.limits.toml`). `make compact` builds it and its hand-off
views (`build/sdu_compact/views`: GDS, LEF, Liberty at slow, typical and
fast, scan-inserted netlist and chain description, pin orders, constraints
of each mode, spare-cell map). The design plan, section 11, derives its
floorplan, and the integration notes, section 9, give what the chip sees.

What differs from release 1.3:

- Outline: a core of 4,218.72 um by 873.18 um (231 rows, 4.83:1) in a die of
  4,238.88 um by 888.30 um, 3,765,397 um2 against 4,534,499 um2 (17.0%
  less), 65.83% starting utilization with its own synthesis (65.15% with
  1.3's cells). This outline is the level's own target; releases 1.0 to 2.0
  keep the 4:1 strip at 54%, and the floorplan check holds each level to
  its own.
- Floorplan: macro keep-outs by edge (20 um on the SRAM pin edges, 5 um on
  edges without pins, 10 um at the sides), a north band of 27.7 um, a
  channel of 137.5 um and a south band of 95.6 um, sized from 1.3's placed
  cells; placement timed in every mode at a density of 0.65.
- Pins: the chain, load, status and APB pins keep 1.3's x positions, layers
  and shapes, the north pins lie 181.44 um lower with the die's edge, the
  west pins keep their order on the shorter edge, and the five TopMetal1
  taps per rail keep their x positions (`make compact-pins`).
- IDCODE 0x1534_B001 (part number 0x534B, version 0x1).
- Its own placement: chains (125 lockup latches), chain description, clock
  tree, and spare-cell clusters of release 1.2's make-up placed with the
  logic before the tree (68 clusters).
- Timing and power at 120 MHz: setup +1.179 ns, hold +0.083 ns; 71.2 mW in
  the all-fail burst and 106.0 mW in the MBIST A pass, IR drop 0.158% and
  0.142%.

It rests on the sign-off run 22 (`runs/22_compact_signoff.rst`): `make
signoff-record` on a clean checkout of commit 61549ec, which rebuilt
releases 1.0 to 1.3, the grade and the compact outline with an empty build
folder and ran the sign-off command on all six, gave

    SIGNOFF PASS sdu_compact: 30 passed; not applicable: rebuilt, levels, faults, record

with the MBIST load passing power and IR, and recorded its figures (rows in
runs/signoff.csv, commit 027f351). On that build, with the commit that holds
the rows, the sign-off command with `--release` gave, with the record
compared (23 of 23 figures),

    SIGNOFF PASS sdu_compact: 31 passed; not applicable: rebuilt, levels, faults

The same run compared the other five with their records, with both power
loads and every own check of the six layouts passing: SIGNOFF PASS for
`sdu_150` (31), `sdu` (30), `sdu_eco2` (31) and `sdu_eco3` (31). Its run of
`sdu_eco1` was stopped by the machine's memory limit while the `--release`
run shared the machine as a fourth sign-off run; the same command on the
same build then gave SIGNOFF PASS sdu_eco1: 31 passed.

Runs 18 to 21 (`runs/18_compact_layouts.rst`) laid the outline out: the
first global route left the south band two gcell edges short, a taller
south band cost the scan-mode spine 4 ns in the tap mode, and placement
timed in every mode met both.

Nothing is pending: `signoff/pending` and `tb/pending` do not exist.

## Release 2.0, the 150 MHz grade

Release 2.0 is commit 3bbf868; since release 2.1 the level `sdu_150`
builds 2.1, and release 2.0 builds at commit 34aff6b. It is the speed grade `sdu_150`: a second
macro of the function of release 1.3 (release 1.0's RTL with ECO 1's
scan-mode read bypass) that closes clk at 150 MHz (6.667 ns) at the slow
corner, built from RTL to GDS by the same flow with the grade's settings
(`constraints/sdu_150/`, `flow/sdu/grades/sdu_150.tcl`), and signed off as
the level `sdu_150` (`signoff/sdu_150.toml`, locked limits
`signoff/sdu_150.limits.toml`). `make sdu150` builds it and its hand-off
views (`build/sdu_150/views`: GDS, LEF, Liberty at slow, typical and fast,
scan-inserted netlist and chain description, pin orders, constraints of
each mode, spare-cell map). Release 1.3 stays the 120 MHz macro.

What differs from release 1.3:

- Timing: clk at 6.667 ns with 0.2 ns setup uncertainty; pclk, tck, scan
  shift, the port budgets in ns and the 50 ps hold uncertainty are those of
  1.3. The `rst_n` bound is 3.3 ns, the crossings with clk are bounded by
  one clk period of the grade, and the scan-mode spine by 20 ns, derived
  from the scan test sequence (interface specification, section 11).
- Each SRAM's clock leads each of its 672 read registers by at least 1.0 ns
  at the slow corner (1.158 ns at the worst), built in the clock tree
  stage with buffers behind the read clock gates.
- IDCODE 0x1534_A001 (part number 0x534A, version 0x1), which tells the
  chip which macro it holds.
- Power at 150 MHz: 89.7 mW (71.5 mW in 1.3) in the all-fail burst and
  133.4 mW (106.0 mW) in the MBIST A pass, IR drop 0.191% and 0.211%.
- Its own placement: chains, chain description, clock tree, and spare-cell
  clusters of release 1.2's make-up placed with the logic before the tree.
- The same die, ports, pin shapes and order and five supply taps per rail,
  held by the sign-off command's frozen check against 1.3's layout and by
  `make sdu150-views` against 1.3's LEF pins.

It rests on the sign-off run 17 (`runs/16_grade_signoff.rst`): `make
signoff-record` with `SIGNOFF_CONFIGS=sdu_150` on a clean checkout of commit
add7339, which rebuilt releases 1.0 to 1.3 and the grade, gave

    SIGNOFF PASS sdu_150: 30 passed; not applicable: rebuilt, levels, faults, record

with the MBIST load passing power and IR and all 16 own checks of the grade
passing, and recorded its figures (rows in runs/signoff.csv, commit
3bbf868). On the commit that holds the rows, the sign-off command with
`--release` gave, in 16 minutes, with the record compared (23 of 23
figures)

    SIGNOFF PASS sdu_150: 31 passed; not applicable: rebuilt, levels, faults

Run 16, `make signoff-record` on a clean checkout of commit fbeea31, rebuilt
releases 1.0 to 1.3 to the same DEFs as before (md5 equal) and compared
each with its record, with both power loads:

    SIGNOFF PASS sdu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sdu_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sdu_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sdu_eco3: 31 passed; not applicable: rebuilt, levels, faults

Its run of the grade failed the antenna check on one net, which the grade's
antenna stage now mends, and was stopped before its DRC ended; every own
check of the five layouts passed (65 of 66 steps, 10,709 s).

Nothing is pending: `signoff/pending` and `tb/pending` do not exist.

## Release 1.3

Release 1.3 is commit f902205. It is ECO 3, a metal revision of release 1.2:
IDCODE reads 0x2534_9001, and nothing else of the function changes. Each
version bit of the TAP's IDCODE register now takes its value from one tie
connection of a spare multiplexer, so a later metal revision changes the
version by moving one connection for each bit that changes (interface
specification, section 8.3; integration notes, section 7). The change list
`eco/eco3/changes.txt` reconnects 17 pins: four spare multiplexers, one
spare sg13g2_buf_4 and four ties of the south band join the TAP's capture
logic. No cell was added, removed, moved or resized, fill stayed in place,
and only the 18 nets of the list were routed, on Metal1 to Metal3, with
every other net held (`runs/11_eco3.rst`,
`doc/images/sdu_eco3_connections.png`). The masks that change against 1.2
are Metal1, Via1, Metal2, Via2 and Metal3; the base layers and Via3 and
everything above are those of 1.2. Ports, pin shapes, pin orders, chains,
port budgets and timing are those of 1.2.

It rests on the sign-off run 11 of `make signoff-record` from a clean
checkout of commit d21de13, which gave

    SIGNOFF PASS sdu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sdu_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sdu_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sdu_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

with both power loads and all 40 own checks passing, and on `make release`
from a clean checkout of commit f902205, which holds the recorded figures of
`sdu_eco3` and compares all four with their records. It gave

    SIGNOFF PASS sdu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sdu_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sdu_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sdu_eco3: 31 passed; not applicable: rebuilt, levels, faults

with the MBIST load passing power and IR on all four layouts and all 40 own
checks passing.

Nothing is pending: `signoff/pending` and `tb/pending` do not exist. The
views of 1.3 come from `make eco3` (build/sdu_eco3/views).

## Release 1.2

Release 1.2 is commit 9c06912. It is ECO 2 on release 1.1's routed
database: 69 clusters of spare cells in free sites, so that a later change
of the logic can be made in metal only. Each cluster holds two inverters,
two NAND2, two NOR2, an AOI21, an OAI21, a multiplexer, an exclusive-OR, an
sg13g2_buf_4 and two scan flip-flops of the chains' master, with their
inputs on ties of their own cluster, and every placed logic cell has a
spare of each kind within 193.9 um. The spare flip-flops are clocked from
leaves of clk and pclk and stay off the chains. The function, ports, pin
shapes, pin orders, chains and port budgets are those of 1.1; 1,311 cells
were added (897 spare cells, 414 ties), none was removed, moved or resized,
and the router moved 223 other nets aside (`runs/10_eco2.rst`,
`doc/images/sdu_eco2_spares.png`). The views gain the spare-cell map
`sdu.spares`.

It rests on the sign-off run 10 of `make signoff-record` from a clean
checkout of commit 84ff5f9, which gave

    SIGNOFF PASS sdu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sdu_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sdu_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

and on `make release` from a clean checkout of commit 9c06912, which
holds the recorded figures and compares all three with their records. It
gave

    SIGNOFF PASS sdu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sdu_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sdu_eco2: 31 passed; not applicable: rebuilt, levels, faults

`make signoff` on a clean checkout of commit 10aaa35, which compares all
three with their records without the release bars, gave the same three
verdicts. In each run the MBIST load passed power and IR on all three
layouts and all 26 own checks passed.

Nothing is pending: `signoff/pending` and `tb/pending` do not exist. The
views of 1.2 come from `make eco2` (build/sdu_eco2/views), and
`doc/integration.rst` says what changed for chip integration.

## Release 1.1

Release 1.1 is commit 3a92e36, signed off by run 09 (`runs/09_eco1.rst`).
It is ECO 1 on release 1.0's routed database: in scan mode every read port
of the 13 SRAM macros returns a bypass value formed from that port's own
inputs (interface specification, section 9.1), so the chains capture no
unknown from the macros. The RTL and bench of release 1.0 stay frozen, and
the change is a pair of patches in `eco/` that make applies to a copy of the
tree. `make` still rebuilds its routed database, which is the start of
ECO 2, and `make signoff` compares it with its record.

## Release 1.0

Release 1.0 is commit dc121cf, signed off by run 08 (`runs/08_release.rst`).
`make` still rebuilds its routed database, which is the start of ECO 1, and
`make signoff` compares it with its record in `runs/signoff.csv`.

## Status

The RTL and the bench are frozen at release 1.0 and locked. The outline was
fixed at the freeze: a core of 4,218.72 um by 1,054.62 um in a die of
4,238.88 um by 1,069.74 um, which the floorplan states as fixed dimensions
and the sign-off goal bounds for releases 1.0 to 2.0. The compact outline
(release 3.0) has the lower strip's own outline, a core of 4,218.72 um by
873.18 um in a die of 4,238.88 um by 888.30 um, bounded by its own goal,
and the low-power revision (releases 3.1 and 3.2) keeps it, frozen
against 3.0's layout.

Closed:

- Specification, interface and review table (`doc/`). The interface
  specification gives the full register map, the TAP and MBIST registers,
  the run length of each MBIST pass, the test sequences and the read bypass
  of release 1.1. Every review finding, R1 to R8, C1 to C6, E1 to E5 of
  ECO 1, S1 to S4 of ECO 2, T1 to T5 of ECO 3, G1 to G5 of the 150 MHz
  grade, A1 to A5 of the compact outline, P1 to P5 of the low-power
  revision and M1 to M4 of the RTL mends, is covered by a named bench run
  or check; M5 is open.
- RTL of every unit at full size, a reference model and a twelve-run
  self-checking testbench, also run from a random register state.
- Scan enable is timed in the shift mode at 25 MHz and built as a spine with
  a tree for each column (861 cells, 10 levels, fanout 8).
- Capture with clk and pclk pulsed together is timed in the shift mode and
  tested on the final netlist. From release 1.1 every scan flop is compared
  and every read port is seen through its bypass (`make scan-capture` with
  `CAPTURE_BYPASS=1`); the same test fails on release 1.0's 544 unknowns.
- ECO 1 as a scripted stage on the routed release, with its own sign-off
  configuration (`signoff/sdu_eco1.toml`) and frozen table, a reference
  netlist from the synthesized patched wrappers, and an equivalence proof of
  each patched wrapper against release 1.0 with scan mode off, in CI.
- Every stage reads the kit's SRAM views; global routing ends with no
  overflow.
- ECO 2 as a scripted stage on release 1.1's routed database
  (`flow/sdu/eco2.tcl`) with its own sign-off configuration
  (`signoff/sdu_eco2.toml`), a frozen table that keeps the netlist of 1.1
  with the spare cells excepted, and goals on the added, removed and resized
  cells and the rerouted nets. The spare-cell check (`make spare-check`)
  measures reach, ties, clocks and outputs and fails on three faulty
  layouts (`make spare-check-test`); the scan chain check and the capture
  test skip a spare flip-flop only by its wiring and count it against the
  spare-cell map.
- ECO 3 as a metal-only stage on release 1.2's routed database
  (`flow/sdu/eco3.tcl` and the scripts beside it) from a change list that
  the stage checks against the start before it changes anything, with the
  changed nets routed while every other net is held. Its sign-off
  configuration (`signoff/sdu_eco3.toml`) holds the base layers and every
  layer from Via3 up and sets goals of no cell change and exactly the 18
  nets of the list; its reference netlist replaces the TAP's cones in 1.1's
  with the patched TAP synthesized alone. The scan shift simulation and the
  capture test take the expected IDCODE of each layout, and
  `tests/idcode/idcode_cases.sh` reads 0x2534_9001 on 1.3, fails with 1.2's
  value, and reads 0x3534_9001 once a version tie is moved. The spare-cell
  map and check mark and count the spares that 1.3 took.
- The 150 MHz grade (release 2.0) from RTL to GDS by the same flow and
  constraints with its own settings files, releases 1.0 to 1.3 rebuilding to
  the same synthesized netlist and DEFs (run 16). Its SRAM clock lead is
  built in the clock tree stage and reported for every read register at
  both corners (`make sdu150-macro-lead`, with faulty reports failing in
  `make sdu150-macro-lead-faults`); its spare cells are placed before the
  tree; no chain ends on a read register; OpenROAD's antenna check guides
  diodes after routing. Every period-derived figure of the constraints is
  derived again for the grade (interface specification, section 11), and
  the scan-mode bound of 20 ns rests on the scan test sequence, which the
  scan shift simulation measures (50.7 ns from the write of scan mode to
  the first scan clock edge, against 25 ns). The project's simulations read
  the grade's design description, state the period that the bench printed
  and fail at 8.333 ns (`make sdu150-clock-period-faults`). The mode register
  patterns stop the constraints when they match other than their registers
  (`make sdu150-sdc-faults`).
- The grade's bench patch: a load beat taken at the last clk edge before
  `rst_n` falls is dropped by the unit, and the model no longer takes it
  after its reset (`eco/sdu_150/tb_reset.patch`); at 6.667 ns the rst_core
  run met that edge and failed before the patch.
- The compact outline (release 3.0) from RTL to GDS by the same flow and
  release 1.x's constraints with its own settings file, releases 1.0 to 1.3
  and 2.0 rebuilding to the same synthesized netlist and final DEFs. Its
  floorplan derives keep-outs by edge and band heights from the outline and
  1.3's placed cells (design plan, section 11), global route ends with no
  overflow, and its placement is timed in every mode, which keeps the
  scan-mode spine inside one clk period in the tap mode. The floorplan check
  takes each level's outline, aspect, utilization and keep-outs from its
  settings; the pin check holds every pin against 1.3's layout and fails on
  seven faulty pin sets (`make compact-pins-faults`); the spare-cell check
  takes the outline's keep-outs by edge.
- The low-power revision (release 3.1) from RTL to GDS by the same flow and
  constraints with the compact outline's settings and its own, releases
  1.0 to 1.3, 2.0 and 3.0 rebuilding to the same final DEFs (run 30). Its
  logic draws 28.57 mW in the all-fail burst against the goal of 30.0 mW,
  from a budget derived group by group before the first layout (design
  plan, section 12). Its power patches gate 977 flip-flops through 25 more
  instances of the RTL's gate wrapper, and 3.0's and 3.1's RTL run in lock
  step with every output compared on every edge (`make lockstep`), which a
  planted read-path fault fails (`make lockstep-faults`). Its clock tree
  sizes the gates' roots and the leaves for power within a bound on the
  clock arrival.
- Power by group from a sign-off run's instance table (`make
  power-groups`), and the macros' counted power from a count of each
  macro's accesses in each load's window at the Liberty's energy per access
  (`make macro-power`), with their fault cases. The revision's load
  variants add the counted power through `power.macro_mw`, so its IR is
  judged at the true power; every release's booked and counted power and
  the IR drop at each are in the integration notes, section 12, and runs 27 and 39.
- The scan stitch ends no chain on a flop of another clock than clk, which
  the scan outputs are timed against.
- The RTL mends of releases 2.1 and 3.2 (`eco/mends/`): one MBIST run at a
  time with a START that rises during a run held until its B pass ends, no
  pass started by a reset of one domain and no done bit or flag of the
  other domain changed by it, the fail pulse of a record that the FIFO took
  before a log reset, and bridge request fields that an APB reset cannot
  change under the clk side's sample. Each fault has a directed test
  (`make mends`, 8 of 8 runs on each level), which fails on release 3.0's
  RTL (`make mends-before`); the runner fails on a missing file or summary
  line, a crash and a time-out (`make mends-faults`). The interface
  specification states the behaviour (sections 8.2 and 8.4) and which
  releases carry it (section 8.3).
- The scan stitch and the chain check read the synchronizers of each
  level's synthesized RTL, so the mends' new synchronizers keep their first
  stage ahead of the second; releases 1.0 to 1.3 and 3.0 rebuild to the
  same final DEFs.
- CI under its 20-minute aim: 41 of 41 steps in 548 s alone on a
  clean clone of 44dca26 (`runs/ci_steps.rst`), with the revision's RTL
  checks, flow through placement, pin check, placed equivalence, lock step,
  the mend tests and early sign-off; the routed releases and the checks of routed layouts
  run in `make signoff`.
- Flow from RTL to GDS and hand-off views in about five minutes, ECO 1 in
  two and a half more, ECO 2 in about four, ECO 3 in about three, the
  150 MHz grade in about six, the compact outline and the low-power
  revision in about seven each, with timing models checked against flat
  timing (`make model-check`, `make sdu150-timing-model`, `make
  compact-timing-model`, `make lp-timing-model`).

Open:

- `make signoff` and `make release` over all seven configurations were not
  run as one run for releases 2.1 and 3.2. Run 39 rebuilt all seven layouts
  from a clean checkout, releases 1.0 to 1.3 and 3.0 to the same final DEFs
  as runs 30 and 31 (md5 3ebd654d, f41981b3, 728d2fbb, a31235a4, dc20644d),
  and signed off the two levels with the mends; run 41, `make signoff` with
  the other five configurations on the same build at commit 5dee0fc,
  compared each with its record (SIGNOFF PASS for each, both power loads,
  every own check of the five layouts). Releases 1.0 to 3.0 took the
  release bars at their own releases.
- The revision's clock skew at the slow corner is 0.40 ns in release 3.2
  (3.1: 0.55 ns) against 3.0's 0.24 ns, between gated and free branches,
  and its setup slack is +0.783 ns at sign-off against 3.0's +1.179 ns;
  both pass sign-off. The leaf sizing was tried at one arrival bound (30 ps)
  only.
- Review finding M5 of the RTL mends: a log reset whose assertion falls in
  the setup and hold window of the clk edge that accepts a fail record can
  give that record both a `status_fail` pulse and a LOST_RECORDS count, or
  neither, since the accept and the lost count both follow the log's
  asynchronous reset. Zero-delay simulation cannot show it, and no test
  covers it.
- The mend tests see the outcome of a START that rises in the very cycle
  that serves a held START only from outside, where a START replaced just
  before that cycle looks the same; only a lost START fails the test. The
  200 us watch after a reset alone was never seen to catch a pass that
  started later than the earlier 30 us watch would have. The bridge test
  checks the structural hazard on named RTL signals and models no
  metastability.
- The power setting `power.macro_mw` adds one value to every instance of a
  macro, so in the burst the idle store macros of half 1 carry 0.86 mW each
  that they do not draw; the total and the MBIST spread are right.
- The lock-step comparison runs on the RTL, where the scan outputs are tied
  low, so scan shift and capture are compared only on the netlists by their
  own tests; no run starts both copies from one random non-zero state.
- The revision's chain check takes a column tolerance of 20 um, as release
  1.x's, since a flip-flop that the repair moved lies 12.3 um past its
  column's edge; shift timing at sign-off covers its clock.
- The trials of run 24 were routed with 11 to 35 tracks of global-route
  overflow, which detailed routing cleared; no trial was kept.
- `make release` on all six configurations was not run for release 3.0.
  The compact outline's `--release` run rests on run 22's build and the
  commit that holds its rows; releases 1.0 to 1.3 and 2.0 took the release
  bars at their own releases and compare equal to their records in run 22.
- The capture test's default of 64 patterns covers 17 of 18 read ports on
  the compact netlist (slice 2's log port B is first reached by pattern 71)
  and on release 2.1's, so the compact outline, the revision and release
  2.1 run 256 patterns; releases 1.1 to 2.0 keep 64.
- The floorplan check derives the compact outline's keep-out regions with
  the floorplan's own procedure from the level's settings, so it holds the
  rows to the settings but does not check that procedure independently.
- The pin position check reads only the PINS statements that the layout
  tool writes, and fails on any other form; its S, E and flipped
  orientations are not exercised by any layout. It compares the supply taps'
  x extents and widths, not their y extents.
- The released benches of 1.x share the load-beat race that the grade's
  bench patch mends: a run whose `rst_n` falls within half a clk period
  after a load transfer fails. Releases 1.0 to 1.3 pass all their runs at
  8.333 ns, where the benches' reset times fall later in the cycle. A second
  race, an edge that coincides with the fall of `rst_n`, fails the rst_min
  run at 7.0 ns (seed 5) and 9.0 ns (seed 9), periods that no release uses;
  it is not mended.
- The sign-off command's RTL check of the grade rests 20 of its 21,784
  compare points (the slices' `fail_popcount` registers) on 20,000 random
  cycles rather than a proof, as for release 1.1.
- The scan-mode pattern suffixes: `constraints/test_controls.sdc` still
  names the mode registers with their cell-name suffixes. A pattern without
  them made synthesis rename `u_tap.scan_mode` in release 1.0's netlist, so
  the suffixes stay and the constraints stop when a pattern misses.
- The layout tool's antenna check leaves out an SRAM pin's own metal; the
  grade takes OpenROAD's check after routing to place diodes, releases 1.0
  to 1.3 keep their layouts, which the sign-off command's antenna check
  passed.
- Two of the 30 mutants over all modules and one of the 20 in control logic
  survive on the patched RTL (28 of 30 and 19 of 20 pass the bars). Each has
  a reason why no port or no short test can show it:
  - The per-test FAIL_BITS carry saturates only after about 2^32 fail bits,
    33 million all-fail shifts. Presetting it from the bench would need a
    reference into the design, which the sign-off command's bench check
    refuses.
  - Stage 1 of the log's reset synchronizer without its reset: the pclk side
    of the log leaves reset at most one pclk cycle earlier, inside the
    crossing's uncertainty, which the specification leaves free.
  - In the control-logic draw, bit 9 of the per-pattern underrun count stuck
    at 0: a failing pattern has at most 511 underruns, so the bit is never
    set.
- Faults that hold a fold enable bit (memory, write, read or BIST enable) at
  0 are not seen by the bench, since those enables are 0 whenever a read
  register captures, and the log port A bypass is seen only by MBIST, which
  fails in scan mode whatever the bypass returns. The BIST inputs other than
  the BIST enable are not folded, so ATPG cannot observe their driving logic
  through the macros.
- Patterns shorter than 6 shifts in tests of more than two patterns hold
  `status_store_ready` low (a limit stated in the interface specification).
- The timing models cannot carry the reset bounds; the chip times the resets
  from the netlist.
- Metal density is not checked by the sign-off command.
- The unused spare cells have no function, so no test exercises them
  beyond their constant state. Every leaf of the north band already clocks eight pin
  registers, so the north clusters' spare flip-flops hang on leaves of the
  compare channel by branches of up to 812 um, and ten spare flip-flops
  took leaves whose slack did not cover the usual margin for their branch
  (`runs/10_eco2.rst`, section 2). A spare flip-flop taken into use arrives
  on its leaf's clock, and the 62 leaves that lost more than 10 ps are
  listed in `runs/10_eco2_leaves.txt`.
- Release 1.3 took the multiplexers of the four south-band clusters nearest
  the TAP, the buffer of one and a tie-high of another, so the south band
  between x of 983 and 1,849 um has no unused multiplexer within 200 um
  (2,122 logic cells, the farthest 588.4 um away); 515 cells have no unused
  sg13g2_buf_4 (285.8 um) and 343 no unused tie-high (285.3 um) within that
  distance. `make eco3-spare-check` lists each place. A later change there
  takes spares from farther away or from the next clusters.
- The version-bit tie move is tested on a copy of the 1.3 netlist in the
  scan shift simulation, not on a routed layout.
- The antenna figures of five pins in the abstract of 1.2 differ from
  1.1's, since the router moved their nets inside the block; the pin shapes
  are equal.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking top-level testbench; `tb/lockstep/`: the lock-step wrapper and random test of releases 3.0 and 3.2; `tb/monitor/`: the macro access counters; `tb/mends/`: the directed tests of the RTL mends |
| `tests/` | scan shift, capture, four-state reset and timing-model testbenches; IDCODE cases; faulty-input cases of the spare-cell, scan, reference, pin position, power-group, macro-power, lock-step and mend-test checks |
| `constraints/` | SDC for the modes func, shift, mbist and tap; `constraints/sdu_150/`: the 150 MHz grade's mode files and figures |
| `flow/` | floorplan, grid, placement, scan, clock tree, routing, ECO and view scripts; `flow/sdu/grades/`: settings of the 150 MHz grade, the compact outline and the low-power revision |
| `mk/` | make includes of the timing model check, ECO 1, ECO 2, ECO 3 and its reference netlist, the spare-cell check, the 150 MHz grade, the compact outline, the low-power revision, the lock-step comparison, the mend tests and the power reports |
| `eco/` | ECO 1: patches of the frozen RTL and bench, and their design description (also used by ECO 2); `eco/eco3/`: ECO 3's patches, design description and change list; `eco/sdu_150/`: the 150 MHz grade's IDCODE and bench patches and design description; `eco/sdu_compact/`: the compact outline's IDCODE patches, design description and the excerpt of release 1.3's pins; `eco/sdu_lp/`: the low-power revision's IDCODE and power patches, design description and the excerpt of release 3.0's pins; `eco/mends/`: the RTL mends of releases 2.1 and 3.2 |
| `scripts/` | the project's own checks and the CI and sign-off drivers |
| `signoff/` | sign-off configuration and locked limits; `signoff/macro_power/`: the macros' counted power of each level and load (written by `make macro-power`); `signoff/true_power/`: releases 1.0 to 3.0 at that power |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building

The design builds from this checkout and the installed tools. `make layout`
runs synthesis through GDS and the hand-off views of release 1.0, `make
eco1` applies ECO 1 to that routed database and writes release 1.1's GDS and
views, `make eco2` applies ECO 2 to release 1.1's and writes release 1.2's
with the spare-cell map, `make eco3` applies ECO 3's change list to release
1.2's and writes release 1.3's, `make sdu150` builds the 150 MHz grade from
its RTL to GDS and views (release 2.1), `make compact` the compact outline
(release 3.0), and `make lp` the low-power revision (release 3.2).
`make signoff` rebuilds all seven and runs the sign-off command on
`sdu_lp`, `sdu_compact`, `sdu_150`, `sdu`, `sdu_eco1`, `sdu_eco2` and
`sdu_eco3`, three at a time, with both power loads, comparing each with its
record, and the project's own checks of each layout; `SIGNOFF_CONFIGS` may
name a subset. `make signoff-record` does the same and records the figures
of `sdu_150` and `sdu_lp`, and `make release` takes the release bars. Run 39, `make
signoff-record` with `SIGNOFF_CONFIGS="sdu_lp sdu_150"` on a clean
checkout, took 21 minutes for the seven layouts and 57 minutes for the two
sign-off runs with both loads and the own checks of both layouts; a run over
all seven configurations was not made for releases 2.1 and 3.2 (run 22 took
199.5 minutes over six). `make power-groups` and `make macro-power` give
the power by group and the macros' counted power of sign-off runs.

The landing test is `make ci` (called by `.ci/run`). It runs the sign-off
command's lock, design, bench, coverage and mutant checks of release 1.0,
ECO 1, the grade, the compact outline and the low-power revision, the flow
of release 1.0, the grade, the compact outline and the revision through
placement with their constraint and floorplan checks, the compact
outline's and the revision's pin checks against the excerpts of 1.3's and
3.0's pins, the equivalence of each placed netlist, the early sign-off run
of each, the scan chain, shift and capture checks and the four-state reset
runs on release 1.0's placed netlist, the random-state reset runs of each
level, ECO 1's wrapper proofs, the lock-step comparison of 3.0's RTL
with the mends and 3.2's with its planted fault, and the mend tests on both
levels that carry the mends, on release 3.0's RTL and on the runner's
faulty inputs. On a clean clone of 44dca26, alone, it
passed 41 of 41 steps in 548 s, under its 20-minute aim;
`runs/ci_steps.rst` gives each step's time and the critical path. The routed
releases and every check that reads a routed layout (the frozen, equivalence
and full sign-off runs, the spare-cell checks, the IDCODE cases, the chains,
shift and capture on the final netlists, the pin checks against 1.3's and
3.0's final DEFs, the views and the timing models) run in `make signoff`.

The sign-off command `signoff` is a tool the project needs; only its verdict
SIGNOFF PASS signs the design off. `tools/README.rst` lists the tools and
their versions.
