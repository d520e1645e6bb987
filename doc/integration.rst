Igloolik-CMP integration notes
==============================

Igloolik-CMP is delivered as one flat hard block, ``igloolik_cmp``, in
ASAP7. It reads four planes from the memory fabric, composes them and drives
a display port and a capture port, all on ``clk_core``. It also carries the
video decoder's 256-bit write bus from its west edge to its east edge
through two register stages on ``clk_fabric``. It comes in two speed
grades, 1.0 GHz and 1.2 GHz on ``clk_core`` (Speed grades below), and in each
two revisions are delivered, the base and the ECO. They have the same outline, pins and macros and
differ only in the tag rule of the video scalers. The behaviour at the
ports is given in *Igloolik-CMP interface*, and the structure in
*Igloolik-CMP design plan*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
   * - ``clk_core``
     - 1.0 GHz
     - the clock of the fetch side of the memory fabric, the display sink
       and the capture receiver, which are all synchronous to it
   * - ``clk_fabric``
     - 1.1 GHz (0.909 ns)
     - the clock of the decoder write bus, the same clock as the neighbours
       on both sides of the block
   * - ``clk_apb``
     - 100 MHz
     - the clock of the APB register bus

The three clocks may be mutually asynchronous, and the block treats them as
such. ``clk_core`` must be at least four times faster than ``clk_apb``. All
three clocks must run during any reset. The block's constraints carry
30 ps of setup and 10 ps of hold uncertainty on each clock, and chip-level
jitter beyond that must be budgeted at the chip. In scan shift all clocks
run at 10 ns. All clock pins are on the west edge.

The port budgets count from the mean arrival of each clock at the block's
registers, so the chip's clock trees must allow for the block's insertion
delay. Sign-off run 22 measured these mean arrivals on the base of the
release 1.6 candidate, from the clock pin (releases 1.2 to 1.5, run 10, in
parentheses):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``
     - 227 (236)
     - 176 (182)
     - 149 (153)
   * - ``clk_fabric``
     - 217 (215)
     - 172 (170)
     - 148 (146)
   * - ``clk_apb``
     - 186 (187)
     - 144 (146)
     - 122 (124)

``clk_core`` arrives 9 ps earlier at SS than in release 1.5, and the other
two clocks within 2 ps. The insertion is 115 to 170 ps shorter than in
release 1.1, so a chip tree balanced to the 1.1 figures must be tuned
again. The block's tree is
built of SLVT buffers, and its arrival scales from SS to FF by 0.65 rather
than the 0.56 of the 1.1 RVT tree, which the chip's own tree need not
follow. The port registers of every clock are within 14.7 ps of its mean
arrival (sign-off run 22; 13.3 ps in releases 1.2 to 1.5, against 45.5 ps
allowed). In release 1.1 they were within 36 ps, and in 1.0 within 15 ps.

The block gates the clocks of 5,824 of its 12,939 registers: 562 gates
(``ICG``, RVT, x1 to x5), of which 51 are written in the RTL and 511 are
put in by synthesis from the register enables. Every gate's test enable is
on ``scan_en``, so with ``scan_en`` high every gate is open and scan shift
and capture see ungated clocks. The chip's test controller must hold
``scan_en`` high through every shift, as before, and low in functional
use.

