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
1.1 adds 1,036 spare cells in 57 islands for later metal-only changes.

## Releases

A release is named by its commit; the repository holds no tags.

| Release | Commit | Contents | Sign-off record |
|---|---|---|---|
| 1.0 | `0e5ea45` | base, and the ECO revision made with new cells | run 6 on `29202bb`, release check run 7 on `0e5ea45` (`runs/signoff.rst`) |
| 1.1 | `94a31cd` | base with spare cells, the ECO revision made with new cells (delivered), and the metal-only form of the ECO (pending) | run 8 on `1733e4c`, release check run 9 on `94a31cd` (`runs/release11.rst`, `runs/signoff.rst`) |

To build a past release, check out its commit in a fresh clone, point
`build/` at an empty folder, and run `make signoff` (`SIGNOFF_ARGS=--release`
for the release bars). The flow is deterministic, so the figures of the
record come out again.

## Targets and results

Release 1.1 delivers the base and the ECO revision, whose video scalers
take the highest tag of every source pixel that they mix with a weight that
is not zero. Both are **signed off**: `make signoff SIGNOFF_ARGS=--record`
from an empty build folder on commit `1733e4c` (run 8) ended in
`SIGNOFF PASS` for `igloolik_cmp` and `igloolik_cmp_eco_cells`, and the
project's own checks passed on both final netlists (scan shift through all
ten chains, four-state reset simulation, targets check, and the proof of
the ECO netlist against the patched RTL). The figures below come from that
run; the 1.0 figures come from run 6 on `29202bb`. `make signoff
SIGNOFF_ARGS=--release` from an empty build folder on the release commit
`94a31cd` passed with every figure matching the record (run 9), and CI
passed on it.

| Target | Limit | 1.0 base | 1.0 ECO | 1.1 base | 1.1 ECO (new cells) |
|---|---|---|---|---|---|
| clk_core, clk_fabric, clk_apb | 1.0 GHz, 1.1 GHz, 100 MHz | setup +26.6 ps worst, SS | +26.4 ps | +32.9 ps (release goal +15 ps) | +33.4 ps |
| Hold | 10 ps uncertainty | +1.4 ps worst, FF | +1.3 ps | +8.8 ps, func and shift (release goal +5 ps) | +8.9 ps |
| Modes | func and scan shift | both signed off at SS, TT and FF | same | same | same |
| Throughput | 2.0 pixels a clock | 2.0 (bench workload) | 2.0 | 2.0 | 2.0 |
| Port budgets | 40 to 50% of the period | met; port registers within 14.5 ps of the mean clock arrival | 14.2 ps | met; within 35.0 ps (`clk_fabric`, limit 45.5 ps) | 35.1 ps |
| SLVT share | at most 32% | 9.8% | 9.8% | 8.9% | 8.9% |
| Static IR drop | at most 3% a rail | 1.95% (13.7 mV), supplies fed at bumps on a 40 um pitch | 1.95% | 1.95% (13.6 mV) | 1.95% |
| Starting utilization | 52% | 51.96% at the floorplan | same floorplan | 51.96% (spares go in after global placement) | same floorplan |
| Outline | 1.5:1, die at most 43,126 um2 | 254.34 x 169.56 um | same | same | same |
| Placed cells | about 50,000 | 60,342, 1,019 of them hold buffers | 60,443 | 61,857, 1,387 hold buffers, 1,204 spares and their ties | 61,959 |
| Spares | 1 to 2% of placed cells | none | none | 1.95% (1,036 spares, 168 tie cells) | unused |
| ECO cells | at most 150 added, 400 moved | | 135 added, 2 moved | | 136 added (131 of the patch, 5 of repair), 34 removed, 12 resized, 1 moved |
| ECO frozen | macros, pins, clock tree, M8, M9, V7, V8 | | unchanged | | unchanged |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS clean, 0 router violations | same | same | same |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.5% and 98.8%; 27 of 30 and 20 of 20 | same | same | same |

Power on the bench workload is 101.5 mW at TT for the 1.1 base (101.8 mW
in 1.0). The SRAMs have only typical views, so every SRAM timing and power
figure is an estimate.

The metal-only form of the ECO (`igloolik_cmp_eco`), which takes only
spare cells of the base and changes only M1 to M7 and V1 to V6, adds and
moves no cell, keeps every base layer and is proved equal to the patched
RTL, but misses setup at SS by 113 ps (-113.2 ps, 7 endpoints). It stands on the pending list
(`signoff/pending`) after three attempts, and is not delivered
(`runs/eco.rst`).

## Status

- Closed: specification, reference model, RTL (frozen since commit
  `6243162`), testbench, constraints by mode, floorplan, scan, clock trees,
  power grid, spare cells, routing, hold with margin, the ECO with new
  cells on the routed base, the hand-off views of every revision
  (`make handoff`) and the whole sign-off of the base and the delivered ECO.
- Spares: 1,036 cells in 57 islands, 27 of them where the interpolator tag
  logic of the video planes lies, inputs tied, outputs free, listed in the
  hand-off (`doc/plan.rst`, Spare cells; `doc/integration.rst`).
- Hold: repaired again after the detailed route, to 10 ps in the flow, so
  the base keeps +8.8 ps at FF in sign-off. A base that later fixes can add
  no cell to must carry that margin (`runs/spares.rst`).
- Open: the metal-only ECO misses setup by 113 ps at SS, since
  its x1 spares lie 12 to 60 um from where the patch's gates want to be
  (`runs/eco.rst`). Four of the twelve SRAM clock leads lie above the
  designed 8 to 16 ps window at FF after routing and one below, and the
  four FIFOs take 315 hold buffers, since the branches are tuned on
  placement estimates. Three mutants survive the bench, and
  `tb/README.rst` argues why no allowed input can tell them from the
  design. DRC ran on a sample of the die's windows, the rtl check rests
  some compare points on random cycles, antennas are unchecked (the kit
  has no rules), and the SRAM figures are estimates (`doc/plan.rst`,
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
| `make layout-reports` | Hold buffers by class, SRAM clock leads, and cells by kind at each stage |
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
