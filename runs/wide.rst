Runs of the wide-macro derivative
=================================

The wide derivative is the 1.0 GHz grade with each video plane's line
buffer on two ``fakeram7_256x256`` macros, built with ``make GRADE=wide``
into ``build/flow-wide``. Its storage and floorplan are derived in the
plan (*Igloolik-CMP design plan*, The wide-macro derivative). These runs
took it from the first layout to the one that is signed off. Every run
was built from the synthesized netlist of the same RTL, with the flow's
default thread counts, so each repeats exactly.

Storage as built
----------------

The line buffer (``rtl/wide/cmp_linebuf.sv``) is as specified. Synthesis
keeps 448 bits of packer a plane (collector and pending word) and the
256 bits of ``odd_word``, 1,024 flops more than the 1.0 GHz grade, all
behind enables; the layouts hold 13,981 flops against 12,963. The
synthesized netlist has 50,365 cells. The locked bench
passes on the RTL unchanged (17 of 17 runs, 2.0 pixels a clock, 6,300
cycles of the workload), and sign-off's gate-level runs pass on the
synthesized and final netlists.

Floorplan
---------

The die, pins and FIFO places come out of the floorplan script equal to
the 1.0 GHz grade's: the PINS section of the floorplan DEF is byte for
byte the same, and the four FIFOs stand at the same places and
orientations. The line buffers stand at x 9.072 (``u_ram0``, MY) and
72.684 um (``u_ram1``, R0) in the west plane and at 145.530 and
209.142 um in the east plane, all at y 46.464 um, with 30.36 um channels
between them. The starting utilization is 52.99% (9,115.7 um2 of cells
with scan twins counted, 12,295.6 um2 of macros, in the 40,408.5 um2
core), against 52.11% for the 1.0 GHz grade.

First placement
---------------

w0 took every setting of the 1.0 GHz grade. At placement 34 ``clk_core``
endpoints were under zero, all register to register in the vertical
scalers and the blend tree (``make report-classes``, placement estimate,
ideal clocks)::

    class                            <0     <100     <200   worst ps
    from ports                        0        3      273       61.3
    register to register             34      503     1134     -226.1
    to ports                          0        0        3      136.6

    u_blend                           9      275      282      -12.0
    u_video_v0.u_vertical             9       75      187     -160.8
    u_video_v1.u_vertical            16       87      219     -226.1

    worst register to register: u_video_v1.u_vertical.g_parity[1].weight_copy[5]$_DFF_P_/QN
                                -> u_video_v1.u_vertical.vert[243]$_DFF_P_/D

The worst path starts at a weight copy in the south band (y 44.3 um),
climbs to the north band for its first adder (y 133.7 um) and comes down
the channel to its register (y 109.6 um), about 180 um of wire for one
interpolator. The placer did not fill the channels: each held about
210 um2 of cells, and the rows under the line buffers about 690 um2, so
the interpolators of both parities spread over the height of the band.
The repair after the tree mended these paths (+7.9 ps after the tree,
+19.5 ps at global route), so no setting was changed for them.

