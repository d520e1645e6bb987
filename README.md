# Igloolik-CMP

Igloolik-CMP is the display compositor of a 4K TV SoC. It composes two
scaled video planes and two graphics planes with per-pixel alpha into one
output stream at two pixels per clock (2.0 Gpixel/s at 1.0 GHz), carries a
2-bit security tag with every pixel, and writes a capture copy in which
every pixel tagged above the capture permission is black. It is one flat
hardened block in ASAP7 with 12 SRAM macros, timed at SS, 0.63 V, 100 C.

![Routed layout](doc/images/routed.png)

The four fetch FIFOs sit on the north edge, the eight line buffers of the
two video planes fill the macro band with each pair of macros facing its
channel, and the pass-through crosses the band from west to east. Release
1.1 added spare cells for later metal-only changes. Release 1.2 gates the
clocks of 4,018 register bits from their enables, drives `clk_core`
through an SLVT tree planned from the floorplan, and takes the power
outside the macros from 24.8 to 20.5 mW.

![clk_core network](doc/images/clock.png)

## Releases

A release is named by its commit; the repository holds no tags.

| Release | Commit | Contents | Sign-off record |
|---|---|---|---|
| 1.0 | `0e5ea45` | base, and the ECO revision made with new cells | run 6 on `29202bb`, release check run 7 on `0e5ea45` (`runs/signoff.rst`) |
| 1.1 | `94a31cd` | base with spare cells, the ECO revision made with new cells (delivered), and the metal-only form of the ECO (pending) | run 8 on `1733e4c`, release check run 9 on `94a31cd` (`runs/release11.rst`, `runs/signoff.rst`) |
| 1.2 | `f9ee2e9` | base with clock gating and the planned clock distribution, the ECO revision made with new cells on it (delivered), and the metal-only form (pending) | run 10 on `4c92bb4`, release check run 11 on `f9ee2e9` (`runs/release12.rst`, `runs/signoff.rst`) |

To build a past release, check out its commit in a fresh clone, point
`build/` at an empty folder, and run `make signoff` (`SIGNOFF_ARGS=--release`
for the release bars). The flow is deterministic, so the figures of the
record come out again.

## Targets and results

Release 1.2 delivers the base and the ECO revision, whose video scalers
take the highest tag of every source pixel that they mix with a weight that
is not zero. Both are **signed off**: `make signoff SIGNOFF_ARGS=--record`
from an empty build folder on commit `4c92bb4` (run 10) ended in
`SIGNOFF PASS` for `igloolik_cmp` and `igloolik_cmp_eco_cells`, and the
project's own checks passed on both final netlists (scan shift through all
ten chains, four-state reset simulation, targets check, and the proof of
the ECO netlist against the patched RTL). The 1.2 figures below come from
that run, the 1.1 figures from run 8 on `1733e4c` (power and clock
arrivals from its release check, run 9, on the same layout). `make signoff
SIGNOFF_ARGS=--release` from an empty build folder on the release commit
`f9ee2e9` passed with every figure matching the record (run 11), and CI
passed on it.

| Target | Limit | 1.1 base | 1.1 ECO (new cells) | 1.2 base | 1.2 ECO (new cells) |
|---|---|---|---|---|---|
| clk_core, clk_fabric, clk_apb | 1.0 GHz, 1.1 GHz, 100 MHz | setup +32.9 ps worst, SS | +33.4 ps | +30.6 ps (goal +15 ps) | +30.6 ps |
| Hold | 10 ps uncertainty | +8.8 ps worst, FF, func and shift | +8.9 ps | +8.0 ps (goal +5 ps) | +8.0 ps |
| Modes | func and scan shift | both signed off at SS, TT and FF | same | same | same |
| Throughput | 2.0 pixels a clock | 2.0 (bench workload) | 2.0 | 2.0 | 2.0 |
| Power outside the macros | 1.2: at most 22.35 mW | 24.83 mW (TT, bench workload) | 24.83 mW | 20.48 mW | 20.47 mW |
| clk_core insertion | 1.2: mean at most 285 ps at SS, flops within 20 ps of it | 352 ps, flops within 20 ps | same | 236 ps (planned 240), flops within 13.9 ps | 237 ps |
| Port budgets | 40 to 50% of the period | met; port registers within 35.0 ps (`clk_fabric`, limit 45.5 ps) | 35.1 ps | met; within 13.3 ps (goal 15 ps) | 13.3 ps |
| Hold buffers | 1.2: at most 1,019, none for a lagging SRAM branch | 1,387 | 1,387 | 988; 74 at `u_fetch_v1`, whose branch lags (open) | 988 |
| SLVT share | at most 32% | 8.9% | 8.9% | 4.8% | 4.8% |
| Static IR drop | at most 3% a rail | 1.95% (13.6 mV), supplies fed at bumps on a 40 um pitch | 1.95% | 1.88% (13.1 mV) | 1.88% |
| Starting utilization | 52% | 51.96% (spares go in after global placement) | same floorplan | 52.11% | same floorplan |
| Outline | 1.5:1, die at most 43,126 um2 | 254.34 x 169.56 um | same | 251.505 x 167.67 um | same |
| Placed cells | about 50,000 | 61,857, 1,387 hold buffers, 1,204 spares and their ties | 61,959 | 55,117, 562 clock gates, 988 hold buffers, 977 spares and ties | 55,233 |
| Spares | 1 to 2% of placed cells, islands at the tag logic | 1.95% (1,036 spares, 168 tie cells) | unused | 1.77% (836 spares, 141 tie cells) | unused |
| ECO cells | at most 150 added, 400 moved | | 136 added, 34 removed, 12 resized, 1 moved | | 148 added (143 of the patch, 5 of repair), 32 removed, 13 resized, 5 moved |
| ECO frozen | macros, pins, clock tree, M8, M9, V7, V8 | | unchanged | | unchanged |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS clean, 0 router violations | same | same | same |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.5% and 98.8%; 27 of 30 and 20 of 20 | same | same | same |

