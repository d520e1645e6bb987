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
256 bits of ``odd_word``, 1,024 flops more than the 1.0 GHz grade
(13,981 against 12,963 after scan insertion, 12,732 on ``clk_core``), all
behind enables. The synthesized netlist has 50,365 cells. The locked bench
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
