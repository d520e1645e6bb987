Runs of the area-recovery derivative
====================================

The derivative is the 1.0 GHz grade's RTL and constraints in a 230.445 x
153.630 um die, 16% under the 1.0 GHz die, at 62.27% starting utilization
by the floorplan script's count of the cells (62.31% by the targets check,
which counts the placed scan cells) (*Igloolik-CMP design plan*, The
area-recovery derivative). Its runs, in
order:

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Why
   * - c0
     - the die alone, every other setting of the 1.0 GHz grade (15 um
       channels, graphics FIFOs 30 um from the middle, fetch pins centred on
       their FIFOs)
     - the paths and the congestion first, before any fix
   * - c1
     - 12 um channels, so a 30.5 um centre gap
     - on c0 part of the crossbar and blend tree found no room in the 18.5 um
       gap and went to the north-east corner
   * - c2
     - graphics FIFOs 22 um from the middle, over the inner line buffers;
       each fetch pin group beside its FIFO's pin edge
     - on c1 the ``g0`` FIFO stood over the top of a channel, and the wires
       of the pins over the FIFOs ran along the die edge to clear them
   * - c3
     - 12 rows under each line buffer held at 30% density
     - room for the ECO patch, which lands under the line buffers
   * - t1
     - the routed tree evened out to 20 ps instead of 30 ps
     - on c3 a flop stood 26.9 ps from the ``clk_core`` mean at SS
   * - ce0 to ce6
     - ECO with new cells on c0 and c3
     - see ECO below

Every figure is at SS with 30 ps of setup uncertainty and 5% derates, and
hold at FF, unless another corner is named. Placement figures use
placement estimates and ideal clocks (``make report-classes``, func mode);
global route figures are the flow's, on global routes with the built tree.

First placement
---------------

c0 took the 1.0 GHz grade's floorplan rules into the smaller die. The south
band lost 14.0 um and the centre gap 21.1 um, and the placer put what no
longer fitted into the channels and the north band:

.. list-table::
   :header-rows: 1

   * - Cell area at placement (um2)
     - 1.0 GHz (run 12, routed)
     - c0
     - c1
     - c3
   * - north band (35 um)
     - 2,689
     - 3,309
     - 3,160
     - 3,221
   * - south band
     - 4,696
     - 3,627
     - 3,490
     - 3,419
   * - centre gap
     - 1,209
     - 697
     - 1,277
     - 1,259
   * - channels
     - 502
     - 1,179
     - 883
     - 914
   * - end regions
     - 242
     - 199
     - 203
     - 199

``clk_core`` endpoints by path class and unit, under 0 / 100 / 200 ps, worst:

.. list-table::
   :header-rows: 1

   * - Class or unit
     - 1.0 GHz (run 12)
     - c0
     - c1
   * - register to register
     - 0 / 437 / 1,035, +16.6
     - 26 / 441 / 1,087, -51.0
     - 0 / 468 / 1,101, +1.6
   * - from ports
     - 0 / 3 / 301, +62.4
     - 0 / 1 / 315, +69.9
     - 0 / 3 / 311, +71.8
   * - into SRAMs
     - 0 / 0 / 4, +131.7
     - 0 / 0 / 6, +156.1
     - 0 / 0 / 2, +194.1
   * - ``u_blend``
     - 0 / 271 / 282, +42.6
     - 26 / 272 / 282, -51.0
     - 0 / 273 / 282, +1.6
   * - ``u_video_v0.u_vertical``
     - 0 / 48 / 172, +18.5
     - 0 / 50 / 157, +25.7
     - 0 / 54 / 157, +8.2

On c0 all 26 failing ends are in the blend tree
(``u_blend.merged[0][30]`` to ``u_blend.out_pixels[8]``), and the unit
picture shows part of the crossbar and blend tree in the north-east corner,
100 um from the rest. The tree stage's setup repair mended them (+19.0 ps
at global route), and c0 routed and signed off (trial run, not recorded):
setup +28.8 ps, hold +7.1 ps, IR drop 2.78%, DRC clean. We did not keep it,
since its worst paths rested on sizing across a die-wide detour and its
ECO room and clock spread were still to be judged.

Global route
------------

