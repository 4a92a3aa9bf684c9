# Sperrylite-SDU

Sperrylite-SDU is the scan diagnostic unit of an automotive safety
microcontroller. At key-on the chip's logic self-test unloads 128 scan chains,
and this block compares each shift's responses with an expected value and a
mask from a double-buffered SRAM store, counts fails per chain, logs each
failing shift as a 160-bit record in SRAM for readout over APB, and locates
blocked chains. It has a TAP, full scan and MBIST on its 13 SRAM macros, and
is hardened as one flat level, `sdu`, in IHP SG13G2 at 120 MHz.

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

## Targets and results

Figures are those of release 1.3, from `make signoff-record` on a clean
checkout of commit d21de13 (sign-off run 11, `runs/11_eco3.rst`), unless
the row names another source. Release 1.2's figures are in
`runs/10_eco2.rst`, release 1.1's in `runs/09_eco1.rst` and release 1.0's in
`runs/08_release.rst`. Slack is the worst over all four modes (func, shift,
mbist, tap).

| Target (Statement of Work) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV | 8.333 ns | setup slack +1.292 ns | run 11 |
| Hold at the fast corner | 0 ns | hold slack +0.076 ns | run 11 |
| APB 50 MHz, TCK 20 MHz, shift and capture 25 MHz | met | slack positive in every mode | run 11 |
| Port budgets (chains 4.5, load 3.7/3.3, status 3.3, APB 8, TAP 20, scan 16 ns) | as SDC | sdc and constrained pass | run 11 |
| Outline 4:1 at 54% starting utilization, fixed at freeze | die 4,535,000 um2 | die 4,238.88 x 1,069.74 um (4,534,499 um2), 53.94% | run 11, floorplan check |
| Pin edges, macro orientation, Metal1 to TopMetal1 | plan | floorplan check passes; 1.3 pins equal to 1.2, 1.1 and 1.0 | run 11 |
| Nothing on TopMetal2 | 0 shapes | 0 shapes | TopMetal2 check, run 11 |
| Five supply taps per rail on TopMetal1 | 5 | 5 per rail | floorplan check |
| Static IR drop, all-fail burst | 1.6% | 0.169% (2.03 mV at 71.5 mW) | run 11 |
| Static IR drop, parallel MBIST A pass | 1.6% | 0.160% (1.93 mV at 106.0 mW) | run 11 |
| Size | about 30,000 cells | 25,330 in the reference netlist, 34,705 placed (897 spare cells and 414 ties among them, 5 and 4 of them used by 1.3) | run 11 |
| Sustained rate | 2.0 clocks per shift | 2.000 | bench workload, run 11 |
| Fail records in an all-fail burst | 1.0 per shift | 1.000 | bench workload, run 11 |
| Latency, chain pin to FIFO | 7 cycles | 7 | bench workload, run 11 |
| MBIST on all 13 macros | < 40,000 cycles | 17,458 (RTL); gate simulation passes | bench mbist, run 11 |
| Scan chains | 16, spread <= 4 | 16, 366 to 367 flops, 107 lockup latches, as in 1.0; 138 unused spare flip-flops off the chains; description equal to 1.2's | scan chain check, run 11 |
| Scan shift and capture on the final netlist | pass | all 16 chains; 5,864 of 5,864 flops compared, 0 unknown, 0 mismatches, 18 of 18 read ports covered | run 11 |
| Resets at minimum length from a random start | pass | rst_core, rst_apb, rst_min from start states 1, 2, 3 in both simulators: 18 of 18 | run 11, CI |
| DRC and LVS | clean | DRC (main and extra rules) and LVS pass | run 11 |
| Spare cells for metal-only changes (release 1.2) | each kind within 200 um of every logic cell | 69 clusters, 193.9 um at most in 1.2; after 1.3 the unused mux2, buf4 and tie-high reach 588.4, 285.8 and 285.3 um in the south band (open) | spare-cell check, runs 10 and 11 |
| IDCODE of release 1.3 | 0x2534_9001, version bits set in metal | reads 0x2534_9001; each version bit from one tie connection; a moved tie reads 0x3534_9001 | IDCODE cases, gatesim, run 11 |
| Metal-only change (release 1.3) | no cell added, removed, moved or resized; Via3 and above, base layers unchanged; nets rerouted = change list | 0, 0, 0, 0; 14 of 14 frozen items; 18 of 18 nets | frozen, run 11 |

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
and the sign-off goal bounds.

Closed:

- Specification, interface and review table (`doc/`). The interface
  specification gives the full register map, the TAP and MBIST registers,
  the run length of each MBIST pass, the test sequences and the read bypass
  of release 1.1. Every review finding, R1 to R8, C1 to C6, E1 to E5 of
  ECO 1, S1 to S4 of ECO 2 and T1 to T5 of ECO 3, is covered by a named
  bench run or check.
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
- Flow from RTL to GDS and hand-off views in about five minutes, ECO 1 in
  two and a half more, ECO 2 in about four and ECO 3 in about three, with
  timing models checked against flat timing (`make model-check`).

Open:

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
| `tb/` | reference model and self-checking top-level testbench |
| `tests/` | scan shift, capture, four-state reset and timing-model testbenches; IDCODE cases; faulty-input cases of the spare-cell, scan and reference checks |
| `constraints/` | SDC for the modes func, shift, mbist and tap |
| `flow/` | floorplan, grid, placement, scan, clock tree, routing, ECO and view scripts |
| `mk/` | make includes of the timing model check, ECO 1, ECO 2, ECO 3 and its reference netlist, and the spare-cell check |
| `eco/` | ECO 1: patches of the frozen RTL and bench, and their design description (also used by ECO 2); `eco/eco3/`: ECO 3's patches, design description and change list |
| `scripts/` | the project's own checks and the CI and sign-off drivers |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building

The design builds from this checkout and the installed tools. `make layout`
runs synthesis through GDS and the hand-off views of release 1.0, `make
eco1` applies ECO 1 to that routed database and writes release 1.1's GDS and
views, `make eco2` applies ECO 2 to release 1.1's and writes release 1.2's
with the spare-cell map, and `make eco3` applies ECO 3's change list to
release 1.2's and writes release 1.3's. `make signoff` rebuilds all four and
runs the sign-off command on `sdu`, `sdu_eco1`, `sdu_eco2` and `sdu_eco3`
with both power loads, comparing each with its record, and the project's own
checks of each layout. `make signoff-record` does the same and records the
figures of `sdu_eco3`, and `make release` takes the release bars. The
landing test is `make ci` (called by `.ci/run`), which took 1,236 s (20.6
minutes) alone on a clean clone of 74474a3, 32 steps. The sign-off command
`signoff` is a tool the project needs; only its verdict SIGNOFF PASS signs
the design off. `tools/README.rst` lists the tools and their versions.