The two figures below come from the layouts of sign-off run 22 (the
release 1.6 candidate; the 1.2 GHz grade's and the derivatives' were
measured on run 21's layouts, which run 22 rebuilt byte for byte), by
``make integration-report GRADE=`` (and ``GRADE=fast``, ``compact``,
``wide``), which writes ``6_final_integration.txt`` in each layout's
reports folder with the full tables. It reads sign-off's own SS and FF
extraction of each layout, and the layout tool's ``6_final.spef`` only
where no sign-off run is there.

Scan enable
~~~~~~~~~~~

``scan_en`` reaches the SE pin of every scan flop and the test enable of
every clock gate through a buffer tree, 13,501 pins (14,655 in the wide
derivative), none inverted. The constraints give ``scan_en`` an input delay
only in the flow's mode: 0 ps after the mean arrival of each domain's clock,
each pin timed on its own clock (the functional and shift modes hold it
constant). The shift period is ``clk_core``'s in the shift constraints,
10 ns in both grades. Latest arrival of the rising or falling ``scan_en`` at
SS, and what it leaves of the shift period; the earliest arrival at FF is
for hold:

.. list-table::
   :header-rows: 1

   * - Layout
     - Latest at SS (ps)
     - Pin
     - Shift period (ps)
     - Left (ps)
     - Earliest at FF (ps)
   * - 1.0 GHz grade
     - 938.0
     - ``u_registers.u_status_sync.sync_out[3]`` SE (``clk_apb``)
     - 10000
     - 9062.0
     - 225.6
   * - 1.2 GHz grade
     - 797.4
     - ``u_reset_apb.sync_out_n`` SE (``clk_apb``)
     - 10000
     - 9202.6
     - 207.3
   * - Area-recovery derivative
     - 858.6
     - ``u_registers.g_plane[1].u_stride.q[14]`` SE (``clk_apb``)
     - 10000
     - 9141.4
     - 202.1
   * - Wide derivative
     - 957.2
     - ``u_registers.g_plane[0].u_base_lo.q[28]`` SE (``clk_apb``)
     - 10000
     - 9042.8
     - 243.4

With the pin's setup time and its clock's insertion counted as well, the
setup slack at the shift period is at least 9,131 ps (wide derivative,
``clk_apb``), so the chip's ``scan_en`` may settle that long after the mean
clock arrival at the block's registers.

Synchronizers
~~~~~~~~~~~~~

The RTL holds five synchronizers, eleven two-flop chains of 22 flops, and
each layout holds the same 22 flops under their RTL names (the report fails
otherwise): the reset synchronizers ``u_reset_core`` on ``clk_core`` and
``u_reset_apb`` on ``clk_apb``; in ``u_registers`` the update request
``u_request_sync`` into ``clk_core``, and the acknowledge ``u_ack_sync`` and
the seven status bits of ``u_status_sync`` into ``clk_apb``. ``clk_fabric``
has none, as ``rst_fabric_n`` is synchronous.

Each chain is timed from the first stage's clock pin to the second stage's
D at SS in the functional mode. The resolution time is what the first stage
has to settle: the capture period less the first stage's clock-to-output,
the wire and gate to D and the second stage's setup, plus the
skew, which is the second stage's clock arrival less the first's as the
setup check takes them, with the reconvergence pessimism given back. It is
the setup slack with the 30 ps uncertainty added back. The distance is
Manhattan between the two flops' DEF origins. In every layout the worst
chain of each domain in all three figures is its reset synchronizer:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``clk_core``, ``u_reset_core``: slack (ps), distance (um), resolution (ps)
     - ``clk_apb``, ``u_reset_apb``: slack (ps), distance (um), resolution (ps)
   * - 1.0 GHz grade
     - 682.3, 84.19, 712.3
     - 9653.0, 145.04, 9683.0
   * - 1.2 GHz grade
     - 615.5, 14.47, 645.5
     - 9688.1, 150.23, 9718.1
   * - Area-recovery derivative
     - 776.9, 16.74, 806.9
     - 9557.2, 109.67, 9587.2
   * - Wide derivative
     - 809.3, 7.07, 839.3
     - 9735.9, 119.61, 9765.9

In each layout the two stages of the APB reset synchronizer lie 110 to
150 um apart, and the wire between them takes up to 231 ps (area-recovery
derivative). In the 1.0 GHz grade the core reset synchronizer's stages lie
84 um apart as well, with 87 ps of wire. The other chains lie within
17 um. The least resolution time is 645.5 ps, in the 1.2 GHz grade at
833 ps.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Minimum low time
   * - ``rst_core_n``
     - asynchronous, active low
     - 600 ``clk_core`` cycles
   * - ``rst_apb_n``
     - asynchronous, active low
     - 4 ``clk_apb`` cycles and at least 40 ``clk_core`` cycles
   * - ``rst_fabric_n``
     - synchronous to ``clk_fabric``, active low
     - 1 ``clk_fabric`` cycle

The resets may be asserted alone or together, in any order, and may be
released in any order. ``rst_fabric_n`` must come from a flop on
``clk_fabric`` and is timed like the pass-through inputs. A beat presented
in the first cycle after its release leaves two cycles later. The
``rst_core_n`` length covers the fetch drain, during which the block still
accepts responses (see Memory fabric). ``test_mode`` and ``scan_en`` must
be held at 0 in functional use, because with ``test_mode`` at 1 the
``rst_core_n`` and ``rst_apb_n`` synchronizers hold their resets inactive
(*Igloolik-CMP interface*, Test ports). These two reset inputs then do
nothing, so a test setup cannot bring the block to a known state by pulsing
them, and the reset terms of the resettable registers cannot be tested in
capture.

After ``rst_core_n`` the display is disabled and nothing is fetched.
Software writes the staged registers, sets ``UPDATE.REQ`` and waits for
``UPDATE_DONE``. The new settings take effect within a few cycles while the
display is disabled, and at the next frame boundary while it runs.

Memory fabric
-------------

The four fetch channels (``fetch_v0_``, ``fetch_v1_``, ``fetch_g0_``,
``fetch_g1_``) are independent valid/ready channels on ``clk_core``. The
block holds a request stable until it is accepted and never stalls a
response. The fabric must meet these obligations:

.. list-table::
   :header-rows: 1

   * - Obligation
     - Value
   * - responses per accepted request
     - exactly one
   * - response order
     - request order, within each channel
   * - maximum round trip, from first presentation of the request to its
       response, stalls included
     - 250 ``clk_core`` cycles
   * - round trip for one beat a cycle
     - up to 122 cycles (the channel holds 128 beats)
   * - responses during ``rst_core_n``
     - delivered as usual, and a presented request is still accepted,
       including one presented from power-up, at an arbitrary address

Each channel keeps at most 128 beats requested and not yet used. A channel
sustains one beat a cycle up to a round trip of R = 122 cycles and
128 / (R + 6) beats a cycle beyond, 0.50 at the maximum of 250 cycles
(*Igloolik-CMP interface*, Fetch channels): enough for a 2048-pixel video
plane at the reset raster (0.47) but not for a full-width graphics plane
(one beat a cycle through the active part of a line). A full-width graphics
plane rides out a request stall of up to 122 - R cycles (22 at R = 100); a
longer stall in mid-line blanks the rest of that line of the plane and sets
its ``UNDERFLOW`` status. Addresses are byte addresses of
64-bit beats, modulo 2^40.

Decoder write bus
-----------------

``pt_in_valid`` and ``pt_in_data[255:0]`` enter on the west edge, and
``pt_out_valid`` and ``pt_out_data[255:0]`` leave on the east edge. A beat
leaves exactly two ``clk_fabric`` cycles after it enters, and the
neighbours' flow control relies on this latency. There is no flow control
inside the block. The data registers are not reset, and while valid is low
``pt_out_data`` holds the last beat that left with ``pt_out_valid``. The
stage 1 registers sit at the west end of the block and the stage 2
registers at the east end, and the wires between them cross the block on
M6.

Display and capture
-------------------

The display port has no backpressure. It carries one 64-bit beat a cycle in
the active region, and its sink must take every beat.

The capture port delivers 128-bit beats of four pixels under valid/ready.
In the active region one beat becomes due every two cycles, into an 8-beat
buffer. The receiver must never have more than eight beats due and not yet
accepted (*Igloolik-CMP interface*, Capture port). If it falls further
behind, capture stops to the end of the frame and sets ``CAP_OVERFLOW``,
and the display is not affected.

Timing budgets
--------------

Every port is a flop at the pin, except ``fetch_P_req_ready`` and
``cap_ready``, which each reach their output register through one gate.
Each port that meets logic other than a buffer also has a ``BUFx2`` at the
pin. The chip side of each interface may use the share of the period given
here, counted from the mean arrival of the clock at the block's registers. The
block is timed with a ``BUFx2`` driving each input and 5 fF on each output.
``rst_core_n`` and ``rst_apb_n`` are asynchronous and have no budget.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Chip side, in and out
   * - ``fetch_``
     - ``clk_core``
     - 45%, 450 ps
   * - ``disp_``
     - ``clk_core``
     - 40%, 400 ps (out)
   * - ``cap_``
     - ``clk_core``
     - 45%, 450 ps
   * - ``pt_in_``, ``pt_out_``, ``rst_fabric_n``
     - ``clk_fabric``
     - 50%, 454.5 ps
   * - ``apb_``
     - ``clk_apb``
     - 50%, 5000 ps
   * - ``scan_in``, ``scan_out``
     - the clock of the chain (0 to 7 ``clk_core``, 8 ``clk_fabric``, 9
       ``clk_apb``)
     - 50%

With these budgets the base of the 1.0 GHz grade has at least +31.1 ps of
setup slack at SS, on a path inside the block, +209.0 ps at the outputs,
and +7.7 ps of hold slack at FF (sign-off run 22). The ECO revision has
+24.5 ps and +7.6 ps. The worst hold path in both lies inside the block
(``u_graphics_g0.raw[0][4]`` to ``raw[1][4]``, whose launching gate takes
its clock one buffer early). The 1.2 GHz grade's and the wide derivative's
start at a ``clk_fabric`` input (``pt_in_data``). That input's hold slack
is small because the hold
buffers there are sized to the block's own repair margin, so the chip's
clock at the ``clk_fabric`` pin must not be later than its data by more
than the uncertainty already in the budget.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Contents, west to east or south to north
   * - north
     - 432
     - ``fetch_v0_``, ``fetch_g0_``, ``fetch_g1_``, ``fetch_v1_`` (108 each)
   * - south
     - 199
     - ``disp_`` (67, west of the middle), ``cap_`` (132, east of it)
   * - west
     - 367
     - clocks, resets and ``apb_`` (88) at the south, ``pt_in_`` (257)
       at the height of the macro band, test ports (22) at the north
   * - east
     - 257
     - ``pt_out_`` at the height of the macro band, level with ``pt_in_``

Signals route up to M7, and M8 and M9 carry only power. The north and south pins are on M5 and the west
and east pins on M4. The exact coordinates are in the LEF of each revision,
and both revisions have the same pins.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - supplies
     - VDD and VSS, one domain, on the M9 mesh
   * - feed points
     - M9, on a 40 um bump pitch
   * - static IR drop, limit
     - 3% per rail
   * - static IR drop, measured
     - 1.94% (13.6 mV) on VDD, 1.76% (12.3 mV) on VSS
   * - total power, bench workload, TT
     - 97.5 mW
   * - macros, in that total
     - 76.6 mW (estimate)
   * - leakage, TT
     - 1.6 mW
   * - power and leakage, slow corner
     - not measured

The measured figures are the 1.0 GHz grade's from sign-off run 22 and hold
for both revisions (the ECO's gave the same power within 0.02 mW and the
same drop). The drop assumes bumps on a
40 um pitch, a 6 x 4 array centred on the block with VDD and VSS in turn,
each a 16 um pad joined to the M9 straps of its net under it. The chip must
feed the block at least that densely. Fed at one point a bump the drop was
10.4% (sign-off run 1). The worst drop is at the FIFO macros on the north
edge. The 3% limit is the block's own share, and drop in the chip grid
above M9 adds to it.

The macro power is each macro's Liberty power plus 3 mW for each line
buffer and 2 mW for each FIFO, 32 mW in all. Both parts rest on
typical-only SRAM models and are estimates. The power comes from a
simulation without cell delays, so glitch power is left out.

Revisions
---------

Each grade of release 1.3 delivers the base and one ECO revision. Both have the same
outline, pins, macros, clock trees and power grid, and the same LEF, so one
can replace the other in the chip floorplan without change. They differ
only in the tag that each video scaler gives its output pixel, which
capture uses to black out protected content:

- Base (``igloolik_cmp``). The tag of the source pixel at the integer
  position on the upper line. A scaled pixel next to protected content can
  carry an unprotected tag, so capture may show a blend of protected and
  unprotected source pixels at the edge of a protected region.
- ECO (``igloolik_cmp_eco_cells``). The highest tag of the source pixels
  that the filter mixes with a weight that is not zero (*Igloolik-CMP
  interface*, section Video scaling). Capture blacks out every scaled pixel
  to which a protected pixel contributes, and a pixel at phase 0 keeps its
  own tag.

Take the ECO revision where the content-protection review asks that no
protected source pixel contributes to a captured pixel. Take the base
where the tag of the integer source position is enough. Display output is
the same in both. Nothing outside the tag changes, and the register map,
resets, clocks and port timing are the same.

The delivered ECO revision was made on the routed base of release 1.2 with
new cells placed among the locked base cells (``make eco-layout-cells``),
so it changes every mask and needs a full mask set. A metal-only form of
the same change (``igloolik_cmp_eco``), built from the base's spare cells
in the signal metals alone, routes clean and is proved but misses setup
at SS by 139.9 ps on the base of the 1.6 candidate, so it is not
delivered (*Igloolik-CMP design plan*, ECO).

What changes from release 1.5 for integration (1.6 candidate):

- A frame start that disables the display now stops every fetch channel.
  No request follows it, and the responses still due are accepted and
  discarded. In releases 1.0 to 1.5 a channel went on issuing the old
  frame's requests after the display stopped, and with a new source staged
  read outside both source images, so a fabric or memory firewall set up
  for those releases sees fewer requests now, never more.
- Every layout is new, with the clock arrivals and port-register figures
  above and in the grades' and derivatives' sections below. A chip tree
  balanced for release 1.5 must be checked against them.

What changed from release 1.2 for integration:

- The 1.2 GHz grade (Speed grades below). The 1.0 GHz base is the layout of
  release 1.2, with the same views.
- The ECO revision with new cells of the 1.0 GHz grade takes a smaller
  patch (137 cells added against 148), so its netlist, GDS and views are
  new; its outline, pins, clock tree and grid are unchanged.

What changed from release 1.1 for integration:

- The outline is 251.505 x 167.670 um (254.340 x 169.560 um in 1.1). The
  floorplan is sized from the synthesized area at 52% utilization, and
  clock gating took 4,018 multiplexers out of the netlist. The pins keep
  their edges, order and layers, and each lies within 2.9 um of its 1.1
  place along its edge (``clk_core`` at y = 16.14 um against 17.10 um).
  The chip floorplan must take the new LEF.
- The clock insertion at the pins is 115 to 170 ps shorter (Clocks above),
  and the chip's trees must be balanced to the new figures.
- 562 clock gates, all open while ``scan_en`` is high (Clocks above).
- The base carries 836 spare cells in 53 islands with 141 tie cells
  (1,036 and 168 in 1.1), so that the spares stay under 2% of the smaller
  cell count.
- Power outside the macros on the bench workload is 20.5 mW at TT (24.8 mW
  in 1.1).

What changed from release 1.0 to 1.1 for integration:

- The base carries spare cells (below) and its own figures for cells,
  power and clock arrival. The outline, pins, port budgets and views are
  as before.
- Hold is repaired once more after routing, and the base keeps at least
  5 ps of hold at FF in both modes.
- The ECO revision's name in the hand-off is ``eco_cells``. The metal-only
  form stands beside it in ``eco``, for reference only.

Speed grades
------------

Release 1.3 adds a 1.2 GHz grade (``igloolik_cmp_fast``), which runs
``clk_core`` at 833 ps and carries 2.4 Gpixel/s. It is a second layout of
the same RTL, and the chip can take either grade without changing its
floorplan:

- The same LEF (``make handoff`` compares the two), so the same outline
  (251.505 x 167.670 um), pins in place and order, blockages and power
  pins. The macros, the power grid and the supply bumps that it expects
  are those of the 1.0 GHz grade.
- The same register map, resets, port timing in ``clk_core`` cycles, ten
  scan chains on the same ports, and the same ECO revision with new cells
  (``eco_cells``). The metal-only ECO form is not built for the grade.
- Its own netlist, GDS, Liberty, SDC, SPEF, chain order and spare list, in
  ``build/handoff-fast/base`` and ``build/handoff-fast/eco_cells``. The
  spare grid is the same in count and types; the islands at the tag logic
  follow the grade's own placement.

What the chip must give the 1.2 GHz grade:

- ``clk_core`` at 833 ps to the block and to every neighbour on it (the
  memory fabric's fetch side, the display sink and the capture receiver).
  ``clk_fabric`` and ``clk_apb`` are as for the 1.0 GHz grade.
- A fetch round trip of at most 250 ``clk_core`` cycles, which is 208 ns
  at 1.2 GHz, and at most 122 cycles (102 ns) for one beat a cycle on a
  full-width plane. A fabric whose latency is fixed in nanoseconds must
  meet these figures at the faster clock.
- ``rst_core_n`` low for at least 600 ``clk_core`` cycles, 500 ns. A reset
  generator sized in time serves both grades at 600 ns.
- A raster whose frame fits the 13-bit ``H_TOTAL`` and ``V_TOTAL`` at the
  faster pixel rate: 120 Hz at 3840 x 2160 needs ``H_TOTAL`` 8190 and
  ``V_TOTAL`` 2442, and the lowest frame rate is 35.8 Hz (29.8 Hz at
  1.0 GHz).
- The port budgets are the same shares of the shorter period: 374.9 ps
  outside the block on the fetch and capture ports and 333.2 ps on the
  display port.

Clock arrivals and power of the 1.2 GHz grade (sign-off run 22), with
the 1.0 GHz grade's in parentheses. The chip's trees must be balanced to
the figures of the grade that it takes. Its ``clk_apb`` arrives 25 ps
later than the 1.0 GHz grade's (187 ps at SS in run 19), in the tree that
the builder drew once this grade's far ``clk_core`` gates were held at
their registers; no APB gate moved, and the cause in that tree was not
traced. The port registers lie within 12.5 ps of their clock's mean
(14.7 ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk_core`` mean arrival (ps)
     - 237 (227)
     - 184 (176)
     - 156 (149)
   * - ``clk_fabric`` mean arrival (ps)
     - 213 (217)
     - 168 (172)
     - 144 (148)
   * - ``clk_apb`` mean arrival (ps)
     - 211 (186)
     - 164 (144)
     - 139 (122)

On the bench workload at TT the grade draws 109.9 mW (97.5 mW), of
which 24.72 mW outside the macros (20.90 mW), and its static IR drop is
2.21% (1.94%). The chip's grid and bumps must carry the higher current.


Area-recovery derivative
------------------------

Release 1.4 adds a derivative of the 1.0 GHz grade
(``igloolik_cmp_compact``) in a die 16% smaller, 230.445 x 153.630 um
(35,403 um2, against 251.505 x 167.670 um). It is the same RTL, register
map, resets, clocks, port timing and function as the 1.0 GHz grade, with
the same ten scan chains on the same ports and the same ECO revision with
new cells (``eco_cells``). The metal-only ECO form is not built for it.

It is not a drop-in for the released grades. What changes for the chip:

- Its own LEF, GDS, netlist, Liberty, SDC, SPEF, chain order and spare
  list, in ``build/handoff-compact/base`` and
  ``build/handoff-compact/eco_cells``.
- Every interface keeps its edge and its pins keep their order along the
  edge, but their places follow the new edges, as below. The pass-through
  pins sit 14 um lower, with the macro band, and each fetch group stands
  beside its FIFO instead of over it.
- Its own power grid over the smaller die, with the same layers, widths and
  pitches, and a 5 x 3 array of supply bumps on the 40 um pitch centred on
  the die (6 x 4 on the 1.0 GHz die). The chip's bump grid must give the
  block these 15 bumps, VDD and VSS in turn; an offset of the chip's grid
  from this array was not analysed.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Span along the edge, 1.0 GHz grade (um)
     - Derivative (um)
   * - north
     - ``fetch_v0_``, ``fetch_g0_``, ``fetch_g1_``, ``fetch_v1_``
     - 49.8-65.2, 88.0-103.5, 148.0-163.5, 186.3-201.7
     - 59.7-75.1, 98.4-113.8, 116.6-132.0, 155.3-170.7
   * - south
     - ``disp_``, ``cap_``
     - 112.2-121.7, 129.8-148.6
     - 101.7-111.2, 119.2-138.1
   * - west
     - clocks, resets, ``apb_``; ``pt_in_``; test ports
     - 15.9-32.7; 51.6-125.3; 146.0-150.0
     - 8.9-25.6; 37.6-111.3; 132.0-136.0
   * - east
     - ``pt_out_``
     - 51.6-125.3
     - 37.6-111.3

The exact places are in the derivative's LEF. The pass-through keeps its two
register stages, so the neighbours' flow control sees the same latency.

Clock arrivals and power of the derivative (sign-off run 22), with the
1.0 GHz grade's in parentheses. Its routed ``clk_core`` tree is evened out
more tightly, so it arrives later, and the chip's tree must be balanced to
these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk_core`` mean arrival (ps)
     - 242 (227)
     - 187 (176)
     - 158 (149)
   * - ``clk_fabric`` mean arrival (ps)
     - 204 (217)
     - 162 (172)
     - 139 (148)
   * - ``clk_apb`` mean arrival (ps)
     - 212 (186)
     - 161 (144)
     - 134 (122)

On the bench workload at TT the derivative draws 96.9 mW (97.5 mW), of
which 20.29 mW (20.90 mW) lies outside the macros, and its static IR drop
is 2.57% (1.94%) on its own bumps. Its port registers lie within 15.9 ps
of their clock's mean (14.7 ps).

Wide-macro derivative
---------------------

Release 1.5 adds a derivative of the 1.0 GHz grade (``igloolik_cmp_wide``)
whose video line buffers stand on two ``fakeram7_256x256`` macros a plane
instead of four ``fakeram_256x128``, so the block holds eight macros. It
draws 85.8 mW at TT on the bench workload against 97.1 mW (sign-off run of
``make GRADE=wide signoff-grade``, see *Runs of the wide-macro derivative*).
Its register map, resets, clocks, port timing, function, scan chains and
ECO revision with new cells (``eco_cells``) are those of the 1.0 GHz grade.
The metal-only ECO form is not built for it.

It drops into the 1.0 GHz grade's place on the chip. What it keeps:

- The die (251.505 x 167.670 um), every pin's place, layer and order, and
  the M8 and M9 grid with its vias, which sign-off's ``frozen`` check holds
  against the 1.0 GHz final DEF, and the same 6 x 4 bump array.
- The FIFO macros' places, the ten scan chains on their clocks, and the
  pass-through's two register stages.

What changes for the chip:

- Its own GDS, netlist, Liberty, SDC, SPEF, chain order and spare list, in
  ``build/handoff-wide/base`` and ``build/handoff-wide/eco_cells``. Its LEF
  is the grades' LEF, byte for byte (``make handoff`` compares them), since
  the abstract holds the pins, the outline and the blockages, which do not
  depend on the macros inside.
- The memory layouts to merge at the chip are four ``fakeram7_256x256``
  and four ``fakeregfile_128x64``.
- Little for its clocks. Its ``clk_fabric`` arrives within 6 ps and its
  ``clk_apb`` within 10 ps of the 1.0 GHz grade's at SS, TT and FF, and its
  port registers lie within 15.1 ps of their clock's mean (14.7 ps), so a
  chip tree balanced for the 1.0 GHz grade serves it if it allows 10 ps
  on ``clk_apb`` (sign-off run 22, the 1.0 GHz grade's in parentheses). Release 1.5's derivative
  arrived 52 ps later on ``clk_fabric``; its pass-through clock gates now
  stand at their registers (*Runs of the wide-macro derivative*).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk_core`` mean arrival (ps)
     - 239 (227)
     - 185 (176)
     - 157 (149)
   * - ``clk_fabric`` mean arrival (ps)
     - 212 (217)
     - 166 (172)
     - 143 (148)
   * - ``clk_apb`` mean arrival (ps)
     - 195 (186)
     - 153 (144)
     - 130 (122)

Of its power, 19.75 mW (20.90 mW) lies outside the macros, 85.12 mW in
all, and its static IR drop is 1.95% (1.94%) on the same bumps.

Spares and later metal fixes
----------------------------

The base holds 836 spare cells in 48 islands, with 138 ``TIELOx1`` cells
that tie their inputs, 16 inputs at most on a tie cell. The outputs are
free. ``igloolik_cmp_spares.tsv`` in each revision's hand-off lists every
spare with its master, place (um), island and state (free, used or tie),
as that revision leaves it. The islands are these:

.. list-table::
   :header-rows: 1

   * - Islands
     - Where
     - Cells each
   * - 20 grid islands
     - a 36 x 24 um grid over the core, clear of the macros by 3 um
     - 20: 3 INV, 3 BUF, 2 NAND2, 2 NOR2, AND2, OR2, AOI21, OAI21, AOI22,
       OAI22, XOR2, XNOR2, ``SDFHx1``, ``HB1xp67``
   * - 33 read-path islands, 13 for ``u_video_v0`` and 20 for ``u_video_v1``
     - where the logic in front of the interpolator tag registers lies, in
       the channels beside the line buffers and in the south band under them
     - 218 a plane in all, mostly NOR2, OR3, OR2, AO21 and AND2, with 16
       buffers, two ``SDFHx1`` and four ``HB1xp67``

A metal fix takes a free spare, moves its inputs from the tie net to its
nets, and routes only the nets whose pins change, with every other wire
held: that changes M1 to M7 and V1 to V6 and keeps every cell, M8, M9, V7
and V8. ``make eco-layout`` does this for a patch of gates, from a change
to the RTL. A spare flop (``SDFHx1``, QN only) joins its clock at the
nearest leaf net of the tree (``clkbuf_leaf_*``) and a scan chain between
two neighbours of the chain order file (``scan_chains.txt`` of the
results), where every stage inverts. Neither was done in this release.
The gates of the tag cones that the metal-only form left unused have their
inputs on the nearest tie net and can serve as spares of that form.

Hand-off views
--------------

``make handoff`` builds the views of each revision from its routed
layout, into ``build/handoff/base/``, ``build/handoff/eco_cells/`` (the
delivered ECO) and ``build/handoff/eco/`` (the metal-only form), and for
the 1.2 GHz grade into ``build/handoff-fast/base/`` and
``build/handoff-fast/eco_cells/``, for the area-recovery derivative into
``build/handoff-compact/base/`` and ``build/handoff-compact/eco_cells/``,
and for the wide-macro derivative into ``build/handoff-wide/base/`` and
``build/handoff-wide/eco_cells/``. It fails unless the two grades' LEFs are
the same, and says whether the wide derivative's LEF is the grades' (it is);
the area-recovery derivative's LEF is its own. Each folder holds the same set of files, and each revision's
timing views take its own grade's constraints (release 1.3 wrote the
1.2 GHz grade's views from the 1.0 GHz constraints):

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``igloolik_cmp.gds``
   * - abstract
     - ``igloolik_cmp.lef``
   * - timing model, slow and fast corners
     - ``igloolik_cmp_slow.lib``, ``igloolik_cmp_fast.lib``
   * - netlist
     - ``igloolik_cmp.v``
   * - parasitics, slow and fast corners
     - ``igloolik_cmp_slow.spef``, ``igloolik_cmp_fast.spef``
   * - constraints, functional and scan shift
     - ``igloolik_cmp_func.sdc``, ``igloolik_cmp_shift.sdc``
   * - spare cells and their states
     - ``igloolik_cmp_spares.tsv``

The slow corner is SS, 0.63 V, 100 C, and the fast corner FF. Each timing
model is written in a session of its own with only its corner loaded, in
the func mode, from a copy of the constraints without the
``set_driving_cell`` lines, since a model would otherwise count the input
driver into every arc. The two SDC files are written the same way. The
port delays in them count from the mean arrival of each clock at the
block's registers (Clocks above), so the chip must time the block with its
clock latency at the boundary, for example with the mean arrivals given
there. ASAP7 has one set of RC rules, so both parasitics files hold the
same extraction. Paths through the SRAMs rest on their typical-only
models, but no port path reaches an SRAM. The models leave out those path
exceptions of the constraints that name a through point or an end point,
so they can be tighter than the block.

Not in the layout
-----------------

- Metal density fill. The GDS has the flow's filler cells but no metal
  fill, which the chip's fill step must add over the block.
- Layout of the SRAMs. The kit's SRAM views have no layout, so the GDS
  holds the macros as empty cells at their LEF outlines and pins, and the
  memory layouts must be merged at the chip.
- Bumps and pads. The block ends at its M9 straps, and the chip grid and
  bumps above them must feed it at least as densely as described under
  Power.
- Antenna diodes. The kit has no antenna rules, so none were checked or
  inserted.
