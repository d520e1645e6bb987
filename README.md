# Igloolik-CMP

Igloolik-CMP is the display compositor of a 4K TV SoC. It composes two
scaled video planes and two graphics planes with per-pixel alpha into one
output stream at two pixels per clock (2.0 Gpixel/s at 1.0 GHz), carries a
2-bit security tag with every pixel, and writes a capture copy in which
every pixel tagged above the capture permission is black. It is one flat
hardened block in ASAP7 with 12 SRAM macros, timed at SS, 0.63 V, 100 C.

![Placed layout](doc/images/placed.png)

The picture is the placed design (run p3): the four fetch FIFOs on the
north edge, the eight line buffers of the two video planes in the macro
band, each pair of macros facing its channel, and the M5 and M9 supply
straps.

## Targets and results

Figures come from the runs named in the last column (see `runs/`), made on
commit `a35fad9` or later commits that changed neither the RTL nor the
flow settings. The design is **not signed off**: the layout has not yet
been routed, so most sign-off checks have not run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core | 1.0 GHz | +3.3 ps WNS, placed, ideal clock | run p3 |
| clk_fabric (pass-through) | 1.1 GHz | +8.2 ps WNS, placed, ideal clock | run p3 |
| clk_apb | 100 MHz | +3,264 ps WNS, placed | run p3 |
| Throughput | 2.0 pixels a clock | 2.0 (bench workload) | sign-off bench check |
| Placed cells | about 50,000 | 57,627 (plus 7,422 taps) | run p3 |
| Starting utilization | 52% | 51.95% at the floorplan | run p3 |
| Outline | 1.5:1 | 254.34 x 169.56 um | run p3 |
| SLVT share | at most 32% | 3.7% | run p3 |
| Setup / hold uncertainty | 30 / 10 ps | in the constraints | `constraints/` |
| Static IR drop | at most 3% a rail | not yet measured | |
| Hold, DRC, LVS, antenna | clean | not yet run | |

## Status

- Closed: the specification, reference model and RTL at full size; the
  self-checking testbench (12 runs, all passing); coverage (90% of lines
  and branches); the constraints by mode; the flow through detailed
  placement with scan, its floorplan check and the equivalence proof of
  the placed netlist.
- Open: clock tree, routing, GDS and the whole sign-off run; the ECO
  revision. Open items of the sign-off stand in `signoff/pending`.

## Using it

The sign-off command `signoff` must be installed, with the tools listed in
`tools/README.rst`, which also says which tool runs each step. Tool-specific
commands and options live only in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, cases against their generator, the bench with coverage and mutants, the flow through global placement with its checks and equivalence proof, and the early sign-off run |
| `make place` | Synthesis to detailed placement in `build/flow` |
| `make picture` | The layout picture of the placed design |
| `make scan-check reset-check` | Scan shift through every chain and the four-state reset simulation on the placed netlist |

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
