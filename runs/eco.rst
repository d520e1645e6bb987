ECO revision on the routed base
===============================

Run e3 is ``make eco-layout`` on the routed base r5, inside the clean
``make signoff`` of commit 29202bb, with the final RTL patch. Runs e1 and
e2 had taken the stage on r3, the base before the hold closure
(*Igloolik-CMP ECO layout*). The stage found the changed registers with an
equivalence sweep of the two synthesized netlists, proved its logic patch
against the patched netlist, and laid it into the base database. The
figures come from the stage's summary (``eco_summary.txt``) and from the
ECO's sign-off run (*Sign-off from a clean checkout*).

Changes
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - e3 (stage summary)
     - Sign-off of the ECO
   * - changed registers
     - 40 of 28,395 compare points: ``top_tag`` (16 bits a plane) and
       ``tag_3`` (4 bits a plane) of both video planes
     -
   * - patch
     - 143 cells copied from the cones, 133 after remapping for area, 131
       taken, reading 133 nets of the base
     -
   * - cells added
     - 135 (131 of the patch, 4 of slew and timing repair, no delay cell)
     - 135 (at most 150)
   * - cells removed
     - 34 (the old tag cones and their hold buffers)
     - 34
   * - cells resized
     - 15
     - 15
   * - cells moved
     - 2
     - 2 (at most 400)
   * - nets rerouted
     - 189 whose wiring differs
     - 358
   * - flops added
     - 0
     -

The two counts of rerouted nets differ in what they take as a change: the
stage counts nets whose wiring differs, and sign-off counts every net with
a changed pin or wire.

Timing
------

Worst slack in ps, over all paths and over the paths into the changed
registers, from the stage's own timing:

.. list-table::
   :header-rows: 1

   * - State
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - base, its SPEF
     - 26.4 / 187.7
     - 194.1 / 532.1
     - 18.6 / 67.7
     - 4.5 / 25.7
   * - ECO, global routes, before repair
     - -148.3 / -148.3
     - 189.5 / 405.9
     - 19.0 / 115.1
     - 6.7 / 39.0
   * - ECO, repaired on global routes
     - 18.7 / 18.7
     - 189.5 / 445.8
     - 19.0 / 115.1
     - 6.7 / 39.0
   * - ECO, routed and extracted
     - -22.5 / -22.5
     - 194.1 / 443.7
     - 18.6 / 124.7
     - 4.5 / 43.6
   * - ECO, final, after the second round
     - 23.0 / 23.0
     - 194.0 / 443.5
     - 18.7 / 124.8
     - 4.5 / 43.6

Sign-off of the base gave +26.6 ps setup and +1.4 ps hold, and of the ECO
+26.4 ps and +1.3 ps. The new logic reads ``rd_upper[0]`` of each vertical
scaler and the sum bits of the horizontal phase adder, so before repair it
loaded a read-limit path of the line buffer (-148.3 ps on global routes).
The repair sized cells and added four buffers on the touched nets, and the
second round mended the 45 ps that the global-route estimate had been
early on those paths.

Router near the macros
----------------------

- 122 of the new cells lie within 5 um of a macro, and the most that
  legalization moved a new cell from its first place was 26.5 um.
- 289 nets were touched, none on a macro pin.
- Detailed routing ended with 0 violations, with the warning DRT-9916
  twice, which the base route also gives. No retry and no antenna repair
  were needed.
- M8, M9, V7 and V8 kept every shape (793, 24, 5,673 and 732), and the
  pins, macros and die are unchanged.

Not done: a patch that adds a flop is not supported, since none is
needed; the stage stops and names such a register.

Release 1.1: metal-only attempts
--------------------------------

In release 1.1 the ECO revision is to be a metal-only change of a base with
spare cells (``make eco-layout``, *Igloolik-CMP design plan*, section ECO).
The patch is mapped onto the free spare types of the base (174 gates
against 131 with every cell), each gate takes a free spare of its function
by distance, and only the nets whose pins change are routed again, with
every other wire held. Three attempts were made (e4 to e6), each from a
full base run. The figures are the stage's own timing at SS over the paths into the
40 changed registers.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Base
     - Read-path islands
     - Repair
     - Routed
     - After repair
   * - 1
     - s13
     - 4 along each channel, 1 under each line buffer
     - none
     - -348.3 ps
     - -348.3 ps (66 slew misses)
   * - 2
     - s13
     - as attempt 1
     - spare buffers on nets with edges over 60 ps (79 taken)
     - -348.3 ps
     - -243.4 ps (17 slew misses)
   * - 3
     - s14
     - where the logic in front of the tag registers lies
     - as attempt 2 (75 taken)
     - -225.1 ps
     - -139.2 ps (none)