Global route of w0 had no edge over the real tracks, and 195 edges over
the adjusted capacity, 194 of them on M6, against 243 for the 1.0 GHz
grade (r3's settings):

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage, 1.0 GHz grade
     - Usage, w0
     - Edges over adjusted capacity, 1.0 GHz grade
     - Edges over adjusted capacity, w0
   * - M2
     - 10.37%
     - 11.36%
     - 0
     - 0
   * - M3
     - 21.74%
     - 22.33%
     - 0
     - 0
   * - M4
     - 23.23%
     - 24.95%
     - 2
     - 1
   * - M5
     - 11.40%
     - 12.42%
     - 0
     - 0
   * - M6
     - 27.48%
     - 25.09%
     - 241
     - 194
   * - M7
     - 15.78%
     - 16.55%
     - 0
     - 0

The tightest gcell was at the west end region, beside the pass-through
pins (100% of what detailed routing can fill), and no part of the die was
over 100%. The channels take their 1,046 facing pins without overflow, so
the 30.38 um width stands.

.. image:: ../doc/images/wide_congestion_w1.png
   :width: 100%

.. image:: ../doc/images/wide_units_w1.png
   :width: 100%

The congestion map of the whole die and the placed cells by unit are those
of w1, whose placement differs from w0's only by the M5 strap offset
(``make GRADE=wide RUN=build/flow-w1 SRAM_CLOCK_LEAD=12 congestion-map``
rebuilds them). The channels carry red only along the macro pin edges,
where the pins escape on M4; the interpolators lie in the rows below the
line buffers.

w0 routed with setup +29.9 ps at SS and hold +7.4 ps at FF in sign-off
(85.2 mW at TT, 19.84 mW outside the macros), but it missed three items:

- ``frozen`` could not run. Sign-off reads the 1.0 GHz final DEF with the
  derivative's macro views, and that DEF names ``fakeram_256x128``, so the
  check stopped (ODB-0092, unknown library cell).
- The tree builder drew nine levels for ``clk_core`` (one more than the
  1.0 GHz grade), 270.8 ps at SS and 173.2 ps at FF, 21 ps over the
  1.0 GHz grade. The 1.2 GHz grade met the same at its own slew aim.
- The port registers then took 897 hold buffers, 1,090 in all, over the
  1,019 of release 1.2::

      hold buffers by the class of the worst hold path through them, fast corner
        port           897
        sram           101
        shift           81
        functional      11
        total         1090

Fixes
-----

w1 took three fixes, one at each cause:

- The frozen check starts from the 1.0 GHz final DEF without its line
  buffers (``scripts/dropin_start.py``, 8 macros and 2,136 of their pin
  connections left out), since the line buffers are the one intended
  difference. Its first trial then failed on M8 and V7: the floorplan
  script had chosen an M5 strap offset of 1.296 um for the derivative's
  channels, against 1.248 um in the 1.0 GHz grade, which moves every via
  stack up to M8. The derivative now takes the 1.0 GHz offset
  (``FP_M5_OFFSET``), which still gives every channel, the centre gap and
  both end regions both supplies (0.720 um clear).
- The tree builder aims the leaves at 45 ps of slew, as for the 1.2 GHz
  grade, instead of its own 37.5 ps at 1000 ps. The tree has eight levels
  again, 232.3 ps at SS and 152.6 ps at FF, every flop within 15.2 ps
  (SS) and 9.4 ps (FF) of the mean.
- With the earlier tree the port registers took 642 hold buffers, 901 in
  all.

w1 passed every sign-off check but the record, which had no row yet
(+55.8 ps setup at SS, +7.7 ps hold at FF, 85.42 mW, 20.06 mW outside the
macros). One goal was still missed. The SRAM branch of ``u_fetch_v1`` led
its launching flops by 7.9 ps at FF once routed, below the 8 to 16 ps
window, and its inputs took 60 hold buffers:

.. list-table::
   :header-rows: 1

   * - Branch lead at FF (ps)
     - w1 (aim 12), global route
     - w1, routed
     - w2 (aim 20), tree stage
     - w2, global route
     - w2, routed
   * - ``u_fetch_g0``
     - 24.4
     - 23.2
     - 13.0
     - 43.1
     - 35.3
   * - ``u_fetch_g1``
     - 17.9
     - 15.7
     - -4.0
     - 27.9
     - 20.3
   * - ``u_fetch_v0``
     - 17.1
     - 12.0
     - 17.6
     - 21.4
     - 11.6
   * - ``u_fetch_v1``
     - -3.1
     - 7.9
     - -6.3
     - -3.1
     - 8.3

The tree-stage figures are the branch builder's own, on placement
estimates (``4_sram_clocks.txt``); the others are the layout reports'
(``5_1_grt_sram.txt``, ``6_final_sram.txt``). The line-buffer branches lead
by 16.0 to 28.7 ps in w1 and 15.4 to 31.3 ps in w2, and take no hold
buffer.

The FIFO branches are built on placement estimates, and once routed they
land up to 15 ps away from their aim. w2 aims every SRAM branch of the
derivative at 20 ps instead of 12 (``SRAM_CLOCK_LEAD``). Every branch then
leads by 8.3 ps or more after routing, and the hold buffers fall to 841
(port 586, SRAM 157, shift 88, functional 10). The builder could not reach
20 ps on the two far FIFO branches at the tree stage, so the lead of
``u_fetch_v1`` rests on 0.3 ps of margin, and the FIFO inputs still take
130 hold buffers at leads of 8.3 and 11.6 ps. The lead window asks for
less than the FIFOs' own hold time.

Sign-off of the derivative
--------------------------

``make GRADE=wide signoff-grade SIGNOFF_ARGS=--record`` on the layout of
w2 (commit 9286356 holds its settings) gave ``SIGNOFF PASS`` for
``igloolik_cmp_wide`` (29 checks) and ``igloolik_cmp_wide_eco_cells``
(29), and wrote their rows into ``runs/signoff.csv``. The project's own
checks passed too (scan shift through all ten chains, four-state reset,
targets, the supplies against the final DEF, the ECO's proof), but for the
drop-in check, which compared the spare grid as for the 1.2 GHz grade::

    PASS macros (master, place, orientation): 4 entries the same
    PASS power grid nets (every special wire on M8 M9): 2 entries the same
    PASS scan chains (count and clock): 10 entries the same
    FAIL spare grid (islands, cells by type): 0 missing, 0 added, 18 changed

The grid's islands stand in the rows that the macro band leaves, so other
macros give another grid (12 islands against 20). The check now reports
that grid for a layout with replaced macros and compares the rest, and
passes on w2. The spares are 1.39% of the placed cells (792 spares and
ties, 676 free).

The ECO with new cells on w2 added 136 cells (126 of the patch, 10 of
repair), removed 33, resized 8 and moved 1, and its netlist is proved
equal to the patched RTL. It lands close to its connections: median
0.15 um, farthest 25.4 um, 17 cells more than 12 rows away, against 105
to 119 on the other bases, since the channels and the rows under the line
buffers have room.

Against the 1.0 GHz grade
-------------------------

The derivative (w2) beside the 1.0 GHz grade (release 1.4, the final DEF
of run 14). Sign-off figures are from the sign-off runs named above and
run 14; the others from the flow's reports of the same layouts (``make
layout-reports``, ``make report-classes CLASS_STAGE=6_final``, ``make
power-report``). The 1.0 GHz grade's by-unit figures are its report
before the fix of the report's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade
     - Wide derivative
   * - die, core
     - 251.505 x 167.670 um, 247.374 x 163.350 um
     - the same
   * - macros, macro area
     - 8 x ``fakeram_256x128``, 4 FIFOs; 12,359.4 um2
     - 4 x ``fakeram7_256x256``, 4 FIFOs; 12,295.6 um2
   * - starting, final utilization (cells and macros)
     - 52.11%, 53.70%
     - 52.99%, 54.72%
   * - overflow after global route (M2, M4, M6, M7 edges)
     - 0, 2, 241, 0
     - 0, 1, 194, 0
   * - signal wire M2 / M3 / M4 / M5 / M6 / M7 (um)
     - 59,012 / 122,294 / 94,260 / 85,318 / 101,920 / 42,455; 505,259
     - 61,029 / 127,480 / 101,885 / 93,417 / 95,575 / 41,944; 521,329
   * - placed cells, cell area (sign-off)
     - 55,117, 9,338.2 um2
     - 56,865, 9,817.2 um2
   * - flops, clock gates, spares and ties
     - 12,963, 562, 977
     - 13,981, 690, 792
   * - hold buffers: port, SRAM, shift, functional
     - 988: 716, 171, 85, 16
     - 841: 586, 157, 88, 10
   * - Vt mix, RVT / LVT / SLVT
     - 83.2 / 12.0 / 4.8%
     - 77.9 / 8.6 / 13.4%
   * - ``clk_core`` insertion, mean and furthest flop, SS (flow)
     - 236.8 ps, 13.9 ps
     - 234.6 ps, 13.8 ps
   * - ``clk_core`` insertion, mean and furthest flop, FF (flow)
     - 152.5 ps, 12.9 ps
     - 153.7 ps, 9.3 ps
   * - mean arrival at SS of ``clk_core``, ``clk_fabric``, ``clk_apb`` (sign-off)
     - 236, 215, 187 ps
     - 235, 267, 219 ps
   * - port registers from their clock's mean (sign-off)
     - 13.3 ps
     - 20.7 ps
   * - setup at SS, hold at FF (sign-off)
     - +30.6 ps, +8.0 ps
     - +41.5 ps, +6.1 ps
   * - setup slack by class at SS: register to register, from ports, into SRAMs, to ports (flow)
     - +23.7, +44.0, over +200, over +200 ps
     - +101.2, +99.5, +133.4, over +200 ps
   * - power at TT, sign-off: total, macros, outside the macros
     - 97.11, 76.63, 20.48 mW
     - 85.76, 65.37, 20.39 mW
   * - power at TT, sign-off: internal, switching, leakage (macros included)
     - 56.83, 6.68, 1.61 mW
     - 46.00, 6.60, 1.16 mW
   * - power at TT, sign-off: clock, sequential, combinational
     - 6.80, 11.04, 2.63 mW
     - 6.63, 11.13, 2.63 mW
   * - power by unit (flow): video planes, of which line buffers, pass-through, blend and crossbar, fetch
     - 10.28, not split, 2.26, 1.60, 3.24 mW
     - 10.05, 1.09, 2.24, 1.79, 3.13 mW
   * - static IR drop (sign-off)
     - 1.93%
     - 1.94%

Four macros fewer take 11.3 mW off the macros, and the 1,018 added
flops cost no more than the layout saves elsewhere: the power outside the
macros is 0.09 mW lower. The report by unit lies -0.05% from sign-off
outside the macros (20.38 against 20.39 mW). Setup is 10.9 ps better; its
worst path was not compared with the 1.0 GHz grade's. Hold keeps only
1.1 ps over its goal, the least of the four layouts.

Not done
--------

- The SRAM branches were not tuned on routed figures. The 20 ps aim lifts
  every branch into or above the window, but ``u_fetch_v1`` leads by
  8.3 ps, 0.3 ps inside it, and the FIFO inputs still take 130 hold
  buffers at leads of 8.3 and 11.6 ps.
- ``clk_fabric`` and ``clk_apb`` arrive 52 and 32 ps later at SS than in
  the 1.0 GHz grade, and the ``clk_fabric`` port registers lie within
  20.7 ps of their mean against 13.3 ps. The tree's 45 ps slew aim applies
  to every clock. It passes sign-off, but the chip must balance its
  fabric and APB trees to the derivative's figures (*Igloolik-CMP
  integration notes*, Wide-macro derivative). A slew aim for
  ``clk_core`` alone was not tried.
