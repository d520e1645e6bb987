Igloolik-CMP design plan
========================

Igloolik-CMP is one flat hardened block (top module ``igloolik_cmp``) in
ASAP7, timed at the slow corner (SS, 0.63 V, 100 C) with ``clk_core`` at
1.0 GHz, and in a second speed grade at 1.2 GHz (The 1.2 GHz grade). It holds 60,342 placed standard cells (run r5, against 50,000
planned) and 12 SRAM macros. It
fetches two video planes and two graphics planes, scales the video planes up,
blends all four in a fixed pipeline and drives a display port and a masked
capture port. A 256-bit decoder write bus of a neighbouring block crosses it
from west to east through two register stages. What is seen at the ports and
in the registers is given in *Igloolik-CMP interface*. This plan gives the
structure behind it, the floorplan and clocking, and the sizes and margins
that the implementation is held to.

A measured figure names the run that made it: the synthesis record, the
placements p1 to p3, the routed runs r1 to r3, the clock and hold trials h0
to h11, the routed run r5 of release 1.0, the spare and repair runs s1 to
s14, the ECO attempts e4 to e6, the release run r8 of 1.1, the clock
gating and distribution runs g8 to g15, the release run r10 of 1.2, the
runs f0 to f4 of the 1.2 GHz grade with the release run r12 of 1.3, and
the runs c0 to c3 and t1 of the area-recovery derivative with the release
run r14 of 1.4, listed in *Runs*. The routed runs r1, r2, r3
and r5 were judged by sign-off runs 1, 2, 3 and 5, run 5 from an empty
build folder. Timing
is at the slow corner (SS, 0.63 V, 100 C) unless another corner is named.
Figures that rest on the typical-only SRAM models are marked as estimates.
The block is flat, with no hardened sub-block, so it is timed in one piece.

RTL freeze
----------

The RTL was frozen at commit 6243162, which added the testbench fixes.
After the freeze an RTL change needs a written reason from a report, a
review or a failing test. The ECO is the one planned change, and it is
kept as a patch (see ECO). One change has been made since: at commit
b755c96 the timing generator raises a frame start when a running display
stops, after a test at the block's ports found the fetch channels going on
after the display had stopped (*Fetch after a display stop*).

Rates and widths
----------------

The pixel path is two pixels wide from the fetch FIFOs to the display port
and runs one pixel pair per ``clk_core`` cycle, so the block produces
2 x 1.0 GHz = 2.0 Gpixel/s in the active region. The display port has no
backpressure, so the frame rate is set by the raster alone.

- The 4K 120 Hz raster of 4400 x 2250 pixels needs
  4400 x 2250 x 120 = 1.188 Gpixel/s, which is 59% of what the block
  produces.
- At 2.0 Gpixel/s the same raster takes 4400 / 2 x 2250 = 4.95 million
  cycles, that is 4.95 ms or 202 frames/s. This is the register reset value
  (``H_TOTAL`` 4400, ``V_TOTAL`` 2250).
- A display that needs 120 frames/s from the block itself gets them from a
  longer line. With ``V_TOTAL`` at 2250, ``H_TOTAL`` = 7408 gives
  3704 x 2250 = 8.334 million cycles a frame, or 119.99 Hz. The active part
  of each line still takes 1920 cycles.

.. list-table::
   :header-rows: 1

   * - Path
     - Width
     - Peak rate
   * - fetch response, per plane
     - 64 bits (2 source pixels)
     - 1 beat a cycle, 8 GB/s
   * - line buffer word
     - 128 bits (4 source pixels)
     - 1 word of each line read a cycle, 1 word written every 2 cycles
   * - plane pixel bundle (stage 7), per plane
     - 80 bits: coverage 2, alpha 2 x 7, color 2 x 30, tag 2 x 2
     - 1 pair a cycle
   * - crossbar output (stage 8)
     - 4 slots x 80 bits
     - 1 pair a cycle
   * - display port
     - 64 bits (2 output pixels)
     - 1 beat a cycle, 8 GB/s
   * - capture port
     - 128 bits (4 output pixels)
     - 1 beat every 2 cycles on average, 8 GB/s
   * - decoder write bus
     - 257 bits on ``clk_fabric``
     - 1 beat a cycle at 1.1 GHz

Units and pipeline
------------------

The pipeline stages are counted from the timing generator's position
(stage 0). The stage constants are in ``cmp_pkg`` (``STAGE_WINDOW`` 1,
``STAGE_PLANE`` 7, ``STAGE_SLOT`` 8, ``STAGE_BLEND`` 11, ``STAGE_DISPLAY``
12). The fetch channels, line buffers and vertical scalers run ahead of this
pipeline and are decoupled from it by the fetch FIFOs and by the pixel queue
of each horizontal scaler.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work in the stage
   * - 0
     - ``cmp_display_timing``
     - pixel pair and line counters, frame start and update point, active,
       ``sof`` and ``eol`` markers (delayed to stage 11 for the output)
   * - 1
     - ``cmp_window_compare`` (4)
     - window test of the pair, window-relative position
   * - 1 to 7
     - ``cmp_horizontal_scaler`` (2)
     - source window advance (1), tap select (2), filter (3 to 6), pixel
       bundle (7)
   * - 1 to 7
     - ``cmp_graphics_plane`` (2)
     - beat taken (1), beat registers (2 to 4), decode and alpha (5, 6),
       premultiplied pixel bundle (7)
   * - 8
     - ``cmp_zorder_crossbar``
     - slot to plane, per pixel lane
   * - 9 to 11
     - ``cmp_blend_tree``
     - z1 over z0 and z3 over z2 (9), upper over lower (10), over
       ``BG_COLOR`` (11)
   * - 12
     - ``cmp_output``
     - display port registers, capture mask, packing and 8-beat buffer

The remaining units are outside the pixel pipeline:

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Function
   * - ``cmp_fetch``
     - 4
     - address generator, request issue, credit, outstanding and stale
       counts, drain on reset, FIFO on ``cmp_fifo_ram`` with a two-entry
       output skid
   * - ``cmp_video_plane``
     - 2
     - ``cmp_linebuf``, ``cmp_vertical_scaler`` and
       ``cmp_horizontal_scaler`` of one plane
   * - ``cmp_registers``
     - 1
     - APB register file, staged set (``cmp_staged_register``), four-phase
       update handshake, active set, status reports
   * - ``cmp_pass_through``
     - 1
     - two register stages of the decoder write bus on ``clk_fabric``
   * - wrappers
     -
     - ``cmp_linebuf_ram`` (``fakeram_256x128``), ``cmp_fifo_ram``
       (``fakeregfile_128x64``), ``cmp_clock_gate`` (ICGx1), ``cmp_sync``,
       ``cmp_reset_sync``

A new configuration is loaded at the update point, which is the end of the
horizontal blanking of the last active line. Software must keep that
blanking at 16 cycles or more, which is longer than the 12 stages, so the
last pixel of a frame has left the pipeline before any setting changes.

Fetch channels
--------------

Each plane has its own channel. A request is one 64-bit beat. The channel
holds at most 128 beats that it has requested and not yet handed to its
plane (``FETCH_CREDITS``). The count covers the presented request, the
beats in flight, the response capture register, the FIFO and the skid, so
the 128-entry FIFO never overflows and ``fetch_P_rsp_ready`` can stay high.

The channel's request, capture, FIFO and skid registers add six cycles to
its credit loop, so with a round trip of R cycles it sustains
min(1, 128 / (R + 6)) beats a cycle:

.. list-table::
   :header-rows: 1

   * - Round trip R
     - Sustained rate
     - Note
   * - up to 122 cycles
     - 1 beat a cycle
     - the planned operating range; at 122 no credit is left as lead
   * - 250 cycles
     - 0.50 beats a cycle
     - the maximum round trip that the fabric must meet

A video plane needs at most one source line per output line, that is
1024 beats in a 2200-cycle line at the reset raster (0.47 beats a cycle),
so it keeps up even at the maximum round trip. A full-width
graphics plane (3840 pixels) needs 1920 beats in the 1920 active cycles of
a line, one beat a cycle. In steady state R + 6 credits are in the loop
and the rest are stored beats, which are the plane's lead: the plane rides
out a request stall of up to 128 - (R + 6) = 122 - R cycles, 22 at
R = 100. A longer stall in mid-line underflows the rest of that line only.
The plane resumes at its next line. A refill of the whole FIFO takes about R + 128 = 228 cycles,
which fits in the 280 cycles of horizontal blanking at the reset raster.

On ``rst_core_n`` the channel drains before it enters reset (see Resets).

Line buffers
------------

Each video plane holds two source lines of up to 2048 pixels, stored as
2 lines x 512 words x 4 pixels (128 bits a word, tags included). The
storage is four ``fakeram_256x128`` macros of 256 words each. Macro ``k``
of ``cmp_linebuf`` holds word parity ``k[1]`` of line slot ``k[0]``:

.. list-table::
   :header-rows: 1

   * - Macro
     - Word parity
     - Line slot
     - Channel
   * - ``u_ram0``
     - even
     - 0
     - 0
   * - ``u_ram1``
     - even
     - 1
     - 0
   * - ``u_ram2``
     - odd
     - 0
     - 1
   * - ``u_ram3``
     - odd
     - 1
     - 1

The reader reads one word position a cycle from both lines, so it uses the
two macros of one parity and leaves the other pair free. The writer packs
two fetch beats into one word and writes it into one macro. The macros are
single-port. The reader has priority, and a writer word of the parity being
read waits a cycle. At 1:1 the reader needs half a word a cycle and the
writer at most half a word a cycle, so each macro pair carries on average a
quarter of a read and a quarter of a write a cycle.

The writer fills source line ``n + 2`` into the slot of line ``n`` only
behind the reader. It may write a word once the reader has read that word
for the last output line that uses line ``n``. Each slot records which
source line it holds and how many of its words are written, and the reader
checks both lines' words before it reads.

Because one parity of both lines sits on one channel, the vertical
interpolation of a word needs only the two macros that face its channel.

Scalers and HTAPS
-----------------

The vertical scaler (``cmp_vertical_scaler``) has two taps with a 6-bit
weight from the 16-bit line phase, stepped once per output line. Its read
registers and interpolators are built per word parity and sit in the
channel of that parity.

The horizontal scaler (``cmp_horizontal_scaler``) takes the vertically
filtered words into a 6-word (24-pixel) queue, keeps a source window of
``HTAPS + 1`` pixels and advances it by 0, 1 or 2 pixels a cycle from the
carries of the 16-bit phase. Both output pixels of a pair are filtered in
the same cycle, so the rate does not depend on ``HTAPS``.

Steps are 17 bits in 1.16 format, so 1:1 is exact.

``HTAPS`` is 2 or 4. A three-tap filter is not offered (see
*Igloolik-CMP interface*, section Video scaling). The value was chosen from
the cell count, to bring the placed cells nearest 50,000, and from the size
of the ECO, whose estimate was to stay under 100 added cells so that repair
buffers still fit under the 150-cell limit. The figures come from the
synthesis record (*First synthesis and the horizontal tap count*). Each
video plane was synthesized alone, and the ECO tag logic was synthesized
alone on top of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``HTAPS`` = 2
     - ``HTAPS`` = 4
   * - cells a video plane, macros included
     - 12,934
     - 13,988
   * - ECO estimate, both planes (added cells)
     - about 104
     - about 124
   * - new flops in the ECO
     - none
     - 4
   * - whole design
     - 57,627 placed cells (p3)
     - not built, about 2,100 cells more

