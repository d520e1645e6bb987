Igloolik-CMP interface
======================

Igloolik-CMP composes four planes into one display stream at two pixels per
``clk_core`` cycle. Two video planes (``v0``, ``v1``) are fetched line by line,
held in line buffers and scaled up. Two graphics planes (``g0``, ``g1``) are
fetched and used as they arrive. A window test and a z-order crossbar feed a
three-stage alpha blend tree, and the result leaves on the display port and,
with protected pixels blacked out, on the capture port. Registers are on APB.
This document gives everything that is seen at the ports and in the
registers, so that the block can be verified from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Notes
   * - ``clk_core``
     - 1.000 ns, or 0.833 ns in the 1.2 GHz grade
     - fetch, display, capture and all pixel logic
   * - ``clk_fabric``
     - 0.909 ns
     - pass-through only
   * - ``clk_apb``
     - 10.0 ns
     - register interface
   * - ``rst_core_n``
     - asynchronous, active low
     - synchronized to ``clk_core`` inside
   * - ``rst_apb_n``
     - asynchronous, active low
     - synchronized to ``clk_apb`` inside
   * - ``rst_fabric_n``
     - synchronous to ``clk_fabric``, active low
     - timed like the pass-through inputs

The block comes in two speed grades, which differ only in the period of
``clk_core``. Every figure of this document that is given in ``clk_core``
cycles holds in both, so a time in nanoseconds is 0.833 times as long in the
1.2 GHz grade (the fetch round trip of at most 250 cycles, for example, is
208 ns there).

The three clocks are mutually asynchronous and must all run during any
reset. Each asynchronous reset is synchronized by one two-flop synchronizer
per clock domain, which asserts and releases on the clock; the synchronized
reset is then copied to each region of the block through one more register
stage, so every copy changes in the same cycle. Every functional register
takes its reset synchronously. The design also relies on ``clk_core`` being
at least four times faster than ``clk_apb`` (it is ten times at the targets);
the update handshake below uses this in one reset case.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``rst_core_n``
     - 600 ``clk_core`` cycles
     - 3 cycles of synchronizer and distribution, a presented request and
       its response (at most 250 cycles), the 256 quiet cycles that end the
       fetch drain, and margin
   * - ``rst_apb_n``
     - 4 ``clk_apb`` cycles (and at least 40 ``clk_core`` cycles)
     - 3 cycles of synchronizer and distribution; the core side of the
       update handshake seeing the request fall
   * - ``rst_fabric_n``
     - 1 ``clk_fabric`` cycle
     - clears both valid stages of the pass-through directly

Resets may be asserted alone or together, in any order, at any time.

