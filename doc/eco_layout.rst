Igloolik-CMP ECO layout
=======================

The ECO revision of Igloolik-CMP changes the tag rule of the video scalers.
In each video plane the tag registers ``top_tag`` of the vertical scaler and
``tag_3`` of the horizontal scaler get a new next-state function, and no
register is added. We do not lay the design out again for this. An ECO
stage takes the routed base database, rebuilds only the logic in front of
the registers whose next state changed, and writes the result as a flow
variant, which then gets its final report, netlist, SPEF and GDS from the
stock flow in the same way as the base.

There are two stages. This note describes the one with new cells, which
release 1.0 delivered and release 1.1 delivers again, now as
``eco-layout-cells`` with the flow variant ``eco_cells``. The metal-only
stage of release 1.1 (``eco-layout``, variant ``eco``) shares its first
steps, the changed registers and the proved patch, maps the patch onto the
free spare cells of the base and routes only the changed nets. It is
described in *Igloolik-CMP design plan*, section ECO, and its runs in the
run record of the ECO revision. Where the text below names ``eco-layout``
and the variant ``eco`` for release 1.0, release 1.1 has
``eco-layout-cells`` and ``eco_cells``.

The patched RTL comes from the ECO's own make include (target ``eco-rtl``)
and its design file ``eco/igloolik_cmp_eco.json``. The stage is in
``flow/eco.mk``, which needs the top Makefile and ``eco/eco.mk``:

.. code-block:: sh

   make -f Makefile -f eco/eco.mk -f flow/eco.mk eco-layout

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Output
   * - ``eco-synth``
     - the ``synth`` stage of the Makefile with ``DESIGN_JSON`` set to the
       ECO design file and ``RUN=build/eco``
     - ``build/eco/synth/netlist.v``
   * - ``eco-layout``
     - changed registers, logic patch and its proof, the layout edit, then
       ``do-6_final.sdc do-6_report do-gds`` and the stage summary for the
       variant
     - ``build/flow/results/asap7/igloolik_cmp/eco/6_final.*``,
       ``build/flow/reports/asap7/igloolik_cmp/eco/eco_summary.txt``
   * - ``eco-checks``
     - ``scan-check`` and ``reset-check`` of ``tools/checks.mk`` with
       ``CHECK_NETLIST`` set to the ECO's ``6_final.v`` and the ECO design
       file, so that the reset check's RTL run is on the patched RTL
     - ``build/flow/objects/asap7/igloolik_cmp/eco/checks``
   * - ``eco-equivalence``
     - the ``equiv_command`` proof of the ECO's final netlist (taps taken
       off) against the patched RTL
     - ``build/flow/objects/asap7/igloolik_cmp/eco/equivalence``

Both ``eco-synth`` and ``eco-layout`` use the content stamps of the
Makefile. ``eco-layout`` runs again only when a hash of its inputs changes:
the two synthesized netlists, the base's ``6_final`` database, netlist, DEF,
SDC and SPEF, the scripts, and the settings and libraries that it names. A
rebuilt base therefore starts the stage again, and nothing in it depends on
the instance names of a particular base, apart from the register names that
come from the RTL.

Method
------

Changed registers
~~~~~~~~~~~~~~~~~

The equivalence checker compares the base's synthesized netlist with the
ECO's, registers paired by name, in a sweep over every compare point. The stage takes every point that the sweep did not
prove equal, whether it differs or stays open, and it stops if a register
is added or removed, if a point is not the data input of a register, or if
the report's counts do not add up. The sweep is used because a plain search
ends once it has found differences, and how many other points it leaves
open then depends on the load of the machine.

A comparison of fan-in cones by structure was tried first and is not used.
Synthesis maps the whole design anew after a change, so on a first scratch
version of the patch 9,972 of the 26,630 end points (register and macro
inputs, output ports) differed in structure, while the checker found 40 that
differ in function.

Logic patch
~~~~~~~~~~~

``scripts/eco_cones.py`` builds the patch from the cones of the changed
registers in the ECO netlist. Register, port and macro pin names match
between the netlists, gate and net names do not, so every net is matched by
function:

- Both the cones and the routed base netlist (``6_final.v``) are simulated
  on 2,048 random patterns, each start point (register output, macro output
  or input port) drawn from a hash of its name.