We chose ``HTAPS`` = 2. Both values give more than 50,000 placed cells,
and 2 comes nearer. Its ECO estimate is slightly above the planning figure of 100 and
inside the limit of 150, while 4 is worse on both counts. The ECO on r5
added 135 cells, 131 of them the patch and 4 repair (ECO below), so the
estimate was about 30 cells short, and the limit held.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Clocks
     - Tree
   * - ``clk_core``
     - 1.000 ns
     - fetch, pixel pipeline, display, capture, core side of the registers
     - trunk from the west-edge pin to the core centre (Clock distribution)
   * - ``clk_fabric``
     - 0.909 ns
     - the pass-through only (514 flops)
     - spans the west and east end regions
   * - ``clk_apb``
     - 10.0 ns
     - APB register file and staged set
     - local to the west end

The three clocks are mutually asynchronous. Each enters on the west edge,
``clk_core`` near the south-west corner (x 2 um, y 16 um).

Clock distribution
~~~~~~~~~~~~~~~~~~

The ``clk_core`` distribution is planned from the floorplan. Its registers
fill the north band, the channels between the line buffers and the south
band, and their centre of gravity lies near the middle of the core, about
120 um east and 60 um north of the pin. The clock goes there first and
spreads out from the centre:

- A trunk of two SLVT buffers (``BUFx8`` to ``BUFx12f``) carries the
  clock from the pin towards the centre, one at the pin and one part of
  the way, with 60 to 140 um of wire on the upper layers (M5 vertical, M4
  and M6 horizontal) after each. A stage takes 30 to 40 ps at SS from the
  Liberty tables (25 ps for the cell at 30 fF, the rest for the wire), so
  the trunk ends at about 80 ps.
- Three levels of ``BUFx12f`` and ``BUFx16f`` split the core into halves,
  quarters and sixteenths, at about 33 ps a level, to 180 ps.
- One level of ``BUFx4`` to ``BUFx12f`` reaches the leaf clusters of about
  20 sinks each, at about 30 ps.
- The leaf is a clock gate beside the registers that it drives, or a
  ``BUFx4`` for the ungated ones, at about 30 ps with its wires.

The registers thus sit seven cells from the pin, and the plan gives
80 + 100 + 30 + 30 = 240 ps of mean insertion at SS (150 ps at FF, scaled
by the 0.63 ratio of the tables). Every tree cell is SLVT, since an RVT
tree drawn by the same builder takes 376 ps and an LVT one 308 ps on the
1.1 placement (``runs/clocks12.rst``). The flops stay RVT. The tree builder
places the trunk and the levels by itself from the placed sinks, with a
25 ps skew bound and the SLVT buffers as its only cells, so the trunk above
is the plan's and the layout is held to its figure rather than drawn by
hand. It sizes the clock gates (RVT ``ICGx1`` to ``ICGx5``), which lets a
gate drive its registers without a buffer behind it, and on one placement
halved the tree's buffers (1,173 to 560, ``runs/clocks12.rst``).
After routing the tree is evened out once more on the extracted wires.

The builder can keep a gate beside its enable logic and drive the gate's
registers through a buffer of their own, a stage below the rest, and two
such groups put the grades' registers 23.8 and 32.0 ps from their mean
(*Clock leaves of the grades after the display-stop RTL*). In the 1.2 GHz
grade every gate of up to 16 registers that stands more than 15 um from
them is therefore held at their middle before the tree is built. In the
1.0 GHz grade the tree stage then times the leaves on the extraction rules
at SS, and each leaf more than 17 ps from the mean loses such a buffer or
is sized a step, for up to three rounds.

Those bounds work on placement estimates, and the route and its repair move
the leaves by a few ps. In every layout the route stage therefore times the
registers of ``clk_core`` once more after the repair of the routed design,
on the extraction that the final report makes, at SS and FF. A leaf, gate
or buffer, whose latest register lies more than 18 ps after the mean takes
its clock from the net ahead of the buffer that feeds it, one stage
earlier, where its earliest register stays within 18 ps of the mean; a
gate is never passed over. Each net ahead takes one leaf a round, for two
rounds, the changed clock nets are routed again, and the repair runs once
more for the registers whose clock came earlier.

.. image:: images/clock.png
   :width: 100%

The picture (``make doc-pictures``) shows the routed ``clk_core`` network of
the release layout: trunk and upper tree buffers in red, clock gates in
yellow, SRAM branch buffers in cyan and leaf buffers in green, with the
upper and leaf clock wires.

The levels of the routed tree come from ``make layout-reports``
(``6_final_tree_clk_core.txt``) of the release layout (g15, the same as
g14 and the release run), with the arrivals at the outputs of the cells of
each level. The level table counts the ``clk_core`` tree only (532
buffers, 512 gates and 36 SRAM branch buffers). The 642 clock buffers of
the final summary hold the ``clk_fabric`` and ``clk_apb`` trees too, and the
cell table by kind counts the SRAM branches with them (678).

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Gates
     - Arrival at SS (ps)
     - Arrival at FF (ps)
   * - 1, 2 (trunk)
     - 1, 1
     - 0
     - 28, 63
     - 16, 39
   * - 3 to 5
     - 15
     - 1
     - 85 to 167
     - 52 to 110
   * - 6
     - 61
     - 3
     - 146 to 208
     - 94 to 135
   * - 7
     - 414
     - 469
     - 170 to 249
     - 108 to 161
   * - 8
     - 40
     - 39
     - 215 to 248
     - 133 to 155

10,507 of the 11,706 registers hang on level 7 and 1,199 on level 8, so a
register sits seven or eight cells from the pin. The mean register
insertion is 236.8 ps at SS and 152.5 ps at FF, within 2% of the planned
240 and 150 ps, and every register lies within 13.9 ps (SS) and 12.9 ps
(FF) of the mean. The 3,994 registers that hang directly on a gate arrive
1.6 ps later than the mean at SS and 1.0 ps earlier at FF, so the RVT
gates and the SLVT buffers track each other over the corners to a few ps.

SRAM clock branches
~~~~~~~~~~~~~~~~~~~

The SRAM clock pins are taken off the clock nets before the tree is built,
so that the macros do not get a tree balanced apart from the registers.
After the tree each SRAM gets a clock branch of its own, which leads the
flops that launch into its inputs, so that the macro's input hold time is
met by the lead rather than by delay cells, and the register tree keeps its
balance. Only nets that the clock port reaches through buffers and
inverters are taps, never a net behind a clock gate. The clock port's own
net is a tap too, since ``u_fetch_v1``'s FIFO stands about 300 um from the
pin and its flops arrive 140 ps after it at FF.

The lead is counted as the hold check at a macro input sees it, at FF: the
launching flops' mean early arrival less the macro clock pin's late
arrival, plus the pessimism that the shared path up to the tap gives back.
A branch from the port shares nothing, and its own path of about 120 ps is
17 ps later than it is early, so a lead counted from early arrivals alone
read 8 ps more than the check did. At SS, where the write paths are timed,
the lead is the flops' late mean less the macro's early arrival, less the
shared pessimism. The launching flops are those that drive an input
directly or through buffers and inverters, 78 for a FIFO and 128 for a
line buffer.

The window
^^^^^^^^^^

Every macro model has one Liberty view, typical only, which the
constraints derate by 10% early and late. All three kinds have the same
figures:

.. list-table::
   :header-rows: 1

   * - Arc
     - ``fakeregfile_128x64``, ``fakeram_256x128``, ``fakeram7_256x256``
   * - setup of every input to the clock
     - 50 ps
   * - hold of every input to the clock
     - 50 ps
   * - clock to read data
     - 218 ps (196 to 240 ps derated)

An input meets hold without a delay cell if the lead plus the shortest data
delay reaches the 50 ps hold time and the 10 ps margin that the repair of
the routed design holds. The shortest data delay is the launching flop's
clock-to-output and wire, counted from the flops' mean arrival, and it
depends on the kind: the FIFO's write data come straight from the response
registers' outputs, while a line buffer's write data pass an inverter that
drives the four macros of the plane. So the lower bound of each kind's
window is 60 ps less its shortest data delay. The upper bound comes from
the write paths at SS, which lose what the lead gains. The read paths gain
by the lead, and their hold at the capturing flops keeps over 120 ps, so
they set no bound.

We measured the shortest data delay on every macro that had no hold buffer
after routing, in four layouts of each of four builds of this flow (171
macros, builds b2 to b5 of *Runs of the SRAM clock branches*), and the
write slack on all of them:

.. list-table::
   :header-rows: 1

   * - Macro kind
     - Shortest data delay at FF
     - Lead at FF at least
     - Lead at SS at most
     - Aim at FF
   * - ``fakeregfile_128x64`` (FIFOs)
     - 42.3 ps
     - 18 ps
     - 290 ps (1.2 GHz grade)
     - 26 ps
   * - ``fakeram_256x128`` (line buffers)
     - 55.1 ps
     - 5 ps
     - 112 ps (1.2 GHz grade)
     - 12 ps
   * - ``fakeram7_256x256`` (wide line buffers)
     - 51.5 ps
     - 9 ps
     - 186 ps
     - 18 ps

The upper bound keeps every write path at +15 ps at SS. It is far from the
aim, so the window is in practice a lower bound with room above. The old
window of 8 to 16 ps counted from early arrivals at both ends and asked the
FIFOs for less lead than their hold time needs; the FIFO inputs took 157
to 171 hold buffers at its leads.

Building the branches
^^^^^^^^^^^^^^^^^^^^^

A branch leaves the tree at a net 15 to 120 ps ahead of its target,
through a buffer beside that net's driver, so that the tree net carries
only a stub. A tap further than 100 um from the macro gets ``BUFx12f``
repeaters along the way, the last beside the macro's clock pin, which loads
25 fF. Of the nearest candidate nets in each 10 ps of arrival, the one that
brings the lead nearest the aim is taken, a late arrival counting three
times an early one. Another buffer in series is kept only if, with its best
size, it comes closer to the aim, and the last stage is sized. Once every
branch is built and placed legally, each last stage is sized again.

The branches are priced by the extraction rules, which the tree stage reads
for this step alone. On the tree's own estimate (the platform's wire
values, with clock wire priced as M5) the long FIFO branches read 13 to
26 ps later than they were routed. The router takes the branches to M6 and
M7, where a repeater every 50 um was slower than one every 100 um.

Routed leads at FF of the layouts of sign-off run 22 (``make
layout-reports``), as the hold check sees them. Every branch but one lies
inside its window, and no delay cell stands in front of any macro input:

.. list-table::
   :header-rows: 1

   * - Layout
     - FIFOs (window from 18 ps)
     - Line buffers (from 5 ps, wide from 9 ps)
     - Hold buffers at macro inputs
   * - 1.0 GHz grade
     - 22.8 to 30.7 ps
     - 3.8 to 12.6 ps
     - 0 (111 in release 1.5)
   * - 1.2 GHz grade
     - 25.6 to 32.1 ps
     - 7.4 to 14.1 ps
     - 0 (41)
   * - area-recovery derivative
     - 27.3 to 30.2 ps
     - 8.9 to 13.9 ps
     - 0 (0)
   * - wide derivative
     - 23.8 to 26.1 ps
     - 16.2 to 20.2 ps
     - 0 (133)

In build b7 the tree stage's figure lay within 3 ps of the routed one on
41 of the 44 branches and within 4 ps on all of them. The flow's estimate
after the tree reads the routes that the global router has not drawn yet,
so a branch that lands outside its window would need tuning after detailed
routing. In runs 21 and 22 one did: the 1.0 GHz grade's
``u_video_v0.u_linebuf.u_ram1`` leads by 3.8 ps, 1.2 ps short of its
window, and its inputs still meet hold by 10.5 ps without a buffer. Its
cause was not traced, and no tuning stage is built.

Clock gating
~~~~~~~~~~~~

