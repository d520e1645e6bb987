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

The base revision is **signed off**: `make signoff` from an empty build
folder on commit `4d17e70` (layout r5) ended in `SIGNOFF PASS`, and the
project's own checks (scan shift through all ten chains, four-state reset
simulation, targets check) passed. The figures below come from that run
(`runs/signoff.rst`, run 5).

| Target | Limit | Measured |
|---|---|---|
| clk_core, clk_fabric, clk_apb | 1.0 GHz, 1.1 GHz, 100 MHz | setup slack +26.6 ps worst, SS, func |
| Hold | 10 ps uncertainty | +1.4 ps worst, FF, with 1,019 hold buffers |
| Modes | func and scan shift | both signed off at SS, TT and FF |
| Throughput | 2.0 pixels a clock | 2.0 (bench workload) |
| Port budgets | 40 to 50% of the period | met; port registers within 14.5 ps of the mean clock arrival |
| SLVT share | at most 32% | 9.8% |
| Static IR drop | at most 3% a rail | 1.95% (13.7 mV), supplies fed at bumps on a 40 um pitch |
| Starting utilization | 52% | 51.96% at the floorplan (54.1% final, with taps) |
| Outline | 1.5:1, die at most 43,126 um2 | 254.34 x 169.56 um, 43,125.9 um2 |
| Placed cells | about 50,000 | 60,342 (plus taps and fill) |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS clean, 0 router violations |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.5% and 98.8%; 27 of 30 and 20 of 20 |

Power on the bench workload is 101.8 mW at TT. The SRAMs have only typical
views, so every SRAM timing and power figure is an estimate.

## Status

- Closed: specification, reference model, RTL (frozen since commit
  `6243162`), testbench, constraints by mode, floorplan, scan, clock trees,
  power grid, routing and the whole sign-off of the base revision.
- Hold closure: hold buffers fell from 5,149 to 1,019 (SRAM clock
  branches that lead their launching flops, scan chains ordered by clock
  leaf, delay cells, an 8 ps margin). Most of the rest sit at input ports,
  whose hold gap comes from the port budgets and the 5% derates
  (`runs/hold.rst`). Hold at FF is +1.4 ps.
- Open: the ECO revision (tag rule of the interpolators) is not yet laid
  out and signed off. Three mutants survive the bench, and
  `tb/README.rst` argues why no allowed input can tell them from the design.

## Using it

The sign-off command `signoff` must be installed, with the tools listed in
`tools/README.rst`, which also says which tool runs each step. Tool-specific
commands and options live only in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, cases against their generator, the bench with coverage and mutants, the flow through global placement with its checks and equivalence proof, and the early sign-off run |
| `make final` | Synthesis to the routed, streamed layout in `build/flow` |
| `make signoff` | Everything to GDS, the whole sign-off, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff/base` |
| `make doc-pictures` | The pictures in `doc/images` |

`build/` should be a link to a folder on a scratch disk; the flow redoes a
stage only when the content of its inputs changes.

## Documents

- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/plan.rst`: structure, floorplan, clocks, power and budgets
- `doc/design_review.rst`: faults found in the plan and what covers them
- `doc/integration.rst`: notes for chip integration
- `doc/model.rst`: the reference model
- `tb/README.rst`: the testbench runs
- `runs/`: the table of runs and their records
