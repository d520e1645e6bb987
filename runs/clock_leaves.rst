Clock leaves of the grades after the display-stop RTL
=====================================================

The goal for ``clk_core`` is every register within 20 ps of the registers'
mean arrival at SS and at FF. Run 20 built the four layouts from the RTL
with the display-stop fix (*Fetch after a display stop*) and the flow of
release 1.6 unchanged. The derivatives met the goal (15.9 and 17.0 ps at
SS); the grades did not::

    clk_core flops from their mean  <= 20 ps at SS and FF  slow mean 226.1 ps, furthest 23.8 ps of 11706 flops; fast mean 148.0 ps, furthest 15.6 ps of 11706 flops  FAIL
    clk_core flops from their mean  <= 20 ps at SS and FF  slow mean 244.4 ps, furthest 32.0 ps of 11706 flops; fast mean 159.1 ps, furthest 18.0 ps of 11706 flops  FAIL

The RTL change is one term, but it moves synthesis (48,294 to 48,413 cells
in the 1.0 GHz grade) and with it the placement and the tree.

Cause
-----

In both grades the latest registers were ``u_graphics_g0``'s raw
registers. At placement their gates (``clockgate$_17``, ``clockgate$_2``
and their neighbours) stood beside their enable logic, 19 to 23 um from
their registers in the 1.0 GHz grade. The tree builder left them there and
drove the registers through a ``BUFx8`` of their own, so these registers
sat one stage below every other register::

    clkbuf_0__014287_ BUFx8_ASAP7_75t_SL at (86.4, 111.8) fanout 8, fed by clockgate$_17 ICGx2_ASAP7_75t_R: 8 tail flops, e.g. u_graphics_g0.raw[0][0] +23.5
    clkbuf_0__014272_ BUFx8_ASAP7_75t_SL at (85.4, 108.3) fanout 8, fed by clockgate$_2 ICGx1_ASAP7_75t_R: 8 tail flops, e.g. u_graphics_g0.raw[2][10] +19.7

The routed tree's evening out (``ROUTE_CLOCK_SKEW``) does not reach this:
it judges the skew of all sinks, SRAM branches and gate pins included
(103.9 ps for ``clk_core``), and undid its round, which cost setup.

Trials
------

Each trial restarted from run 20's placement at the tree stage and ran to
the final layout. Figures are the flow's, the furthest register from the
mean at SS and FF, in ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - 1.0 GHz, SS / FF
     - 1.2 GHz, SS / FF
   * - run 20
     - release 1.6 flow
     - 23.8 / 15.6
     - 32.0 / 18.0
   * - t1
     - gates of up to 16 registers held at their registers' middle beyond
       15 um (36 and 52 gates)
     - 28.5 / 22.5
     - 16.2 / 11.5
   * - t2
     - leaves over 14 ps late sized up, early ones down, a buffer under a
       gate taken out
     - stopped: 21.5, 39.1, 29.3 in its rounds
     - stopped: 42.0, 110.9, 56.1
   * - t3
     - as t2 at 17 ps, the gate left alone sized to ``ICGx4``
     - 21.8 / 15.4
     - 27.5 / 17.3
   * - t4
     - t1 and t3
     - 24.1 / 19.6
     - 16.2 / 11.5
   * - t5
     - t3, but a late gate's driving buffer sized up instead of the gate;
       with t1
     - 22.9 / 17.6; 29.4 / 21.9
     - not run
   * - t6
     - t3 at 15 and at 19 ps
     - 25.8 / 24.4; 21.9 / 15.1
     - not run

