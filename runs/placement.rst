First placements
================

Runs p1 to p3 took the full RTL through synthesis, the floorplan, scan
swap, global placement with scan stitching and detailed placement, timed
at the slow corner with ideal clocks.

p1: first full placement
------------------------

The first placement of the complete RTL gave 59,856 cells and::

    clk_core slow corner: WNS -7.6 ps, TNS -7.6 ps, 1 failing endpoints
    clk_fabric slow corner: WNS -44.1 ps, TNS -181.1 ps, 5 failing endpoints

Between p1 and p2 both the RTL (the video plane's scalers were still being
refined) and the flow settings changed, so this record does not separate
their effects on the cell count (59,856 to 57,620).

p2: scan output on the wrong side
---------------------------------

p2 met clk_core (+2.0 ps) and missed clk_fabric by 56.7 ps on one
endpoint, the ``scan_out[8]`` output. Chain 8 holds the 514 pass-through
flops, which sit in the two end regions of the macro band, and the
stitching had ended the chain at the east end while ``scan_out[8]`` is on
the west edge. The path crossed the whole die.

Fix: the stitching reverses a chain when that brings its last flop nearer
its ``scan_out`` pin.

p3: met
-------

.. list-table::
   :header-rows: 1

   * - Clock
     - p2 WNS (ps)
     - p3 WNS (ps)
   * - clk_core
     - +2.0
     - +3.3
   * - clk_fabric
     - -56.7
     - +8.2
   * - clk_apb
     - +3264.3
     - +3263.8

p3 is the placement that the trial netlist was judged by: both clocks within
5% of their periods, as required, with scan flops, clock gates, 5% OCV and
30 ps uncertainty in. The floorplan check passed all 3,347 items on its
DEF, and the equivalence proof of its netlist against the RTL passed.

Not checked at this stage: hold, routing congestion and DRC (no clock tree
and no routing yet), and timing with extracted parasitics.

Checks seen to fail
-------------------

Each check that CI runs on the placed design was shown once to fail on a
bad input, in scratch copies outside the repository:

- the floorplan check, on a DEF with one line buffer flipped from MY to R0
  (two pin edges no longer face each other across a channel; exit 1);
- the flow's check after global placement, on an unconstrained endpoint, a
  constraint that matches nothing, two overlapping macros and one
  disconnected VDD pin;
- the equivalence step, which passes only on exit 0 (an undecided proof
  ended with exit 2 and failed the step before the reference's unknown
  constant was handled).