- The SLVT share rose from 7.9% in w1 to 13.4% in w2, within the 32%
  limit. The cause was not traced.
- Gating the macro clocks by their enables (about 8.6 mW more) was not
  built.
- The spare grid has 12 islands against 20 in the 1.0 GHz grade, so a
  metal-only change would find fewer spares away from the tag logic. The
  metal-only ECO is not built for the derivative.

Fabric and APB clocks, and the SLVT share
-----------------------------------------

These runs (release 1.6) were built with ``make layout-reports`` in folders of
their own, each from synthesis; the figures are the flow's (SS unless FF is
named).

The record named the tree's 45 ps slew aim as the cause of the later
``clk_fabric`` and ``clk_apb``. It is not. Built on the placement of w2
with the tree stage alone, the derivative's trees without the aim came
out later, not earlier (``clk_fabric`` 246.7 against 242.3 ps mean,
``clk_apb`` 206.5 against 200.0 ps, trial tq1 against tq0, table below).
The arrivals part in two places: at the tree stage for ``clk_fabric``
(242.3 against 235.5 ps, registers up to 12.6 ps from their mean against
10.0), and after the detailed route for both (262.6 and 218.4 ps against
212.2 and 186.4 ps, where the global route read 250.7 and 212.2 against
227.1 and 207.2).

