Hold repair and the SRAM clocks
===============================

r3 met hold at every corner, but with 5,149 hold buffers, 8% of its placed
cells and most of the rise from 53,945 synthesized to 64,435 placed cells.
Runs h1 to h10 looked for the cause of each class of hold buffer and fixed
it in the clock tree stage. Each run started from the placement of r3,
which none of these changes touch, and went through the clock tree and
global route (h6 to h10 also through detailed route and the final report).
Figures marked "flow" are the layout tool's own, on placement or global
route estimates or on the final extraction. The run r5 from an empty build
folder then went through sign-off (*Sign-off runs*).

Hold buffers by class in r3
---------------------------

``make layout-reports`` classes each hold buffer by the worst hold path
through it, at the fast corner on the final extraction. It then takes all
hold buffers out and times the design again on placement estimates, which
shows the paths that needed them. A class is the first that fits of:
port (an input or output port at either end), sram (into a macro pin),
crossing (launch and capture clocks differ), shift (into a scan input) and
functional.

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Ends under 0 ps, FF
     - Ends under 15 ps, FF
     - Worst, FF (ps)
     - Worst, SS (ps)
     - Mean skew (ps)
   * - port
     - 1,780
     - 499
     - 516
     - -37.6
     - -52.7
     - none, from an input
   * - sram
     - 1,136
     - 315
     - 604
     - -29.2
     - met
     - +15.7
   * - shift
     - 1,965
     - 145
     - 1,230
     - -23.3
     - -17.2
     - +2.3
   * - functional
     - 268
     - 11
     - 95
     - -5.2
     - met
     - +9.5
   * - crossing
     - 0
     - 0
     - 0
     - met
     - met
     -

The skew is the capture clock's arrival less the launch clock's. The func
and shift modes gave the same ends, because the scan input's hold check
stands in either mode. Causes:

- port. An input counts from the mean clock arrival at the registers
  (*Igloolik-CMP design plan*, Timing budgets) with a minimum delay of 0,
  and its path shares no clock path with the register, so the 5% early and
  late derates open a gap of a tenth of the insertion delay, 36 ps at SS
  and 20 ps at FF. The 10 ps hold uncertainty and the flop's hold time
  come on top, against a port buffer and a short wire. Nearly all were the
  fetch response inputs and ``pt_in_data``.
- sram. The SRAM model asks for 50 ps of hold at its inputs (typical view
  only, an estimate), and the SRAM clocks arrived 21 ps early to 27 ps late
  against the flops that launch into them.
- shift. 1,085 of the 1,230 scan hops that drew buffers met hold already,
  but not the 15 ps margin of the flow. The rest hopped between clock
  leaves, with 8.7 ps of mean skew.