Synthesis turns the enable of every register group of at least eight bits
into a clock gate (``ICGx1``, sized later by the tree builder) in place of
the multiplexer in front of each flop. It gates 4,018 bits this way,
behind 511 gates, as the enables split into groups of at most eight (the
drive of a gate). The 51 gates written in the RTL (``cmp_clock_gate``)
stay as they are. The floor of eight bits is the grouping rule: with a
floor of four, synthesis gated the same 4,018 bits with 689 gates, so the
smaller groups only add gates. A gate costs little while it is off (an
idle gate draws 0.04 uW against 1.1 uW for an average flop on the 1.1
layout), so any group whose enable is low for a fair share of the cycles
pays for its gate. What stays ungated, and why:

- Registers without an enable in the RTL, such as the stages of the
  crossbar and the blend tree (no gate in either), load every cycle and
  keep their clock. Gating them would need an
  RTL change, and no power figure asked for one.
- The synchronizer flops and the reset copies, which have no enable.
- Of the 5,014 flops that synthesis maps with an enable, 996 get no gate
  (987 on ``clk_core``, 9 on ``clk_apb``). They stay plain flops on the
  free clock with the hold folded into the next-state logic, in 641 of them
  through an ``AO32`` whose two-input term takes the flop's own output.
  Every one of them sits behind the synchronous reset of its block, and
  that reset is ``rst_copy & ~test_mode`` (``cmp_reset_sync``), where the
  flow constraints time ``test_mode`` on both ``clk_core`` and ``clk_apb``.
  Synthesis keeps the multiplexer of an enable behind a clear that is not
  timed on the registers' own clock alone, and its gating report counts
  such bits neither as small sets nor as late enables. Trial syntheses of
  the release 1.2 RTL with ``test_mode`` timed on ``clk_core`` alone, or
  taken out of the reset in a copy of the RTL, gated 868 of the 996 (4,918
  bits behind 637 gates). The trials went no further than synthesis, so
  the saving was not measured and the release keeps the constraints as
  they are.

  .. list-table::
     :header-rows: 1

     * - Enable set behind the reset
       - Flops
       - Examples
     * - 8 bits or more
       - 881
       - ``next_addr`` and ``request_line`` of ``cmp_fetch`` (128 to 141 a
         channel), ``slot_line`` of ``cmp_linebuf``, ``y_frac`` and ``y_int``
         of ``cmp_vertical_scaler``, ``u_timing.active_line_count``
     * - under 8 bits
       - 111
       - ``used`` of ``cmp_fetch``, ``cap_valid`` and ``cap_sof`` of
         ``cmp_output``, ``irq_enable`` of ``cmp_registers`` (the 9 on
         ``clk_apb`` among them)
     * - feedback removed
       - 4
       - ``restart`` of ``cmp_fetch``, which holds only the 0 that it loads

  The counts come from synthesis of the release 1.2 RTL with the gate floor
  at 8 bits, by the enable sets that synthesis forms before it gates. The
  13 bits of ``u_timing.active_line_count`` stayed ungated in the trials
  too, for a reason that was not traced.

Every gate has its test enable on ``scan_en``, so in scan shift every gate
is open and each chain shifts through (``make scan-check``, all ten chains
in the release run 10). The layout connects the test enables of the
inferred gates, which synthesis ties low, and takes them into the scan
enable tree, where the gates in 20 um rows follow the flops. The enable
paths into the gates are timed at SS and FF in both modes like any other
path. A gate's clock arrives one cell (about 30 ps at SS) before its
registers', so an enable has that much less time than a register input,
and the gate's latch sets its own setup. On the release layout the worst
enable still has 144.2 ps of setup slack at SS and 30.3 ps of hold slack
at FF (``runs/clocks12.rst``).

The share of ``clk_core`` flops behind a gate and the share of cycles with
the clock off come from the power report (Power below).

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

Resets are synchronized by ``cmp_reset_sync``, one per asynchronous reset.
It is two plain flops that assert and release on the clock, followed by one
register per region, so all regions see the reset in the same cycle. The
core reset has 17 copies (registers, timing generator, four windows, four
fetch channels, two video planes, two graphics planes, crossbar, blend tree
and output) and the APB reset one. Every functional flop takes its reset
synchronously, so any flop can be a scan flop. The clock gates of
registers that take a reset are open while their domain is in reset. The
exception is a staged register whose update request is up, which must keep
its value. The pass-through data stages take no reset and stay gated.
``rst_fabric_n`` is already synchronous to ``clk_fabric`` and clears the two
valid flops of the pass-through directly.

The minimum reset lengths of *Igloolik-CMP interface*, section Clocks and
resets, are derived as follows:

- ``rst_core_n``, 600 ``clk_core`` cycles. Three cycles reach all regions
  (two synchronizer flops and the copy). Each fetch channel then drains.
  Every request in flight at the reset was presented before it, so its
  response arrives within the 250-cycle maximum round trip, and a request
  still presented may be accepted and answered as late as that. A run of
  256 quiet cycles (``FETCH_QUIET_CYCLES``, no request accepted and no
  response) after the last response proves that nothing is owed, whatever
  the counts hold at power-up. 3 + 250 + 256 = 509 cycles, rounded up to
  600 for margin.
- ``rst_apb_n``, 4 ``clk_apb`` cycles and at least 40 ``clk_core`` cycles.
  Three cycles reach the register file, and the staged registers clear one
  cycle after a pending request falls. The core side must see the request
  fall through its own two-flop synchronizer. The design relies on
  ``clk_core`` being at least four times faster than ``clk_apb`` (ten times
  at the targets).
- ``rst_fabric_n``, one ``clk_fabric`` cycle, since it acts on the next edge.

The crossings are these and no others:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Structure
   * - ``clk_apb``
     - ``clk_core``
     - update request
     - ``cmp_sync`` (``u_request_sync``), no reset
   * - ``clk_apb``
     - ``clk_core``
     - staged configuration
     - qualified by the request, held stable while the request is up and
       loaded into the active set at the update point
   * - ``clk_core``
     - ``clk_apb``
     - update acknowledge
     - ``cmp_sync`` (``u_ack_sync``)
   * - ``clk_core``
     - ``clk_apb``
     - status levels (display off, blanking, five event reports)
     - ``cmp_sync`` (``u_status_sync``), no reset, each report held for at
       least one frame
   * - asynchronous
     - ``clk_core``, ``clk_apb``
     - ``rst_core_n``, ``rst_apb_n``
     - ``cmp_reset_sync``

``clk_fabric`` crosses to nothing. Each crossing is bounded in the
constraints to one ``clk_core`` period (1000 ps) from its launching
register to the first synchronizer flop, or for the staged set to the active
set, with clock latency ignored. Its hold is not checked, because the clocks
have no fixed phase. The reset inputs take the same bound to the first flop
of their synchronizer, in every mode; with ``test_mode`` at 1 the
synchronizers hold their resets inactive, so the inputs reach no other
register. Every other path is one cycle of its own clock, and no
multicycle path is used.

Power
-----

Power is judged as sign-off judges it, at TT on the bench workload
(``+test=workload``, 6.3 us), with the SRAMs at the fixed estimates of the
limits. The goal of release 1.2 is the power outside the macros, 10% under
the 24.83 mW of release 1.1, so at most 22.35 mW. ``make power-report``
gives the same figure by unit, from a simulation of the routed netlist on
the same workload, and stays within 1% of sign-off (``runs/power.rst``).

Most of the 24.8 mW of 1.1 was the registers' clock pins (14.9 mW,
sequential) and the tree (7.1 mW). The clock of a flop with an enable
toggled every cycle whether it loaded or not. Gating saves a flop's
clock-pin power in the cycles where its enable is low, and a gate costs
little while it is off (0.04 uW for an idle gate against 1.1 uW for an
average flop, on the 1.1 layout). The saving follows from the report: the
4,018 bits behind inferred gates have their clock off in 83% of the
cycles (weighted by flops), so 4,018 x 1.1 uW x 0.83 = 3.7 mW of sequential
power, against the 3.8 mW that sign-off measured. The off shares are those
measured on the release layout, since the 1.1 report could only give those
of the 51 RTL gates.

Sign-off's groups on the 1.1 base (run 9) and on the 1.2 base (run 10, the
release record), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1
     - 1.2
     - Change
   * - sequential
     - 14.86
     - 11.04
     - -25.7%
   * - clock network
     - 7.09
     - 6.80
     - -4.1%
   * - combinational
     - 2.88
     - 2.63
     - -8.8%
   * - outside the macros
     - 24.83
     - 20.48
     - -17.5%
   * - of which leakage
     - 1.64
     - 1.60
     - -2.2%
   * - macros (estimate)
     - 76.64
     - 76.63
     - -
   * - total
     - 101.48
     - 97.11
     - -4.3%

By unit, from ``make power-report`` (mW; 1.1 on the layout of run 9, 1.2
on that of run 10, whose totals outside the macros are 25.07 and 20.67 mW,
0.97% and 0.93% over sign-off):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.2
     - Flops behind a gate in 1.2
     - Clock off, weighted by flops
   * - fetch channels (four)
     - 3.53
     - 3.24
     - 676
     - 45%
   * - ``u_video_v0``, ``u_video_v1``
     - 12.53
     - 10.28
     - 1,856
     - 93%
   * - ``u_graphics_g0``, ``u_graphics_g1``
     - 1.77
     - 1.37
     - 384
     - 86%
   * - ``u_output``
     - 2.15
     - 0.83
     - 1,102
     - 88%
   * - ``u_crossbar``, ``u_blend``
     - 1.70
     - 1.60
     - 0
     - -
   * - ``u_pass`` (``clk_fabric``)
     - 2.25
     - 2.26
     - 512 (RTL gates)
     - 41%
   * - registers, timing, windows, resets
     - 0.50
     - 0.52
     - 646 ``clk_core``, 648 ``clk_apb`` (RTL gates)
     - 89%, 99%
   * - hold buffers, port buffers, scan enable, spares
     - 0.65
     - 0.56
     - -
     - -

.. image:: images/units.png
   :width: 100%

The placement of the release layout by unit (``make doc-pictures``): video
planes green, fetch channels yellow, graphics planes cyan, crossbar and
blend tree magenta, output red, timing and windows dark green, registers
and resets purple, pass-through blue. The output unit, which gains most,
sits at the south edge by the display pins.

Of the 11,706 ``clk_core`` flops 4,664 (39.8%) sit behind a gate, 646 of
them behind the one written in the RTL for the active set. The display
output and the video planes gain most, since their registers hold through
the line and frame blanking, which the bench workload has at the full
raster's proportions. The crossbar and blend tree load every active cycle
and keep their clocks. Leakage is 1.6 mW at TT, and swapping SLVT cells
with slack to LVT was not tried.

Test
----

The block has full scan with ten chains, each in one clock domain:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 7
     - ``clk_core``
     - the core flops, cut by x into eight chains, 1,463 or 1,464 each
   * - 8
     - ``clk_fabric``
     - the pass-through, 514
   * - 9
     - ``clk_apb``
     - the register file, 719

The lengths are those of r3 and r5.

Synthesis maps to plain flops. After the floorplan each flop is replaced by
its scan twin (``DFFHQN`` by ``SDFH``, ``DFFLQN`` by ``SDFL``). These have a
QN output only, so every chain stage inverts. The chains are stitched by
location after global placement, in a serpentine over 10 um bands from north
to south, and no chain ends on the first flop of a synchronizer. A chain is
reversed when that brings its last flop nearer its ``scan_out`` pin (after
p2, where chain 8 ended at the east end). Once the clock tree is built,
each chain keeps its flops and its last flop, and the flops of one clock
leaf are put next to each other, in their serpentine order, so that most
shift paths launch and capture on one clock buffer. In r5 the ten chains
change leaf 695 times, where the serpentine alone left a hold buffer on
1,965 scan hops in r3. The placement order stays in ``scan_chains_place.txt``
for the floorplan check. The scan enable is a buffer tree of fanout 32.