Sign-off of attempt 3 read -113.2 ps at SS (7 of 27,329 endpoints, worst
``u_video_v0.u_horizontal.phase[1]`` to ``tag_3[2]``), and passed every
other check it ran, ``frozen`` (base layers, clock tree, M8, M9, V7, V8)
and ``equiv`` among them. No cell was added or moved. Hold at the changed
registers stayed at +39 ps or more at FF, so no spare delay cell was
taken. Trials on the bases s1 and s10, before the review fixes of the
spare plan, gave -200.7 and -233.4 ps with no repair.

The cause is the same in all three. The patch chains six to eight gates
from the source window and the read registers to the tag registers, and a
gate's spare lies 12 to 15 um on average and up to 50 to 60 um from the
place that its pins ask for. Each hop then drives 5 to 13 fF of wire from
an x1 gate, with edges of 100 to 300 ps before repair. A spare buffer
sharpens the edges but adds its own stage. In release 1.0 the same logic
at its ideal places routed at -13 ps before sizing, so the metal-only
revision would need x2 spares of every patch type at the gates' own
places. The revision stays on the pending list with -113.2 ps, and the ECO
revision with new cells (``make eco-layout-cells``) is the delivered one.

The router held every other wire in attempts 1 to 3:
``scripts/eco_report.py`` found no net outside the stage's list with
another pin or wire. An earlier form of the stage only made the other
nets dont_touch, and the router still moved 45 of them to make way, which
the same check caught and failed on. The stage now detaches those wires
while it routes and lets their shapes stand as special wiring, and attaches
them again after.

Release 1.2
-----------

Run r10 ran the stage of attempt 3 unchanged on the gated base of
release 1.2, whose spare grid is sparser (836 spares against 1,036). It
took 170 spare gates and 69 spare buffers, added and moved no cell, held
every other wire, and routed with no violation. The stage's timing read
-182.0 ps at SS and sign-off -153.5 ps (5 of 27,840 endpoints, worst
``u_video_v1.u_horizontal.phase[2]`` to ``tag_3[2]``), with hold +7.7 ps at
FF. No new attempt was made, and the revision stays on the pending list.

The patch with new cells in release 1.2
---------------------------------------

On the 1.2 base the ECO with new cells added 148 cells (143 of the patch)
against 136 (131) on 1.1, two under the limit of 150. Both bases give the
same 40 changed registers and the same 158 start points, all register
outputs, and no clock gate or enable net lies in any cone. Nearly all of
the growth is inverters, 16 against 6:

.. list-table::
   :header-rows: 1

   * - Registers
     - Copy of the cones, 1.1 / 1.2
     - Patch taken, 1.1 / 1.2
   * - ``u_video_v0`` ``tag_3``
     - 16 / 21
     - 14 / 18
   * - ``u_video_v1`` ``tag_3``
     - 19 / 22
     - 17 / 20
   * - ``u_video_v0`` ``top_tag``
     - 54 / 54
     - 52 / 52
   * - ``u_video_v1`` ``top_tag``
     - 54 / 55
     - 48 / 53

The cause is the clock gating of 1.2. The ``window`` registers of the
horizontal scalers now sit behind gates, and their D input is a plain
inverter, where in 1.1 it came from a hold multiplexer that read the true
output through an inverter on QN. The scan flops have QN only, so the
true outputs of ``window[63]``, ``window[94]`` and ``window[95]`` no longer
exist in either plane, and the new ``tag_3`` rule reads exactly those bits.
With those four nets taken out of the 1.1 base's reusable nets, the 1.1
patch builder gave 147 cells and 18 and 18 for the two ``tag_3`` groups,
close to 1.2's figures. The remap for area kept the inverters: it keeps the
copy's structure and polarity, and prices an inverter at little while the
limit counts cells. Mapped alone, ``tag_3`` gave 15 and 18 cells on 1.1
against 20 and 24 on 1.2 for every seed from 0 to 7.

The cause lies in the ECO stage rather than in the patch, so the stage now
maps the patch twice, for area and for the fewest cells, each from the copy
and from the cones cut at their start points, and takes for each group of
registers that share no cell the candidate with the fewest cells there
(*Igloolik-CMP ECO layout*). The stage's sweep of dead logic also
stopped on the new patch, which frees a gate with two inputs on one net,
since its queue held a net that an earlier step had destroyed; it now holds
net names. Results of ``make eco-layout-cells``:

.. list-table::
   :header-rows: 1

   * - Base
     - Before: added (patch), removed, resized, moved
     - After
   * - 1.0 GHz grade (release 1.2 base)
     - 148 (143), 32, 13, 5
     - 137 (129), 34, 9, 3
   * - 1.2 GHz grade (f3)
     - 146 (139), 32, 27, 10
     - 140 (133), 32, 16, 9