- A net of the cones whose patterns equal those of a net of the base is
  taken from the base. Where only the complement exists, a new inverter
  reads it. Every other gate is copied, and buffers are passed through.
- Each new net is then tried as a single cell of another net of the base or
  of the patch (two- to four-input AND, OR, XOR, AO, OA forms and their
  inverses), wherever that leaves fewer cells.
- The new logic is mapped again by synthesis, through the commands that
  ``tools/eco.mk`` gives, and the same matching and resubstitution run on
  each result. For the ECO with new cells there are two maps, one for area
  and one in which every cell costs one more than its area, since the
  limit counts cells and an area map prices an inverter at a fraction of a
  gate. Each map takes two texts: the copy of the cones, and the patched
  cones cut at their start points alone, since a remap keeps much of the
  structure of its text and the polarity in which the copy read the base.
- Registers that share no cell form groups, and each group takes its cones
  from whichever candidate builds them with the fewest cells. The merged
  patch is resubstituted, and the smallest candidate is taken.

Simulation only proposes. The checker then proves the patch, on the cones
of the base nets that it reads, equal to the ECO netlist's cones at every
changed register, and the stage stops unless all of them are proved. A
patch with the inputs of one of its cells rotated was seen to fail that proof
at two registers.

Layout edit
~~~~~~~~~~~

``flow/eco_patch.tcl`` runs in the layout tool through the stock flow's
``run`` target, with OpenROAD's commands only:

1. The base's ``6_final.odb`` and ``6_final.sdc`` are read from the base
   folder, and its SPEF gives the timing before the edit.
2. ``global_route -start_incremental``. New cells and nets are created,
   their pins joined to the existing nets by the driver pin of each net, and
   each changed register's ``D`` pin moved to its new net.
3. Gates that nothing reads any more are removed, from the old data nets
   back to registers, macros and ports. Hold buffers of the old paths go
   with them.
4. Each new cell starts at the mean of the pins that it joins, found over a
   few rounds between the new cells. Fill is removed, every cell of the base
   is set ``LOCKED``, ``detailed_placement`` legalizes the new cells, and
   the base cells are set ``PLACED`` again.
5. The wires of every net whose pins changed are destroyed
   (``odb::dbWire_destroy``), and ``global_route -end_incremental`` routes
   them. Estimates on global routes follow the extraction rules, through a
   command of the layout tool that ``tools/eco.mk`` names. That brought the
   base's worst setup slack at SS to 19.1 ps against 28.7 ps from its SPEF,
   where the plain wire values gave 2.8 ps.
6. If a changed register, or a path of the base that the new loads slowed,
   misses setup on global routes, ``repair_timing -setup`` runs on the
   failing paths alone, with sizes, threshold voltages and buffers as its
   moves. A register that misses hold gets a delay cell (``ECO_HOLD_CELL``)
   in front of its data pin, through ``insert_buffer`` with
   ``-buffer_name`` and ``-net_name``. Changed cells are legalized with the
   rest locked, and their nets routed again. A base path counts once it
   falls below both the margin and its own slack on the base's global
   routes, so that the estimate's error on untouched paths does not start
   a repair.
7. ``detailed_route``. On DRT-1231 every signal wire is destroyed and the
   route starts again from the guides. The routed wires are extracted, and
   if setup is still missed, against the base's extracted slack this time,
   step 6 and the route run once more.
8. ``check_antennas``, with ``repair_antennas`` and another route if it
   finds anything, then fill, extraction and the timing after the edit.
9. The database is written as ``6_1_fill.odb`` of the variant, with the
   base's ``6_final.sdc`` as its ``6_1_fill.sdc`` and ``5_route.sdc``.

Fill does not count in the sign-off command's cell figures, so the stage
removes all of it and fills anew (in run e1, 92,634 fill cells were placed
and ``cells_added`` was 145).