Synthesis ties the unused ``scan_out`` ports and some constant registers to
one shared constant net. The stitching moves each ``scan_out`` to its chain
and renames that tie net. In r1 the tie net kept the name ``scan_out[0]``,
so a written netlist joined it to the port again, and equivalence and the
structure check failed in sign-off run 1.

Every clock gate has its test enable on ``scan_en``. The 51 written in the
RTL (``cmp_clock_gate``) sit on the staged registers (``clk_apb``), the
active set (``clk_core``) and the two pass-through data stages
(``clk_fabric``). The 511 that synthesis puts in from the register enables
(Clock gating) get their test enable in the layout, and their test enable
pins join the scan enable tree.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``, ``test_mode``
   * - ``func``
     - at their targets
     - 0, 0
   * - ``shift``
     - every clock at 10 ns
     - 1, 1 by case analysis

With ``test_mode`` at 1 the ``rst_core_n`` and ``rst_apb_n`` synchronizers
hold their resets inactive (*Igloolik-CMP interface*, Test ports).

Floorplan
---------

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Size
     - Area
   * - line buffer ``fakeram_256x128``
     - 8
     - 16.72 x 84.0 um
     - 11,236 um2
   * - FIFO ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6 um
     - 1,124 um2
   * - macros
     - 12
     -
     - 12,360 um2
   * - standard cells, after synthesis
     - 53,945
     - scan twins counted
     - 9,119.8 um2

The core is (cells + macros) / 0.52, with the die 1.5 times as wide as it
is tall and a 2 um margin around the core. The floorplan script sizes it
from the synthesized cell area with scan twins counted. The cell count is
that of sign-off run 3, which also counts 12,939 registers. For r3 the
sizing gives (9,119.8 + 12,359.4) / 0.52 = 41,306 um2, which the site grid
rounds to the figures below (floorplan of r3):

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 254.340 x 169.560 um
   * - core
     - 250.236 x 165.240 um, 41,349.0 um2
   * - starting utilization
     - 51.96%
   * - north band
     - 35.0 um
   * - macro band
     - 84.0 um
   * - south band
     - 46.2 um
   * - centre gap
     - 42.44 um
   * - channels
     - 15 um

The plan assumed 5,000 to 6,000 um2 of cells, a die of about 232 x 155 um
and a south band of 30 to 34 um. The cells came out larger, so the die
grew and the extra height went to the south band.

After placement, clock trees, hold repair and routing the cells grew
further. The planned size of the block is the one measured at ``HTAPS`` =
2, the smallest value accepted, on the base of release 1.2 (run g15, the
same layout as g14 and the release run, ``make layout-reports``). Cells are
counted without taps and fill, by the name that the flow gives what it
adds, or else by the master. Spares are the spare cells and their tie cells, and
the clock buffers include the SRAM branches.

.. list-table::
   :header-rows: 1

   * - Kind
     - Synthesis
     - Placement
     - Clock tree
     - Global route
     - Routed
     - Routed, 1.1
   * - logic
     - 34,598
     - 36,256
     - 36,254
     - 36,254
     - 36,254
     - 42,883
   * - flops
     - 12,939
     - 12,939
     - 12,939
     - 12,939
     - 12,939
     - 12,939
   * - clock gates
     - 562
     - 562
     - 562
     - 562
     - 562
     - 51
   * - clock buffers
     - 0
     - 0
     - 678
     - 678
     - 678
     - 641
   * - hold buffers
     - 0
     - 0
     - 74
     - 700
     - 988
     - 1,387
   * - other repair buffers
     - 193
     - 1,025
     - 801
     - 801
     - 801
     - 877
   * - port buffers
     - 0
     - 0
     - 1,219
     - 1,219
     - 1,219
     - 1,191
   * - scan enable buffers
     - 0
     - 436
     - 419
     - 419
     - 419
     - 404
   * - ties
     - 2
     - 280
     - 280
     - 280
     - 280
     - 280
   * - spares
     - 0
     - 977
     - 977
     - 977
     - 977
     - 1,204
   * - total
     - 48,294
     - 52,475
     - 54,203
     - 54,829
     - 55,117
     - 61,857

The 4,018 multiplexers in front of the gated flops go in synthesis, which
takes the logic from 40,755 to 34,598 cells and the synthesized cell area
from 9,119.8 to 8,696.3 um2 (scan twins counted). The floorplan script
sizes the core from that area at 52%, so the die of release 1.2 is
251.505 x 167.670 um (42,170 um2, core 40,408.5 um2, starting utilization
52.11%), 2.8 um narrower and 1.9 um lower than that of 1.1, within the
outline goal of 43,126 um2. The hold buffers that the tree stage shows
(74) come from the setup repair there, which also mends some hold. The
spares (836 cells and 141 tie cells) are 1.77% of the routed cells; with
the grid of 1.1 they were 2.19% (run g13, Spare cells, Places). The routed
utilization is 53.7% (54.2% with taps).

Bands
~~~~~

The data flows from north to south, and the floorplan follows it in three
horizontal bands.

- North band (35 um). The four FIFOs sit flush with the north core edge,
  under their pins, with the fetch logic beside them. From west to east:
  ``v0`` (centred over the V0 macros), ``g0`` and ``g1`` (30 um either side
  of the middle), ``v1`` (centred over the V1 macros). The pins of the west
  pair face east and those of the east pair face west, towards the middle.
- Macro band (84 um). The V0 line buffers fill the west half and the V1
  line buffers the east half. Each plane is laid out as
  ``[MY] channel [R0][MY] channel [R0]``. A channel holds the read registers
  and vertical interpolators of its word parity. A centre gap between the
  planes carries the graphics pixels south.
- South band (the rest, 46.2 um). The horizontal scalers sit under
  their planes, and the window compare, crossbar and blend tree in the
  middle. The output stage sits over the ``disp_`` pins (west of the middle)
  and the ``cap_`` pins (east). The crossbar fan-out therefore stays out of
  the channels.
- The APB registers and the clock roots sit near the west edge.

Macros
~~~~~~

The line buffer has all its signal pins on the west edge (M4) when
unrotated. ``R0`` keeps them facing west and ``MY`` turns them east, so in
``[MY] channel [R0]`` both macros face the channel between them and the
back edges of the middle pair abut.

.. list-table::
   :header-rows: 1

   * - Plane
     - West to east
   * - V0 (west half)
     - ``u_ram0`` MY, channel 0, ``u_ram1`` R0, ``u_ram2`` MY, channel 1,
       ``u_ram3`` R0
   * - V1 (east half)
     - the same

Every macro has a 2 um halo. The channels are 15 um wide, and partial
blockages hold the cell density in them to 60%, to leave room for routing
and for the ECO cells. Neither needed to change. The global route of r3 has
no overflow in real tracks. 51 gcell edges are over the adjusted capacity,
all with free tracks left, and the fullest edge is at 95%.

The router cannot mend a via dropped onto an SRAM pin whose M4 enclosure
comes within spacing of the macro's own supply stripes. An M5 keep-out
0.2 um either side of each column of SRAM pins makes the router leave every
pin on M4 first. In a trial route before r1 this took 1,145 M4 markers at
three FIFO pin columns to none.

Pass-through
~~~~~~~~~~~~

The ``pt_in_`` pins sit on the west edge and the ``pt_out_`` pins on the
east edge, both at the height of the macro band. Stage 1 is placed in a
region at the west end and stage 2 in one at the east end. Each region is
5 um wide (2 um clear of the nearest macro) and as tall as the band. A
stage of 257 scan flops (``SDFHx1``, 0.36 um2 each) takes 94 um2 of the
420 um2 region. The ASAP7 end caps are well taps, so no extra tap column is
needed there (finding R13 of the design review). The 256 wires between the
stages cross the band on M6, above the macros, whose obstructions stop at
M4. M6 carries no supply, so its tracks over the band are free for them.
The path from stage 1 to stage 2 has the full 909 ps period, less 30 ps of
uncertainty, for about 220 um of wire.

Width budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Width
   * - 8 line buffers, 8 x 16.72 um
     - 133.76 um
   * - 4 channels, 4 x 15 um
     - 60.00 um
   * - 2 end regions with clearance, 2 x (5 + 2) um
     - 14.00 um
   * - total
     - 207.76 um
   * - core width (r3)
     - 250.24 um
   * - centre gap (r3)
     - 42.44 um

The floorplan script stops if the centre gap falls below 6 um.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Groups
     - Layer, pitch, span
   * - north
     - 432
     - ``fetch_v0_``, ``fetch_g0_``, ``fetch_g1_``, ``fetch_v1_``, 108 each,
       each centred on its FIFO
     - M5, 0.144 um, 15.4 um a channel
   * - south
     - 199
     - ``disp_`` 67 (west of the middle), ``cap_`` 132 (east of it), 4 um
       from the middle
     - M5, 0.144 um, 9.5 um and 18.9 um
   * - west
     - 367
     - ``pt_in_`` 257 on the macro band, clocks, resets and ``apb_`` 88
       below it, ``scan_``, ``test_mode`` 22 above it
     - M4, 0.288 um (pass-through, 73.7 um) and 0.192 um (16.7 um and
       4.0 um)
   * - east
     - 257
     - ``pt_out_`` on the macro band
     - M4, 0.288 um, 73.7 um

Spare cells
-----------

The interpolator tag change of the ECO (see ECO) waits for the
content-protection review, which can end after the base's masks are made.
The base therefore carries spare cells, and the ECO revision is made in the
signal metals alone (M1 to M7 and their vias), with only the spares that
the base already has.

Types and mix
~~~~~~~~~~~~~

The spare types are the small gates that a general fix needs and that the
ECO's own patch maps onto: ``INVx1``, ``INVx2``, ``BUFx2``, ``BUFx4f``,
``NAND2x1``, ``NAND2x2``, ``NOR2x1``, ``NOR2x2``, ``AND2x2``, ``OR2x2``,
``AND3x1``, ``OR3x1``, ``AOI21x1``, ``OAI21x1``, ``AO21x1``, ``OA21x2``,
``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``XOR2x1``, ``XNOR2x1``, the scan flop
``SDFHx1``, whose twin every base flop is, and the delay cell ``HB1xp67``
for hold, all RVT. The patch of the ECO, mapped by synthesis onto these
types alone, has 176 gates. The two video planes are the same modules, so
each plane takes half of them.

.. list-table::
   :header-rows: 1

   * - Function
     - Patch, both planes
     - Read-path spares, each plane
     - Grid island
   * - NOR2
     - 32
     - 32 + 2 (x2)
     - 2
   * - OR3
     - 30
     - 30
     -
   * - OR2
     - 27
     - 28
     - 1
   * - AO21
     - 21
     - 22
     -
   * - AND2
     - 21
     - 22
     - 1
   * - AND3
     - 11
     - 12
     -
   * - NAND2
     - 10
     - 10 + 2 (x2)
     - 2
   * - OAI21
     - 8
     - 8
     - 1
   * - OA21
     - 6
     - 6
     -
   * - INV
     - 5
     - 6 + 2 (x2)
     - 2 + 1 (x2)
   * - AO22
     - 4
     - 4
     -
   * - OAI22
     - 1
     - 2
     - 1
   * - AOI21, AOI22, XOR2, XNOR2
     - 0
     - 2 each
     - 1 each
   * - BUF
     - 0
     - 8 (x2) + 8 (x4f)
     - 1 (x2) + 2 (x4f)
   * - SDFH (scan flop)
     - 0
     - 2
     - 1
   * - HB1 (delay cell)
     - 0
     - 4
     - 1
   * - total
     - 176
     - 218
     - 20

Each plane's read-path islands hold every type of the patch at least twice
over its share. The buffers are for the long nets of a patch: the tag cones
of a plane span about 50 x 90 um, from the source window of the horizontal
scaler in the south band to the read registers in the channels.

