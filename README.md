# Sperrylite-SDU

Sperrylite-SDU is the scan diagnostic unit of an automotive safety
microcontroller. At key-on the chip's logic self-test unloads 128 scan chains,
and this block compares each shift's responses with an expected value and a
mask from a double-buffered SRAM store, counts fails per chain, logs each
failing shift as a 160-bit record in SRAM for readout over APB, and locates
blocked chains. It has a TAP, full scan and MBIST on its 13 SRAM macros, and
is hardened as one flat level, `sdu`, in IHP SG13G2 at 120 MHz.

![Placed block](doc/images/sdu_layout.png)

The picture shows the routed block (4,219 um by 1,055 um core): the eight
store macros in two rows with the compare channel between them, the five log
macros below, the central logic in the middle column and the chain inputs on
the north edge.

## Targets and results

Figures come from commit dc97c4b, sign-off run 06 of `make signoff`
(`runs/06_signoff.rst`) unless the row names another run. Slack is the worst
over all four modes (func, shift, mbist, tap).

| Target (Statement of Work) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV | 8.333 ns | setup slack +1.270 ns | run 06 |
| Hold at the fast corner | 0 ns | hold slack +0.073 ns | run 06 |
| APB 50 MHz, TCK 20 MHz, shift 25 MHz | met | slack positive in every mode | run 06 |
| Port budgets (chains 4.5, load 3.7/3.3, status 3.3, APB 8, TAP 20 ns) | as SDC | sdc and constrained pass | run 06 |
| Outline 4:1 at 54% starting utilization | 4:1, 54% | core 4,218.7 x 1,054.6 um, 53.9% | floorplan check |
| Pin edges, macro orientation, Metal1 to TopMetal1 | plan | floorplan check passes | `make ci-flow` |
| Nothing on TopMetal2 | 0 shapes | 0 shapes | TopMetal2 check, run 06 |
| Five supply taps per rail on TopMetal1 | 5 | 5 per rail | floorplan check |
| Static IR drop, all-fail burst | 1.6% | 0.115% (1.38 mV at 69.8 mW) | run 06 |
| Static IR drop, parallel MBIST A pass | 1.6% | 0.112% (1.34 mV at 105.4 mW) | run 06 |
| Size | about 30,000 cells | 29,939 placed, 33,396 after tree and repair | runs 03, 06 |
| Sustained rate | 2.0 clocks per shift | 2.000 | bench workload |
| Fail records in an all-fail burst | 1.0 per shift | 1.000 | bench workload |
| Latency, chain pin to FIFO | 7 cycles | 7 | bench workload |
| MBIST on all 13 macros | < 40,000 cycles | 17,458 (RTL); gate simulation passes | bench mbist |
| Scan chains | 16, spread <= 4 | 16, 366 to 367 flops, 115 lockup latches | scan chain check |
| DRC and LVS | clean | DRC (main and extra rules) and LVS pass | run 06 |

## Status

RTL is frozen at commit f461f71. At the freeze the synthesized block
has 22,600 standard cells (0.445 mm2) at 16 locator channels, and the 13
macros cover 1.954 mm2. At 54% starting utilization that gives a core of
4,218.7 um by 1,054.6 um (4:1) in a die of 4,238.9 um by 1,069.7 um. After
the freeze an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

The design is signed off: `make signoff` at commit dc97c4b gave SIGNOFF PASS
on every check of the sign-off command (29 passed, none pending), passed the
MBIST power load through the same configuration, and passed every project
check: scan chains, scan shift through all 16 chains, four-state reset,
floorplan and TopMetal2 (`runs/06_signoff.rst`). No item is pending, so
`signoff/pending` does not exist.

Closed:

- Specification, interface and review table (`doc/`), with every review
  finding covered by a named bench run or flow check.
- RTL of every unit at full size, a reference model and a twelve-run
  self-checking testbench; coverage and mutants pass (26 of 30 mutants over
  all modules, 19 of 20 in control logic).
- Flow from RTL to GDS and hand-off views in about five minutes: floorplan
  from the data flow, five-tap grid, placement-ordered scan chains with
  lockup latches, clock trees, routing and a scripted ECO stage.
- Both power loads (all-fail burst and parallel MBIST A pass) through the
  same sign-off configuration, each in its own window.

Open:

- Global routing ends with two gcell edges one track over capacity in the
  centre column's south band; detailed routing is clean (run 05).
- The capture rule between clk and pclk (each capture cycle pulses one clock)
  is specified, but no capture-pattern test exercises it yet.
- Four mutants survive: one changes no port (a read-register enable), one
  changes only the B-pass length by two cycles, which the specification does
  not fix, and two need about 2^32 fail bits or 512 underruns in a pattern
  that also fails, which no short test reaches.
- The scan-enable tree is 24 levels deep, because the flow times scan enable
  at the core clock.
- The bench, run in Verilator from a random register state of its own, fails
  at cycle 4 on ``status_fail``; it is correct from the all-zero start and in
  sign-off's gate simulation from random starts.
- Patterns shorter than 6 shifts in tests of more than two patterns hold
  ``status_store_ready`` low (a limit stated in the interface specification).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking top-level testbench |
| `tests/` | scan shift and four-state reset testbenches |
| `constraints/` | SDC for the modes func, shift, mbist and tap |
| `flow/` | floorplan, grid, placement, scan, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks (floorplan, scan chains, scan shift, reset) and CI driver |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building

The design builds from this checkout and the installed tools. `make layout`
runs synthesis through GDS, `make views` writes the hand-off views, and
`make signoff` rebuilds everything and runs the sign-off command and the
project's own checks. The landing test is `make ci` (called by `.ci/run`).
The sign-off command `signoff` is a tool the project needs; only its verdict
SIGNOFF PASS signs the design off. `tools/README.rst` lists the tools and
their versions.
