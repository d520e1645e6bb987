Power by unit
=============

The power of a routed layout at TT, on the bench workload
(``+test=workload +seed=1``), is broken down by unit into the registers'
own power, the clock network and the rest of the logic. Hold buffers,
spares, port buffers, the scan enable tree and the SRAM macros are
reported apart. The baseline below is the routed layout of release 1.1
(commit ``94a31cd``) and the sign-off record of that same layout.

Method
------

The testbench runs unchanged under a small wrapper
(``tests/power/power_dump_tb.sv``) on the routed netlist (``6_final.v``)
with the kit's cell models and the SRAM models, and dumps every top-level
net of the block. The layout tool then reads the TT Liberty of RVT, LVT and
SLVT and the SRAM views, the routed database, the flow's constraints with
the input drivers taken from the TT library, and the TT parasitics of the
sign-off run that the report is compared with, annotates the dump and
reports the power of every instance. Without a sign-off run it reads the
flow's extraction (``6_final.spef``, the kit's only rule set), as the
baseline below did until release 1.4. ``scripts/power_units.py`` sums the
instances by unit:

- Registers and macros take the unit of their instance name.
- The clock network is traced from the clock ports through buffers,
  inverters and clock gates. Each tree cell goes to the unit of most of the
  registers and macros below it, and its net goes with it.
- Other logic carries no hierarchy in its name, so each cell takes the
  unit of the nearest register, macro input or output port that its
  outputs reach. The few cells whose outputs reach none (nine, dangling
  buffers and the scan outputs) take the unit of their drivers.
- Hold buffers (``hold*``), spares and their ties (``spare_*``), port
  buffers (``port_buffer*``) and the scan enable tree (``scan_en_*``) are
  rows of their own. A cell left without a unit fails the report.

The block runs in two states in the simulation. The SRAM models give x
on read data while not enabled, and in four states those x hid toggles of
the read datapath, which left the total 1.49% under sign-off instead of
0.97% over it (0.61 mW).

The baseline was made on the build folder of the release check of 1.1
(run 9, ``make signoff --release`` on ``94a31cd``), with::

    make power-report RUN=<that build>/flow -o final \
      POWER_SIGNOFF=<that build>/signoff/igloolik_cmp/report.json

``-o final`` keeps make from rebuilding the release layout. The netlist
simulation takes about 3 minutes, the layout tool and the report about 20
seconds.

Baseline by unit
----------------