The metal-only patch builder gives the same patch as before (170 cells),
and on the 1.1 base the new builder gives 128 cells against 131 (not laid
out). The metal-only stage's sweep has the same pattern and was left as it
is, since its patch does not free such a gate.

Landing of the patch
--------------------

The stage places each new cell at the mean of its connections and lets the
legalizer find a free site. For 114 to 123 of the 127 to 133 patch cells
that mean falls on a macro or its halo, since the read path straddles the
line buffers; the legalizer then takes them to the nearest free rows. The
distances, centre of the cell to its place:

.. list-table::
   :header-rows: 1

   * - Base
     - Places on a macro
     - Median
     - Most
     - Over 12 rows (3.24 um)
   * - 1.0 GHz grade, run 14 (the release 1.3 base)
     - 114 of 129
     - 13.75 um
     - 32.55 um (``eco_117``)
     - 105
   * - 1.2 GHz grade, run 14 (the release 1.3 base)
     - 116 of 133
     - 13.08 um
     - 28.21 um (``eco_109``)
     - 108
   * - derivative c0, no room kept
     - not counted
     - 12.3 um
     - 28.5 um
     - 123
   * - derivative, run 14 (c3's placement), room kept
     - 123 of 127
     - 12.06 um
     - 18.81 um
     - 119

With the read-path rows kept at 30% the farthest cell lands 18.8 um from its
place, against 28.5 um on c0. The median stays at 12 um, the distance from
a place on the line buffer to the row under its halo, so most cells still
count as over 12 rows. Moving the places to the nearest macro edge first
(ce1) sent cells across abutted line buffers and made the path worse.

On the derivative the ECO with new cells adds 141 cells (127 of the patch,
14 buffers of the repair), removes 38, resizes 1 and moves none, and signs
off in run 14 at +31.5 ps of setup at SS and +7.7 ps of hold at FF; its
repair is described in *Runs of the area-recovery derivative*, ECO with new
cells.

Metal-only ECO after the display-stop RTL
-----------------------------------------

Run 21 rebuilt the 1.0 GHz base for the display-stop RTL, and the
metal-only ECO on it failed sign-off on routing (17 M2 violations at one
spare island near (79 to 83, 38.5 to 38.8) um: ``Lef58EolKeepOut`` 12,
``Lef58SpacingEndOfLine`` 4, ``Metal_Spacing`` 1) and read -259.7 ps of
setup at SS (stage: -274.3 ps). Its worst path read the horizontal phase
adder's bit through ``rebuffer2359/Y``, an ``INVx3`` with 32 loads at the
end of a repair chain, at 999 ps, where the adder's ``XNOR2`` had the
complement at 847 ps: the patch names an existing value by the net with the
fewest loads. The second path was the depth of the weight test (14 patch
stages). The routing faults stood between patch nets and held wires, which
the router takes as fixed.

Trials e7 to e10 ran ``make eco-layout`` on the base of trial t8 (*Clock
leaves of the grades after the display-stop RTL*, Bound on the extracted
route), stage figures at SS, worst slack over the changed registers.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Routed
     - After repair
     - Router violations, slew misses
   * - e7
     - the stage of run 21
     - -570.8 ps
     - -268.4 ps
     - 13, 0
   * - e8
     - each value read at the earliest point of its buffer and
       inverter-pair chain with 40 ps of base slack (10 reads, 43 to
       166 ps earlier)
     - -377.9 ps
     - -190.3 ps
     - 6 (between two patch nets), 8
   * - e9
     - e8, the complement through a spare inverter where it comes over
       60 ps earlier (1 read), and base nets in or within 1 um of a
       violation routed again (113 nets, one pass)
     - -367.0 ps
     - -150.6 ps
     - 0, 17
   * - e10
     - e9, and no second spare buffer on a net that a spare buffer of the
       repair drives
     - -367.0 ps
     - -150.6 ps
     - 0, 0

In e9 the repair's second round gave two buffer nets of 16 loads each a
second buffer that took all 16 loads (``BUFx2``), which added the slew
misses and no slack; e10 leaves such nets alone and keeps the first
round's result. e7 and e8 ran with 4 routing threads and e9 and e10 with
6; e10 again at the flow's 8 gave the same figures, and its routed netlist
is equivalent to the patched RTL (``make eco-equivalence``). e10 is taken.
In record run 22 (d39e211) the stage gave the same figures, and sign-off
found the routing clean and setup at SS 139.9 ps short on 5 of 27,840
endpoints (*Sign-off from a clean checkout*), against 259.7 ps and 17
router violations in run 21. The worst path now runs from the phase
adder's bit (``rebuffer7614/Y``, 0.98 ns) through the base gate
``_067309_``, whose output the patch reads, and four spare cells.