Overflow by layer, in gcell edges over the capacity that the global route
adjusts to 75% of the tracks; no edge of any run was over the real tracks
(the router's tightest gcell and the share of the die above 100% of what
the detailed route can fill are given):

.. list-table::
   :header-rows: 1

   * - Layer
     - 1.0 GHz (run 12)
     - c0
     - c1
     - c2
     - c3
   * - M2
     - 0
     - 44
     - 75
     - 9
     - 15
   * - M4
     - 2
     - 38
     - 65
     - 11
     - 23
   * - M6
     - 241
     - 782
     - 1,186
     - 700
     - 785
   * - M7
     - 0
     - 1
     - 1
     - 0
     - 0
   * - tightest gcell
     - 90%
     - 101%
     - 108%, 0.1% of the die over 100%
     - 101%
     - 101%
   * - setup, hold at global route (ps)
     - +12.3, -28.5 (SRAM inputs, mended on the extracted route)
     - +19.0, +8.0
     - +17.5, +8.3
     - +35.0, +8.0
     - +36.5, +7.9

Every edge over capacity is horizontal and lies in the north band or at
the top of the macro band, at the FIFOs (edges by 20 um column, c1 and c2):

.. code-block:: text

   c1  x:   40-60  60-80  80-100 ... 140-160 160-180
       north  372     0     229        69     168
   c2  north  211     0     213        39      94

The FIFOs fill 33.6 um of the 35 um band, so east-west wires there cross
them on M6. On c1 the hot spot was above ``u_fetch_v0`` at the die edge
(``capacity:38 usage:45``, wires of ``fetch_v0_rsp_data``) and over the
top of the V0 plane's second channel, where the ``g0`` FIFO stood. c2 took
both away (720 edges, no gcell over 100%). No channel has a vertical edge
over capacity in any run, and the centre gap none on M6. The congestion
map of the whole die of c0 is ``doc/images/compact_congestion_c0.png``, and
its cells by unit ``doc/images/compact_units_c0.png``.

Clock spread
------------

c3 routed at +42.9 ps in the flow's final report, but its ``clk_core``
flops lay 216.9 to 267.0 ps at SS, one of them 26.9 ps from the mean
(``u_video_v0.u_vertical.cap[491]``, in a channel), over the 20 ps goal;
the targets check failed on it. The tree before routing was within 22 ps
(``CTS-0901 Latency 241.4 - 263.4 ps``), and the routed tree is evened
out by the flow to ``ROUTE_CLOCK_SKEW``, 30 ps. At 20 ps (t1):

.. code-block:: text

   clk_core   slow registers 11706  insertion 245.7 to 273.2 ps, mean 261.9 ps, furthest from mean 16.1 ps
   clk_core   fast registers 11706  insertion 160.1 to 185.1 ps, mean 171.2 ps, furthest from mean 13.9 ps

Setup in the flow's report fell from +42.9 to +24.8 ps and hold stayed at
+10.0 ps.

ECO with new cells
------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Base and repair
     - Added / resized / moved
     - Landing, median / most / over 12 rows
     - Setup at SS after the stage (flow)
   * - ce0
     - c0, the stage of the 1.0 GHz grade
     - 129 patch cells
     - 12.3 / 28.5 um / 123
     - +12.4 ps
   * - ce1
     - c3, places on a macro moved to its nearest edge first
     - 127 patch cells
     - 17.2 / 22.9 um / 75
     - -118.5 ps
   * - ce2
     - c3, the stage of the 1.0 GHz grade
     - 127 patch cells
     - 12.1 / 18.8 um / 119
     - -118.2 ps
   * - ce3
     - c3, repair with every step, whole design
     - 2,363 cells changed by the repair
     - as ce2
     - +43.9 ps
   * - ce4
     - c3, repair of the patch alone, every step at once
     - 149 / 1 / 0
     - as ce2
     - +42.9 ps (+56.3 at the changed registers)
   * - ce5
     - c3, repair of the patch alone, sizes only
     - 129 / 1 / 0
     - as ce2
     - -11.2 ps
   * - ce6
     - c3, repair of the patch alone, sizes, then buffers
     - 141 / 1 / 0
     - as ce2
     - +42.9 ps (+56.1)

