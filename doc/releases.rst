Igloolik-CMP releases
=====================

Igloolik-CMP is one flat hardened block in ASAP7 with 12 SRAM macros.
Release 1.5 delivers four layouts: the
1.0 GHz grade, the 1.2 GHz grade, the area-recovery derivative of the
1.0 GHz grade and its wide-macro derivative, whose line buffer is a unit of
its own. Each has a base and an ECO revision made with new cells, in which the video
scalers take the highest tag of every source pixel that they mix with a
weight that is not zero. The targets of the 1.0 GHz grade and a short
table of the other layouts are in the README.

Releases
--------

A release is named by its commit, and the repository holds no tags.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Contents
     - Sign-off record
   * - 1.0
     - ``0e5ea45``
     - base, and the ECO revision made with new cells
     - run 6 on ``29202bb``, release check run 7 on ``0e5ea45``
       (*Sign-off from a clean checkout*)
   * - 1.1
     - ``94a31cd``
     - base with spare cells, the ECO revision made with new cells
       (delivered), and the metal-only form of the ECO (pending)
     - run 8 on ``1733e4c``, release check run 9 on ``94a31cd``
       (*Release 1.1 against release 1.0*, *Sign-off from a clean
       checkout*)
   * - 1.2
     - ``f9ee2e9``
     - base with clock gating and the planned clock distribution, the ECO
       revision made with new cells on it (delivered), and the metal-only
       form (pending)
     - run 10 on ``4c92bb4``, release check run 11 on ``f9ee2e9``
       (*Release 1.2 against release 1.1*, *Sign-off from a clean
       checkout*)
   * - 1.3
     - ``82fc1d7``
     - the 1.0 GHz grade of 1.2 with a smaller ECO patch, and the 1.2 GHz
       grade with its own ECO revision made with new cells
     - run 12 on ``0c52746``, release check run 13 on ``82fc1d7`` (the run
       record *The 1.2 GHz grade*, *Sign-off from a clean checkout*)
   * - 1.4
     - ``47e4bbf``
     - the two grades of 1.3 (the same final DEFs), and the area-recovery
       derivative of the 1.0 GHz grade with its ECO revision made with new
       cells
     - run 14 on ``e33cc55``, release check run 15 on ``47e4bbf``
       (*Runs of the area-recovery derivative*, *Sign-off from a clean
       checkout*)
   * - 1.5
     - ``d1194df``
     - the three layouts of 1.4 (the same final DEFs), and the wide-macro
       derivative of the 1.0 GHz grade with its ECO revision made with new
       cells
     - the wide derivative's own record on ``9286356``'s settings, release
       check run 17 on ``d1194df`` (Sign-off of release 1.5 below)

What each release added:

- 1.1 added spare cells for later metal-only changes.
- 1.2 gates the clocks of 4,018 register bits from their enables, drives
  ``clk_core`` through an SLVT tree planned from the floorplan, and takes
  the power outside the macros from 24.8 to 20.5 mW.
- 1.3 adds a 1.2 GHz speed grade of the same RTL in the same outline, pins,
  macros and power grid, so that the chip can take either grade without a
  change to its floorplan.
- 1.4 adds an area-recovery derivative of the 1.0 GHz grade in a die 16%
  smaller (35,403 um2), with the same RTL, function, clocks and pin order.
- 1.5 adds a lower-power derivative of the 1.0 GHz grade whose video line
  buffers stand on two 256 x 256 macros a plane, eight macros in all, in
  the 1.0 GHz die, pins and upper grid, so that it drops into that grade's
  place: 85.8 mW against 97.1 mW on the bench workload.

Building a past release
-----------------------

We build a past release from its commit in a fresh clone, with ``build/``
pointed at an empty folder, by ``make signoff`` (with
``SIGNOFF_ARGS=--release`` for the release bars). A build from an empty
folder is deterministic, so the figures of the record come out again.

The locked limits now include the files of the 1.2 GHz grade and the
derivative, which earlier commits lack. The sign-off of such a commit
therefore fails the lock check on those files alone. This was seen on
``82fc1d7`` and ``f9ee2e9`` with ``signoff run signoff/igloolik_cmp.toml
--only lock``, which passes on ``82fc1d7`` once the derivative's file is
copied in. To run the whole sign-off of such a checkout, copy
``signoff/igloolik_cmp_fast.limits.toml``,
``signoff/igloolik_cmp_compact.limits.toml`` and
``signoff/igloolik_cmp_wide.limits.toml`` from a 1.5 commit into it (the
wide file for releases 1.3 and 1.4).

