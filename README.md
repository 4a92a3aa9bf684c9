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

## Targets and results

Figures come from `make signoff` on a clean checkout of commit 5cd3e24
(sign-off run 08, `runs/08_release.rst`) unless the row names another
source. Slack is the worst over all four modes (func, shift, mbist, tap).

| Target (Statement of Work) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV | 8.333 ns | setup slack +1.440 ns | run 08 |
| Hold at the fast corner | 0 ns | hold slack +0.069 ns | run 08 |
| APB 50 MHz, TCK 20 MHz, shift and capture 25 MHz | met | slack positive in every mode | run 08 |
| Port budgets (chains 4.5, load 3.7/3.3, status 3.3, APB 8, TAP 20, scan 16 ns) | as SDC | sdc and constrained pass | run 08 |
| Outline 4:1 at 54% starting utilization, fixed at freeze | die 4,535,000 um2 | die 4,238.88 x 1,069.74 um (4,534,540 um2), 53.94% | run 08, floorplan check |
| Pin edges, macro orientation, Metal1 to TopMetal1 | plan | floorplan check passes | run 08 |
| Nothing on TopMetal2 | 0 shapes | 0 shapes | TopMetal2 check, run 08 |
| Five supply taps per rail on TopMetal1 | 5 | 5 per rail | floorplan check |
| Static IR drop, all-fail burst | 1.6% | 0.167% (2.00 mV at 69.6 mW) | run 08 |
| Static IR drop, parallel MBIST A pass | 1.6% | 0.158% (1.90 mV at 105.0 mW) | run 08 |
| Size | about 30,000 cells | 22,682 synthesized, 31,359 after tree and repair | run 08 |
| Sustained rate | 2.0 clocks per shift | 2.000 | bench workload, run 08 |
| Fail records in an all-fail burst | 1.0 per shift | 1.000 | bench workload, run 08 |
| Latency, chain pin to FIFO | 7 cycles | 7 | bench workload, run 08 |
| MBIST on all 13 macros | < 40,000 cycles | 17,458 (RTL); gate simulation passes | bench mbist, run 08 |
| Scan chains | 16, spread <= 4 | 16, 366 to 367 flops, 107 lockup latches | scan chain check, run 08 |
| Scan shift and capture on the final netlist | pass | all 16 chains; 5,320 flops captured, 0 mismatches | run 08 |
| Resets at minimum length from a random start | pass | rst_core, rst_apb, rst_min from start states 1, 2, 3 in both simulators: 18 of 18 | run 08, CI |
| DRC and LVS | clean | DRC (main and extra rules) and LVS pass | run 08 |

## Release 1.0

Release 1.0 is commit dc121cf. It rests on the sign-off run 08 of
`make signoff` from a clean checkout of commit 5cd3e24, whose figures are
recorded in `runs/signoff.csv`, and on the release run of `make release`
from a clean checkout of commit dc121cf (`runs/08_release.rst`).
The release verdict was:

    SIGNOFF PASS sdu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing is pending: `signoff/pending` and `tb/pending` do not exist. The
hand-off views are built by `make views`, and `doc/integration.rst` is the
hand-off note: views, clock insertion delays, port budgets, supply taps and
their currents, test procedures, and what was not checked.

## Status

RTL is frozen at commit f461f71; no RTL change was needed since. The outline
was fixed at the freeze: a core of 4,218.72 um by 1,054.62 um in a die of
4,238.88 um by 1,069.74 um, which the floorplan now states as fixed
dimensions and the sign-off goal bounds.

Closed:

- Specification, interface and review table (`doc/`). The interface
  specification gives the full register map, the TAP and MBIST registers,
  the run length of each MBIST pass and the test sequences. Every review
  finding, R1 to R8 and C1 to C6, is covered by a named bench run or check.
- RTL of every unit at full size, a reference model and a twelve-run
  self-checking testbench, also run from a random register state.
- Scan enable is timed in the shift mode at 25 MHz and built as a spine with
  a tree for each column (861 cells, 10 levels, fanout 8), against 1,624
  buffers in 24 levels before (`runs/07_closure.rst`).
- Capture with clk and pclk pulsed together is timed in the shift mode and
  tested on the final netlist (`make scan-capture`).
- Every stage reads the kit's SRAM views; the 512 read-data buffers are gone.
- Global routing ends with no overflow, after narrower TopMetal1 straps,
  Metal5 straps kept out of the channels and a taller south band.
- Flow from RTL to GDS and hand-off views in about five minutes, with a
  timing model checked against flat timing (`make model-check`).

Open:

- Three of the 30 mutants over all modules and one of the 20 in control
  logic survive (27 of 30 and 19 of 20 pass the bars). Each has a reason why
  no port or no short test can show it:
  - The per-test FAIL_BITS counter saturates only after about 2^32 fail bits,
    33 million all-fail shifts. Presetting it from the bench would need a
    reference into the design, which the sign-off command's bench check
    refuses.
  - Stage 1 of the log's reset synchronizer without its reset: the pclk side
    of the log leaves reset at most one pclk cycle earlier, inside the
    crossing's uncertainty, which the specification leaves free.
  - The MBIST read register `bist_read_d1` of a slice held enabled: the
    macro's output changes only on a read, each read is taken the next cycle
    anyway, and no compare uses the register before the first read, so no
    port can see it.
  - In the control-logic draw, bit 9 of the per-pattern underrun count stuck
    at 0: a pattern has at most 512 strobes and the count restarts at the
    last one, and a failing pattern has at most 511 underruns, so the bit is
    never set.
- Patterns shorter than 6 shifts in tests of more than two patterns hold
  `status_store_ready` low (a limit stated in the interface specification).
- About 550 flops that capture SRAM read data are not compared by the
  capture test, since the macros are disabled in scan mode and their outputs
  are unknown in simulation.
- The timing models cannot carry the reset bounds; the chip times the resets
  from the netlist.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking top-level testbench |
| `tests/` | scan shift, capture, four-state reset and timing-model testbenches |
| `constraints/` | SDC for the modes func, shift, mbist and tap |
| `flow/` | floorplan, grid, placement, scan, clock tree, routing, ECO and view scripts |
| `mk/` | make include of the timing model check |
| `scripts/` | the project's own checks and the CI and sign-off drivers |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building

The design builds from this checkout and the installed tools. `make layout`
runs synthesis through GDS and the hand-off views, `make signoff` rebuilds
everything and runs the sign-off command with `--record` and the project's
own checks, and `make release` does the same with the release bars. The
landing test is `make ci` (called by `.ci/run`). The sign-off command
`signoff` is a tool the project needs; only its verdict SIGNOFF PASS signs
the design off. `tools/README.rst` lists the tools and their versions.
