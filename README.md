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
channel, and the pass-through crosses the band from west to east.

## Targets and results

Release 1.0 delivers two revisions of the block: the base, and the ECO
revision, whose video scalers take the highest tag of every source pixel
that they mix with a weight that is not zero. Both are **signed off**:
`make signoff` from an empty build folder on commit `29202bb` ended in
`SIGNOFF PASS` for `igloolik_cmp` and for `igloolik_cmp_eco`, and the
project's own checks passed on both final netlists (scan shift through all
ten chains, four-state reset simulation, targets check, and the proof of
the ECO netlist against the patched RTL). The figures below come from that
run (`runs/signoff.rst`); the release commit is tagged `v1.0`, and
`make signoff SIGNOFF_ARGS=--release` from an empty build folder on that
tag passed for both configurations (run 7).

| Target | Limit | Base | ECO |
|---|---|---|---|
| clk_core, clk_fabric, clk_apb | 1.0 GHz, 1.1 GHz, 100 MHz | setup slack +26.6 ps worst, SS, func | +26.4 ps |
| Hold | 10 ps uncertainty | +1.4 ps worst, FF | +1.3 ps |
| Modes | func and scan shift | both signed off at SS, TT and FF | same |
| Throughput | 2.0 pixels a clock | 2.0 (bench workload) | 2.0 |
| Port budgets | 40 to 50% of the period | met; port registers within 14.5 ps of the mean clock arrival | within 14.2 ps |
| SLVT share | at most 32% | 9.8% | 9.8% |
| Static IR drop | at most 3% a rail | 1.95% (13.7 mV), supplies fed at bumps on a 40 um pitch | 1.95% |
| Starting utilization | 52% | 51.96% at the floorplan (54.1% final, with taps) | same floorplan |
| Outline | 1.5:1, die at most 43,126 um2 | 254.34 x 169.56 um, 43,125.9 um2 | same |
| Placed cells | about 50,000 | 60,342 (plus taps and fill), 1,019 of them hold buffers | 60,443 |
| ECO cells | at most 150 added, 400 moved | | 135 added, 34 removed, 15 resized, 2 moved |
| ECO frozen | macros, pins, clock tree, grid | | unchanged, M8, M9, V7, V8 too |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS clean, 0 router violations | same |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.5% and 98.8%; 27 of 30 and 20 of 20 | 99.5% and 98.8%; 27 of 30 and 20 of 20 |

Power on the bench workload is 101.8 mW at TT for either revision. The
SRAMs have only typical views, so every SRAM timing and power figure is an
estimate.

## Status

- Closed: specification, reference model, RTL (frozen since commit
  `6243162`), testbench, constraints by mode, floorplan, scan, clock trees,
  power grid, routing, the hold closure, the ECO on the routed base, the
  hand-off views of both revisions (`make handoff`) and the whole sign-off
  of both.
- Hold: hold buffers fell from 5,149 to 1,019 (SRAM clock branches that
  lead their launching flops, scan chains ordered by clock leaf, delay
  cells, an 8 ps margin). Most of the rest sit at input ports, whose hold
  gap comes from the port budgets and the 5% derates (`runs/hold.rst`).
  Hold at FF is +1.4 ps, so the block keeps little margin there.
- The ECO added 135 cells against an estimate of about 104, since the
  synthesized tag logic came out larger than planned (`runs/eco.rst`).
- Open: three mutants survive the bench, and `tb/README.rst` argues why no
  allowed input can tell them from the design. Four of the twelve SRAM
  clock leads lie above the designed 8 to 16 ps window at FF after
  routing (up to +30 ps), none below it. DRC ran on a sample of the die's
  windows, the rtl check rests some compare points on random cycles, and
  the SRAM figures are estimates (`doc/plan.rst`, Sign-off).

## Using it

The sign-off command `signoff` must be installed, with the tools listed in
`tools/README.rst`, which also says which tool runs each step. Tool-specific
commands and options live only in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, cases against their generator, the bench with coverage and mutants, the flow through global placement with its checks and equivalence proof, and the early sign-off run |
| `make final` | Synthesis to the routed, streamed layout in `build/flow` |
| `make signoff` | Both revisions to GDS, the whole sign-off of each, and the project's own checks |
| `make eco-layout` | The ECO on the routed base, in `build/flow/results/asap7/igloolik_cmp/eco` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff/base` and `build/handoff/eco` |
| `make doc-pictures` | The pictures in `doc/images` |

`build/` should be a link to a folder on a scratch disk; the flow redoes a
stage only when the content of its inputs changes.

## Documents

- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/plan.rst`: structure, floorplan, clocks, power and budgets
- `doc/design_review.rst`: faults found in the plan and what covers them
- `doc/integration.rst`: notes for chip integration, both revisions
- `doc/eco_layout.rst`: the ECO stage
- `eco/README.rst`: the ECO revision's RTL patch, cases and bench
- `doc/model.rst`: the reference model
- `tb/README.rst`: the testbench runs
- `runs/`: the table of runs and their records