On ce2 the one failing end was ``u_video_v1.u_horizontal.tag_3[2]``, from
``step[3]`` in the north band at y = 141 um to the register at y = 14 um:

.. code-block:: text

   727.3 ^ _088025_/A (INVx1_ASAP7_75t_R)        end of the base's step accumulator
   867.0 v eco_72/Y (OR5x1_ASAP7_75t_R)         6.3 fF
   959.1 ^ eco_73/Y (NOR2x1_ASAP7_75t_R)        8.7 fF, slew 141.2 ps
  1269.8 ^ u_video_v1.u_horizontal.tag_3[2]$_DFF_P_/D
  -118.2   slack (VIOLATED)

The x1 patch gates stood spread along the channel, each driving 15 to 30 um
of wire. The stage's repair changes a few cells at a time and, with one
end far behind all others, set it apart (``RSZ-9934``). A repair with every
step mended it but resized 2,363 cells of the base (ce3), and sizes alone
left -11.2 ps (ce5). The derivative's stage now repairs the patch's own
cells and nets with the base held, sizes first and then buffers (ce6), 8
buffers fewer than both at once (ce4). On the base of t1, which run 14
rebuilt, the same stage adds the same 141 cells and leaves +24.8 ps in the
flow (+38.5 ps at the changed registers) and +31.5 ps in sign-off.

Where the patch lands
~~~~~~~~~~~~~~~~~~~~~

How far the patch cells land from their places on each base, with and
without the read-path room, is in *ECO revision on the routed base*, Landing
of the patch. With the room the farthest cell of the derivative's patch lands
18.8 um from its place, against 28.5 um on c0.

Tie cells behind constants
--------------------------

The placement repair of both released grades reports ``Tie cells held too
many pins or too much wire: added 278, moved 1, removed 0 buffers behind
them`` and ``138 constant output(s), such as spare_v0_0_tie_1/L, hold too
many pins``. We compared ``3_3_place_gp`` with ``3_4_place_resized`` of
run 12. The 278 cells are not buffers but tie cells, one per pin, copied
from the two ties that synthesis left:

.. list-table::
   :header-rows: 1

   * - Constant net
     - Drives
     - Tie cells added
   * - tie-high ``_088042_``
     - ``wmask_in`` of the four FIFO macros, 256 pins
     - 255
   * - tie-low ``_088041_`` (net ``scan_tie_9``)
     - D of ``pix_alpha`` bits 0 to 5 and 7 to 12 in both horizontal
       scalers, 24 flops
     - 23
   * - 141 spare ties
     - 1,764 spare inputs, 48 spare scan pins, 24 spare clock pins
     - 0

- The FIFO always writes whole words (``wmask_in`` tied high in
  ``cmp_fifo_ram``), so that constant is legitimate, and a tie per macro pin
  is the usual structure.
- ``pix_alpha`` takes only bits 6 and 13 from ``cov_6``; the other 24 bits
  are 0 from reset on. Synthesis keeps them as flops because its register
  policy keeps every register for the equivalence and RTL checks. They
  should not exist: registering one bit per plane and wiring the rest
  would save 24 flops, the tie-low and its 23 copies, 48 cells and
  9.8 um2 per layout, and 24 scan positions, plus whatever synthesis then
  takes out of the 48 gates that read them (not synthesized).
- The 138 constants left over their limits are spare ties under
  ``dont_touch``; they drive spares only and cost nothing. Ties of 8 or 4
  inputs would add 145 or 429 tie cells, and letting the repair split them
  would rename the nets by which the metal-only ECO finds free spares.

The fix is in the RTL, which all three layouts share and which the release
keeps, so it stays out of release 1.4; the derivative carries the same 278
tie cells. In the released layouts they take 12.2 um2, 0.13% of the cell
area.

Against the 1.0 GHz grade
-------------------------