Places
~~~~~~

The read-path islands of a plane stand where its ECO lands. After global
placement the gates in front of the plane's 20 interpolator tag registers
(``top_tag`` of the vertical scaler, ``tag_3`` of the horizontal one) are
traced back over six levels, about 50 cells a plane. Their places are
counted on a 12 um grid, each square that holds some gets an island at
their mean place, and the plane's mix is dealt out over the islands in
proportion to the count. That gives 13 islands for ``u_video_v0`` and 20
for ``u_video_v1`` in release 1.2 (13 and 14 in 1.1), in the channels
beside the line buffers and in the south band under them. The grid islands
stand on a 36 x 24 um grid over the core, at every point 3 um or more clear
of a macro and of the core edge, which leaves 20 of them, in the south and
north bands, the centre gap and the channels. Release 1.1 had a 30 x 24 um
grid with 30 islands; with the 4,018 multiplexers that clock gating took
out, that grid would make the spares and their ties 2.19% of the placed
cells (run g13), over the 2% that the plan allows, so release 1.2 carries
836 spares and 141 tie cells.

The first placement of the read-path islands, four along each channel and
one under each line buffer (``SPARE_PATH_PLACES = channels``), is kept as an
option. It served the first two attempts at the metal-only ECO (see ECO).

Every island has ``TIELOx1`` cells, each tying at most 16 inputs of the
island's cells, clock, scan and data pins of the flops included, so that no
clock reaches a spare flop until an ECO connects it to a leaf. The outputs
are left free. Gates, tie cells and tie nets are dont_touch, so that no
optimization sizes, buffers or removes them. The flops are not, since the
tree builder stops on a dont_touch flop.

The spares go in after global placement, after the scan chains are
stitched (``flow/spares.tcl``), so the floorplan, its starting
utilization of 52%, the outline goal and the channel blockages stay as
designed. Each island is laid out in rows 6 um wide around its centre, the
legalizer places the spares with the other cells, and they are then fixed,
so that the tree and the repairs move round them. ``make final`` writes
``spares.tsv`` (``scripts/spare_report.py list``) beside the final DEF: one
row for every spare, with its master, place, island and state, and the
hand-off carries it.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Shape
   * - M1, M2
     - horizontal
     - follow-pin rails, 0.018 um
   * - M5
     - vertical
     - VDD and VSS strap pair, 0.12 um wide, 0.072 um apart, 2.7 um pitch,
       across the core and over the macros
   * - M8
     - horizontal
     - 1.6 um straps, 1.0 um apart, 5.4 um pitch
   * - M9
     - vertical
     - 1.6 um straps, 1.0 um apart, 21.6 um pitch

M2, M5, M8 and M9 are joined by via stacks. Over each macro the M5 straps
drop to the macro's M4 supply pins. M6 and M7 carry no supply, and signals
route up to M7 only.

Each M5-to-M8 stack is limited to 8 rows of cuts. Its M6 pad may be no
wider than 0.64 um, and its M7 pad encloses V7 only where the V6 and V7
arrays have the same rows. The 20-row stacks of r1 broke both rules
(179 M6.W.2 and 48 V7.M7.EN.1 markers in sign-off run 1).

The M5 straps are needed because the follow-pin rails run parallel to M8.
A 1.6 um M8 strap of one supply covers several rails of the other supply,
and those rails cannot reach their own net through it. A vertical M5 strap
crosses every rail and gives each a path to M8 of its own supply (finding
R8 of the design review). A pair spans 0.312 um in each 2.7 um, about 12%
of M5. The floorplan script sets the offset of the pairs so that each
channel (inside its halos), the centre gap and both end regions hold at
least one VDD and one VSS strap. In r3 the offset is 1.248 um.

The static IR drop is at most 3% of the supply per rail, about 19 mV at
0.63 V. The supplies are fed at bumps on a 40 um pitch, not along each
strap. The analysis takes a 6 x 4 array centred on the die, VDD and VSS in
turn, and models each bump as a 16 um pad joined to the M9 straps of its
net under it. For the power each line buffer adds 3 mW and each FIFO 2 mW
to its own Liberty power, so the macros add 8 x 3 + 4 x 2 = 32 mW. Both
macro figures are estimates.

The planned grid, with M5 at 5.4 um and M8 at 21.6 um, was not enough. The
hotspot is at the FIFO macros on the north edge, where the macros draw most
of the power.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid and feed
     - Drop, VDD
   * - sign-off run 1
     - planned grid, one point a bump
     - 10.43%
   * - sign-off run 2
     - planned grid, 16 um pads
     - 5.01%
   * - sign-off run 3
     - M5 at 2.7 um and M8 at 5.4 um, 16 um pads
     - 1.95% (13.7 mV)

In sign-off run 3 the worst VDD drop is at ``u_fetch_v1`` and the worst VSS
drop is 1.81% (12.6 mV) at ``u_fetch_v0``. Halving the M8 pitch alone
changed nothing, and M5 at 2.7 um alone gave 3.26% in a power-only run.

Timing budgets
--------------

The constraints are in ps and fF. The setup uncertainty is 30 ps and the
hold uncertainty 10 ps on each clock. Cell and net delays take 5% on-chip
variation at both corners. The SRAMs have only a typical view, so their
cell delays take 10% derate and all SRAM figures are estimates. Port
delays count from the mean arrival of the clock at the block's registers,
each input is driven by a ``BUFx2`` and each output carries 5 fF.

Every data and valid port is driven by a flop or captured in one, with no
logic between. The two ready inputs (``fetch_P_req_ready`` and
``cap_ready``) are the exception. Each drives the load enable of its output
register through one gate level, because a registered ready would issue a
request twice or halve the rate (finding R1 of the design review).

Place and route puts no buffer on the ports at the floorplan. Before the
clock tree every port that meets logic other than a buffer is given a
``BUFx2`` at the pin, which is kept. Sign-off run 1 found 23 ports without
one.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock period
     - Outside the block
     - Left inside, less setup uncertainty
   * - fetch, in and out
     - 1000 ps
     - 45%, 450 ps
     - 520 ps
   * - display, out
     - 1000 ps
     - 40%, 400 ps
     - 570 ps
   * - capture, in and out
     - 1000 ps
     - 45%, 450 ps
     - 520 ps
   * - pass-through, in and out
     - 909 ps
     - 50%, 454.5 ps
     - 424.5 ps
   * - APB, in and out
     - 10,000 ps
     - 50%, 5000 ps
     - 4970 ps
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 50%
     - 50% less 30 ps

The SRAM read (both macro types) is 218 ps from clock to output, or 240 ps
with the 10% derate. The read data go straight into flops in the channel (the read
registers of ``cmp_vertical_scaler``) or into the skid of ``cmp_fetch``, so
about 1000 - 240 - 30 = 730 ps remains for the wire and the flop setup. The
SRAM input setup and hold are both 50 ps (55 ps with derate). Both figures
are estimates.

Synthesis maps to RVT and LVT cells. SLVT cells enter only through timing
repair and must stay at or below 32% of the cells. They are 9.8% in r5
(7.6% in r3).

The results of sign-off run 5, in the func mode (run 3 in parentheses):

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack
     - Path
   * - setup, SS
     - +26.6 ps (+29.6 ps)
     - ``rst_fabric_n`` to the enable of the stage 2 clock gate
   * - hold, FF
     - +1.4 ps (+12.1 ps)
     - ``pt_in_data`` to stage 1
   * - hold, TT
     - +11.9 ps
     - ``pt_in_data`` to stage 1
   * - hold, SS
     - +18.0 ps (+27.6 ps)
     - ``active_line_count`` to ``active_win_y``, a scan input
   * - setup, TT and FF
     - +134.5 ps and +192.1 ps (+135.8 ps and +193.0 ps)
     - ``rst_fabric_n`` to the same gate

The shift mode has at least +535 ps of setup and the same hold slack. The
flow's own report of r5 on extracted parasitics gives +46.6 ps setup on
``clk_core`` and +26.4 ps on ``clk_fabric`` at SS, and +5.9, +4.5 and
+12.5 ps of hold at FF on ``clk_core``, ``clk_fabric`` and ``clk_apb``.
The hold margin is now spent where it costs cells: at FF the input
``pt_in_data`` keeps +1.4 ps, which the 8 ps margin of the flow left after
the final extraction.
Every path through an SRAM is an estimate, since the SRAMs have typical
views only.

Hold repair
~~~~~~~~~~~

Hold is repaired on the global routes and again on the extracted route,
each time after setup, with the delay cells ``HB1xp67`` to ``HB4xp67``,
which are barred from every other use. The tree stage repairs setup only:
on placement estimates the SRAM branches read up to 17 ps later than once
routed, and in release 1.1 the hold repair of the tree stage gave the FIFO
inputs 315 buffers that the routed design did not need. The figures of the
global routes are the first that the later stages keep for the register
paths. For the paths into the SRAMs even they are not (``u_fetch_v1`` of
run g11 lagged by 6.9 ps on global routes and led by 18.4 ps routed, and
drew 81 buffers), so hold into the macros is left to the repair of the
extracted route, which uses a margin of 10 ps. The margin on global routes
is 8 ps: hold lost up to 3 ps from global route to the final extraction,
and sign-off found an input's hold 2.5 ps worse than the flow's final
report did (runs r3 to h10 in *Runs*, record *Hold repair and the SRAM
clocks*). Before each repair the constraints are read again, so that the
port delays count from the mean arrival on the parasitics of that moment,
as in sign-off.

Each hold buffer is put in the class of the worst hold path through it, at
FF on the final extraction: port (an input or output at either end), sram
(into a macro), crossing (launch and capture clocks differ), shift (into a
scan input) or functional. The class of a path, the first that fits, and
the counts come from ``make layout-reports``.

.. list-table::
   :header-rows: 1

   * - Class
     - r3
     - r5
     - 1.1
     - 1.2
     - Cause
     - Fix
   * - port
     - 1,780
     - 807
     - 912
     - 716
     - An input counts from the mean clock arrival with a minimum delay of
       0 and shares no clock path with its register, so the 5% derates
       open a tenth of the insertion delay (36 ps at SS, 20 ps at FF), and
       the 10 ps uncertainty and the hold time come on top. Nearly all are
       the fetch response inputs and ``pt_in_data``.
     - Explained, not removable within the port budgets. Delay cells give
       the delay in fewer cells. Early clock branches for the input
       registers (run h1) only moved the hold to the next stage.
   * - sram
     - 1,136
     - 66
     - 323
     - 171
     - 50 ps SRAM hold against SRAM clocks 21 ps early to 27 ps late
     - SRAM clock branches with a lead (Clocks, resets and crossings)
   * - shift
     - 1,965
     - 66
     - 91
     - 85
     - 1,085 of the 1,230 scan hops that drew buffers met hold but not the
       15 ps margin, and the rest hopped between clock leaves
     - Chains ordered by clock leaf after the tree (Test), margin 8 ps
   * - functional
     - 268
     - 80
     - 61
     - 16
     - Short register-to-register paths across leaves, most within the
       margin
     - Margin 8 ps, delay cells
   * - crossing
     - 0
     - 0
     - 0
     - 0
     - none
     -
   * - total
     - 5,149
     - 1,019
     - 1,387
     - 988
     -
     -

With all hold buffers taken out, r5 has 540 ends under 0 ps at FF in the
func mode: 496 at ports (worst -39.0 ps, and -56.4 ps at SS), 23 shift and
21 functional ends. The sram class has none, since the leads meet the SRAM
hold, and 58 SRAM inputs fall inside the 8 ps margin.

