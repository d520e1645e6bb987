# Igloolik-CMP

Igloolik-CMP is the display compositor of a 4K TV SoC. It composes two
scaled video planes and two graphics planes with per-pixel alpha into one
output stream at two pixels per clock, carries a 2-bit security tag with
every pixel, and writes a capture copy in which every pixel tagged above the
capture permission is black. It is one flat hardened block in ASAP7 with 12
SRAM macros, timed at SS, 0.63 V, 100 C. The 1.0 GHz grade gives
2.0 Gpixel/s. A 1.2 GHz grade and an area-recovery derivative are built
from the same RTL, and a lower-power derivative that drops into the 1.0 GHz
grade's place keeps its line buffers on four 256 x 256 macros instead of
eight 256 x 128.

<img src="doc/images/routed.png" width="400" alt="1.0 GHz grade, routed">

## Targets and results

The figures come from sign-off run 19 (`make signoff SIGNOFF_ARGS=--record`
from an empty build folder on commit `96f1ffa`, nothing else running), the
candidate of release 1.6. Its release check has not been run yet, so the
named release is still 1.5, commit `d1194df`, whose figures are in
`doc/releases.rst`.

| Target | Limit | Base | ECO (new cells) |
|---|---|---|---|
| clk_core setup | 1.0 GHz, clk_fabric 1.1 GHz, clk_apb 100 MHz | +50.0 ps worst, SS (goal +15 ps) | +49.9 ps |
| Hold | 10 ps uncertainty | +8.4 ps worst, FF, func and shift (goal +5 ps) | +8.1 ps |
| Modes | func and scan shift | both signed off at SS, TT and FF | same |
| Throughput | 2.0 pixels a clock | 2.0 (bench workload), 2.0 Gpixel/s | 2.0 |
| Power outside the macros | at most 22.35 mW | 21.00 mW (TT, bench workload) | 20.99 mW |
| clk_core insertion | mean at most 285 ps at SS, flops within 20 ps of it | 230 ps (planned 240), flops within 19.2 ps | same tree |
| Port budgets | 40 to 50% of the period | met, port registers within 19.5 ps | same |
| Hold buffers | at most 1,019, none for a lagging SRAM branch | 766, none at an SRAM input; every SRAM branch inside its window | same |
| SLVT share | at most 32% | 8.0% | same |
| Static IR drop | at most 3% a rail | 1.93% (13.5 mV), supplies at bumps on a 40 um pitch | same |
| Starting utilization | 52% | 52.11% | same floorplan |
| Outline | 1.5:1, die at most 43,126 um2 | 251.505 x 167.67 um | same |
| Placed cells | about 50,000 | 54,929, 562 clock gates, 977 spares and ties | |
| Spares | 1 to 2% of placed cells, islands at the tag logic | 836 spares and 141 tie cells in 53 islands | unused |
| ECO cells | at most 150 added, 400 moved | | 138 added (129 of the patch, 9 of repair), 34 removed, 16 resized, 7 moved |
| ECO frozen | macros, pins, clock tree, M8, M9, V7, V8 | | unchanged |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS clean, 0 router violations | same |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.5% and 98.8%; 27 of 30 and 20 of 20 | same |

## Other layouts

Figures are base / ECO (new cells), from run 19. The power limit of
22.35 mW outside the macros binds the 1.0 GHz grade and both derivatives,
the area-recovery derivative's die limit is 35,500 um2, and the wide-macro
derivative's total power goal is 88 mW. The whole target tables are in
`doc/releases.rst`.

| Layout | Setup, SS | Hold, FF | Static IR drop | Power outside the macros | Die | Verdict |
|---|---|---|---|---|---|---|
| 1.2 GHz grade | +53.8 / +26.3 ps | +7.0 / +7.1 ps | 2.22% (15.5 mV) | 25.03 / 25.03 mW | the 1.0 GHz die, macros, pins and grid | signed off |
| Area-recovery derivative | +37.5 / +37.4 ps | +6.5 / +6.6 ps | 2.63% (18.4 mV) | 19.92 / 19.91 mW | 230.445 x 153.63 um, 35,403 um2 | signed off, starting utilization pending |
| Wide-macro derivative | +28.8 / +27.5 ps | +6.7 / +7.2 ps | 1.94% (13.6 mV) | 19.88 / 19.87 mW, 85.25 mW in all | the 1.0 GHz die, pins and M8/M9 grid; 4 + 4 macros | signed off |

In every layout each SRAM clock branch leads its launching flops inside the
window of its macro kind, and no hold buffer stands in front of any macro
input. The wide derivative's `clk_fabric` and `clk_apb` arrive within
6 ps of the 1.0 GHz grade's at SS and FF, with its port
registers within 10.3 ps of their clock's mean.

## Status