.. list-table:: Settings of ``flow/eco.mk``
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``ECO_DESIGN_JSON``
     - ``eco/igloolik_cmp_eco.json``
     - design file of the ECO
   * - ``ECO_RTL_TARGET``
     - ``eco-rtl``
     - target that writes the patched RTL
   * - ``ECO_RUN``
     - ``build/eco``
     - run folder of the ECO's synthesis
   * - ``ECO_VARIANT``
     - ``eco``
     - flow variant of the result
   * - ``ECO_PREFIX``
     - ``eco``
     - start of the names of new cells and nets
   * - ``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``
     - 10, 0
     - slack in ps below which the paths are repaired
   * - ``ECO_HOLD_CELL``
     - ``HB1xp67_ASAP7_75t_R``
     - delay cell for hold, one of the flow's ``HOLD_DELAY_CELLS``

Frozen
------

.. list-table::
   :header-rows: 1

   * - What
     - How it is held
   * - macros, pins, die and core
     - no command of the stage places, creates or moves them
   * - clock tree
     - no flop is added, and the clock buffers are locked with every other
       base cell; sign-off's ``frozen`` check compares the tree
   * - power grid (M8, M9, V7, V8 and the rest)
     - no grid command runs, and signal routing stops at M7
   * - base cells
     - ``LOCKED`` during each legalization; the timing repair may size a
       cell of a failing path, which the summary lists as resized
   * - scan chains
     - unchanged, since only gates between registers change

A new flop is not supported. The stage stops with the names of added or
removed registers, so that a patch that needs one is noticed, and such a
flop would have to be hung on a leaf of its clock and stitched into the
chain of its neighbour by hand.

Runs
----

Both runs are ``make eco-layout`` on the base routed at 17:26 on
2026-12-25 (64,435 cells). Run e1 took the first ECO patch (18:52), and the
stage as it was then, with a repair by sizes alone. Run e2 took the final
patch (last edited at 19:55), whose slot terms are shared by each plane
and read ``weight``, ``rd_upper`` and ``rd_lower`` directly, with the stage
as it stands. Run e2 took about a minute, and two runs of the stage on
the same inputs gave the same DEF. The figures of the stage come from its
summary (``eco_summary.txt``), and the sign-off figures from ``signoff
run`` with ``--only``, on a configuration that points at the variant.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run e1
     - Run e2
   * - changed registers (of 28,395 compare points)
     - 40
     - 40
   * - patch: copy of the cones / mapped again / taken
     - 157 / 146 / 145
     - 143 / 133 / 131
   * - cells added (sign-off ``cells_added``)
     - 145
     - 139 (131 of the patch, 5 slew buffers, 3 hold buffers)
   * - cells removed / resized / moved
     - 35 / 0 / 0
     - 35 / 13 / 0
   * - nets rerouted (sign-off ``nets_rerouted``)
     - 367
     - 369
   * - worst setup slack at SS, all / ECO paths (ps)
     - 28.7 / 32.8
     - 14.9 / 14.9
   * - worst hold slack at FF, all / ECO paths (ps)
     - 13.2 / 36.0
     - 13.3 / 35.1
   * - sign-off setup / hold slack (ps)
     - 29.5 / 12.1
     - 29.5 / 12.1
   * - router violations after detailed route
     - 0
     - 0

Run e3 took the stage as it stands on r5, the base after the hold
closure (60,342 cells), inside the clean ``make signoff`` of commit
29202bb. It added 135 cells (131 of the patch, 4 of repair), removed 34,
resized 15 and moved 2, and sign-off of the ECO passed with +26.4 ps of
setup and +1.3 ps of hold. Its record is *ECO revision on the routed base*
in the run records.

In run e2 the patch put new loads on the output of ``rd_upper[0]`` of each
vertical scaler, which also starts the read-limit paths of the line
buffer, and on the sum bits of the horizontal phase adder, whose cells are
weak. With a repair of the new cells alone the read-limit paths missed by
49 ps, and sign-off found two pins over the slew limit of 320 ps (337.5 ps
at an input of a new cell and at a hold buffer of the base, on one adder
sum). The repair now fixes slew and load on the nets of the edit
(``repair_design`` with every other net under dont-touch) and setup on
every failing path, also one of the base, and may size a base cell or
buffer a net of the edit. In run e2 it added 5 slew buffers, sized 13 base
cells (5 flops of the scalers to faster threshold voltages among them)
and added 3 hold buffers. Its estimate on global
routes was some 30 ps early on the new paths, so the first round ended at
-13.2 ps after extraction and the second at +14.9 ps. That is why the
second round exists and the setup margin is 10 ps.

