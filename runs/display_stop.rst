Fetch after a display stop
==========================

A frame start that turned the display off left every fetch channel running
on the old frame. The channel restarts only on ``frame_start``, and the
timing generator raised it only at an update point that kept the display
on. At the update point that turned it off, ``request_done`` stayed low and
the channel went on through the old frame's lines, one request a cycle as
its credit allowed, while its copies of the active configuration (beats and
lines a frame, stride) already followed the new set. Window compare, line
buffers, scalers and capture packing kept the old frame's state the same
way, but with the display off they were idle and showed nothing at the
ports.

Fix
---

The timing generator now raises ``frame_start`` when a running display
stops (``frame_start <= stop_frame & running`` in its idle branch). The
configuration loaded at that edge has every plane enable off, because the
active plane enables are gated by ``DISP_EN``, so each channel restarts
with nothing to request and discards the responses still due, as at any
frame start. A stop while the generator is already idle raises nothing.
The RTL change is one term in ``rtl/cmp_display_timing.sv``; the ECO
revision's patch and the wide derivative's line buffer do not touch it.

Test
----

``tests/display_stop/display_stop_tb.sv`` drives the block at its ports:
raster 100 / 134 x 7 / 43, ``v0`` on a 2000 x 6 source (6,000 beats) with
frames of 2,881 cycles, a fabric that accepts each request in its cycle and
answers 2 to 40 cycles later. After two frames it stops the display by an
update (case 1), and again with a new ``v0`` source and raster staged for
a later enable (case 2), then runs 4,000 more cycles. It takes the
disabling frame start from the display port, ``H_TOTAL`` / 2 - 12 cycles
after the first beat of the last line shown. A probe run that also printed
the internal ``frame_start`` found it in that cycle in all eight frames of
both cases; the probe is not part of the test.

``make display-stop-check`` runs it on the RTL of the base, the ECO
revision and the wide derivative; ``make display-stop-check-fault`` runs
it on a copy of the timing generator without the fix. Both are in
``make ci``. Requests counted by the test (simulator, seed fixed in the
testbench):

.. list-table::
   :header-rows: 1

   * - RTL
     - Case 1, after the stop
     - Case 2, after the stop
     - Outside the source image
     - Issued in the stopped frame
   * - before the fix
     - 2,625
     - 2,697
     - 1,165 (case 2; first at ``0x10_0110_5DB8``)
     - 2,516 of 6,000
   * - base, ECO revision
     - 0
     - 0
     - 0
     - 2,516 of 6,000
   * - wide derivative
     - 0
     - 0
     - 0
     - 2,520 of 6,000

The layouts were built again from this RTL: synthesis of the 1.0 GHz
grade gives 48,413 cells against 48,294, and record run 21 signed off
every delivered revision of the four layouts (*Sign-off from a clean
checkout*). The tree of the grades needed work after it (*Clock leaves of
the grades after the display-stop RTL*).

Not covered: the test runs the default ``HTAPS`` of 2 only, one raster and
one fabric latency range, and the RTL only (the layouts' netlists are held
to the RTL by the equivalence proofs of sign-off and the flow).