Power in mW at TT on the workload. The clock column holds the tree cells
and their nets.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock
     - Logic
     - Total
     - Flops
   * - ``u_fetch_v0``
     - 0.5291
     - 0.2790
     - 0.0171
     - 0.8252
     - 450
   * - ``u_fetch_v1``
     - 0.5241
     - 0.3088
     - 0.0108
     - 0.8437
     - 450
   * - ``u_fetch_g0``
     - 0.5834
     - 0.3273
     - 0.0406
     - 0.9514
     - 463
   * - ``u_fetch_g1``
     - 0.5382
     - 0.3563
     - 0.0108
     - 0.9053
     - 463
   * - ``u_video_v0``
     - 4.0771
     - 1.9839
     - 0.3216
     - 6.3826
     - 3,197
   * - of which line buffers
     - 0.3335
     - 0.2293
     - 0.0322
     - 0.5950
     - 284
   * - of which vertical scaler
     - 1.9272
     - 0.9855
     - 0.1224
     - 3.0351
     - 1,480
   * - of which horizontal scaler
     - 1.8164
     - 0.7691
     - 0.1670
     - 2.7525
     - 1,433
   * - ``u_video_v1``
     - 3.9149
     - 2.0428
     - 0.1899
     - 6.1476
     - 3,197
   * - of which line buffers
     - 0.3306
     - 0.2475
     - 0.0163
     - 0.5944
     - 284
   * - of which vertical scaler
     - 1.8592
     - 0.9859
     - 0.0851
     - 2.9302
     - 1,480
   * - of which horizontal scaler
     - 1.7251
     - 0.8094
     - 0.0885
     - 2.6230
     - 1,433
   * - ``u_graphics_g0``
     - 0.6123
     - 0.2636
     - 0.1421
     - 1.0181
     - 438
   * - ``u_graphics_g1``
     - 0.5196
     - 0.2113
     - 0.0216
     - 0.7525
     - 438
   * - ``u_window_*`` (four)
     - 0.0223
     - 0
     - 0.0132
     - 0.0355
     - 18
   * - ``u_crossbar``
     - 0.4782
     - 0.2007
     - 0.0557
     - 0.7346
     - 320
   * - ``u_blend``
     - 0.4636
     - 0.1372
     - 0.3641
     - 0.9649
     - 304
   * - ``u_output``
     - 1.4491
     - 0.6268
     - 0.0741
     - 2.1501
     - 1,185
   * - ``u_pass``
     - 0.9155
     - 0.3420
     - 0.9945
     - 2.2521
     - 514
   * - ``u_registers``
     - 0.1277
     - 0.1037
     - 0.0044
     - 0.2357
     - 1,382
   * - ``u_timing``
     - 0.1245
     - 0.0653
     - 0.0160
     - 0.2058
     - 98
   * - ``u_reset_core``, ``u_reset_apb``
     - 0.0226
     - 0.0009
     - 0
     - 0.0235
     - 22
   * - All units
     - 14.9024
     - 7.2496
     - 2.2765
     - 24.4284
     - 12,939

The window compare units share their leaf buffers with larger units, so
their clock falls to those. 2.4021 mW of the clock network lies in cells
whose leaves span more than one unit, the root and trunk among them.

.. list-table::
   :header-rows: 1

   * - Kept apart
     - Cells
     - mW
   * - hold buffers
     - 1,387
     - 0.1371
   * - spares and their ties
     - 1,204
     - 0.0001
   * - port buffers
     - 1,191
     - 0.5085
   * - scan enable tree
     - 404
     - 0.0004
   * - outside macros, all rows
     -
     - 25.0746
   * - SRAM macros, Liberty power only
     - 12
     - 44.6513

The macros take 5.51 to 5.52 mW for each FIFO and 11.29 to 11.30 mW for
each plane's four line buffers. The 32 mW that sign-off adds to the
macros as an estimate is not in these figures.

Comparison with sign-off
------------------------

Sign-off's record of the same layout gives 101.4797 mW with 76.6449 mW
of macros, so 24.8348 mW outside them. The report gives 25.0746 mW,
0.97% more, which is inside the 1% the report allows.

.. list-table::
   :header-rows: 1

   * - Figure, mW
     - This report
     - Sign-off
     - Difference
   * - internal, macros included
     - 60.6864
     - 60.6623
     - +0.04%
   * - switching, macros included
     - 7.3958
     - 7.1763
     - +3.06%
   * - leakage, macros included
     - 1.6437
     - 1.6411
     - +0.16%
   * - clock
     - 7.2496
     - 7.0941
     - +2.19%
   * - sequential
     - 14.9024
     - 14.8602
     - +0.28%
   * - combinational
     - 2.9226
     - 2.8805
     - +1.46%
   * - outside macros
     - 25.0746
     - 24.8348
     - +0.97%

Nearly all of the difference is switching power, and most of it sits in
the clock nets, so the wire capacitance is the cause, not the activity.
The same run on a SPEF that OpenROAD's extractor wrote from the final DEF
with the same rules gives 24.8482 mW outside the macros (+0.05%), with
the clock group at +0.09% and switching at -0.24%. The layout tool's
extraction thus puts about 3% more capacitance on the switching nets than
the extraction behind the sign-off figure. The make target kept the
flow's own extraction until release 1.5, which moved it onto sign-off's
parasitics (*The layouts of release 1.4* below). ``POWER_SPEF`` takes another file.