Worst slack in ps of run e2, over all paths and over the paths into the
changed registers, from the stage's own timing:

.. list-table::
   :header-rows: 1

   * - State
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - base, its SPEF
     - 28.7 / 181.4
     - 194.3 / 527.2
     - 31.4 / 73.1
     - 13.2 / 28.2
   * - base, global routes
     - 19.1 / 184.6
     - 187.8 / 526.9
     - 29.4 / 68.4
     - 14.0 / 25.7
   * - ECO, global routes
     - -127.8 / -127.8
     - 187.8 / 381.8
     - 29.4 / 94.6
     - 14.0 / 30.9
   * - ECO, first repair
     - 19.1 / 20.7
     - 187.8 / 437.4
     - 29.4 / 94.6
     - 14.0 / 30.9
   * - ECO, routed and extracted
     - -13.2 / -13.2
     - 194.3 / 431.4
     - 30.5 / 102.7
     - 13.3 / 34.8
   * - ECO, second repair, final
     - 14.9 / 14.9
     - 194.2 / 431.1
     - 30.5 / 103.1
     - 13.3 / 35.1

Pins over their slew or load limit, in the stage's own timing: none in the
base, 2 and 0 on the global routes of the edit, none at the end.

The router left no violation. It gave the warning DRT-9916 after each
route, on three violations among cells and blockages (a short on M5) that
it does not count. The base's own route gives the same warning with the
same count. Of the 131 new cells 124 lie within 5 um of a macro, and none
of the 290 nets that the edit touched has a macro pin. The largest distance
of a new cell from its start place was 22.5 um.

Checks on the ECO netlist of run e2:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``eco-checks``, scan shift
     - passed on all 10 chains
   * - ``eco-checks``, four-state reset
     - every control output known after reset, on the patched RTL and on
       the ECO netlist
   * - ``eco-equivalence``
     - EQUIVALENT (exit 0) against the patched RTL
   * - sign-off ``frozen``
     - 9 of 9 items passed (ports, pins, pin order, outline, clock tree, M8,
       M9, V7, V8 against the base DEF)
   * - sign-off ``goals``
     - ``cells_added`` 139 (at most 150) and ``cells_moved`` 0 (at most 400)
       passed; ``bench_pixels_per_cycle`` and ``die_area_um2`` not
       measured in that run
   * - sign-off ``placement``, ``grid``, ``macros``, ``routing``
     - passed (``antenna``: not applicable, the kit has no antenna rules)
   * - sign-off ``slack``, ``electrical``, ``parasitics``, ``corners``,
       ``clocks``
     - passed, with 29.5 ps of setup and 12.1 ps of hold slack
   * - sign-off ``structure``, ``size``, ``crossings``, ``sdc``,
       ``constrained``, ``exceptions``
     - passed
   * - sign-off ``equiv``
     - passed, the final netlist against the ECO's synthesized netlist, with
       ``scan_en`` and ``test_mode`` at 0 and the scan outputs left out
   * - sign-off ``rtl``
     - passed against the patched RTL; 1,092 of 41,315 compare points (in
       ``u_blend`` first) rest on 20,000 random cycles, as the check notes

Open points
-----------

- The sign-off checks ``drc``, ``lvs``, ``power``, ``ir`` and those that
  need the bench (``bench``, ``coverage``, ``mutants``, ``gatesim``) were
  not run on the layout of the ECO, nor the project checks ``lock``,
  ``design``, ``rebuilt``, ``levels``, ``faults`` and ``record``. The
  ``goals`` check also listed ``bench_pixels_per_cycle`` and
  ``die_area_um2`` as not measured, because the checks that measure them
  were left out of that run.
- The delay cells for hold were seen to work only in a trial run of run
  e2's inputs with a hold margin of 60 ps (8 delay cells, worst hold of the
  ECO paths at FF from 35.1 to 63.4 ps, 147 cells added). The restart on
  DRT-1231 and the antenna repair were not needed in any run.
- The remapping of the patch aims at area and not at delay, so its late
  paths lean on the timing repair.