Trials of the tree stage alone, each on w2's placement (``3_place.odb``)
with the flow's pre-tree hook, mean arrival at SS and the furthest
register from it (``clk_core`` furthest; ``clk_fabric`` at FF too):

.. list-table::
   :header-rows: 1

   * - Trial, settings
     - ``clk_core``
     - ``clk_fabric``, at FF
     - ``clk_apb``
   * - tq0, w2's (``-max_slew 45``)
     - 244.2, 12.7
     - 242.3, 12.0; 168.5
     - 200.0
   * - tq1, no ``-max_slew`` (the builder's 37.5 ps)
     - 247.8, 11.9
     - 246.7, 10.7; 172.3
     - 206.5
   * - tq2, ``set_max_transition -clock_path 45`` on ``clk_core``, no ``-max_slew``
     - 241.3, 21.3
     - 255.1, 11.3; 174.8
     - 214.9
   * - tq3, tq0 with the gates moved to their registers
     - as tq0 (gates put back)
     - as tq0
     - as tq0
   * - tq5, tq3 with the gates ``FIRM``
     - 244.2, 12.8
     - 310.4, 55.8; 196.6
     - 200.0
   * - tq6, tq3 with the gates ``dont_touch``
     - 244.2, 12.8
     - 230.0, 5.0; 155.5
     - 200.0
   * - tq7, tq0 with the gates ``dont_touch`` where placed
     - 244.2, 12.8
     - 258.5, 15.2; 174.5
     - 200.0
   * - tq8, tq0 with ``-no_gate_clones``
     - as tq0
     - as tq0
     - as tq0
   * - tq9, ``clk_core`` first with ``-clk_nets``, then the others
     - 386.0, 159.8
     - 1,140.7
     - 198.8

The 1.0 GHz grade's tree on its own placement (tqg) gave 235.5 ps for
``clk_fabric`` and 197.3 ps for ``clk_apb``.

The first is the placement of the pass-through gates. The registers of
``clk_fabric`` stand where they stand in the 1.0 GHz grade (both end
regions, y 45 to 132 um), but the gates do not. In the 1.0 GHz grade the
placer put both gates in the first west channel at mid height, where the
tree builder keeps the stage 1 gate; in the derivative the first macro
reaches from x 9.07 to 42.3 um, there is no channel beside the end
region, and the placer put both gates at the north-west corner beside
their enable logic (``3_place``)::

    1.0 GHz (g0)  u_pass.u_stage1_gate.u_icg ICGx1 28.08 88.29   ENA <- _055075_ AND2x2 4.698 83.43
    w2 (wb0)      u_pass.u_stage1_gate.u_icg ICGx1 3.186 130.95  ENA <- _057304_ AND2x2 2.7 125.01

The builder keeps the stage 1 gate there (4.0, 131.5 um). Its trunk
nets from the centre run 490 um (``clknet_leaf_0_clk_fabric`` 243.5 um
and ``clknet_2_0_0_clk_fabric`` 246.4 um routed, against 200.2 um for the
first alone in the 1.0 GHz grade), and its south registers lie 85 um
below it: the stage 1 leaves in the south arrive 15 ps after those in the
north (272 against 257 ps once routed). The tree stage built a tree of 1,591 um of wire
and 26.0 ps of skew for ``clk_fabric``, against 1,227 um and 16.2 ps in
the 1.0 GHz grade at the same depth.

The second is the evening out of the routed tree. The router lengthens no
clock trunk (routed over half-perimeter 0.99 to 1.07 on every
``clk_fabric`` trunk, 1.4 to 2.6 on the leaf nets in both layouts alike),
and without the evening out w2's routed arrivals lie 22 ps (``clk_fabric``)
and 8 ps (``clk_apb``) before its tree-stage figures (wd1). The repair
kept rounds on ``clk_fabric`` and ``clk_apb`` alone, never on
``clk_core``, and evened them out by making every register later: it cut
the root buffers of both clocks down (``clkbuf_0_clk_apb`` BUFx12f to
BUFx4, ``clkbuf_leaf_0_clk_fabric`` BUFx24 to BUFx8; 16 clock cells
smaller and one larger than in wd1) for a few ps of skew (``clk_fabric`` 47.4 to 37.8 ps, ``clk_apb`` 26.8 to
24.8 ps by the repair's own measure).

That took ``clk_fabric`` from 220.6 to 262.6 ps and ``clk_apb`` from
192.4 to 218.4 ps (wd1 against wb0).

Fixes: the pass-through gates go to the middle of their registers before
the tree is built and are held there (``CLOCK_GATES_AT_REGISTERS``,
``flow/cts_prepare.tcl``); the builder puts the stage 1 gate at the
nearest free site, in the first channel (44.4, 90.5 um), and the stage 2
gate at 206.0 um as before. The routed tree of the derivative is not
evened out (``ROUTE_CLOCK_SKEW`` 0). Both are needed: without the evening
out alone ``clk_fabric``'s registers lay 23.6 ps from their mean (wd1),
with the gates alone the evening out still took ``clk_apb`` to 202.2 ps
(w3), and with the stage 1 gate alone held the builder left the stage 2
gate behind and ``clk_fabric``'s registers lay 67.6 ps from their mean
(w5). The gates stay ``ICGx1`` (the builder sized them ``ICGx2`` and
``ICGx3`` in w2), since ``dont_touch`` also holds their size.

The SLVT share is all data path. The clock tree and branches hold 630 SLVT
buffers in the w1 settings and 651 in w2's; the data cells went from 3,849
to 6,993 SLVT (``6_final``). They come from the tree stage's setup repair.
The enable of the stage 2 pass-through gate (``rst_fabric_n`` to
``u_pass.u_stage2_gate.u_icg/ENA``, 50% of the period as port budget, the
gate at the east end) cannot be met there, and while an end fails the
repair sizes all cells together; in w2 two ends failed after its first
pass, and its second and third passes swapped 6,955 and 2,247 cells to
another Vt (the repair's log lines are in ``tools/README.rst``).

In the w1 settings (wb1) one end failed and those passes changed nothing,
so the SRAM lead of w2 only tipped the repair's course. Once routed, every
one of w2's 6,993 SLVT data cells lies on paths with 55 ps or more of
setup slack at SS, and the 4,563 that w1 does not have all on ``clk_core``
paths with 100 ps or more (ends in ``u_blend`` 1,693, the vertical
scalers 1,498, the graphics planes and fetch channels most of the rest).
The layout tool's own power recovery does not take them back
(``tools/README.rst``), so the flow swaps them itself after the repair of global routes
(``VT_RECOVERY_MARGIN``, ``flow/hold_repair.tcl``): each SLVT data cell
goes to RVT, or else LVT, where the worst slack through it and through
the drivers of its inputs stays at 60 ps or more, most slack first, and
the paths that fall under the margin all the same get their cells
back::

    [INFO FLW-0982] 6498 SLVT data cells with 60 ps of setup slack or more: 4333 to RVT, 636 to LVT, 1529 kept; 45 back to SLVT afterwards

.. list-table::
   :header-rows: 1

   * - Run, settings
     - ``clk_fabric`` mean SS / FF, furthest from mean SS (ps)
     - ``clk_apb`` mean SS / FF (ps)
     - ``clk_core`` mean, furthest SS; mean, furthest FF (ps)
     - hold buffers
     - setup SS, hold FF (ps)
     - SLVT
   * - g0, 1.0 GHz grade (release settings)
     - 212.2 / 143.0, 15.5
     - 186.4 / 123.0
     - 236.8, 13.9; 152.5, 12.9
     - 988
     - +23.7, +10.0
     - 4.8%
   * - wb0, w2 again
     - 262.6 / 165.4, 19.7
     - 218.4 / 140.0
     - 234.6, 13.8; 153.7, 9.3
     - 841
     - +55.1 (``clk_fabric``), +7.3 (``clk_fabric``)
     - 13.4%
   * - wb1, w2 with ``SRAM_CLOCK_LEAD=12`` (w1)
     - 239.7 / 159.4, 18.9
     - 192.4 / 126.3
     - 232.3, 15.2; 152.6, 9.4
     - 901
     - +66.6 (``clk_fabric``), +10.1
     - 7.9%
   * - wd1, w2 with ``ROUTE_CLOCK_SKEW=0``
     - 220.6 / 151.1, 23.6
     - 192.4 / 126.4
     - 234.6, 13.8; 153.7, 9.3
     - 839
     - +67.9 (``clk_fabric``), +8.4
     - 13.4%
   * - w3, pass-through gates at their registers
     - 215.0 / 143.0, 5.2
     - 202.2 / 133.9
     - 235.2, 15.1; 154.1, 8.9
     - 930
     - +60.4 (``clk_fabric``), +10.1
     - 12.6%
   * - w4, w2 with the 45 ps aim on ``clk_core`` alone (``set_max_transition -clock_path``)
     - 251.8 / 168.5, 9.6
     - 207.1 / 136.0
     - 233.0, 22.1; 153.1, 12.7
     - 785
     - +38.4, +10.1
     - 6.1%
   * - w5, stage 1 gate alone held, ``ROUTE_CLOCK_SKEW=0``
     - 270.5 / 168.5, 67.6
     - 192.8 / 126.6
     - 234.7, 14.9; 153.7, 8.9
     - 1,041
     - -7.7 (``clk_fabric``), +8.4
     - 11.8%
   * - wd0, gates at their registers, ``ROUTE_CLOCK_SKEW=0``
     - 211.7 / 141.1, 5.2
     - 192.3 / 126.1
     - 235.2, 15.2; 154.1, 8.9
     - 907
     - +59.4 (``clk_fabric``), +10.1
     - 12.6%
   * - w6, wd0 with ``VT_RECOVERY_MARGIN=40``
     - 211.1 / 140.7, 5.2
     - 192.2 / 126.1
     - 234.9, 14.9; 153.9, 9.1
     - 866
     - +38.0, +7.3
     - 3.6%
   * - w7, wd0 with ``VT_RECOVERY_MARGIN=60``
     - 212.2 / 141.4, 4.7
     - 192.3 / 126.1
     - 235.2, 14.7; 154.1, 8.8
     - 868
     - +57.6, +7.4
     - 3.9%
   * - w8, the settings of this change (those of w7)
     - 212.2 / 141.4, 4.7
     - 192.3 / 126.1
     - 235.2, 14.7; 154.1, 8.8
     - 868
     - +57.6, +7.4
     - 3.9%

Setup and hold are the worst of all clocks in the final report; the
clock named is the one that holds it. w4's aim was not honoured as an aim:
the builder read ``set_max_transition`` as a limit and aimed at 34.6 ps,
and the routed repair counted 17 pins over it. Building the
trees one clock at a time (``clock_tree_synthesis -clk_nets``, tree stage
only, tq9) left the gated nets unbuilt, ``clk_core`` 386 ps late with
1,280 ps edges.

With the gates held, the tree not evened out and the SLVT cells taken
back (w8), ``clk_fabric`` arrives 0.0 ps and 1.6 ps from the 1.0 GHz
grade's figures at SS and FF (212.2 and 141.4 ps), and its port registers
(all 514 of its registers) lie within 4.7 ps (SS) and 4.6 ps (FF) of its
mean; ``clk_apb`` arrives 5.9 and 3.1 ps later (192.3 and 126.1 ps).
``clk_core`` keeps its figures (235.2 ps, every flop within 14.7 ps at SS;
154.1 ps and 8.8 ps at FF). The hold buffers rise by 27 over w2 to 868
(port 602, SRAM 157, shift 98, functional 11), within the 1,019 of release
1.2. The Vt recovery costs setup: ``clk_core`` keeps +57.6 ps at SS in
place of +93.2 ps (wd0), 35 ps over the routed repair's margin;
``clk_fabric`` keeps +58.3 ps. The Vt mix is RVT 85.7 / LVT 10.4 /
SLVT 3.9%.

Not done, or unchecked:

- Sign-off was not run on any of these builds. The derivative with these
  settings and the branch work is signed off by run 19 (*Sign-off from a
  clean checkout*), which gives the figures of record. The flow read hold
  at FF at +7.4 ps in w8 (on the fetch channels' input ports) against
  +7.3 ps in w2, where sign-off read +6.1 ps.
- In w8 the SRAM branch of ``u_fetch_v1`` led its flops by 7.6 ps at FF
  once routed and its inputs took 66 hold buffers. The branch work of
  release 1.6 (*Runs of the SRAM clock branches*, b7, with these settings)
  brings every branch of the derivative inside its window with no hold
  buffer at any macro input.
- The enable of the stage 2 pass-through gate still fails at the tree
  stage (-4.3 ps after the repair, +58.3 ps once routed), and the tree
  stage's repair still sizes all cells together for it; the recovery
  undoes that after global route instead of preventing it. A later clock
  at that gate, or a budget for ``rst_fabric_n`` that the tree stage can
  meet, was not tried.
- ``GRADE=`` builds before and after the change gave the same
  ``6_final.def`` (g0 and g2), and so did ``GRADE=fast`` builds of the
  commit before the change and of the change (f0 and f1) and
  ``GRADE=compact`` builds (c0 and c1). The new settings are empty for
  those grades, and the hooks then do nothing.
- Power was not reported (``make power-report``); the Vt mix at the end is
  RVT 85.7 / LVT 10.4 / SLVT 3.9%.