Release 1.6 candidate
---------------------

Release 1.6 changes the RTL in one place and the layout flow in five, so
every layout is rebuilt.

- A running display that stops now raises a frame start, with every plane
  already off in the configuration that it loads, so no fetch channel goes
  on issuing the old frame's requests after the display has stopped
  (*Fetch after a display stop*). Releases 1.0 to 1.5 have that fault: a
  channel went on through the old frame's lines, and with a new source
  staged it read outside both source images. The display-stop test at the
  block's ports runs in ``make ci`` with its planted fault.
- The SRAM clock branches are built into a lead window derived for each
  macro kind (*Igloolik-CMP implementation plan*, SRAM clock branches),
  priced by the extraction rules at the tree stage, and counted as the hold
  check sees them. No delay cell stands in front of any macro input (111,
  41, 0 and 133 at the macros in 1.5), and the pending row
  ``sram_branch_hold_buffers`` is closed (*Runs of the SRAM clock
  branches*).
- In the wide-macro derivative the pass-through clock gates are held at
  their registers, its routed tree is not evened out, and its SLVT data
  cells with 60 ps of slack go back to RVT or LVT, so its fabric and APB
  clocks arrive close to the 1.0 GHz grade's (*Runs of the wide-macro
  derivative*).
- In the 1.2 GHz grade the clock gates of up to 16 registers that stand
  more than 15 um from them are held at them, and in the 1.0 GHz grade the
  tree stage mends leaves that lie more than 17 ps from the registers'
  mean (*Clock leaves of the grades after the display-stop RTL*).
- In every layout the route stage bounds the clock leaves once more after
  the repair of the routed design: a leaf whose latest register lies more
  than 18 ps after its clock's mean at SS or FF takes its clock from the
  net one buffer earlier (*Clock leaves of the grades after the
  display-stop RTL*, Bound on the extracted route). It moved two gates of
  the 1.0 GHz grade and none elsewhere.
- The metal-only ECO reads each base value at the earliest point of its
  buffer and inverter chain, or its complement through a spare inverter,
  routes the base nets that stand in a router violation again, and puts no
  second spare buffer on a net (*ECO revision on the routed base*,
  Metal-only ECO after the display-stop RTL).
- ``make integration-report`` gives the latest ``scan_en`` arrival against
  the shift period and each synchronizer's slack, distance and resolution
  time (*Igloolik-CMP integration notes*).

Run 22 (``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
on ``d39e211``, with only report jobs beside it) renewed
``runs/signoff.csv`` and passed every delivered revision and every step of
the project's checks. The candidate's earlier runs are in *Sign-off from a
clean checkout*.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run 22)
     - 1.0 GHz grade
     - 1.2 GHz grade
     - area-recovery derivative
     - wide derivative
   * - setup at SS, hold at FF (base; ECO with new cells)
     - +31.1, +7.7 ps; +24.5, +7.6 ps
     - +32.8, +7.8 ps; +31.2, +7.8 ps
     - +27.7, +7.4 ps; +27.6, +7.1 ps
     - +42.2, +7.1 ps; +38.8, +7.1 ps
   * - power at TT, outside the macros
     - 97.54 mW, 20.90 mW
     - 109.93 mW, 24.72 mW
     - 96.93 mW, 20.29 mW
     - 85.12 mW, 19.75 mW
   * - static IR drop
     - 1.94%
     - 2.21%
     - 2.57%
     - 1.95%
   * - mean arrival at SS of clk_core, clk_fabric, clk_apb
     - 227, 217, 186 ps
     - 237, 213, 211 ps
     - 242, 204, 212 ps
     - 239, 212, 195 ps
   * - port registers from their clock's mean
     - 14.7 ps
     - 12.5 ps
     - 15.9 ps
     - 15.1 ps
   * - clk_core flops from their mean at SS (flow)
     - 17.6 ps (16.8 ps at FF)
     - 16.2 ps
     - 15.9 ps
     - 17.0 ps
   * - hold buffers, of which at SRAM inputs (flow)
     - 783, 0
     - 810, 0
     - 829, 0
     - 750, 0
   * - SLVT share (flow)
     - 5.2%
     - 12.6%
     - 6.2%
     - 3.0%