The derivative of run 14 (the layout of t1) beside the 1.0 GHz grade
(release 1.3, the same final DEF in run 14). Sign-off figures are from
run 14; the others from the flow's reports of the same layouts
(``make layout-reports``, ``make report-classes CLASS_STAGE=6_final``,
``make power-report``, ``scripts/wire_layers.py``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade
     - Derivative
   * - die
     - 251.505 x 167.670 um, 42,169.8 um2
     - 230.445 x 153.630 um, 35,403.3 um2
   * - core
     - 247.374 x 163.350 um, 40,408.5 um2
     - 226.314 x 149.310 um, 33,790.9 um2
   * - starting, final utilization (cells and macros)
     - 52.11%, 53.70%
     - 62.31%, 64.11%
   * - overflow after global route (M2, M4, M6, M7 edges)
     - 0, 2, 241, 0
     - 15, 23, 785, 0
   * - signal wire M2 / M3 / M4 / M5 / M6 / M7 (um)
     - 59,012 / 122,294 / 94,260 / 85,318 / 101,920 / 42,455; 505,259
     - 60,808 / 119,024 / 100,198 / 90,050 / 111,741 / 46,111; 527,932
   * - cells: sequential, multi-input, inverters, buffers (count, um2)
     - 12,963, 4,738.7; 24,661, 3,398.7; 12,285, 593.4; 4,225, 420.7
     - 12,951, 4,740.2; 24,492, 3,381.4; 12,712, 610.5; 3,990, 389.3
   * - cells: clock gates, ties, placed total
     - 562, 168.4; 421, 18.4; 55,117
     - 562, 165.9; 385, 16.8; 55,092
   * - hold buffers: port, SRAM, shift, functional
     - 988: 716, 171, 85, 16
     - 830: 680, 9, 119, 22
   * - Vt mix, RVT / LVT / SLVT
     - 83.2 / 12.0 / 4.8%
     - 82.6 / 10.9 / 6.5%
   * - ``clk_core`` insertion, mean and furthest flop, SS
     - 236.8 ps, 13.9 ps
     - 261.9 ps, 16.1 ps
   * - ``clk_core`` insertion, mean and furthest flop, FF
     - 152.5 ps, 12.9 ps
     - 171.2 ps, 13.9 ps
   * - port registers from their clock's mean (sign-off)
     - 13.3 ps
     - 15.6 ps
   * - setup at SS, hold at FF (sign-off)
     - +30.6 ps, +8.0 ps
     - +31.5 ps, +7.7 ps
   * - setup slack by class at SS: register to register, from ports, into SRAMs, to ports
     - +23.7, +44.0, over +200, over +200 ps (flow)
     - +24.8, +74.8, +180.1, +169.4 ps (flow)
   * - power at TT, sign-off: internal, switching, leakage (macros included)
     - 56.83, 6.68, 1.61 mW
     - 56.37, 6.51, 1.62 mW
   * - power at TT, sign-off: clock, sequential, combinational, outside the macros
     - 6.80, 11.04, 2.63; 20.48 mW
     - 6.18, 11.06, 2.62; 19.86 mW
   * - power by unit (flow): video planes, pass-through, blend and crossbar, fetch
     - 10.28, 2.26, 1.60, 3.24 mW
     - 10.01, 2.19, 1.63, 3.03 mW
   * - static IR drop (sign-off)
     - 1.93%
     - 2.55%

The derivative's cells are within 25 of the 1.0 GHz grade's, its SRAM
branches lead their launching flops by 10.2 to 36.8 ps at FF after routing
and take no hold buffer, and its shorter wires take 0.6 mW off the clock
network. Its ``clk_core`` tree sits 25 ps later at SS, since the routed
tree is evened out to 20 ps instead of 30 ps.

Not done
--------

- The power report by unit (``make power-report``) gave 20.07 mW outside
  the macros on the derivative against sign-off's 19.86 mW, +1.06%, over
  the report's own 1% bar (switching +3.0%, clock +1.9%; the 1.0 GHz grade
  +0.93%). Release 1.5 traced it to the parasitics: the report priced on
  the flow's extraction, which carries 8.7 to 8.9% more wire capacitance
  than sign-off's on every layout. Read against sign-off's TT extraction it
  gives 19.86 mW, +0.02% (*Power by unit*, The layouts of release 1.4). The by-unit
  figures above are the report's before that fix.

- IR drop with a 6 x 4 bump array or with the chip's bump grid offset by
  half a pitch.
- A region or density cap that holds the crossbar and blend tree in the
  centre gap; the placer put them there unaided from c1 on.
- Tuning the SRAM clock branches on routed figures (pending row
  ``sram_branch_hold_buffers``).
