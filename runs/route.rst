Routing and the first sign-off runs
===================================

Runs r1 to r3 took the placed design through the clock trees, global and
detailed routing, the final report and the GDS merge, and each was judged
by a whole sign-off run in both modes at the slow, typical and fast
corners.

r1: first route
---------------

The first routed layout met setup (+25.2 ps at SS) and hold (+3.9 ps at
FF) in sign-off, and failed these items::

    equiv    1 of 12939 registers' next states differ: u_video_v0.u_horizontal.pix_alpha[4]
    structure  drivers: scan_out[0]; unread_input: apb_paddr[0], apb_paddr[1]
    crossings  other/rst_core_n: matches no crossing (shift mode)
    electrical 23 ports meet logic with no buffer
    drc      M6.W.2 x179, V7.M7.EN.1 x48
    clocks   port_skew/func/SS/clk_core 0.052 ns (at most 0.05)
    ir       drop/VDD 10.43 % (at most 3), drop/VSS 9.33 %

Causes and fixes:

- Synthesis shared one constant-0 net between the tied-off ``scan_out``
  ports and some constant registers. Scan stitching moved ``scan_out[0]``
  to its chain but left the tie net with the port's name, and a written
  netlist joined the two again, so ``pix_alpha[4]`` loaded the chain
  output and the port had two drivers. The stitching now renames the tie
  net. The two low address bits are unread by design and are listed.
- The shift-mode crossing entry matched nothing once test mode holds the
  synchronized resets inactive; it was removed.
- Every port that meets logic other than a buffer now gets a ``BUFx2``.
- The M5-to-M8 via stacks were 20 rows tall, which drew M6 pads wider than
  0.64 um and misaligned V6 and V7. They are limited to 8 rows.
- Several SRAM clock pins hung on one leaf net delayed the registers on
  it. Each SRAM now has its own clock buffer.
- The supplies were fed at one point a bump. Modelling each bump as a
  16 um pad joined to the M9 straps under it took the drop to 5.0%.

r2: drop still over
-------------------

Everything but the drop passed: 5.01% on VDD and 4.73% on VSS, both at the
FIFO macros on the north edge, where the macros draw most of the power
(76.6 of 102 mW on the workload). Halving the M8 pitch alone changed
nothing. M5 straps at 2.7 um instead of 5.4 um gave 3.26% in a power-only
run, and M8 at 5.4 um instead of 21.6 um as well gave 1.95%.

r3: every check passes
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r1
     - r3
   * - Setup slack, func SS (ps)
     - +25.2
     - +29.6
   * - Hold slack, func FF (ps)
     - +3.9
     - +12.1
   * - Port-register skew, clk_core SS (ps)
     - 52.1
     - 10.7
   * - Static IR drop
     - 10.43%
     - 1.95%
   * - DRC markers beyond the stock ones
     - 227
     - 0
   * - Placed cells
     - 65,171
     - 64,435

The only item left was the run record, which needs a run with
``--record``. Detailed routing ended with 0 violations; global routing had
no overflow in real tracks (51 gcell edges over the adjusted capacity, all
with free tracks).

Not done at this stage: the SRAM clock pins do not reliably arrive ahead
of the flops that launch their inputs (the lead ranges from -21 to +27 ps,
with 403 hold buffers at SRAM inputs), metal density fill, and an ECO
repair stage (timing passed without one).