What each reset does
~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` alone

- Each fetch channel first drains: a request already presented is held,
  unchanged, until it is accepted; no new request is issued; responses are
  accepted (``fetch_P_rsp_ready`` high) and discarded. The channel enters
  reset after 256 consecutive ``clk_core`` cycles in which no request was
  accepted and no response arrived. This bound does not depend on any
  count held in the channel, so it also works from an arbitrary power-up
  state. From then until release, ``fetch_P_req_valid`` and
  ``fetch_P_rsp_ready`` are low. At power-up a channel may present requests
  at arbitrary addresses until the reset acts, and holds the last until it
  is accepted; ``fetch_P_rsp_ready`` may be low while no request is
  outstanding. The fabric accepts and answers these requests as in any
  drain, and their data are discarded.
- ``disp_valid``, ``disp_sof``, ``disp_eol`` and ``cap_valid`` are low from
  the fourth ``clk_core`` edge after the reset is asserted until after
  release. The synchronized reset follows ``rst_core_n`` on the third edge,
  and the port registers one edge later, both at assertion and at release.
  A capture beat that was presented and not yet accepted is withdrawn; this
  is the only case where a valid falls without a transfer.
- The active configuration returns to its reset values (display disabled,
  every plane disabled). Status levels of the core side clear, and
  ``VBLANK`` is set, as the display is disabled.
- The APB side is not affected. An update that was requested and not yet
  taken stays requested and is taken at once after release (the display is
  disabled after reset, so the timing generator is idle at a frame
  boundary). An update that the core had already taken is lost with the rest
  of the active configuration, and its handshake completes normally.

``rst_apb_n`` alone

- ``apb_pready``, ``apb_pslverr`` and ``apb_irq`` are low and no APB transfer
  completes while in reset. Status and interrupt enables clear.
- The update request falls. If a request was up, the staged registers keep
  their contents for that cycle and are cleared one ``clk_apb`` cycle later,
  when the core can no longer be sampling them. If no request was up they
  clear at once.
- The core side is not affected. The core judges the request by what its
  synchronizer shows: if it had not taken the update when it saw the request
  fall, the update is cancelled; if it took it in the two or three
  ``clk_core`` cycles before, the new configuration stays active. Either way
  the copy is whole and the core is never mid-frame with mixed settings.

``rst_fabric_n``

- Both valid registers of the pass-through clear on the next
  ``clk_fabric`` edge. Data registers are not reset. A beat presented in the
  first cycle after release leaves exactly two cycles later. Beats presented
  while ``rst_fabric_n`` is low are dropped; beats inside the pipeline when
  it falls are dropped.

A register access, a fetch response or a pass-through beat presented in the
first cycle after a reset's release is handled normally (an APB access
whose setup phase fell inside the reset completes with wait states, as the
Registers section says).

Fetch channels
--------------

Each plane ``P`` in ``v0``, ``v1``, ``g0``, ``g1`` has one fetch channel on
``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fetch_P_req_valid``
     - out
     - 1
     - a request is presented
   * - ``fetch_P_req_ready``
     - in
     - 1
     - the fabric accepts the request in this cycle
   * - ``fetch_P_req_addr``
     - out
     - 40
     - byte address of one 64-bit beat (bits 2:0 are zero)
   * - ``fetch_P_rsp_valid``
     - in
     - 1
     - a response is presented
   * - ``fetch_P_rsp_ready``
     - out
     - 1
     - the block accepts the response in this cycle
   * - ``fetch_P_rsp_data``
     - in
     - 64
     - two source pixels; the pixel at the lower address is in bits 31:0

A transfer takes place on a ``clk_core`` edge where valid and ready are both
high. Once ``fetch_P_req_valid`` is high it stays high, with
``fetch_P_req_addr`` unchanged, until the request is accepted. Every accepted
request gets exactly one response, and responses return in request order.
The block raises ``fetch_P_rsp_ready`` whenever it is out of reset (its
credit count guarantees room), so responses are never stalled.

The fabric must deliver the response of a request at most 250 ``clk_core``
cycles after the request was first presented, stalls included (the maximum
round trip). The channel keeps at most 128 beats requested and not yet used.
A channel sustains one beat a cycle up to a round trip of R = 122 cycles and
128 / (R + 6) beats a cycle beyond, 0.50 at the maximum of 250 cycles.

Requests for a plane follow its source image in raster order: the beat
``b`` of line ``l`` is at ``BASE + l * STRIDE + 8 * b`` (modulo 2^40), for
``l`` from 0 to the plane's source height minus 1 and ``b`` from 0 to the
source width / 2 minus 1. A graphics plane that underflows (see Underflow
and overflow) skips the requests of the rest of that line that it had not
yet issued. A video plane may leave out the source lines below the two that
its window's last line uses; the frame start drops them. No other request is
skipped or repeated within a frame. At each
frame start the channel restarts at line 0 of the new configuration;
requests of the old frame that were not issued are dropped, and responses of
the old frame that are still due are accepted and discarded.

Pixel formats
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Bits 31:30
     - Bits 29:0
   * - video source pixel, output pixel
     - tag
     - R[29:20], G[19:10], B[9:0], 10 bits each
   * - graphics source pixel
     - tag
     - alpha[29:24] (0 to 63), R[23:16], G[15:8], B[7:0]

Graphics color is straight (not premultiplied). A graphics alpha of 63 counts
as 64, that is opaque. Eight-bit color is widened to ten bits by repeating
its two top bits (``c10 = {c8, c8[7:6]}``).

Display port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``disp_valid``
     - out
     - 1
     - one beat of two active pixels
   * - ``disp_data``
     - out
     - 64
     - pixel ``x`` in bits 31:0, pixel ``x + 1`` in bits 63:32
   * - ``disp_sof``
     - out
     - 1
     - with the first beat of a frame
   * - ``disp_eol``
     - out
     - 1
     - with the last beat of each line

The display port has no backpressure. In the active region of a frame it
carries one beat every ``clk_core`` cycle, ``H_ACTIVE / 2`` beats a line. The
display is never masked. ``disp_sof`` and ``disp_eol`` are high only with
``disp_valid``; ``cap_sof`` and ``cap_eol`` count only with ``cap_valid``.

Capture port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cap_valid``
     - out
     - 1
     - a beat of four pixels is presented
   * - ``cap_ready``
     - in
     - 1
     - the receiver accepts it in this cycle
   * - ``cap_data``
     - out
     - 128
     - pixels ``x`` to ``x + 3`` of one line, pixel ``x`` in bits 31:0
   * - ``cap_sof``
     - out
     - 1
     - with the first beat of a frame
   * - ``cap_eol``
     - out
     - 1
     - with the last beat of each line

While capture is enabled (``CTRL.CAP_EN``), every output pixel goes to the
capture port as well, with one change: a pixel whose tag is above
``CAP_PERM`` is replaced by ``32'h0``, tag included. A beat, once presented,
stays presented and unchanged until accepted. Capture beats wait in an
8-beat buffer, which includes the beat presented at the port. If a beat is
due while the buffer is full, that beat and every later beat of the frame
are dropped and the sticky ``CAP_OVERFLOW`` status
is set; beats already in the buffer are still delivered, and capture resumes
with the first beat of the next frame (with ``cap_sof``). A beat falls due
in the cycle before the display port carries its last two pixels, and a
beat accepted in that cycle frees its place. A receiver that never has more
than eight beats due and not yet accepted never loses data. ``CAP_EN``
takes effect at a frame start, like every other setting.

Pass-through
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pt_in_valid``, ``pt_in_data``
     - in
     - 1, 256
     - decoder write bus, ``clk_fabric``
   * - ``pt_out_valid``, ``pt_out_data``
     - out
     - 1, 256
     - the same beat exactly two ``clk_fabric`` cycles later

``pt_out_valid`` and ``pt_out_data`` at edge ``n + 2`` equal ``pt_in_valid``
and ``pt_in_data`` at edge ``n``. There is no flow control. Data bits are
meaningful only with valid; while valid is low ``pt_out_data`` holds the
last beat that left with ``pt_out_valid``.

Test ports
----------

``scan_en``, ``test_mode`` and ``scan_in[9:0]`` are inputs and
``scan_out[9:0]`` outputs. In functional use ``scan_en`` and ``test_mode``
are 0. With ``scan_en`` at 1 every register shifts along its chain and
every clock gate is open. With ``test_mode`` at 1 the outputs of the
``rst_core_n`` and ``rst_apb_n`` synchronizers are held inactive, so that
scan shift and capture are not disturbed by those inputs; ``rst_fabric_n``
still acts. ``test_mode`` may fall only once ``rst_core_n`` and
``rst_apb_n`` have each kept their level for three cycles of their clock,
and a reset that is low then counts its minimum length from the fall of
``test_mode``. Scan leaves every register at an arbitrary value, so
functional use after scan begins with both resets.

There are ten chains: chains 0 to 7 on ``clk_core``, chain 8 on
``clk_fabric`` (the pass-through registers) and chain 9 on ``clk_apb``, from
``scan_in[n]`` to ``scan_out[n]``. Every scan register gives its inverted
output to the next, so a chain inverts once per register; the chain order
and lengths are an output of the layout flow.

Frame timing
------------

The timing generator counts pixel pairs along a line and lines down a frame.
A frame is ``V_TOTAL`` lines of ``H_TOTAL`` pixels. It begins with the
vertical blanking lines (``V_TOTAL - V_ACTIVE`` of them) and ends with the
``V_ACTIVE`` active lines. Each line begins with its ``H_ACTIVE`` active
pixels, followed by its horizontal blanking. A line lasts ``H_TOTAL`` / 2
cycles, rounded down. The frame boundary is the end of the last active
line; the next frame starts there. Active pixel ``x`` of active line ``y``
is output at pixel pair ``x / 2`` of that line.

At each frame start the configuration requested by the last update is
loaded, every fetch channel restarts, and the line buffers are emptied.
All pixels of the previous frame have left the pipeline by then, so no
frame mixes two settings. The frame start falls 12 cycles before the display
port reaches the end of the frame, that is ``H_TOTAL`` / 2 - 12 cycles after
the first beat of its last line. From the next cycle on, a channel presents
no new request of the old frame, and its first request of the new frame
follows three cycles after the frame start at the earliest.

While ``CTRL.DISP_EN`` is 0 in the active configuration, the generator
stays at a frame boundary: nothing is fetched or output, and an update is
taken within a few cycles. After ``rst_core_n`` the display is disabled.

Timing limits that software must keep:

- ``H_ACTIVE`` is a multiple of 4, from 16 to 4096.
- ``H_TOTAL - H_ACTIVE`` is at least 32 (16 cycles of horizontal blanking).
- ``V_ACTIVE`` is from 1 to 4096, and ``V_TOTAL > V_ACTIVE``.
- The vertical blanking, ``(V_TOTAL - V_ACTIVE) * H_TOTAL / 2`` cycles, is at
  least ``SRC_W + 300`` for every enabled video plane, so that its first two
  source lines and the round trip fit before the first active line.

Composition
-----------

Windows
~~~~~~~

Each plane has a window at (``WIN_X``, ``WIN_Y``) of ``WIN_W`` by ``WIN_H``
pixels in output coordinates; ``WIN_X`` and ``WIN_W`` are even. A plane
covers pixel (``x``, ``y``) when it is enabled, the pixel is inside its
window, it has data for the pixel, and its alpha there is not zero. A
window must lie inside the active area.

Graphics planes are not scaled: source line ``l`` of the plane is output
line ``WIN_Y + l``, and source pixel ``k`` is output pixel ``WIN_X + k``. The
source is ``WIN_W`` by ``WIN_H`` pixels.

Video scaling
~~~~~~~~~~~~~

A video plane has a source of ``SRC_W`` by ``SRC_H`` pixels (``SRC_W`` a
multiple of 4, at most 2048) and steps ``STEP_X`` and ``STEP_Y`` in 1.16
fixed point, at most 1.0 (``0x10000``): the plane scales up or 1:1 only.
Window pixel (``u``, ``v``), counted from the window's corner, samples the
source at ``X = u * STEP_X`` and ``Y = v * STEP_Y`` (exact products, 16
fractional bits). Source positions are clamped to the image: ``cx(k) =
min(max(k, 0), SRC_W - 1)`` and ``cy(k) = min(k, SRC_H - 1)``.

Vertical filter, two taps. With ``a = Y >> 16`` and ``q = Y[15:10]``, each
source column ``k`` gives the vertically filtered pixel

``V(k) = (S(k, cy(a)) * (64 - q) + S(k, cy(a + 1)) * q + 32) >> 6``

per 10-bit channel.

Horizontal filter, ``HTAPS`` taps (a build parameter, 2 or 4). With
``i = X >> 16`` and ``p = X[15:10]``:

- ``HTAPS = 2``: ``O = (V(cx(i)) * (64 - p) + V(cx(i + 1)) * p + 32) >> 6``
- ``HTAPS = 4``: ``O = (V(cx(i - 1)) * (64 - p) + V(cx(i)) * (128 - p) +
  V(cx(i + 1)) * (64 + p) + V(cx(i + 2)) * p + 128) >> 8``

per channel. The weights are never negative and add up to 64 or 256, so
``O`` needs no clamping. A three-tap filter is not offered, since it would
need a kernel that is not symmetric about the sample point.

Tag of a video output pixel (base revision): the tag of source pixel
``(cx(i), cy(a))``, that is the source pixel at the integer source position
on the upper line.

Tag of a video output pixel (ECO revision): the highest tag of the source
pixels that the filter mixes with a weight that is not zero. The vertical
taps are ``cy(a)`` always and ``cy(a + 1)`` when ``q`` is not 0; the
horizontal taps are ``cx(i)`` and, when ``p`` is not 0, ``cx(i + 1)`` for
two taps, and ``cx(i - 1)``, ``cx(i)``, ``cx(i + 1)`` and, when ``p`` is not
0, ``cx(i + 2)`` for four taps. Every combination of a vertical and a
horizontal tap counts.

A video pixel has alpha 64.

Blending
~~~~~~~~

Each plane pixel enters the blend as premultiplied color ``C`` (10 bits a
channel), alpha ``A`` (0 to 64), tag ``T`` and coverage. For graphics,
``C = (c10 * A + 32) >> 6``; for video, ``C`` is the filtered color and
``A = 64``. A plane that does not cover the pixel enters with ``C = 0``,
``A = 0``, tag 0 and no coverage, whatever its source pixel holds.

``ZORDER`` assigns a plane to each of four slots, slot 0 at the bottom. The
blend tree computes, per pixel,

- stage 1: ``n01 = z1 over z0`` and ``n23 = z3 over z2``,
- stage 2: ``n = n23 over n01``,
- stage 3: ``out = n over BG_COLOR``,

where ``t over b`` gives, per channel,

- ``C = min(1023, t.C + ((b.C * (64 - t.A) + 32) >> 6))``,
- ``A = min(64, t.A + ((b.A * (64 - t.A) + 32) >> 6))``,
- coverage ``t.cov or b.cov``, and tag the higher of the covered inputs'
  tags (0 if neither is covered),

and the last stage uses ``BG_COLOR`` as an opaque bottom with no coverage:
``C = min(1023, n.C + ((BG * (64 - n.A) + 32) >> 6))``, tag ``n``'s. The
output pixel is ``{tag, R, G, B}``. Because ``ZORDER`` holds only
permutations, the output tag is the highest tag of any plane that covers the
pixel, including planes hidden below an opaque one, and 0 where no plane
covers it.

Underflow and overflow
~~~~~~~~~~~~~~~~~~~~~~

A graphics plane whose next beat has not arrived when its window needs it
covers nothing from that pixel pair to the end of the line, and sets its
sticky ``UNDERFLOW`` status. The rest of that line's beats are discarded: the
channel issues no more requests for the line, and beats of the line that
arrive are dropped. The plane resumes at its next line.

A video plane whose line buffer does not yet hold a source word that the
filter needs at a pixel pair (both source lines are checked) covers nothing
from that pair to the end of the output line, and sets its sticky
``UNDERFLOW`` status. Video source lines are never discarded: a late line is
still written, and the next output line uses it as soon as the words it
needs are there.

The display never stalls, and underflow in one plane affects no other plane.

Registers
---------

Registers are 32 bits on APB (``apb_paddr`` is a byte address; bits 1:0 are
ignored). There are no wait states: ``apb_pready`` is high in every access
phase out of reset, and ``apb_prdata`` and ``apb_pslverr`` are valid with it.
The one exception is an access whose setup phase fell while the APB side was
in reset (including the three ``clk_apb`` edges of its synchronizer after
``rst_apb_n`` rises): it completes, with wait states, on the fifth
``clk_apb`` edge after ``rst_apb_n`` rises. A write takes effect
at the end of its access phase.

``apb_pslverr`` is raised, and nothing changes, for a write or read of an
address not in the map, a write to a read-only register, a write to a staged
register or to ``UPDATE`` while an update is pending, and a write of a
``ZORDER`` value that is not a permutation. A read of an unmapped address
returns 0.

Configuration registers are staged: software writes them over APB and then
sets ``UPDATE.REQ``. The whole staged set is copied to the core at the next
frame start and used for the whole of that frame and until the next update.
Reading a staged register returns the staged value. Fields marked even read
bit 0 as 0; bits outside the fields read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x49474C01
     - identification
   * - 0x004
     - ``UPDATE``
     - R/W1S
     - 0
     - bit 0 ``REQ``: write 1 to request an update; reads 1 while the update
       is pending (from the write until the handshake has returned to idle)
   * - 0x008
     - ``STATUS``
     - R/W1C
     - 0
     - bit 0 ``UNDERFLOW_V0``, 1 ``UNDERFLOW_V1``, 2 ``UNDERFLOW_G0``,
       3 ``UNDERFLOW_G1``, 4 ``CAP_OVERFLOW``, 5 ``UPDATE_DONE``, 6 ``VBLANK``
   * - 0x00C
     - ``IRQ_EN``
     - R/W
     - 0
     - the same bits; ``apb_irq = |(STATUS & IRQ_EN)``
   * - 0x010
     - ``CTRL``
     - staged
     - 0
     - bit 0 ``DISP_EN``, bit 1 ``CAP_EN``
   * - 0x014
     - ``H_ACTIVE``
     - staged
     - 3840
     - bits 12:0
   * - 0x018
     - ``H_TOTAL``
     - staged
     - 4400
     - bits 12:0 (8191 at most)
   * - 0x01C
     - ``V_ACTIVE``
     - staged
     - 2160
     - bits 12:0
   * - 0x020
     - ``V_TOTAL``
     - staged
     - 2250
     - bits 12:0
   * - 0x024
     - ``BG_COLOR``
     - staged
     - 0
     - R[29:20], G[19:10], B[9:0]
   * - 0x028
     - ``ZORDER``
     - staged
     - 0xE4
     - plane of slot 0 in bits 1:0 up to slot 3 in bits 7:6; planes are
       0 ``v0``, 1 ``v1``, 2 ``g0``, 3 ``g1``; only permutations are
       accepted
   * - 0x02C
     - ``CAP_PERM``
     - staged
     - 0
     - bits 1:0, the highest tag that capture may see
   * - 0x100 + 0x40 * n
     - ``P_CTRL``
     - staged
     - 0
     - bit 0 ``EN``; plane ``n`` is 0 ``v0``, 1 ``v1``, 2 ``g0``, 3 ``g1``
   * - +0x04
     - ``BASE_LO``
     - staged
     - 0
     - address bits 31:3 (bits 2:0 read 0)
   * - +0x08
     - ``BASE_HI``
     - staged
     - 0
     - address bits 39:32 in bits 7:0
   * - +0x0C
     - ``STRIDE``
     - staged
     - 0
     - bytes from one source line to the next, bits 23:3
   * - +0x10
     - ``WIN_X``
     - staged
     - 0
     - bits 12:0, even
   * - +0x14
     - ``WIN_Y``
     - staged
     - 0
     - bits 12:0
   * - +0x18
     - ``WIN_W``
     - staged
     - 0
     - bits 12:0, even, at least 2
   * - +0x1C
     - ``WIN_H``
     - staged
     - 0
     - bits 12:0, at least 1
   * - +0x20
     - ``SRC_W``
     - staged, video only
     - 0
     - bits 11:0, a multiple of 4, from 4 to 2048
   * - +0x24
     - ``SRC_H``
     - staged, video only
     - 0
     - bits 12:0, at least 1
   * - +0x28
     - ``STEP_X``
     - staged, video only
     - 0x10000
     - bits 16:0, 1.16 fixed point, at most 0x10000
   * - +0x2C
     - ``STEP_Y``
     - staged, video only
     - 0x10000
     - bits 16:0, 1.16 fixed point, at most 0x10000

The video-only offsets of a graphics plane are unmapped. Software keeps the
staged values inside the limits given above; a value outside them gives no
guarantee for the frames that use it, but never stops later frames from
working.

Status
~~~~~~

The underflow bits and ``CAP_OVERFLOW`` are set in the APB domain while the
core reports the event. The core holds its report from the event until the
second frame boundary after it, where, while the display is disabled, every
64th cycle after the frame start that disabled it counts as one, so every
event is seen. While the report is held, a write of 1
does not clear the bit. ``VBLANK`` is set at the start of every
vertical blanking, and while the display is disabled. ``UPDATE_DONE`` is set
when an update handshake returns to idle. A status bit stays set until
software writes 1 to it. ``apb_irq`` is a level.

Update handshake
~~~~~~~~~~~~~~~~

The update is a four-phase handshake on levels between the APB side and the
core side:

1. Software writes ``UPDATE.REQ``; the APB side raises its request. From
   then on staged registers cannot be written.
2. The core side sees the request through a two-flop synchronizer and, at
   the next frame start, copies the staged set and raises its acknowledge.
3. The APB side sees the acknowledge and lowers the request.
4. The core side sees the request low and lowers the acknowledge. When the
   APB side sees it low, the handshake is idle, ``UPDATE.REQ`` reads 0,
   ``UPDATE_DONE`` is set and the staged registers can be written again.

The core side of the handshake (its request synchronizer and acknowledge)
takes no core reset: the acknowledge only follows the synchronized request,
so it returns to idle by itself, and an update already taken completes its
handshake across a core reset.

Outcome of a reset at each step:

.. list-table::
   :header-rows: 1

   * - Step when the reset arrives
     - ``rst_core_n`` alone
     - ``rst_apb_n`` alone
   * - idle
     - active settings return to reset values
     - staged settings return to reset values; no update
   * - 1 or 2, before the copy
     - the request survives; the update is taken at the first frame start
       after release
     - the update is cancelled, unless the core copies it before its
       synchronizer shows the request low (then as in the next row); staged
       settings clear one ``clk_apb`` cycle later
   * - 2, after the copy, to 3
     - the update is lost with the active settings; the handshake completes
       and ``UPDATE_DONE`` is set
     - the new settings stay active; staged settings clear one ``clk_apb``
       cycle later; no ``UPDATE_DONE``
   * - 4
     - the handshake completes; active settings return to reset values
     - the new settings stay active; no ``UPDATE_DONE``

After either reset the handshake is idle and a new update works normally.

Shared resources and ordering
-----------------------------

- Line buffer macros are single-port. In each cycle the reader (filter side)
  has priority over the writer (fetch side); the writer retries in a later
  cycle. The writer writes source line ``n + 2`` into the storage of line
  ``n`` only behind the reader, that is at words the reader has already read
  for the last output line that uses line ``n``. Which of the two runs first
  in a cycle is not visible at the ports.
- A staged register write and an update request in the same APB transfer
  cannot happen (one address per transfer). A write to a staged register
  while an update is pending gets ``PSLVERR`` and changes nothing.
- A ``STATUS`` write-1-to-clear while the core still reports the event
  leaves the bit set.
- The update and a core status report are independent crossings; their
  relative order at the APB side is free.
- An update requested while the display is disabled is taken within ten
  ``clk_core`` cycles plus the synchronizer.