In release 1.2 the port class shrinks with the insertion delay (236.8 ps
at SS against 356.5 ps in 1.1), since its hold gap is a tenth of that. The
sram class holds the 74 buffers in front of ``u_fetch_v1``, whose branch
lags after routing (Clock distribution), and buffers on paths that pass
several macros' inputs; 111 buffers sit directly in front of SRAM inputs.
The hold buffers by stage are 74 after the tree (from the setup repair,
which mends some hold), 700 after global route and 988 after routing.

ECO
---

The ECO changes the tag of a video output pixel from the base rule to the
ECO rule of *Igloolik-CMP interface*, section Video scaling. The tag becomes
the highest tag of the source pixels that the filter mixes with a weight
that is not zero, instead of the tag at the integer source position on the
upper line. It changes two selects in each video plane:

- The column tag in ``cmp_vertical_scaler`` becomes the higher of the upper
  and lower line tags, with the lower one counted only when the line weight
  is not zero. This logic sits in the channels, next to the line buffers,
  once per parity and column (16 columns over both planes).
- The pixel tag in ``cmp_horizontal_scaler`` (stage 2) becomes the highest
  column tag over the taps of the lane, with the last tap counted only when
  the phase weight is not zero. This logic sits in the south band under its
  plane (four lanes over both planes).

The base already holds the tags that the ECO needs. The read registers in
the channel capture whole words of both lines, and the horizontal source
window holds whole pixels of every tap, so the ECO adds gates and no flop
(finding R9 of the design review). One case needs care. With ``HTAPS`` = 4
the tag bits of the leftmost window register (source pixel ``i - 1``) load
nothing in the base, and synthesis removes them, so the ECO would have to
add four flops. The trial synthesis of the tag logic showed this, and it is
one reason ``HTAPS`` is 2.

The ECO is made after netlist freeze, as a metal-only change of the routed
base. The RTL change is kept as a patch in ``eco/``, which make applies to
a copy of the RTL. Macros, pins, outline, clock tree, power grid and every
cell of the base stay where they are, and only the signal metals M1 to M7
and their vias may change. The ECO revision has its own sign-off
configuration (``igloolik_cmp_eco``), whose ``frozen`` table keeps ports,
pins, pin order, outline, clock tree and the base layers (every cell, fill
included, in its place), and the layers M8, M9, V7 and V8. Its goals allow
no cell added and none moved.

The stage is ``make eco-layout`` (``flow/eco_spares.tcl``, flow variant
``eco``), on the routed base database:

1. The patched RTL is synthesized as the base is. An equivalence sweep of
   the two synthesized netlists finds the registers whose next state
   changed.
2. Their new fan-in cones are mapped again onto the free spare types of the
   base alone, with every net that the base already computes taken from
   there, and the patch is proved equal to the patched cones
   (``scripts/eco_cones.py``).
3. Each patch gate takes a free spare of its function. A gate's place is
   the mean of the pins that it joins, and the nearest pairs of gate and
   spare go first over all gates of a function, a spare of another drive
   strength counting 5 um further. The places are found again from the
   spares taken, over four rounds.
4. The spares' inputs leave their tie nets for the patch's nets, their
   outputs drive the new nets, and the changed registers take the new data
   nets. A value of the base is read at the earliest point at SS of its
   chain of buffers, delay cells and inverters whose base paths keep 40 ps
   of setup slack, and its complement through a free spare inverter near
   the complement's driver where that comes over 60 ps earlier: the patch
   names a value by the net with the fewest loads, often the end of a
   repair chain. The gates of the old cones that nothing reads any more stay where
   they are, with their inputs on the nearest tie net and their outputs
   free.
5. Only the nets whose pins changed are routed again. While the detailed
   router runs, every other net's wire is detached and its shapes stand as
   special wiring, which the router takes as fixed, and the wires are
   attached again after. Where the router leaves violations, the base's
   signal nets that stand in one against a routed net, or have a wire
   within 1 um of one between routed nets, are routed again from their
   guides and join the list, up to three times; clock nets stay held. A
   check then fails the stage if any net outside its list changed pin or
   wire.
6. Timing is repaired with spares alone: a patch net whose loads see an
   edge slower than 60 ps gets the strongest free spare buffer within
   20 um of its driver, for up to three rounds, each routed as in step 5.
   A net that such a buffer drives gets no second one, which would take all
   its loads and be no stronger.
7. The database, DEF, netlist, SPEF and GDS go to the variant's own result
   folder, with ``spares.tsv`` and a report of the spares used by type and
   of those left near each read path.

The ECO netlist is proved equal to the patched RTL, and the ECO bench, scan
shift, four-state reset and target checks run on it as on the base.

The release 1.0 stage, which adds the patch as new cells placed into the
base with every other cell locked, stays as ``make eco-layout-cells``
(flow variant ``eco_cells``, configuration ``igloolik_cmp_eco_cells``, at
most 150 cells added and 400 moved). It is the fallback where the
metal-only revision cannot close.

Three attempts at the metal-only revision missed setup at SS on the paths
into the tag registers (stage timing, *Runs*, ECO revision):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spares
     - Repair
     - Setup SS
   * - e4
     - islands along the channels and under the line buffers
     - none
     - -348.3 ps
   * - e5
     - the same
     - 79 spare buffers
     - -243.4 ps
   * - e6
     - islands where the tag logic lies (the base of release 1.1)
     - 75 spare buffers
     - -139.2 ps

The patch chains six to eight gates, and the x1 spares lie 12 to 15 um on
average and up to 60 um from where the gates want to be, so each hop drives
5 to 13 fF of wire. The release 1.0 patch at ideal places routed at -13 ps
before sizing. The metal-only revision is therefore on the pending list,
and the revision with new cells is delivered. Release 1.2 made both again
on its gated base in run r10, with no new attempt at the metal-only form
(run r8 on the 1.1 base in parentheses):

.. list-table::
   :header-rows: 1

   * - Figure
     - New cells (delivered)
     - Metal-only
     - Limit
   * - cells added, removed, resized, moved
     - 148, 32, 13, 5 (136, 34, 12, 1)
     - 0, 0, 0, 0
     - 150 added, 400 moved; metal-only 0 and 0
   * - spares taken
     - 0
     - 170 gates, 69 buffers (174, 75)
     -
   * - gates left unused, inputs tied
     - 32 removed instead
     - 32
     -
   * - nets rerouted (sign-off)
     - 378 (362)
     - 519 (528)
     -
   * - nets outside the ECO's list changed
     - not checked
     - 0
     - 0
   * - layers changed
     - every layer up to M7
     - M1 to M7, V1 to V6
     - metal-only: none of the base layers
   * - setup SS, hold FF
     - +30.6 ps, +8.0 ps (+33.4 ps, +8.9 ps)
     - -153.5 ps, +7.7 ps (-113.2 ps, +9.0 ps)
     - 0, 0
   * - router violations
     - 0
     - 0
     - 0
   * - proof against the patched RTL
     - equivalent
     - equivalent
     -

Ports, pins, pin order, outline, clock tree, M8, M9, V7 and V8 are
unchanged in both, and the metal-only revision also keeps every base
layer, which sign-off's ``frozen`` check confirmed.

On the base of the 1.6 candidate the metal-only revision took the read
points, routing passes and buffer rule of steps 4 to 6 (*Runs*, ECO
revision, Metal-only ECO after the display-stop RTL). Sign-off run 22
reads -139.9 ps of setup at SS on 5 endpoints and no router violation, and
the revision stays on the pending list.

The 1.2 GHz grade
-----------------

The block has a second speed grade with ``clk_core`` at 1.2 GHz (833 ps),
which carries 2.4 Gpixel/s at two pixels a clock. It is a second layout of
the same RTL, testbench and constraints, built by the same scripts into its
own folder (``make GRADE=fast``). It drops in for the 1.0 GHz grade: the
die (251.505 x 167.670 um), the macro places and orientations, the pins in
place and order, the power grid and its supply bumps, the ten scan chains
and the spare plan are those of the 1.0 GHz layout. Sign-off holds the
ports, pins, pin order, outline and the top metals of the grid against the
1.0 GHz final DEF (``frozen``), and ``make signoff-dropin`` compares the
macros, every special wire of the grid, the chains and the spare grid.
``clk_fabric`` stays at 1.1 GHz, ``clk_apb`` and scan shift at 100 MHz,
with the same uncertainty, derates and corners.

Budgets
~~~~~~~

The clock period is the one parameter of the constraints by mode. Each
port budget keeps its share of its clock's period, and the crossing bound
stays one functional core cycle:

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock period
     - Outside the block
     - Left inside, less setup uncertainty
   * - fetch, in and out
     - 833 ps
     - 45%, 374.9 ps
     - 428.2 ps
   * - display, out
     - 833 ps
     - 40%, 333.2 ps
     - 469.8 ps
   * - capture, in and out
     - 833 ps
     - 45%, 374.9 ps
     - 428.2 ps
   * - pass-through, APB, scan
     - as in the 1.0 GHz grade
     -
     -
   * - clock crossings and reset inputs
     - 833 ps bound
     -
     -

After an SRAM read (240 ps with derate) 833 - 240 - 30 = 563 ps remain for
the wire and the flop setup, against 730 ps at 1.0 GHz.

Paths first
~~~~~~~~~~~

We timed the placement of the 1.0 GHz layout (release 1.2) with the
grade's constraints, and then synthesized and placed the grade at 833 ps
with every setting of the 1.0 GHz grade, before any other change (run f0).
Both tables count the ``clk_core`` endpoints at SS with placement estimates
and ideal clocks (``make report-classes``, func mode).

.. list-table::
   :header-rows: 1

   * - Path class
     - 1.0 GHz placement at 833 ps, < 0 / < 100 ps, worst
     - f0 placement, < 0 / < 100 ps, worst
   * - register to register
     - 800 / 1,735, -150.4 ps
     - 33 / 733, -43.3 ps
   * - from ports
     - 2 / 242, -21.1 ps
     - 2 / 178, -42.4 ps
   * - to ports
     - 0 / 1, +70.5 ps
     - 0 / 1, +71.2 ps
   * - into clock-gate enables
     - 0 / 0, +139.9 ps
     - 0 / 0, +177.1 ps
   * - into SRAMs
     - 3 / 36, -35.3 ps
     - 0 / 0, +163.8 ps
   * - out of SRAMs
     - none under 200 ps
     - none under 200 ps

On the 1.0 GHz placement the failing register paths lie in the vertical
scalers (245 endpoints under 0, ``vert`` behind the weight copies), the
blend tree (282, ``u_blend``), the horizontal scalers (131), the graphics
colour path (56), the line buffer write controls (46) and the fetch address adders (32). Synthesis at 833 ps
maps these paths for the period (13,917 LVT cells against 9,031 at
1.0 GHz, 4.1% more cell area), which leaves 35 endpoints under 0 at placement,
28 of them in the blend tree and the rest at the window compares, none
worse than -43.3 ps. The two input paths under 0 are ``scan_in`` to the
first flop of a chain, before placement repair has buffered their wires.
After routing the inputs that bind are the ready inputs of the fetch
channels, whose inside budget falls from 520 to 428.2 ps.

The decisions by class:

- Register to register: the mapping for the period in synthesis, then
  sizing and threshold-voltage swaps in the timing repair after the tree.
  The paths are at most a few gates too deep, so the RTL stays as it is,
  and every pipeline and latency of the 1.0 GHz grade stands (the horizontal
  phase step still accumulates in one cycle). LVT comes from synthesis, and
  SLVT only from the repair, on the paths that LVT does not close.
- From and to ports: no change. The budgets follow the tree, and the port
  registers sit at their pins.
- Into clock-gate enables and into and out of the SRAMs: no change, since
  every such path keeps more than 160 ps at placement.