- functional. Short register-to-register paths across leaves, most of them
  within the margin.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Result
   * - h1
     - Hold margin 15 to 5 ps; scan chains ordered by clock leaf after the
       tree; SRAM branches tuned at SS; input port registers on branches
       30 ps early
     - 2,886
     - Shift ends under the margin fell from 1,230 to 50. The port ends did
       not move (528), because the early branches reached the fetch
       response registers 34 ps late at FF, and early port registers hand
       their hold on to the next stage. The early branches were dropped.
   * - h0
     - h1 without the early port branches
     - 3,313
     - 676 of them at global route
   * - h2
     - Hold repaired with the delay cells ``HB1xp67`` to ``HB4xp67``
     - 2,834
     - Three SRAM branches 37 to 73 ps late, with their second buffer put
       on the macro's origin. Hold repair at global route padded ends that
       met the margin (41 ends, 1,030 buffers).
   * - h3
     - SRAM branches tuned at FF; delay cells at global route too
     - 2,495
     - Two SRAM branches climbed to the root net and carried the branch
       wire on it: the ``clk_core`` mean arrival rose from 388 to 561 ps.
   * - h4
     - h3 with hold repair in two steps at global route as well
     - stopped
     - Stopped in the tree stage once h3 showed the root net taken
   * - h5
     - Branches tapped at most three levels above the leaf; hold repair
       pads no end that meets the margin
     - 1,018
     - Eleven SRAMs within 4 ps of their FF target, ``u_fetch_g1`` 27 ps
       late
   * - h6
     - Four levels
     - 1,072
     - Higher taps meant longer branch wires: ``u_fetch_g1`` 56 ps late
   * - h7
     - Tap at the nearest tree driver that arrives early enough
     - not routed
     - The two west FIFOs took the root net, 148 and 331 ps late
   * - h8
     - Taps only 15 to 60 ps ahead of the target
     - 1,002
     - ``u_fetch_g1`` 37 ps late, no earlier net in reach
   * - h9
     - Where no earlier net is in reach, the first buffer stands at the
       sinks
     - 854
     - All twelve within 4 ps of target on placement estimates. Sign-off
       (slack only): hold -2.2 ps at FF on three ``pt_in_data`` inputs,
       where the flow saw +4.6 ps
   * - h10
     - Constraints read again before each hold repair
     - 873
     - Sign-off (slack only): hold -0.45 ps at FF on ``pt_in_data[76]``,
       where the flow's final report saw +2.0 ps
   * - h11
     - Hold margin 8 ps
     - 1,019
     - Sign-off (slack only): setup +26.6 ps, hold +1.4 ps
   * - r5
     - h11 from an empty build folder, commit 4d17e70
     - 1,019
     - Same layout as h11, ``SIGNOFF PASS`` (*Sign-off from a clean
       checkout*, run 5)

In h9 the flow timed the input ports against the register pin that was
nearest the mean arrival when the constraints were read after the tree,
and sign-off picks that pin again on the final parasitics. The hold repair
now reads the constraints again first, at the tree and at global route.
That left a 2.5 ps gap on one input between the flow's final report and
sign-off (h10), and the margin went from 5 to 8 ps to cover it together
with the 3 ps that hold loses from global route to the final extraction.

The flow's figures of the routed trials, on the final extraction:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Hold buffers
     - Setup ``clk_core`` / ``clk_fabric``, SS (ps)
     - Worst hold, FF (ps)
   * - r3
     - 64,435
     - 5,149
     - +40.6 / +28.7
     - +13.2
   * - h6
     - 60,329
     - 1,072
     - +69.1 / +27.6
     - +3.8
   * - h9
     - 60,178
     - 854
     - +53.0 / +22.4
     - +2.5
   * - h10
     - 60,197
     - 873
     - +49.3 / +26.9
     - +2.0
   * - h11, r5
     - 60,342
     - 1,019
     - +46.6 / +26.4
     - +4.5

After
-----

r5 on the final extraction, in the same classes (``make layout-reports``):

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers r3
     - Hold buffers r5
     - Ends under 0 ps without buffers, FF, r5
     - Worst without buffers, FF / SS, r5 (ps)
   * - port
     - 1,780
     - 807
     - 496
     - -39.0 / -56.4
   * - sram
     - 1,136
     - 66
     - 0
     - met / met
   * - shift
     - 1,965
     - 66
     - 23
     - -19.2 / -28.2
   * - functional
     - 268
     - 80
     - 21
     - -14.2 / met
   * - crossing
     - 0
     - 0
     - 0
     - met / met
   * - total
     - 5,149
     - 1,019
     - 540
     -

The port class keeps most of what is left. Its cause lies in the port
budgets and the derates, not in the layout, and delay cells are the
cheapest way to pay it. The hold buffers are 1.7% of the placed cells, and
the placed cells fell from 64,435 to 60,342. Sign-off hold at FF fell from
+12.1 to +1.4 ps, since the margin that r3 held everywhere is now spent.

What was not done: the clock insertion delay (about 360 ps at SS), which
sets the port class, was not shortened, and no hold repair runs after
detailed routing. The SRAM branches are tuned on placement estimates, so
after routing four of the twelve lie outside the 8 to 16 ps window at FF
(the widest, ``u_fetch_g0``, at +30.2 ps), all of them early, none late.