In t2 a gate of one drive strength left to drive its registers alone came
out 39 ps late (the round's spike); t3 gives it ``ICGx4``. Sizing a late
gate up barely moves it, since its lateness is that of its input, and
sizing the buffer ahead of it (t5) moved its other leaves too. The leaf
rounds shift the tree's mean and make other leaves the tail: in t3 the
last ones were the gates of ``u_video_v1``'s line buffer under a
``BUFx24`` leaf, already the largest size. Holding far gates at their
registers gave the 1.2 GHz grade a tree within the goal, but the
1.0 GHz grade another tree whose vertical-scaler leaves on ``BUFx4`` lay
28.5 ps late.

Taken
-----

The 1.2 GHz grade takes t1 (``CLOCK_GATE_REACH`` 15 um) and the 1.0 GHz
grade takes t3 (``CLOCK_LEAF_CLOCKS``, bound 17 ps); the derivatives keep
their trees. The 1.0 GHz grade misses the goal by 1.8 ps at SS in t3.
Four kinds of change were tried on it; none met 20 ps, so the goal stays
open with its best figure.

Not tried: a post-route stage that sizes leaves on the extracted route,
and moving a late gate to an earlier tap of the tree.

Bound on the extracted route
----------------------------

Run 21 (4eb9ae7) put the 1.0 GHz grade's latest ``clk_core`` registers
21.8 ps after their mean at SS in the final report, where the goal is
20 ps, and the project's target check failed on it. The tail had moved:
the leaf mending of the tree stage works on placement estimates, and the
latest leaf after routing was ``clockgate$_17`` (8 ``u_graphics_g0`` raw
registers, ``ICGx5``) under ``clkbuf_leaf_65`` (``BUFx4``), whose other
four leaves lay +0.4 to +7.2 ps from the mean. Nothing after the tree stage
bounded the leaves. Final report of run 21, leaves over 16 ps at SS::

    +21.8  clockgate$_17   under clkbuf_leaf_65  (BUFx4)
    +18.4  clockgate$_485  under clkbuf_leaf_226 (BUFx16f)
    +17.3  clockgate$_417  under clkbuf_leaf_226
    +16.7  clockgate$_383, clockgate$_306; +16.6 clockgate$_290; +16.3 clockgate$_298

A step in the route stage now times every register on the extracted route
at SS and FF, midway between early and late as the stage reports do, and
gives a leaf whose latest register lies more than the bound after the
mean its clock from the net ahead of the buffer that feeds it, where its
earliest register stays within the bound (``ROUTE_LEAF_CLOCKS``,
``flow/route_done.tcl``). The changed clock nets are routed again. Both
trials restarted from run 21's global route of each layout and ran to the
final report (flow figures, ps).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - 1.0 GHz, SS / FF
     - Other layouts
   * - run 21
     - no bound after the tree stage
     - 21.8 / 15.4
     - 16.2 / 11.5 (1.2 GHz), 15.9 / 15.4 (area-recovery), 17.0 / 10.4
       (wide)
   * - t7
     - bound 18 ps before the repair of the routed design, every late leaf
       of a round moved
     - 50.3 / 22.1
     - no leaf moved, final DEFs the same as run 21's
   * - t8
     - bound 18 ps after the repair, one leaf a feeding net and round, the
       repair run again where a leaf moved
     - 17.6 / 16.8
     - no leaf moved, final DEFs the same as run 21's

t7 measured the tail before the repair at 20.3 ps and moved 16 gates in
its first round, 10 of them onto ``clknet_4_16__f_clk_core``; the load made
the leaves left under that net later, and its second round moved 35 more.
Before the repair the tail is not the final one either: the repair took
``clockgate$_17`` from under the bound (18 ps) to 21.8 ps. t8 reads
the tail after the repair, where it equals the final report's, and moves
``clockgate$_17`` onto ``clknet_leaf_7_clk_core`` (ahead of the ``BUFx4``,
33.5 / 20.0 ps at SS / FF) and ``clockgate$_485`` onto
``clknet_4_16__f_clk_core`` (ahead of the ``BUFx16f``, 27.0 / 16.2 ps).
The two nets routed with no violation, the repair's extra round kept
+23.7 ps of setup and +10.1 ps of hold on its own timing, and the final
report read +23.6 ps of setup at SS and +8.6 ps of hold at FF, as in run
21. The earliest register at FF is then a moved one (``u_graphics_g0.raw``,
16.8 ps before the mean). t8 is taken.