- The clock tree: with its own slew aim (33.1 ps for the grade, 37.5 ps for
  the 1.0 GHz grade) the tree builder drew a deeper tree for the grade (656
  leaf buffers and nine levels against 501 and eight), whose registers lay
  25.4 ps from their mean after routing (limit 20 ps) at a mean of 266 ps.
  The grade's tree is given an explicit slew aim (``-max_slew``), so that it
  gets the depth of the planned distribution.
- The routed repair: evening out the routed tree moves the mean clock
  arrival that the port budgets count from, so in the grade the port delays
  are read again before the repair of the routed design. The 1.0 GHz grade
  keeps its order, and its layout stays that of release 1.2.
- The ECO with new cells is repaired to 22 ps of setup on the grade, the
  margin of the routed base, since 10 ps left its patch at +9.6 ps.

Results
~~~~~~~

Sign-off run 12 built the grade from an empty folder and passed it in both
modes at every corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade
     - 1.0 GHz grade
   * - worst setup at SS, hold at FF
     - +28.7 ps, +7.6 ps
     - +30.6 ps, +8.0 ps
   * - ``clk_core`` mean arrival at SS, furthest register
     - 225.1 ps, 16.4 ps
     - 236.4 ps, 13.9 ps
   * - tree levels from the pin to the registers
     - 7
     - 7 to 8
   * - placed cells, cell area
     - 58,341, 9,641.1 um2
     - 55,117, 9,338.2 um2
   * - RVT, LVT, SLVT
     - 76.5%, 17.6%, 5.9%
     - 83.2%, 12.0%, 4.8%
   * - power at TT, outside the macros
     - 110.1 mW, 24.85 mW
     - 97.1 mW, 20.48 mW
   * - static IR drop
     - 2.21%
     - 1.93%

The register paths closed with synthesis and repair alone, and the worst
paths after routing are the ready inputs of the fetch channels and the
vertical scalers' ``vert`` registers, each with about +23 ps in the flow's
own report. The run record is ``runs/fast.rst``.

The area-recovery derivative
----------------------------

The derivative is a third layout of the 1.0 GHz grade, with the same RTL,
testbench, constraints by mode and scripts, built into its own folder
(``make GRADE=compact``). Its die is 16% smaller and keeps the 1.5:1
aspect and the core margins. It is not a drop-in for the released grades:
it has its own pin places, power grid, bumps and LEF, while every interface
keeps its edge and the pins keep their order along each edge.

Outline
~~~~~~~

The die is at most 35,500 um2. Sizing at 62% from the synthesized area
(8,681.4 um2 of cells with scan twins counted, 12,359.4 um2 of macros)
gives a die of 230.85 x 153.90 um, 35,528 um2, just over, so the die is
given to the floorplan script (``FP_DIE``) at the next row count down.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz grade
     - Derivative
   * - die
     - 251.505 x 167.670 um, 42,169.8 um2
     - 230.445 x 153.630 um, 35,403.3 um2
   * - core
     - 247.374 x 163.350 um, 40,408.5 um2
     - 226.314 x 149.310 um, 33,790.9 um2
   * - starting utilization
     - 52.07%
     - 62.27%
   * - north band
     - 35.0 um
     - 35.0 um
   * - macro band
     - 84.0 um
     - 84.0 um
   * - south band
     - 44.3 um
     - 30.3 um
   * - channels
     - 15 um
     - 12 um
   * - centre gap
     - 39.6 um
     - 30.5 um

The eight line buffers and four FIFOs keep their size, and the north band
cannot shrink below the FIFOs' 33.6 um. The 14.0 um of height that the die
loses therefore all come out of the south band. Of the 21.1 um of width,
12.0 um come out of the channels and 9.1 um out of the centre gap. The band order stays, since the data still
flows from the fetch pins on the north edge through the FIFOs and line
buffers to the output pins on the south edge.

Channels
~~~~~~~~

Each channel faces the pin edges of two line buffers, 267 signal pins
each, on M4. The write side (``wd_in``, ``addr_in``, ``we_in``, ``ce_in``,
276 nets for the pair) comes from the write logic in the north band and
runs down the upper half of the channel. The read side (``rd_out``, 256
nets) leaves the lower half for the read registers and the vertical
interpolators, in the channel or in the south band. The vertical layers
give 1/0.036 + 1/0.048 + 1/0.064 = 64.2 tracks a micron on M3, M5 and M7,
of which the global route uses 75%. The M5 straps take about 6 tracks in
each 2.7 um.

.. list-table::
   :header-rows: 1

   * - Channel width
     - Vertical tracks at 75%, less straps
     - Write half, 276 nets
     - Read half, 256 nets
   * - 15 um
     - 690
     - 40%
     - 37%
   * - 12 um
     - 551
     - 50%
     - 46%
   * - 10 um
     - 459
     - 60%
     - 56%

At 12 um each half of a channel takes about half of its tracks, before
the via pads of the grid and the keep-outs at the SRAM pin columns, and
the centre gap grows from 18.5 to 30.5 um. We did not go to 10 um, which
would leave the read half over half full before any cell of the channel
routes there. The width was then judged at global route: on c1 to c3 no
vertical edge of a channel is over capacity.

Placement of the logic
~~~~~~~~~~~~~~~~~~~~~~

- South band (30.3 um). The horizontal scalers sit under their planes and
  the output stage over the ``disp_`` and ``cap_`` pins, as before. At the
  first placement the band held 3,627 um2 of cells, 53% of its area.
- Centre gap (30.5 um). The graphics planes, the crossbar and the blend
  tree, which the south band no longer holds. With 15 um channels the gap
  was 18.5 um and held only 697 um2, and part of the crossbar and blend
  tree went to the north-east corner.
- Channels. The read registers and vertical interpolators, with the
  spill of the vertical scalers of each plane. The partial blockages keep
  them at 60% as before.
- North band. The fetch logic beside its FIFOs, the APB register file and
  the write side of the line buffers, as in the 1.0 GHz layout, whose
  register file also sits in the north band rather than at the west edge
  that the bands above name.

FIFOs and fetch pins
~~~~~~~~~~~~~~~~~~~~

The video FIFOs stay centred over their planes, on the abutted back edges
of ``u_ram1`` and ``u_ram2``. The graphics FIFOs move from 30 um to 22 um
either side of the middle, over the inner line buffers (``u_video_v0``
``u_ram3`` and ``u_video_v1`` ``u_ram0``). At 30 um the ``g0`` FIFO stood
over the top of the V0 plane's second channel and walled off its exit.

Each fetch group of 108 pins (15.4 um at 0.144 um) stands beside its
FIFO's pin edge, 1 um clear of the FIFO, on the side of the fetch logic.
Centred on the FIFO, as in the 1.0 GHz grade, half of the pins stood over
the macro, and their wires ran along the die edge above it to clear it.
The groups keep their order from west to east (``v0``, ``g0``, ``g1``,
``v1``), and the other edges keep their pin plan with the new lengths.

Room for the ECO
~~~~~~~~~~~~~~~~

The patch of the tag rule connects the read registers in the channels to
the horizontal scalers under the line buffers, so the centre of a new
cell's connections often falls on a line buffer, and the legalizer takes
the cell to the nearest free row, most often the first row under the
macro's halo. The floorplan of the derivative holds the 12 rows (3.24 um)
under each line buffer's halo at 30% density (``FP_READ_ROOM``), where
the south band holds about half of its area in cells, so that the patch
finds room there.

The patch's longest path runs from the step accumulators of the
horizontal scalers, which sit in the north band in every layout, to the tag
registers in the south band: 85 um in the 1.0 GHz grade and 127 um in the
derivative. The repair of the ECO stage, which changes a few cells at a
time anywhere on the failing paths, set that one end apart at -118 ps
(trial ce2). In the derivative the repair therefore changes the patch's own
cells and nets alone, with the base held, sizing first and adding buffers
only where sizing falls short.

Clock tree
~~~~~~~~~~

The tree is built as in the 1.0 GHz grade. Evened out after routing to
30 ps, it left a flop in a channel 26.9 ps from the ``clk_core`` mean at SS
(c3), over the 20 ps goal, since the leaves of the 12 um channels run the
full 84 um of the band. The derivative evens its routed tree out to 20 ps
(``ROUTE_CLOCK_SKEW``).

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid keeps its layers, widths and pitches (M5 pairs at 2.7 um, M8 at
5.4 um, M9 at 21.6 um), since the cells and macros draw the same current
per instance and the tighter die only shortens the straps. The bumps stay
on the 40 um pitch of the package, and the array takes every 40 um bump
cell that lies inside the die: 5 x 3 centred on the die, VDD and VSS in
turn, against 6 x 4 on the 1.0 GHz die. Each bump then feeds 2,253 um2 of
core against 1,684 um2, and the FIFOs on the north edge, where the drop
peaks, stand about 26 um from the nearest bump against 10 um. We measured
the drop rather than estimate it: 2.78% on c0 and 2.55% on c3 in sign-off
trials, worst at the FIFOs, under the 3% limit.

Results
~~~~~~~

In sign-off run 14 the derivative passes with setup +31.5 ps worst, SS and
hold +7.7 ps worst, FF, func and shift (goal +5 ps), static IR drop 2.55% (17.9 mV), and 19.86 mW outside the
macros at TT. Its figures beside the 1.0 GHz grade's, and the runs that
decided each setting, are in *Runs of the area-recovery derivative*.

The wide-macro derivative
-------------------------

The wide derivative is a fourth layout of the 1.0 GHz grade, built into its
own folder (``make GRADE=wide``). Each video plane keeps its line buffer on
two ``fakeram7_256x256`` macros (33.25 x 84 um, 256 words of 256 bits,
single port, no write mask) instead of four ``fakeram_256x128``. The block
then has eight macros: four line buffers and the four FIFOs. Function,
ports, clocks, the constraints by mode, the testbench and the ECO are
those of the 1.0 GHz grade, and the layout drops into that grade's place on
the chip: the same die, pin places and order, M8 and M9 grid and bumps.

The reason is power. Sign-off charges every line-buffer macro 2.69 mW on
its clock pin at every edge, enabled or not, and 0.13 mW of leakage, so
the 1.0 GHz grade's eight line buffers cost 22.6 mW of its 97.1 mW. The
256 x 256 macro has the same clock energy (1.345 pJ an edge), so four
macros fewer save about 11.3 mW.

Storage
~~~~~~~

The derivative's line buffer is its own unit (``rtl/wide``), chosen by its
design file ``design_wide.json``. It keeps the ports of ``cmp_linebuf``, so
the scalers see the same reads at the same latency and neither they nor
the ECO patch change. The scalers read 128-bit words (four pixels with
their tags) by position ``rd_count``, from both line slots at once, and
take ``rd_data`` one cycle after ``rd_en``.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz grade
     - Wide derivative
   * - macros a plane
     - 4 x ``fakeram_256x128``
     - 2 x ``fakeram7_256x256``
   * - macro ``u_ram0``
     - even words, slot 0
     - slot 0
   * - macro ``u_ram1``
     - even words, slot 1
     - slot 1
   * - macros ``u_ram2``, ``u_ram3``
     - odd words, slots 0 and 1
     - none
   * - macro word
     - one 128-bit word
     - 128-bit words 2w (low half) and 2w + 1 (high half)
   * - capacity
     - 2 lines x 512 words x 4 pixels
     - 2 lines x 256 words x 8 pixels
   * - write
     - two beats a word
     - four beats a word
   * - read access
     - every word, two macros of one parity
     - every even word, both macros

The unit works as follows.

- Writer. Four 64-bit fetch beats make a macro word. The first three wait
  in a collector of 192 bits. The beat that completes the word goes
  straight into the 256-bit pending word with them, so at an odd count of
  beats a new beat waits until the pending word is free. The pending word
  is written into the macro of its line's slot (``wr_line[0]``), at its
  position in the line.
