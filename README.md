# Igloolik-CMP

Igloolik-CMP is the display compositor of a 4K TV SoC. It composes two
scaled video planes and two graphics planes with per-pixel alpha into one
output stream at two pixels per clock (2.0 Gpixel/s at 1.0 GHz, 2.4 Gpixel/s
in the 1.2 GHz grade), carries a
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
outside the macros from 24.8 to 20.5 mW. Release 1.3 adds a 1.2 GHz speed
grade of the same RTL in the same outline, pins, macros and power grid, so
that the chip can take either grade without changing its floorplan. Release
1.4 adds an area-recovery derivative of the 1.0 GHz grade in a die 16%
smaller (35,403 um2), with the same RTL, function, clocks and pin order.

![clk_core network](doc/images/clock.png)

## Releases

A release is named by its commit; the repository holds no tags.

| Release | Commit | Contents | Sign-off record |
|---|---|---|---|
| 1.0 | `0e5ea45` | base, and the ECO revision made with new cells | run 6 on `29202bb`, release check run 7 on `0e5ea45` (`runs/signoff.rst`) |
| 1.1 | `94a31cd` | base with spare cells, the ECO revision made with new cells (delivered), and the metal-only form of the ECO (pending) | run 8 on `1733e4c`, release check run 9 on `94a31cd` (`runs/release11.rst`, `runs/signoff.rst`) |
| 1.2 | `f9ee2e9` | base with clock gating and the planned clock distribution, the ECO revision made with new cells on it (delivered), and the metal-only form (pending) | run 10 on `4c92bb4`, release check run 11 on `f9ee2e9` (`runs/release12.rst`, `runs/signoff.rst`) |
| 1.3 | `82fc1d7` | the 1.0 GHz grade of 1.2 with a smaller ECO patch, and the 1.2 GHz grade with its own ECO revision made with new cells | run 12 on `0c52746`, release check run 13 on `82fc1d7` (`runs/fast.rst`, `runs/signoff.rst`) |
| 1.4 | `47e4bbf` | the two grades of 1.3 (the same final DEFs), and the area-recovery derivative of the 1.0 GHz grade with its ECO revision made with new cells | run 14 on `e33cc55`, release check run 15 on `47e4bbf` (`runs/compact.rst`, `runs/signoff.rst`) |