- Closed: specification, reference model, RTL (frozen since commit
  `6243162`; the wide derivative's line buffer in `rtl/wide` is its own
  unit), testbench, constraints by mode and grade, floorplan, scan, clock
  gating, the planned clock distribution, power grid, spare cells, routing
  and hold with margin.
- Closed: the SRAM clock branches, built into a lead window derived for
  each macro kind, and the wide derivative's fabric and APB clocks, which
  now match the 1.0 GHz grade's (`runs/sram_branches.rst`,
  `runs/wide.rst`).
- Closed: the ECO with new cells on each layout's routed base, the hand-off
  views of every revision (`make handoff`; the wide derivative's LEF is the
  grades'), and the whole sign-off of the four layouts by record run 19,
  which renewed `runs/signoff.csv`.
- Open: the release check of the 1.6 candidate (`make signoff
  SIGNOFF_ARGS=--release` from an empty build folder) was not run.
- Open, on `signoff/pending`: the area-recovery derivative's starting
  utilization of 62.31% against 52%, and the metal-only ECO, which misses
  setup at SS by 175.2 ps on the new base and is not delivered.
- Open: the tree stage's estimate of three FIFO branches misses the routed
  figure by 3.1 to 4.0 ps (every other branch by 3 ps or less); the SLVT
  share of the 1.0 GHz grade, the 1.2 GHz grade and the area-recovery
  derivative rose to 8.0, 12.3 and 7.4%; the 1.0 GHz
  grade's `clk_core` flops lie within 19.2 ps of their mean; in every
  layout one reset synchronizer's two stages lie 110 to 147 um apart; the landing of the ECO patch cells on the grades; three
  surviving mutants argued equivalent; and the checks that are sampled or
  not run (DRC, rtl check, antennas, synchronizer MTBF, SRAM estimates).
  Each is given with its reason in `doc/releases.rst`.

## Using it

The machine's sign-off command `signoff` must be installed, and it is the
project's sign-off. The other tools, and which of them runs each step, are
listed in `tools/README.rst`. Tool-specific commands and options live only
in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, cases against their generator and the grade files against each other, the bench with coverage and mutants (on the wide derivative's RTL too), the unit testbenches with their planted faults, the flow of each layout through global placement with its checks and equivalence proof, and the early sign-off run of each, side by side (424 s from an empty build folder on `00da64e`, nothing else running) |
| `make final` | Synthesis to the routed, streamed layout in `build/flow`, with `spares.tsv`; `GRADE=fast` builds the 1.2 GHz grade in `build/flow-fast`, `GRADE=compact` the area-recovery derivative in `build/flow-compact`, `GRADE=wide` the wide-macro derivative in `build/flow-wide` |
| `make signoff` | The four layouts, their bases and ECO forms to GDS, the whole sign-off of each, and the project's own checks, in two lanes (`build/signoff-std.log`, `build/signoff-fast.log`, `build/signoff-compact.log`, `build/signoff-wide.log`) |
| `make eco-layout-cells` | The delivered ECO, with new cells, in `build/flow/results/asap7/igloolik_cmp/eco_cells` |
| `make eco-layout` | The metal-only ECO on spare cells, in `build/flow/results/asap7/igloolik_cmp/eco` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and spare list in `build/handoff/base`, `eco_cells` and `eco`, the 1.2 GHz grade's in `build/handoff-fast/base` and `eco_cells`, the area-recovery derivative's in `build/handoff-compact/base` and `eco_cells`, and the wide derivative's in `build/handoff-wide/base` and `eco_cells` |
| `make report-classes` | Setup slack at SS by path class and unit on one stage (`CLASS_STAGE`) |
| `make congestion-map` | The congestion map of the whole die on the global routes and the placed cells by unit |
| `make layout-reports` | Hold buffers by class, SRAM clock leads after global route and routing, the clk_core tree by level, cells by kind at each stage, and signal wire by layer |
| `make integration-report` | The latest `scan_en` arrival against the shift period, and each synchronizer's slack, distance and resolution time at SS |
| `make power-report` | Power at TT on the bench workload by unit, with the clock gates' off shares, from a simulation of the routed netlist |
| `make doc-pictures` | The pictures in `doc/images` |

`build/` should be a link to a folder on a scratch disk. The flow redoes a
stage only when the content of its inputs changes. CI (`.ci/run`) runs
`make ci` from an empty build folder.

## Documents

- `doc/releases.rst`: releases, how to build a past one, the other layouts and the open points
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/plan.rst`: structure, floorplan, spares, clocks, power and budgets
- `doc/design_review.rst`: faults found in the plan and what covers them
- `doc/integration.rst`: notes for chip integration and later metal fixes
- `doc/eco_layout.rst`: the ECO stage with new cells
- `eco/README.rst`: the ECO revision's RTL patch, cases and bench
- `doc/model.rst`: the reference model
- `tb/README.rst`: the testbench runs
- `runs/index.rst`: the table of runs, with the records beside it in `runs/`
