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

The figures come from sign-off run 22 (`make signoff SIGNOFF_ARGS=--record`
from an empty build folder on commit `d39e211`, with only report jobs beside
it in its last hour), the
candidate of release 1.6, whose RTL no longer fetches after a frame start
that disables the display. Its release check has not been run yet, so the
named release is still 1.5, commit `d1194df`, whose figures are in
`doc/releases.rst` (release 1.5 has that fault).

| Target | Limit | Base | ECO (new cells) |
|---|---|---|---|
| clk_core setup | 1.0 GHz, clk_fabric 1.1 GHz, clk_apb 100 MHz | +31.1 ps worst, SS (goal +15 ps) | +24.5 ps |
| Hold | 10 ps uncertainty | +7.7 ps worst, FF, func and shift (goal +5 ps) | +7.6 ps |
| Modes | func and scan shift | both signed off at SS, TT and FF | same |
| Throughput | 2.0 pixels a clock | 2.0 (bench workload), 2.0 Gpixel/s | 2.0 |
| Power outside the macros | at most 22.35 mW | 20.90 mW (TT, bench workload) | 20.89 mW |
| clk_core insertion | mean at most 285 ps at SS, flops within 20 ps of it | 227 ps (planned 240); flops within 17.6 ps at SS and 16.8 ps at FF | same tree |
| Port budgets | 40 to 50% of the period | met, port registers within 14.7 ps | same |
| Hold buffers | at most 1,019, none for a lagging SRAM branch | 783, none at an SRAM input | same |
| SLVT share | at most 32% | 5.2% | same |
| Static IR drop | at most 3% a rail | 1.94% (13.6 mV), supplies at bumps on a 40 um pitch | same |
| Starting utilization | 52% | 52.07% | same floorplan |
| Outline | 1.5:1, die at most 43,126 um2 | 251.505 x 167.67 um | same |
| Placed cells | about 50,000 | 55,134, 562 clock gates, 974 spares and ties | |
| Spares | 1 to 2% of placed cells, islands at the tag logic | 836 spares and 138 tie cells in 48 islands | unused |
| ECO cells | at most 150 added, 400 moved | | 138 added (131 of the patch, 7 of repair), 35 removed, 15 resized, 2 moved |
| ECO frozen | macros, pins, clock tree, M8, M9, V7, V8 | | unchanged |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS clean, 0 router violations | same |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.9% and 99.1%; 27 of 30 and 20 of 20 | same |

## Other layouts

Figures are base / ECO (new cells), from run 22, in which these three
layouts came out byte for byte as in run 21. The power limit of
22.35 mW outside the macros binds the 1.0 GHz grade and both derivatives,
the area-recovery derivative's die limit is 35,500 um2, and the wide-macro
derivative's total power goal is 88 mW. The whole target tables are in
`doc/releases.rst`.

| Layout | Setup, SS | Hold, FF | Static IR drop | Power outside the macros | Die | Verdict |
|---|---|---|---|---|---|---|
| 1.2 GHz grade | +32.8 / +31.2 ps | +7.8 / +7.8 ps | 2.21% (15.4 mV) | 24.72 / 24.70 mW | the 1.0 GHz die, macros, pins and grid | signed off |
| Area-recovery derivative | +27.7 / +27.6 ps | +7.4 / +7.1 ps | 2.57% (18.0 mV) | 20.29 / 20.28 mW | 230.445 x 153.63 um, 35,403 um2 | signed off, starting utilization pending |
| Wide-macro derivative | +42.2 / +38.8 ps | +7.1 / +7.1 ps | 1.95% (13.6 mV) | 19.75 / 19.73 mW, 85.12 mW in all | the 1.0 GHz die, pins and M8/M9 grid; 4 + 4 macros | signed off, starting utilization pending |

No hold buffer stands in front of any macro input in any layout, and 43 of
the 44 SRAM clock branches lead their launching flops inside the window of
their macro kind. The 1.0 GHz grade's `u_video_v0.u_linebuf.u_ram1` leads
by 3.8 ps at FF against its window's 5 ps, and its inputs still meet hold
by 10.5 ps. The wide derivative's `clk_fabric` arrives within 6 ps and its
`clk_apb` within 10 ps of the 1.0 GHz grade's, with its port registers
within 15.1 ps of their clock's mean.

## Status

- Closed: specification, reference model, RTL (last changed at commit
  `b755c96`, where a running display that stops raises a frame start, so
  that no channel goes on fetching; the wide derivative's line buffer in
  `rtl/wide` is its own unit), testbench with the display-stop test at the
  block's ports (`runs/display_stop.rst`), constraints by mode and grade,
  floorplan, scan, clock gating, the planned clock distribution, power
  grid, spare cells, routing and hold with margin.
- Closed: the SRAM clock branches, built into a lead window derived for
  each macro kind, and the wide derivative's fabric and APB clocks, which
  arrive within 6 and 10 ps of the 1.0 GHz grade's (`runs/sram_branches.rst`,
  `runs/wide.rst`).
- Closed: the clock leaves. After the repair of the routed design, the
  route stage of every layout moves a leaf that lies more than 18 ps after
  its clock's mean onto the net one buffer earlier, so the 1.0 GHz grade's
  `clk_core` registers lie within 17.6 ps of their mean at SS and 16.8 ps
  at FF; the other layouts need no move (`runs/clock_leaves.rst`).
- Closed: the ECO with new cells on each layout's routed base, and the
  sign-off of the four layouts by record run 22, which renewed
  `runs/signoff.csv`: SIGNOFF PASS for every delivered revision, and every
  step of the project's checks passed.
- Open: the metal-only ECO, which is not delivered, routes clean and
  misses setup at SS by 139.9 ps on 5 endpoints (on `signoff/pending`,
  `runs/eco.rst`).
- Open: the release check of the 1.6 candidate (`make signoff
  SIGNOFF_ARGS=--release` from an empty build folder) was not run. `make
  handoff` built the views of every layout and revision from run 22's
  build (the 1.2 GHz grade's and the wide derivative's LEF equal the
  1.0 GHz grade's), and the pictures in `doc/images` are drawn from run
  22's 1.0 GHz layout.
- Open, on `signoff/pending`: the starting utilization of the
  area-recovery derivative (62.27%) and of the wide derivative (53.04%)
  against 52%, which their locked dies cannot hold with these cells. The
  checks hold them to the 62% and 53% of their dies and pass with the
  pending rows.
- Open: the 1.0 GHz grade's `u_video_v0` line buffer branch lands 1.2 ps
  short of its window; in every layout a reset synchronizer's two stages
  lie far apart (up to 150 um); the landing of the ECO patch cells on the
  grades; three surviving mutants argued equivalent; and the checks
  that are sampled or not run (DRC, rtl check, antennas, synchronizer MTBF,
  SRAM estimates). Each is given with its reason in `doc/releases.rst`.

## Using it

The machine's sign-off command `signoff` must be installed, and it is the
project's sign-off. The other tools, and which of them runs each step, are
listed in `tools/README.rst`. Tool-specific commands and options live only
in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, cases against their generator and the grade files against each other, the bench with coverage and mutants (on the wide derivative's RTL too), the unit testbenches with their planted faults, the flow of each layout through global placement with its checks and equivalence proof, and the early sign-off run of each, side by side (350 s from an empty build folder on `6075eba`, nothing else running) |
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
