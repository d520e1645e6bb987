Clock gating and the clk_core distribution
==========================================

Release 1.2 gates the clocks of register groups from their enables and
builds a faster ``clk_core`` tree. These runs decided how. Each started from
synthesis of the frozen RTL and went to the final report (``make final``);
figures are the flow's own, on the final extraction, unless sign-off is
named. Sign-off runs with ``--only power,slack`` judged g8 and g11, and a
whole sign-off judged g13.

Tree cells
----------

The 1.1 tree is built of RVT buffers, since the first threshold voltage
named gives the clock cells, and reaches the ``clk_core`` flops at 344 to
373 ps at SS. On the placement of the 1.1 release run, the tree stage alone
was run three times, with only the buffer list changed (insertion of the
``clk_core`` flops on placement estimates, mean and range):

.. list-table::
   :header-rows: 1

   * - Tree cells
     - SS (ps)
     - FF (ps)
     - Buffers
   * - RVT (as 1.1)
     - 376.3 (372.0 to 395.1)
     - 214.3
     - 620
   * - LVT
     - 308.0 (299.1 to 330.2)
     - 193.7
     - 620
   * - SLVT
     - 243.5 (237.7 to 266.5)
     - 159.6
     - 834

Only SLVT meets the 285 ps goal with room for routing, so the tree and the
SRAM branches are SLVT from g8 on. The flops stay RVT.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Mean SS / FF (ps)
     - Furthest from mean SS / FF (ps)
     - Clock buffers
     - Hold buffers (at SRAM inputs)
     - Setup (ps)
   * - g8
     - 511 gates inferred in synthesis, SLVT tree, setup only at the tree
       stage
     - 241.3 / 157.1
     - 21.4 / 14.9
     - 1,173
     - 1,020 (208)
     - +37.6 sign-off
   * - g9
     - as g8, skew bound 20 ps, repeaters on far SRAM branches
     - 263.0 / -
     - 21.0 / -
     - 1,244
     - 1,067 (105)
     - +52.3 flow
   * - g10
     - bound 25 ps again, repeaters, tree evened out after routing
     - 262.4 / -
     - 19.9 / -
     - 1,173
     - 883 (68)
     - +54.0 flow
   * - g11
     - as g10, the layout sizes the clock gates
     - 237.1 / 154.1
     - 16.5 / 17.2
     - 537
     - 870 (81)
     - +31.5 sign-off
   * - g12
     - as g11 without evening out after routing
     - 237.2 / 154.1
     - 16.5 / 17.2
     - 537
     - 965 (81)
     - +24.1 flow
   * - g13
     - as g11, hold into the SRAMs only on the extracted route
     - 236.5 / 153.5
     - 16.2 / 17.0
     - 537
     - 830 (8)
     - +22.9 flow

g8 met the insertion goal at once, but 45 flops lay more than 18 ps after
the mean at SS, all behind gates with a ``BUFx4`` between gate and flops
(``clknet_0__014520_`` and six more in the north band). The FIFO branches
came out 6 to 27 ps late at FF on placement estimates and drew 208 hold
buffers. Sign-off's power check on g8 read 20.65 mW outside the macros.

A 20 ps skew bound (g9) made the tree 20 ps later and no tighter. Evening
out the routed tree (g10) took the spread to 19.9 ps and cut 184 hold
buffers. The tree builder had put a buffer behind 556 of 562 gates, since
the gates were fixed at ``ICGx1``; freed to size them (RVT ``ICGx1`` to
``ICGx5``), it put a buffer behind 30 and built the whole tree with 560
buffers instead of 1,173 on the same placement, 14 ps earlier (g11). The
evening out after routing saves 95 hold buffers (g11 against g12).

In g11 ``u_fetch_v1`` lagged by 6.9 ps on global routes and got 81 hold
buffers, yet led by 18.4 ps once routed. Leaving the hold into the SRAMs to
the repair of the extracted route (g13) removed them. The SRAM leads of
g13 are in *Igloolik-CMP design plan*, Clock distribution.

Sign-off of g11 (power and slack only): setup +31.5 ps, hold +8.4 ps,
20.42 mW outside the macros. The whole sign-off of g13 is run 10 of the
release (``runs/release12.rst``).

Gate enables and test enables
-----------------------------

The gates' enable checks are timed like any other path. On the release
layout (g15, the flow's constraints and final extraction) the worst of
the 562 enable pins are::

    clk_core   setup SS  clockgate$_387/ENA (ICGx4)                 slack  144.18 ps
    clk_fabric setup SS  u_pass.u_stage1_gate.u_icg/ENA (ICGx2)     slack   60.81 ps
    clk_apb    setup SS  u_registers.g_plane[2].u_base_lo.u_gate... slack 4088.61 ps
    clk_core   hold  FF  clockgate$_494/ENA (ICGx4)                 slack   30.27 ps

so no enable path comes near the worst register path (+30.6 ps at SS in
sign-off). The enables that synthesis gates are register outputs a few
gates deep, and the gate's clock arrives about one cell earlier than its
registers'.

The inferred gates come out of synthesis with their test enable tied low.
In g8 the layout put them on ``scan_en`` at the root, 562 loads on one net,
and the flow's timing of ``scan_en`` against ``clk_core`` failed by 172 ps
at placement. From g9 on they join the scan enable tree in 20 um rows. The
flow check (``make ci-flow``) now fails unless every gate's test enable
reaches ``scan_en`` through buffers alone; it reported 562 gates on
``scan_en`` for g13 and failed on a copy with one test enable moved to a
floating net.

Not done
--------

- The SRAM branches were not tuned on routed figures, so nine of twelve
  leads lie above the 8 to 16 ps window after routing.
- No trunk was drawn by hand. The tree builder's trunk matches the plan's
  derivation (39 and 81 ps at its two stages against about 40 and 80 ps).