No hold buffer stands in front of any macro input. 43 of the 44 SRAM
clock branches land inside their windows after routing (``make
layout-reports`` on run 22's 1.0 GHz layout and on run 21's other
layouts, which run 22 rebuilt byte for byte). The 1.0 GHz grade's
``u_video_v0.u_linebuf.u_ram1`` leads by 3.8 ps at FF against its
window's 5 ps, and its inputs meet hold by 10.5 ps without a buffer. The
wide derivative's ``clk_fabric`` arrives within 6 ps and its ``clk_apb``
within 10 ps of the 1.0 GHz grade's at SS, TT and FF (within 6 ps in
run 19).

The wide derivative starts at 53.04% utilization in the 1.0 GHz die that
it keeps by design (52.99% before the RTL change), and the project's
target check failed on that row in run 21 against 52% and 1 point. 52%
would take a core of 41,219 um2, which no 1.5:1 die within its locked
42,170 um2 holds, so the floorplan and target checks now hold it to the
53% of its die, and the requirement's 52% stands as the pending row
``wide_starting_utilization``. In run 22 its target check gives 12 of 12
rows without failure and 1 pending for each of its revisions, as the
area-recovery derivative's does.

The 1.0 GHz grade's setup slack is +31.1 ps at SS, above the goal of
15 ps. Its ``clk_core`` registers lie within 17.6 ps of their mean at SS
and 16.8 ps at FF: the tree stage mends the leaves that the tree builder
puts a stage below the rest, and the route stage bounds what the route
moves, here two gates taken one buffer earlier (*Clock leaves of the
grades after the display-stop RTL*).

The release check (``make signoff SIGNOFF_ARGS=--release`` from an empty
build folder) has not been run on the candidate, so release 1.6 is not yet
named and release 1.5 stays ``d1194df``.

Sign-off of release 1.5
-----------------------