- Reader. At an even ``rd_count`` the reader reads macro word
  ``rd_count / 2`` from both macros. In the next cycle the low halves go to
  the scalers straight from the macros as words ``2w`` of both slots, and
  the high halves are loaded into ``odd_word``, two 128-bit registers,
  where word ``2w + 1`` waits for the next read. The macro's read data is
  valid for one cycle only, and unknown without an enable, so the word is
  held in registers between accesses. The reader's positions only rise
  within a line and start at 0, so an odd read always follows the even
  read of its macro word.
- Collisions. A read access takes both macros, so it has priority, and a
  pending write waits for a cycle without one. The reader accesses the
  macros on at most every other cycle, which leaves the writer at least
  one cycle in two. At 1:1 the writer needs one write in four cycles.
- Line end. A source line is a whole number of 128-bit words. A line
  that ends after two beats of a macro word writes a half word, whose
  high half holds copies that the reader never asks for, and the slot
  counts its words in 128-bit words, so the reader stops at the last real
  word. A line of an odd beat count is a fault and is asserted against.
- Behind the reader. As before, line ``n + 2`` goes into the slot of line
  ``n`` only behind the reader on the last output line that uses line
  ``n``. A macro word ``w`` holds two of the reader's words, so it may be
  overwritten only once both are read (``2w + 1 < rd_count``, that is
  ``w < rd_count / 2``).
- ``restart`` (a frame start) and ``rst`` clear the collector count, the
  pending word, the slot records and the write line, in mid-line too. A
  pending word and collected beats are dropped. ``odd_word`` keeps its
  data, which is never read before the next read access, since the scaler
  clears its read position on the same ``restart``.

The reference model holds each source line whole and models no storage
order, so it serves the derivative unchanged. The locked testbench runs
on the derivative's RTL as it is, with a model of the new macro in
``tb/models`` that behaves like the other macro models.

The unit adds registers. The collector and pending word take 448 bits a
plane against 192, and ``odd_word`` 256 bits a plane, so the derivative has
1,024 more flops than the 1.0 GHz grade, all behind enables. Synthesis
gates them, and the collector and ``odd_word`` load on one cycle in four
and one in two of an active line. We estimate their clock and internal
power at under 1 mW, against the 11.3 mW that the four macros save.

The macros' clocks stay free. Gating a macro clock by ``ce_in`` would
stop its 2.69 mW for the cycles without an access. At 1:1 the reader
accesses both macros once in four cycles and a macro is written about once
in sixteen, so a macro is idle in about 80% of the cycles of the reset
raster, and gating would save about 4 x 2.69 x 0.8 = 8.6 mW (finding W3).
It would also put a clock gate on each SRAM branch, whose leads the tree
builder already sets on placement estimates (the open item of release
1.2), and a gated branch is not balanced with the free ones. The power
goal is met without it, so we did not build it.

Floorplan
~~~~~~~~~

The die, the bands and the pins are those of the 1.0 GHz grade. The data
still flows from north to south. Write data come from the FIFOs in the
north band into the upper half of each macro's pin edge (``wd_in``, y 39.7
to 76.5 um), and read data leave its lower half (``rd_out``, y 0 to
36.8 um) for the read registers and vertical interpolators, whose output
goes south to the horizontal scalers. Each plane is therefore
``[MY] channel [R0]``: ``u_ram0`` (slot 0) turned to face east, the
channel, and ``u_ram1`` (slot 1) facing west, both pin edges on the one
channel.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz grade
     - Wide derivative
   * - plane
     - 4 x 16.72 um macros, 2 channels of 15 um, 96.88 um
     - 2 x 33.25 um macros, 1 channel of 30.38 um, 96.88 um
   * - signal pins facing a channel
     - 2 x 267
     - 2 x 523
   * - nets into a channel from the north
     - 140
     - 268
   * - read nets out of the macros into a channel
     - 256
     - 512
   * - centre gap
     - 39.6 um
     - 39.6 um

A channel of 30.38 um keeps each plane 96.88 um wide, so the FIFO centres,
which follow the planes, and the fetch pins, which follow the FIFOs, come
out exactly where they are in the 1.0 GHz grade, and the centre gap keeps
its 39.6 um for the crossbar and blend tree. The width follows from what
the channel carries:

- Cells. The read registers and the interpolators of both word parities,
  twice those of a 15 um channel, plus ``odd_word`` (256 flops), are about
  1,560 flops (569 um2 as scan flops) and 24 multiply-adds, some 1,150 to
  1,470 um2, against 1,330 um2 that the channel offers inside its halos at
  the 60% density cap (finding W2). They do not all fit, and the placer
  puts most of them under the line buffers in the south band, as it does
  in the 1.0 GHz grade. On the first layout w0 the channels held 210 um2
  of cells each, and the rows below them 690 um2.
- Vertical tracks. M3, M5 and M7 give 64.2 tracks a micron, of which the
  global route uses 75%, less about 6 tracks in each 2.7 um for the M5
  straps. That is 1,410 tracks in 30.38 um. The 268 write nets (256 of
  ``wd_in``, shared by both macros, 8 of address and the four enables) take
  19% of them in the upper half, and even if every one of the 512 read
  nets ran south they would take 36% of the lower half.
- Pin escape. The pins stand at 0.144 um, three M4 tracks, on both sides
  of the channel at the same heights, so each M4 track at a pin row is
  entered from both sides. Horizontal tracks are the channel's narrowest
  resource, and the global route decides whether 30.38 um is enough.

The pass-through keeps its two register stages in the end regions, and its
256 wires cross the macro band on M6, above the macros, whose obstructions
stop at M4 in both macro types. The FIFOs keep their places flush with the
north edge under the frozen fetch pins. The grid below M8 keeps its layers
and pitches. The floorplan script sets the M5 strap offset so that each
channel, the centre gap and both end regions hold both supplies, which on
the derivative is 1.296 um. For IR analysis each wide macro adds 6 mW
(3 mW for each 256 x 128 of line buffer that it holds), so the macros add
4 x 6 + 4 x 2 = 32 mW, as in the 1.0 GHz grade.

The clock tree has eight SRAM branches instead of twelve. The two macros of
a plane stand 30.38 um apart across their channel, where the four of the
1.0 GHz grade spread over 96.88 um.

Clock tree and SRAM branches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With 12,732 ``clk_core`` sinks, 1,026 more than the 1.0 GHz grade, the
tree builder at its own slew aim (37.5 ps at 1000 ps) drew nine levels,
and the registers sat 21 ps later than planned (270.8 ps at SS on the
first layout w0). The port registers then took 897 hold buffers. The
derivative takes the 1.2 GHz grade's aim of 45 ps, and the tree has the
planned eight levels. Its SRAM branches aim at a 20 ps lead instead of
12 ps, since the FIFO branches, built on placement estimates, came out up
to 15 ps off once routed and one fell below the 8 ps window.
From release 1.6 its branches take the windows of SRAM clock branches
above, with 18 ps aimed at for the wide line buffers.

The pass-through clock gates stand at the middle of their registers before
the tree is built. No channel lies beside the end regions in the
derivative, so the placer put both gates at the north-west corner beside
their enable logic, and ``clk_fabric`` arrived 50 ps later than in the
1.0 GHz grade once routed. The routed tree is not evened out, since the
repair made ``clk_fabric`` and ``clk_apb`` later to take a few ps of skew
off them. With both, the derivative's fabric and APB clocks arrive within
7 ps of the 1.0 GHz grade's (*Runs of the wide-macro derivative*).

Results
~~~~~~~

In the sign-off run of ``make GRADE=wide signoff-grade`` the derivative
passes every check with setup +41.5 ps worst, SS and hold +6.1 ps worst,
FF, both modes, 85.8 mW at TT (goal 88 mW) of which 20.39 mW lies outside
the macros (goal 22.35 mW), and a static IR drop of 1.94%. The runs that
decided each setting, and its figures beside the 1.0 GHz grade's, are in
*Runs of the wide-macro derivative*.

Sign-off
--------

Sign-off run 14 judged the three layouts of release 1.4 from an empty
folder on commit e33cc55. The two grades came out with the final DEFs of
run 12, so their figures below stand; the derivative's are under The
area-recovery derivative.

Sign-off run 12 judged both grades of release 1.3 from an empty folder on
commit 0c52746: the 1.0 GHz base, its ECO with new cells and its metal-only
ECO, and the 1.2 GHz base with its ECO with new cells. Every revision but
the metal-only ECO passed every check. The 1.0 GHz base is the layout of
release 1.2 (the same final DEF), so the figures below are those of run 10
but for the IR drop, which is 1.93% in run 12 with the bumps written again
from the 1.2 DEF. The 1.2 GHz grade's figures are under The 1.2 GHz grade.

Sign-off run 10 judged the base of release 1.2 and both ECO forms, built
from an empty folder on commit 4c92bb4, in both modes at the slow, typical
and fast corners. The base and the ECO with new cells passed every check
(``SIGNOFF PASS``, with the runs recorded), and the metal-only ECO is open
on its setup row alone. The figures are these (run 8 of release 1.1 in
parentheses):

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run 10, base
   * - placed cells, without taps
     - 55,117, 9,338.2 um2 (61,857, 9,942.8 um2)
   * - die
     - 251.505 x 167.670 um (254.340 x 169.560 um)
   * - worst setup slack, SS, both modes
     - +30.6 ps (+32.9 ps)
   * - worst hold slack, FF, both modes
     - +8.0 ps (+8.8 ps)
   * - wire length
     - 505,259 um (528,005 um)
   * - router violations
     - 0
   * - DRC markers beyond those of a stock block
     - 0
   * - LVS
     - clean
   * - power on the bench workload, TT
     - 97.1 mW (101.5 mW)
   * - of which outside the macros
     - 20.5 mW (24.8 mW)
   * - of which macros (estimate)
     - 76.6 mW
   * - of which leakage
     - 1.6 mW
   * - static IR drop
     - 1.88% (1.95%)

Sign-off's clock figures of run 10 are the mean register arrival of each
clock from its pin, midway between early and late, and the register of each
clock that lies furthest from that mean among those at ports:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Furthest port register from the mean, SS (ps)
   * - ``clk_core``
     - 236.4 (352.0)
     - 181.6 (254.5)
     - 152.6 (198.6)
     - 10.1
   * - ``clk_fabric``
     - 214.7 (384.9)
     - 169.9 (280.9)
     - 145.7 (220.2)
     - 13.3 (35.0), ``u_pass.stage2_valid``
   * - ``clk_apb``
     - 187.2 (338.2)
     - 145.8 (238.1)
     - 124.0 (181.1)
     - 8.8

The worst clock slew at a register pin is 49.3 ps at TT (limit 60 ps), and
sign-off's clock skew figure is 26.0 ps (43.1 ps in 1.1).

The macro power is each macro's Liberty power plus the 32 mW given under
Power grid. Both parts come from typical-only views and are estimates.

These were not measured or not covered:

- Power and leakage at the slow corner. Sign-off computes power at TT only,
  from activity of a simulation without cell delays, so glitch power is
  left out.
- DRC on the whole die. The deck ran on 89 of the die's 442 windows. The
  SRAMs are black boxes taken as their LEF pins in DRC and LVS.
- Device-level LVS. The kit has no LVS deck, so the metal and vias of the
  GDS were traced to the cell pins and no device was extracted.
- Antenna rules, which the kit does not have.
- A full equivalence proof against the RTL. The final netlist is proved
  equal to the synthesized one, but 1,084 of the 41,315 compare points
  against the RTL rest on 20,000 random cycles. Both proofs hold
  ``scan_en`` and ``test_mode`` at 0.
- Metal density fill.
- SRAM timing and power at any corner but typical, since the models have
  no other.

The ECO revisions' own sign-off runs judged their layouts the same way,
with the same limits and the ``frozen`` table and goals of each. Their
figures are given under ECO above.
