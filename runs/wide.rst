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