The candidate commit is ``d1194df``. Its flow rebuilds the final DEFs of
the 1.0 GHz, 1.2 GHz and area-recovery bases byte for byte (each compared
with run 14's), and ``make GRADE=wide signoff-grade SIGNOFF_ARGS=--record``
on its settings gave ``SIGNOFF PASS`` for ``igloolik_cmp_wide`` and
``igloolik_cmp_wide_eco_cells`` and wrote their rows into
``runs/signoff.csv`` (*Runs of the wide-macro derivative*).

Run 16, ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
on ``d1194df``, was run beside a first attempt of the release check, run
17, and the two shared the machine's memory. Run 16 gave ``SIGNOFF PASS``
for ``igloolik_cmp`` and ``igloolik_cmp_fast`` and ``SIGNOFF OPEN`` for
``igloolik_cmp_eco`` on its one pending row, and then the kernel killed the
sign-off runs of ``igloolik_cmp_fast_eco_cells`` and ``igloolik_cmp_compact``
for want of memory (``Out of memory: Killed process ... (python3)``,
``make[2]: *** [Makefile:440: eco-cells-signoff-run] Killed``). Both runs
then ended with the session's shell. Run 16 is therefore no record, and
``runs/signoff.csv`` keeps the rows of run 14 for the three layouts of
release 1.4.

Run 17, ``make signoff SIGNOFF_ARGS=--release`` from an empty build folder
on ``d1194df`` with nothing else running, was started again after that. It
passed every delivered level of the four layouts with the release bars and
every figure matching the record, with the metal-only ECO open on its one
row::

    SIGNOFF PASS igloolik_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN igloolik_cmp_eco (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS igloolik_cmp_eco_cells: 30 passed; not applicable: antenna, rebuilt, levels, faults
    13 passed, 0 failed
    SIGNOFF PASS igloolik_cmp_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS igloolik_cmp_fast_eco_cells: 30 passed; not applicable: antenna, rebuilt, levels, faults
    10 passed, 0 failed
    SIGNOFF PASS igloolik_cmp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS igloolik_cmp_compact_eco_cells: 30 passed; not applicable: antenna, rebuilt, levels, faults
    9 passed, 0 failed
    SIGNOFF PASS igloolik_cmp_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS igloolik_cmp_wide_eco_cells: 30 passed; not applicable: antenna, rebuilt, levels, faults
    10 passed, 0 failed
    0 of 4 layouts failed

The seven final DEFs of the 1.4 layouts (the 1.0 GHz base and both ECOs,
the 1.2 GHz base and ECO, the area-recovery base and ECO) are byte for byte
those of run 14. Run 17 took 8,930 s. Two sign-off runs at a time, as
``make signoff`` runs them, fit the machine; four did not. A record run of the four layouts on ``d1194df``
was not made again, so ``runs/signoff.csv`` holds run 14's rows for the
1.4 layouts and the wide derivative's own record.

Sign-off of release 1.4
-----------------------

Run 14 was ``make signoff SIGNOFF_ARGS=--record`` from an empty build
folder on commit ``e33cc55``. It ended in ``SIGNOFF PASS`` for
``igloolik_cmp``, ``igloolik_cmp_eco_cells``, ``igloolik_cmp_fast``,
``igloolik_cmp_fast_eco_cells``, ``igloolik_cmp_compact`` and
``igloolik_cmp_compact_eco_cells``. The project's own checks passed on each
final netlist:

- scan shift through all ten chains
- four-state reset simulation
- the targets check
- the proof of each ECO netlist against the patched RTL
- the IR supplies against the final DEF
- the drop-in check of the 1.2 GHz grade against the 1.0 GHz layout

Run 15 was ``make signoff SIGNOFF_ARGS=--release`` from an empty build
folder on the release commit ``47e4bbf``. It passed for the three layouts
and their delivered ECOs, with every figure matching the record and the
same seven final DEFs as run 14. A first attempt of run 15 stopped on a
full build disk.

CI passed on ``94a480c`` in 1,097 s beside a sign-off run of the
derivative's ECO, and on ``47e4bbf`` in 1,310 s beside the release check.

Run 14 gave the same five final DEFs as run 12, so the two grades are the
layouts of release 1.3 and their figures are those of 1.3.

The 1.0 GHz grade
-----------------

The four fetch FIFOs sit on the north edge. The eight line buffers of the
two video planes fill the macro band, each pair of macros facing its
channel, and the pass-through crosses the band from west to east.

.. image:: images/clock.png
   :width: 100%

The ``clk_core`` network of the 1.0 GHz grade (``make doc-pictures``).

.. image:: images/units.png
   :width: 100%

The placed cells by unit (``make doc-pictures``).

Power
-----

On the bench workload at TT the 1.0 GHz base draws 97.1 mW and the 1.2 GHz
base 110.1 mW, of which 76.6 and 85.2 mW are the SRAMs' estimate (sign-off
run 12, on the same final DEFs as run 14). Outside the macros the 1.2 GHz
grade costs 4.4 mW more (+21%) at 20% more cycles a second:

.. list-table::
   :header-rows: 1

   * - Outside the macros (mW)
     - 1.0 GHz base
     - 1.2 GHz base
   * - clock network
     - 6.80
     - 8.76
   * - registers
     - 11.04
     - 13.11
   * - logic
     - 2.63
     - 2.97
   * - leakage
     - 1.60
     - 1.62

The SRAMs have only typical views, so every SRAM timing and power figure is
an estimate. The power by unit is in the run records *Power by unit* and
*The 1.2 GHz grade*.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade needed no RTL change. It was closed by synthesis at
833 ps, the timing repair, an explicit slew aim for its clock tree, and
port delays read again after the routed tree is evened out (the run record
*The 1.2 GHz grade*, and *Igloolik-CMP design plan*, The 1.2 GHz grade).

.. image:: images/fast_routed.png
   :width: 100%

The 1.2 GHz grade, routed.

The area-recovery derivative
----------------------------

The derivative keeps the bands of the 1.0 GHz floorplan in a die 21.1 um
narrower and 14.0 um lower. Against the 1.0 GHz settings:

- its channels narrow from 15 to 12 um, so that the crossbar and blend tree
  fit the centre gap
- its graphics FIFOs move over the inner line buffers
- each fetch pin group stands beside its FIFO
- 12 rows under each line buffer keep room for the ECO patch
- its routed clock tree is evened out to 20 ps

These settings (outline, channels, FIFO and pin places, read-path room,
routed tree, ECO repair) stand under ``GRADE=compact`` beside their reasons
in ``flow/`` and ``tools/``. It shares the RTL, testbench, constraints and
scripts of the grades. The first placement with the 1.0 GHz settings, its
congestion by layer and map, and each fix with its figures are in *Runs of the area-recovery derivative* (see also
*Igloolik-CMP design plan*, The area-recovery derivative).

The derivative starts at 62.27%, as its locked outline sets, where the
requirements give 52%. That conflict stands in ``signoff/pending``
(``compact_starting_utilization``), and the targets check marks the row
pending.

.. image:: images/compact_routed.png
   :width: 100%

The derivative, routed.

The wide-macro derivative
-------------------------

The derivative has a line buffer of its own (``rtl/wide``), chosen by its
design file ``design_wide.json``, with the ports of the released one, so
the scalers, the ECO patch, the testbench and the constraints are shared.
Each plane is ``[MY] channel [R0]`` on two 33.25 um macros with a
30.38 um channel, so the planes keep their 96.88 um and the FIFOs, fetch
pins and centre gap stand where they stand in the 1.0 GHz grade. Against
the 1.0 GHz settings:

- the die is given (``FP_DIE``), and the M5 straps keep the 1.0 GHz offset
  (``FP_M5_OFFSET``), so that the via stacks under the frozen M8 stay
- the clock tree aims at 45 ps of slew, as the 1.2 GHz grade's, so that it
  keeps eight levels over 12,732 sinks
- the SRAM branches aim at a 20 ps lead instead of 12 ps

These settings stand under ``GRADE=wide`` beside their reasons in
``flow/`` and ``tools/``. The storage schedule, the floorplan's
derivation and the review of both are in *Igloolik-CMP design plan*, The
wide-macro derivative, and *Igloolik-CMP design review*; the first
placement and each fix are in *Runs of the wide-macro derivative*.

Sign-off holds its ports, pins, pin order, outline, M8, M9, V7 and V8
against the 1.0 GHz final DEF without its line buffers, the one intended
difference, and ``make signoff-dropin`` compares the FIFOs, the grid on
M8 and M9 and the chains, and reports the spare grid, which follows the
macros.

.. image:: images/wide_routed.png
   :width: 100%

The wide derivative, routed.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Wide base
     - Wide ECO (new cells)
   * - clk_core setup
     - 1.0 GHz, clk_fabric 1.1 GHz, clk_apb 100 MHz
     - +41.5 ps worst, SS (goal +15 ps)
     - +39.2 ps
   * - Hold
     - 10 ps uncertainty
     - +6.1 ps worst, FF, func and shift (goal +5 ps)
     - +6.1 ps
   * - Throughput
     - 2.0 pixels a clock
     - 2.0 (bench workload)
     - 2.0
   * - Power
     - at most 88 mW at TT, 22.35 mW outside the macros
     - 85.76 mW, 20.39 mW outside the macros
     - 85.74 mW, 20.38 mW
   * - clk_core insertion
     - mean at most 285 ps at SS, flops within 20 ps of it
     - 235 ps, flops within 13.8 ps
     - same tree
   * - Hold buffers
     - at most 1,019, none for a lagging SRAM branch
     - 841; every SRAM branch leads by 8.3 ps or more at FF
     - same
   * - SLVT share
     - at most 32%
     - 13.4%
     - 13.4%
   * - Static IR drop
     - at most 3% a rail, 6 mW on each wide macro
     - 1.94% (13.6 mV)
     - same grid
   * - Starting utilization, outline
     - 52%, the 1.0 GHz die (42,170 um2)
     - 52.99%, 251.505 x 167.670 um
     - same
   * - Spares
     - 1 to 2% of placed cells, at the grid and the tag logic
     - 1.39% (676 spares, 116 ties, 41 islands)
     - unused
   * - ECO cells
     - at most 150 added, 400 moved
     -
     - 136 added (126 of the patch), 33 removed, 8 resized, 1 moved
   * - Coverage, mutants (own RTL)
     - 90% lines and branches; 85% and 70%
     - 99.5% and 98.8%; 27 of 30 and 20 of 20
     - same

The figures are those of the sign-off runs of ``make GRADE=wide
signoff-grade SIGNOFF_ARGS=--record`` on commit ``9286356``'s settings.

Targets of the other layouts
----------------------------

The figures come from sign-off run 14 on ``e33cc55``, and the Limit column
gives the limit of every layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.2 GHz base
     - 1.2 GHz ECO (new cells)
     - Derivative base
     - Derivative ECO (new cells)
   * - clk_core
     - 1.0 GHz, or 1.2 GHz in the fast grade; clk_fabric 1.1 GHz,
       clk_apb 100 MHz
     - +28.7 ps (goal +15 ps)
     - +28.9 ps
     - +31.5 ps worst, SS (goal +15 ps)
     - +31.5 ps
   * - Hold
     - 10 ps uncertainty
     - +7.6 ps (goal +5 ps)
     - +7.5 ps
     - +7.7 ps worst, FF, func and shift (goal +5 ps)
     - +7.7 ps
   * - Modes
     - func and scan shift
     - both signed off at SS, TT and FF
     - same
     - same
     - same
   * - Throughput
     - 2.0 pixels a clock
     - 2.0, 2.4 Gpixel/s
     - 2.0
     - 2.0, 2.0 Gpixel/s
     - 2.0
   * - Power outside the macros
     - 1.0 GHz and derivative: at most 22.35 mW
     - 24.85 mW
     - 24.84 mW
     - 19.86 mW
     - 19.85 mW
   * - clk_core insertion
     - 1.0 GHz and derivative: mean at most 285 ps at SS, flops within
       20 ps of it
     - 225 ps, flops within 16.4 ps
     - 225 ps
     - 264 ps, flops within 16.1 ps
     - 264 ps
   * - Port budgets
     - 40 to 50% of the period
     - met, within 13.0 ps
     - 12.9 ps
     - met, within 15.6 ps
     - 15.7 ps
   * - Hold buffers
     - 1.0 GHz and derivative: at most 1,019, none for a lagging SRAM
       branch
     - 824, of which 34 at ``u_fetch_v1``
     - same
     - 830, no SRAM branch lags, none at SRAM inputs
     - same
   * - SLVT share
     - at most 32%
     - 5.9%
     - 5.9%
     - 6.5%
     - 6.5%
   * - Static IR drop
     - at most 3% a rail
     - 2.21% (15.5 mV)
     - 2.21%
     - 2.55% (17.9 mV), its own 5 x 3 bumps
     - 2.55%
   * - Starting utilization
     - 52% (derivative: its locked outline)
     - 52.87% in the common outline
     - same floorplan
     - 62.27%, as the locked outline sets (pending against 52%)
     - same floorplan
   * - Outline
     - 1.5:1, die at most 43,126 um2 (derivative 35,500 um2)
     - the same die, macros, pins and grid
     - same
     - 230.445 x 153.63 um, 35,403 um2 (at most 35,500)
     - same
   * - Placed cells
     - about 50,000
     - 58,341
     - 58,449
     - 55,092, 562 clock gates, 806 spares and ties
     - 55,195
   * - Spares
     - 1 to 2% of placed cells, islands at the tag logic
     - 1.67% (836 spares, 139 tie cells)
     - unused
     - 1.46% (701 spares, 105 tie cells)
     - unused
   * - ECO cells
     - at most 150 added, 400 moved
     -
     - 140 added (133 of the patch, 7 of repair), 32 removed, 28 resized,
       10 moved
     -
     - 141 added (127 of the patch, 14 of repair), 38 removed, 1 resized,
       0 moved
   * - ECO frozen
     - macros, pins, clock tree, M8, M9, V7, V8
     -
     - unchanged
     -
     - unchanged
   * - DRC, LVS, routing
     - clean
     - 0 markers beyond a stock block's, LVS clean, 0 router violations
     - same
     - same
     - same
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70%
     - 99.5% and 98.8%; 27 of 30 and 20 of 20 (at 0.833 ns)
     - same
     - same
     - same

The metal-only ECO
------------------

The metal-only form of the ECO (``igloolik_cmp_eco``, 1.0 GHz grade) takes
only spare cells of the base and changes only M1 to M7 and V1 to V6. It
adds and moves no cell, keeps every base layer and is proved equal to the
patched RTL. It misses setup at SS by 153.5 ps (5 endpoints), and by
113.2 ps on the 1.1 base. After three attempts on 1.1 it stands on the
pending list (``signoff/pending``) and is not delivered (*ECO revision on
the routed base*). It is not built for the 1.2 GHz grade or the
derivative.

Flow notes
----------

- A restart of a stage now gives what a build from an empty folder gives.
  The tree stage read the scan order that its own earlier run had written
  (``scan_chains.txt``), and it now reads the placement order alone. A
  restart of the 1.2 GHz tree stage after a run on another tree matched
  the empty-folder build byte for byte.
- The 278 cells that placement repair adds "behind tie cells" are one tie
  cell per pin. 255 are on the FIFOs' write masks, which are constant by
  design, and 23 on 24 constant ``pix_alpha`` flops that synthesis keeps.
  The RTL fix would save 48 cells and 9.8 um2 a layout. It is not made,
  since the frozen RTL changes only to mend a fault (*Runs of the
  area-recovery derivative*).
- Release 1.3 wrote the 1.2 GHz grade's hand-off timing views from the
  1.0 GHz constraints. ``make handoff`` now takes each grade's own. The two
  grades have one LEF, and the derivative has its own.

Open points
-----------

- The area-recovery derivative's starting utilization (62.27%) is above
  the requirements' 52%, which its locked outline cannot meet (pending row
  ``compact_starting_utilization``), and so is the wide derivative's
  (53.04%) in the 1.0 GHz die that it keeps (pending row
  ``wide_starting_utilization``).