To build a past release, check out its commit in a fresh clone, point
`build/` at an empty folder, and run `make signoff` (`SIGNOFF_ARGS=--release`
for the release bars). A build from an empty folder is deterministic, so
the figures of the record come out again. The locked limits now include the
1.2 GHz grade's and the derivative's files, which earlier commits lack, so
their sign-off fails the lock check on those files alone (seen on `82fc1d7`
and `f9ee2e9` with `signoff run signoff/igloolik_cmp.toml --only lock`,
which passes on `82fc1d7` once the derivative's file is copied in); copy
`signoff/igloolik_cmp_fast.limits.toml` and
`signoff/igloolik_cmp_compact.limits.toml` from a 1.4 commit into such a
checkout to run the whole sign-off.

## Targets and results

Release 1.4 delivers three layouts, each with its base and its ECO
revision, whose video scalers take the highest tag of every source pixel
that they mix with a weight that is not zero: the 1.0 GHz grade, the
1.2 GHz grade and the area-recovery derivative of the 1.0 GHz grade. All
six are **signed off**: `make signoff SIGNOFF_ARGS=--record` from an empty
build folder on commit `e33cc55` (run 14) ended in `SIGNOFF PASS` for
`igloolik_cmp`, `igloolik_cmp_eco_cells`, `igloolik_cmp_fast`,
`igloolik_cmp_fast_eco_cells`, `igloolik_cmp_compact` and
`igloolik_cmp_compact_eco_cells`, and the project's own checks passed on
each final netlist (scan shift through all ten chains, four-state reset
simulation, targets check, the proof of each ECO netlist against the
patched RTL, the IR supplies against the final DEF, and the 1.2 GHz grade's
drop-in check against the 1.0 GHz layout). The figures below come from
that run. `make signoff SIGNOFF_ARGS=--release` from an empty build folder
on the release commit `47e4bbf` passed for the three layouts and their
delivered ECOs with every figure matching the record (run 15, the same
seven final DEFs as run 14; a first attempt stopped on a full build disk).
CI passed on `94a480c` in 1,097 s beside a sign-off run of the derivative's
ECO, and on `47e4bbf` in 1,310 s beside the release check.

The two grades are the layouts of release 1.3 (run 14 gave the same five
final DEFs as run 12), so their figures are those of 1.3. The derivative
starts at 62.31%, as its locked outline sets, where the requirements give
52%; that conflict stands in `signoff/pending` (`compact_starting_utilization`),
and the targets check marks the row pending.

| Target | Limit | 1.0 GHz base | 1.0 GHz ECO (new cells) | 1.2 GHz base | 1.2 GHz ECO (new cells) | Derivative base | Derivative ECO (new cells) |
|---|---|---|---|---|---|---|---|
| clk_core | 1.0 GHz, or 1.2 GHz in the fast grade; clk_fabric 1.1 GHz, clk_apb 100 MHz | setup +30.6 ps worst, SS (goal +15 ps) | +30.6 ps | +28.7 ps (goal +15 ps) | +28.9 ps | +31.5 ps worst, SS (goal +15 ps) | +31.5 ps |
| Hold | 10 ps uncertainty | +8.0 ps worst, FF, func and shift (goal +5 ps) | +8.1 ps | +7.6 ps (goal +5 ps) | +7.5 ps | +7.7 ps worst, FF, func and shift (goal +5 ps) | +7.7 ps |
| Modes | func and scan shift | both signed off at SS, TT and FF | same | same | same | same | same |
| Throughput | 2.0 pixels a clock | 2.0 (bench workload), 2.0 Gpixel/s | 2.0 | 2.0, 2.4 Gpixel/s | 2.0 | 2.0, 2.0 Gpixel/s | 2.0 |
| Power outside the macros | 1.0 GHz and derivative: at most 22.35 mW | 20.48 mW (TT, bench workload) | 20.47 mW | 24.85 mW | 24.84 mW | 19.86 mW | 19.85 mW |
| clk_core insertion | 1.0 GHz and derivative: mean at most 285 ps at SS; flops within 20 ps of it | 236 ps (planned 240), flops within 13.9 ps | 237 ps | 225 ps, flops within 16.4 ps | 225 ps | 264 ps, flops within 16.1 ps | 264 ps |
| Port budgets | 40 to 50% of the period | met; port registers within 13.3 ps | 13.3 ps | met; within 13.0 ps | 12.9 ps | met; within 15.6 ps | 15.7 ps |
| Hold buffers | 1.0 GHz and derivative: at most 1,019, none for a lagging SRAM branch | 988; 74 at `u_fetch_v1`, whose branch lags (open) | same | 824; 34 at `u_fetch_v1` | same | 830; no SRAM branch lags, none at SRAM inputs | same |
| SLVT share | at most 32% | 4.8% | 4.8% | 5.9% | 5.9% | 6.5% | 6.5% |
| Static IR drop | at most 3% a rail | 1.93% (13.5 mV), supplies at bumps on a 40 um pitch | 1.93% | 2.21% (15.5 mV) | 2.21% | 2.55% (17.9 mV), its own 5 x 3 bumps | 2.55% |
| Starting utilization | 52% (derivative: its locked outline) | 52.11% | same floorplan | 52.87% in the common outline | same floorplan | 62.31%, as the locked outline sets (pending against 52%) | same floorplan |
| Outline | 1.5:1, die at most 43,126 um2 (derivative 35,500 um2) | 251.505 x 167.67 um | same | the same die, macros, pins and grid | same | 230.445 x 153.63 um, 35,403 um2 (at most 35,500) | same |
| Placed cells | about 50,000 | 55,117, 562 clock gates, 977 spares and ties | 55,220 | 58,341 | 58,449 | 55,092, 562 clock gates, 806 spares and ties | 55,195 |
| Spares | 1 to 2% of placed cells, islands at the tag logic | 1.77% (836 spares, 141 tie cells) | unused | 1.67% (836 spares, 139 tie cells) | unused | 1.46% (701 spares, 105 tie cells) | unused |
| ECO cells | at most 150 added, 400 moved | | 137 added (129 of the patch, 8 of repair), 34 removed, 9 resized, 3 moved | | 140 added (133 of the patch, 7 of repair), 32 removed, 28 resized, 10 moved | | 141 added (127 of the patch, 14 of repair), 38 removed, 1 resized, 0 moved |
| ECO frozen | macros, pins, clock tree, M8, M9, V7, V8 | | unchanged | | unchanged | | unchanged |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS clean, 0 router violations | same | same | same | same | same |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.5% and 98.8%; 27 of 30 and 20 of 20 | same | same, at 0.833 ns | same | same | same |

Power on the bench workload at TT is 97.1 mW for the 1.0 GHz base and
110.1 mW for the 1.2 GHz base, 76.6 and 85.2 mW of it the SRAMs' estimate.
Outside the macros the grade costs 4.4 mW more (+21%): the clock network
6.80 to 8.76 mW, registers 11.04 to 13.11 mW, logic 2.63 to 2.97 mW, at
20% more cycles a second, and leakage 1.60 to 1.62 mW. The SRAMs have only
typical views, so every SRAM timing and power figure is an estimate. The
power by unit is in `runs/power.rst` and `runs/fast.rst`.

![Placed cells by unit](doc/images/units.png)

The 1.2 GHz grade needed no RTL change: synthesis at 833 ps, the timing
repair, an explicit slew aim for its clock tree and port delays read again
after the routed tree is evened out closed it (`runs/fast.rst`, and
`doc/plan.rst`, The 1.2 GHz grade). Its layout:

![1.2 GHz grade, routed](doc/images/fast_routed.png)

The derivative keeps the bands of the 1.0 GHz floorplan in a die 21.1 um
narrower and 14.0 um lower: its channels narrow from 15 to 12 um so that
the crossbar and blend tree fit the centre gap, its graphics FIFOs move
over the inner line buffers, each fetch pin group stands beside its FIFO,
12 rows under each line buffer keep room for the ECO patch, and its routed
clock tree is evened out to 20 ps (`runs/compact.rst`, and `doc/plan.rst`,
The area-recovery derivative). Its layout:

![Derivative, routed](doc/images/compact_routed.png)

The metal-only form of the ECO (`igloolik_cmp_eco`, 1.0 GHz grade), which
takes only spare cells of the base and changes only M1 to M7 and V1 to V6,
adds and moves no cell, keeps every base layer and is proved equal to the
patched RTL, but misses setup at SS by 153.5 ps (5 endpoints; 113.2 ps on
the 1.1 base). It stands on the pending list (`signoff/pending`) after
three attempts on 1.1, and is not delivered (`runs/eco.rst`). It is not
built for the 1.2 GHz grade or the derivative.

## Status

- Closed: specification, reference model, RTL (frozen since commit
  `6243162`), testbench, constraints by mode and grade, floorplan, scan,
  clock gating, the planned clock distribution, power grid, spare cells,
  routing, hold with margin, the ECO with new cells on each layout's routed
  base, the hand-off views of every revision (`make handoff`; the two
  grades have one LEF, the derivative its own) and the whole sign-off of
  the three layouts' bases and delivered ECOs.
- Derivative: one RTL, testbench, set of constraints and scripts; its
  settings (outline, channels, FIFO and pin places, read-path room, routed
  tree, ECO repair) stand under `GRADE=compact` beside their reasons in
  `flow/` and `tools/`. The first placement with the 1.0 GHz settings, its
  congestion by layer and map, and each fix with its figures are in
  `runs/compact.rst`.
- A restart of a stage now gives what a build from an empty folder gives:
  the tree stage read the scan order that its own earlier run had written
  (`scan_chains.txt`); it now reads the placement order alone, and a
  restart of the 1.2 GHz tree stage after a run on another tree matched
  the empty-folder build byte for byte.
- The 278 cells that placement repair adds "behind tie cells" are one tie
  cell per pin: 255 on the FIFOs' write masks, which are constant by
  design, and 23 on 24 constant `pix_alpha` flops that synthesis keeps; the
  RTL fix would save 48 cells and 9.8 um2 a layout and is not made, since
  the release keeps the RTL (`runs/compact.rst`).
- Open: the derivative's starting utilization (62.31%) against the
  requirements' 52%, which its locked outline cannot meet (pending row
  `compact_starting_utilization`). The SRAM branch of `u_fetch_v1` lags
  after routing in both grades and its inputs take 74 (1.0 GHz) and 34
  (1.2 GHz) hold buffers, against the 1.2 goal of none (pending row
  `sram_branch_hold_buffers`, three attempts); in the derivative no branch
  lags. The metal-only ECO misses setup by 153.5 ps at SS
  (`runs/eco.rst`). Most ECO patch cells still land more than 12 rows from
  the mean of their connections on every base, since that mean falls on a
  line buffer (`runs/eco.rst`, Landing of the patch). The derivative's IR
  drop was not analysed for a bump grid offset from its 5 x 3 array, and
  its power report by unit lies 1.06% over sign-off outside the macros,
  over that report's 1% bar, for a reason not traced. Release 1.3 wrote
  the 1.2 GHz grade's hand-off timing views from the 1.0 GHz constraints;
  `make handoff` now takes each grade's own. Three
  mutants survive the bench, and `tb/README.rst` argues why no allowed
  input can tell them from the design. DRC ran on a sample of the die's
  windows, the rtl check rests some compare points on random cycles,
  antennas are unchecked (the kit has no rules), `scan_en` is not timed as
  a signal in shift, the synchronizer MTBF is not computed, and the SRAM
  figures are estimates (`doc/plan.rst`, Sign-off).