Power on the bench workload is 97.1 mW at TT for the 1.2 base, 76.6 mW of
it the SRAMs' estimate (101.5 mW in 1.1). The SRAMs have only typical
views, so every SRAM timing and power figure is an estimate. The power by
unit and the gated share are in `doc/plan.rst` (Power) and
`runs/release12.rst`; 4,664 of the 11,706 `clk_core` flops sit behind a
clock gate, whose clock is off in 83.5% of the workload's cycles on
average.

![Placed cells by unit](doc/images/units.png)

The metal-only form of the ECO (`igloolik_cmp_eco`), which takes only
spare cells of the base and changes only M1 to M7 and V1 to V6, adds and
moves no cell, keeps every base layer and is proved equal to the patched
RTL, but misses setup at SS by 153.5 ps (5 endpoints; 113.2 ps on the 1.1
base). It stands on the pending list (`signoff/pending`) after three
attempts on 1.1, and is not delivered (`runs/eco.rst`).

## Status

- Closed: specification, reference model, RTL (frozen since commit
  `6243162`), testbench, constraints by mode, floorplan, scan, clock
  gating, the planned clock distribution, power grid, spare cells,
  routing, hold with margin, the ECO with new cells on the routed base,
  the hand-off views of every revision (`make handoff`) and the whole
  sign-off of the base and the delivered ECO.
- Clock gating: 511 gates put in by synthesis from the register enables
  beside the 51 of the RTL, every test enable on `scan_en`
  (`doc/plan.rst`, Clock gating). The tree is SLVT, planned from the
  floorplan at 240 ps and built at 236 ps (`doc/plan.rst`, Clock
  distribution; `runs/clocks12.rst`).
- Power: 20.48 mW outside the macros against 24.83 mW in 1.1 (-17.5%);
  `make power-report` gives it by unit within 1% of sign-off
  (`runs/power.rst`).
- Open: the SRAM branch of `u_fetch_v1` lags after routing and its inputs
  take 74 hold buffers, against the goal of none (pending row
  `sram_branch_hold_buffers`, three attempts). Four of the twelve SRAM
  leads lie in the 8 to 16 ps window at FF after routing, one below and
  seven above, since the branches are built on placement estimates. The
  metal-only ECO misses setup by 153.5 ps at SS (`runs/eco.rst`). Three
  mutants survive the bench, and `tb/README.rst` argues why no allowed
  input can tell them from the design. DRC ran on a sample of the die's
  windows, the rtl check rests some compare points on random cycles,
  antennas are unchecked (the kit has no rules), `scan_en` is not timed as
  a signal in shift, and the SRAM figures are estimates (`doc/plan.rst`,
  Sign-off).

## Using it

The sign-off command `signoff` must be installed, with the tools listed in
`tools/README.rst`, which also says which tool runs each step. Tool-specific
commands and options live only in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, cases against their generator, the bench with coverage and mutants, the flow through global placement with its checks and equivalence proof, and the early sign-off run |
| `make final` | Synthesis to the routed, streamed layout in `build/flow`, with `spares.tsv` |
| `make signoff` | The base and both ECO forms to GDS, the whole sign-off of each, and the project's own checks |
| `make eco-layout-cells` | The delivered ECO, with new cells, in `build/flow/results/asap7/igloolik_cmp/eco_cells` |
| `make eco-layout` | The metal-only ECO on spare cells, in `build/flow/results/asap7/igloolik_cmp/eco` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and spare list in `build/handoff/base`, `eco_cells` and `eco` |
| `make layout-reports` | Hold buffers by class, SRAM clock leads after global route and routing, the clk_core tree by level, and cells by kind at each stage |
| `make power-report` | Power at TT on the bench workload by unit, with the clock gates' off shares, from a simulation of the routed netlist |
| `make doc-pictures` | The pictures in `doc/images` |

`build/` should be a link to a folder on a scratch disk; the flow redoes a
stage only when the content of its inputs changes.

## Documents

- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/plan.rst`: structure, floorplan, spares, clocks, power and budgets
- `doc/design_review.rst`: faults found in the plan and what covers them
- `doc/integration.rst`: notes for chip integration and later metal fixes
- `doc/eco_layout.rst`: the ECO stage with new cells
- `eco/README.rst`: the ECO revision's RTL patch, cases and bench
- `doc/model.rst`: the reference model
- `tb/README.rst`: the testbench runs
- `runs/`: the table of runs and their records