- Release 1.5 only: the SRAM branch of ``u_fetch_v1`` lagged after routing
  in both grades, and its inputs took 74 (1.0 GHz) and 34 (1.2 GHz) hold
  buffers. The 1.6 candidate closes this (Release 1.6 candidate above).
- The metal-only ECO misses setup by 153.5 ps at SS in release 1.5, and by
  139.9 ps on 5 endpoints on the base of the 1.6 candidate in run 22, where
  it routes clean (*ECO revision on the routed base*). It is not
  delivered.
- Most ECO patch cells still land more than 12 rows from the mean of their
  connections on the grades' and the area-recovery derivative's bases
  (17 cells on the wide derivative's), since that mean falls on a line
  buffer (*ECO
  revision on the routed base*, Landing of the patch).
- The derivative's IR drop was not analysed for a bump grid offset from its
  5 x 3 array.
- The derivative's power report by unit lay 1.06% over sign-off outside
  the macros, over that report's 1% bar. Release 1.5 traced it to the
  report's parasitics and now reads sign-off's extraction.
- Three mutants survive the bench. *Igloolik-CMP testbench* argues why no
  allowed input can tell them from the design. A review draw of mutants on
  the wide RTL (seed 2) left seven more survivors in shared RTL: four are
  caught by unit testbenches that CI runs, three are argued equivalent.
  That the four unit-level differences reach a block port is argued, not
  simulated.
- Release 1.5 only: in the wide-macro derivative the SRAM branch of
  ``u_fetch_v1`` led by 8.3 ps at FF and the FIFO inputs took 130 hold
  buffers, and its ``clk_fabric`` and ``clk_apb`` arrived 52 and 32 ps
  later at SS than the 1.0 GHz grade's. The 1.6 candidate closes both.
- The wide derivative's spare grid has 12 islands against 20, and its macro
  clocks are not gated (about 8.6 mW left).
- In run 19 of the 1.6 candidate the tree stage's estimate of three FIFO
  branches missed the routed lead by 3.1 to 4.0 ps, and no stage after
  detailed routing tunes the branches. In runs 21 and 22 the 1.0 GHz grade's
  ``u_video_v0.u_linebuf.u_ram1`` lands 1.2 ps short of its window, with
  its hold met by 10.5 ps without a buffer. The windows' lower bounds rest on the shortest data delays
  of 171 routed macros, with typical-only macro views.
- The SLVT share of the 1.2 GHz grade is 12.6%, within the 32% limit.
- In every layout the APB reset synchronizer's two stages lie 110 to
  150 um apart in run 21, and in the 1.0 GHz grade the core reset
  synchronizer's 84 um; the wire takes up to 231 ps at SS, within a
  resolution time of 645 ps or more (*Igloolik-CMP integration notes*,
  Synchronizers). No placement constraint holds them together.
- The 1.2 GHz grade has no power goal in its sign-off configuration. It
  draws 24.72 mW outside the macros in run 21, above the 22.35 mW that
  binds the 1.0 GHz grade.
- DRC ran on a sample of the die's windows, and the rtl check rests some
  compare points on random cycles.
- Antennas are unchecked, because the kit has no rules.
- ``scan_en`` is timed in the flow's constraints and set against the shift
  period by ``make integration-report``, not in sign-off's shift mode,
  which holds it constant. The synchronizer MTBF is not computed, though
  the report gives each chain's resolution time.
- The SRAM figures are estimates (*Igloolik-CMP design plan*, Sign-off).