## Using it

The sign-off command `signoff` must be installed, with the tools listed in
`tools/README.rst`, which also says which tool runs each step. Tool-specific
commands and options live only in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, cases against their generator and the grade files against each other, the bench with coverage and mutants, the flow of each layout through global placement with its checks and equivalence proof, and the early sign-off run of each |
| `make final` | Synthesis to the routed, streamed layout in `build/flow`, with `spares.tsv`; `GRADE=fast` builds the 1.2 GHz grade in `build/flow-fast`, `GRADE=compact` the derivative in `build/flow-compact` |
| `make signoff` | The three layouts, their bases and ECO forms to GDS, the whole sign-off of each, and the project's own checks, in two lanes (`build/signoff-std.log`, `build/signoff-fast.log`, `build/signoff-compact.log`) |
| `make eco-layout-cells` | The delivered ECO, with new cells, in `build/flow/results/asap7/igloolik_cmp/eco_cells` |
| `make eco-layout` | The metal-only ECO on spare cells, in `build/flow/results/asap7/igloolik_cmp/eco` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and spare list in `build/handoff/base`, `eco_cells` and `eco`, the 1.2 GHz grade's in `build/handoff-fast/base` and `eco_cells`, and the derivative's in `build/handoff-compact/base` and `eco_cells` |
| `make report-classes` | Setup slack at SS by path class and unit on one stage (`CLASS_STAGE`) |
| `make congestion-map` | The congestion map of the whole die on the global routes and the placed cells by unit |
| `make layout-reports` | Hold buffers by class, SRAM clock leads after global route and routing, the clk_core tree by level, cells by kind at each stage, and signal wire by layer |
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