The route that plays a dump of the ports alone through the netlist
(``POWER_ACTIVITY=ports``, the layout tool's power profile on an RTL
run) gives 25.8531 mW, 4.10% over sign-off, with combinational power
21.6% and switching 14.4% high. The 1,280 SRAM read data outputs have no
function in their Liberty, so the profile moves them at random, 0.1 times
a cycle, and the read datapaths behind them follow. The make target
therefore uses the netlist simulation.

Clock gating
------------

All 51 clock gates are the instantiated ones. No gate was inferred.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Behind a gate
     - Gates
     - Off share, weighted by flops
   * - ``clk_core``
     - 11,706
     - 646 (5.5%)
     - 1 (``u_registers.u_active_gate``)
     - 88.68%
   * - ``clk_fabric``
     - 514
     - 512 (99.6%)
     - 2 (``u_pass``, 256 flops each)
     - 40.65%
   * - ``clk_apb``
     - 719
     - 648 (90.1%)
     - 48 (``u_registers`` staged registers)
     - 98.76%

The off share of a gate is 1 minus the ratio of the toggles of its gated
clock to those of its clock. The two pass-through stage gates are off
40.65% and 40.66% of the cycles. The 48 staged register gates are off
98.41% to 98.89% of the ``clk_apb`` cycles. The report lists every gate
with its flops and off share.

Release 1.2
-----------

On the base of release 1.2 (the layout of sign-off run 10) the report
gives 20.67 mW outside the macros against sign-off's 20.48 mW, 0.93% over.
The units and the gated shares are compared with this baseline in
*Release 1.2 against release 1.1*. An early form of the report failed on
the gated base, since the gates that synthesis puts in carry no unit in
their names (``clockgate$_N``) and the logic in front of their enables
found no unit. A gate now takes the unit of its registers, and so does
that logic.

The layouts of release 1.4
--------------------------

On the layouts of release 1.4 the report lay over sign-off outside the
macros, and on the derivative over its 1% bar (run q0). Each run was
``make power-report -o final`` with ``GRADE`` empty, ``fast``, ``compact``
and ``wide``, in a clone whose build folder links or copies the routed
results and the sign-off runs, so that no layout was rebuilt. The three
layouts of the release come from the build folder of run 14. The wide
derivative is its first layout, w0, with the sign-off run of w0, which
failed its frozen and record checks but gives the power figures. Its q0
ran with the fix and ``POWER_SPEF`` set to ``6_final.spef``, since the
layout came after the fix. Run q0 on the derivative::

    internal (macros included)        56.3885      56.3708      +0.03%
    switching (macros included)        6.7088       6.5110      +3.04%
    clock                              6.3008       6.1823      +1.92%
    outside macros                    20.0706      19.8604      +1.06%
    FAIL: gap to sign-off +1.06% outside macros, over 1.0%

We compared each input of the report with sign-off's own power run of the
derivative. Only the parasitics differ:

- Both price the same 129,433 instances of the routed layout, and none is
  on one side only.
- Both simulate ``+test=workload +seed=1`` on the routed netlist with
  ``clk_core`` at 1.000 ns (6,299 and 6,300 cycles). The toggle densities
  of the 2,251 clock gate pins and clock ports add up to within 0.011% of
  sign-off's, and internal power, which follows the activity, is within
  0.03%.
- The report loads the derivative's own ``6_final.sdc``, with ``clk_core``
  at 1000 ps from the 1.0 GHz constraints and the same 5 fF loads and
  BUFx2 input drivers as sign-off.
- Sign-off prices on its own extraction of the final DEF with the kit's
  rules (``parasitics/TT.spef`` in its run folder, written by OpenROAD).
  The report read the layout tool's ``6_final.spef``.

The excess is switching power on every kind of cell (clock buffers +3.0%,
flops +3.9%, clock gates +4.8%, logic +2.6%), while internal power is
within 0.9% in each. The layout tool's extraction puts 8.7 to 8.9% more
capacitance on the wires of every layout, and grounds much of what the
other extraction keeps as coupling. The sums of the ``*D_NET`` totals, in
pF:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``6_final.spef``
     - Sign-off ``TT.spef``
     - Difference
     - Coupling, ``6_final.spef`` and sign-off
   * - 1.0 GHz grade
     - 81.07
     - 74.54
     - +8.8%
     - 21.96 and 33.96
   * - 1.2 GHz grade
     - 84.48
     - 77.71
     - +8.7%
     - 23.08 and 35.57
   * - Derivative
     - 87.46
     - 80.45
     - +8.7%
     - 25.60 and 38.77
   * - Wide derivative (w0)
     - 85.34
     - 78.38
     - +8.9%
     - 23.73 and 36.79

The derivative's denser routing carries the most wire capacitance at the
lowest power outside the macros, so the same excess weighs most there:
0.210 mW or 1.06%, against 0.190 mW (0.93%) on the 1.0 GHz grade and
0.180 mW (0.72%) on the 1.2 GHz grade.

The fix is in the report:

- ``make power-report`` reads the TT parasitics of the sign-off run that
  it is compared with (``parasitics/TT.spef`` beside the run's
  ``report.json``). Without a sign-off run it takes ``6_final.spef``, and
  its total then lies 0.7 to 1.1% high. ``POWER_SPEF`` still takes
  another file, and the target stops when the file is missing.
- The report counts the drivers without parasitics and those with
  parasitics in part, and fails on any of the latter, since a SPEF of
  another layout covers many nets in part. Run q2 priced the derivative on
  the 1.0 GHz grade's sign-off parasitics and failed on 18,751 such
  drivers (and -4.31%). On its own parasitics none is in part, and the
  719 drivers without any are 596 spare outputs, 119 unused full adder
  outputs, two unloaded buffers and the two unused ``apb_paddr`` bits.

Run q1 is q0 again with the fix. Power outside the macros, in mW:

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off
     - Report, q0
     - Gap, q0
     - Report, q1
     - Gap, q1
   * - 1.0 GHz grade
     - 20.4761
     - 20.6660
     - +0.93%
     - 20.4800
     - +0.02%
   * - 1.2 GHz grade
     - 24.8451
     - 25.0253
     - +0.72%
     - 24.8026
     - -0.17%
   * - Derivative
     - 19.8604
     - 20.0706
     - +1.06%
     - 19.8636
     - +0.02%
   * - Wide derivative (w0)
     - 19.8367
     - 20.0173
     - +0.91%
     - 19.8244
     - -0.06%

On the derivative, q1 gives internal power +0.04%, switching -0.26%,
leakage +0.07%, clock +0.01%, sequential +0.17% and combinational -0.60%
against sign-off. The units' total falls from 19.51 to 19.32 mW, most of
it in the clock network (6.30 to 6.18 mW), so the derivative's figures by
unit from the report before the fix stand about 1% high.

Not checked with this fix:

- The 1.2 GHz grade lies 0.17% under sign-off in q1, with combinational
  power 1.92% low. The cause was not traced.
- The route that plays a dump of the ports (``POWER_ACTIVITY=ports``) was
  not run again.
- The flow's own timing reports read ``6_final.spef`` too. How its excess
  capacitance moves their slack against sign-off was not looked at.

Not covered
-----------

- Glitch power. The activity comes from a run without cell delays, as in
  sign-off.
- Corners other than TT, and the SRAM power, which rests on typical-only
  views and on sign-off's own estimate.
- The logic split is a rule, not a hierarchy. The netlist keeps no
  hierarchy for logic cells, so logic shared by units goes to the nearest
  capturing register's unit.
- The power of the input port nets, which the layout tool leaves out of
  the instance figures.
