Release 1.2 against release 1.1
===============================

Run 10 is ``make signoff SIGNOFF_ARGS=--record`` on commit 4c92bb4 in a
fresh clone with an empty build folder. It built the gated base (the same
layout as g14 and g15 in *Clock gating and the clk_core distribution*), the
ECO with new cells and the metal-only ECO on it, ran the sign-off command
on the three, and the project's own checks on the three final netlists. All
twelve steps passed::

    SIGNOFF PASS igloolik_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN igloolik_cmp_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    12 passed, 0 failed

The metal-only revision is open on its one pending row::

    fail setup/func/SS: -0.15349 ns (at least 0), u_video_v1.u_horizontal.phase[2]$_DFFE_PP_/QN to
      u_video_v1.u_horizontal.tag_3[2]$_DFF_P_/D; 5 of 27840 endpoints miss, by 0.2328 ns in all

Release 1.1 is run 8 on commit 1733e4c (release commit 94a31cd), and its
power and clock figures are those of run 9, the release check on the same
layout. Flow figures (hold buffers by class, SRAM leads, cells by kind) are
from ``make layout-reports`` on the same layouts. The power by unit is
``make power-report``.

Power
-----

Sign-off's groups at TT on the bench workload, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1
     - 1.2
   * - sequential
     - 14.86
     - 11.04
   * - clock network
     - 7.09
     - 6.80
   * - combinational
     - 2.88
     - 2.63
   * - outside the macros
     - 24.83
     - 20.48 (-17.5%, goal 22.35)
   * - of which leakage
     - 1.64
     - 1.60
   * - macros (estimate)
     - 76.64
     - 76.63
   * - total
     - 101.48
     - 97.11

By unit (``make power-report``, mW; its total outside the macros is 25.07
and 20.67 mW, 0.97% and 0.93% over sign-off's):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.2
   * - fetch channels (four)
     - 3.53
     - 3.24
   * - video planes (two)
     - 12.53
     - 10.28
   * - graphics planes (two)
     - 1.77
     - 1.37
   * - output
     - 2.15
     - 0.83
   * - crossbar and blend tree
     - 1.70
     - 1.60
   * - pass-through
     - 2.25
     - 2.26
   * - registers, timing, windows, resets
     - 0.50
     - 0.52
   * - hold buffers, port buffers, scan enable, spares
     - 0.65
     - 0.56

Clock gates and the share gated:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - clock gates (RTL, inferred)
     - 51 (51, 0)
     - 562 (51, 511)
   * - ``clk_core`` flops behind a gate
     - 646 of 11,706 (5.5%)
     - 4,664 of 11,706 (39.8%)
   * - clock off, weighted by flops, ``clk_core``
     - 88.7%
     - 83.5%
   * - ``clk_fabric`` and ``clk_apb`` flops behind a gate
     - 512 and 648
     - 512 and 648

Clocks
------

Mean register arrival from the pin (sign-off), the spread of the flops
around it (flow, final extraction) and the furthest port register (sign-off),
in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - 1.1 SS / FF
     - 1.2 SS / FF
     - Flops from the mean, 1.1 / 1.2
     - Port registers, 1.1 / 1.2
   * - ``clk_core``
     - 352.0 / 198.6
     - 236.4 / 152.6
     - 20 / 13.9
     - not recorded / 10.8
   * - ``clk_fabric``
     - 384.9 / 220.2
     - 214.7 / 145.7
     - 36 / 15.5
     - 35.0 / 13.3
   * - ``clk_apb``
     - 338.2 / 181.1
     - 187.2 / 124.0
     - 10 / 8.8
     - not recorded / 8.8

The planned ``clk_core`` insertion was 240 ps at SS and 150 ps at FF; the
layout is 1.5% and 1.7% under it. The final summary counts 642 clock
buffers in the three trees (1.1: 620), and the SRAM branches take 36 more.

SRAM leads at FF after routing (estimates, from typical-only models):

.. list-table::
   :header-rows: 1

   * - Macro
     - 1.1 (ps)
     - 1.2 (ps)
   * - ``u_fetch_g0``, ``g1``, ``v0``, ``v1``
     - 14.0, 11.0, 12.1, 13.5
     - 25.1, 14.5, 37.7, 1.3
   * - ``u_video_v0`` ram0 to ram3
     - 11.6, 43.0, 18.1, 21.2
     - 10.6, 17.0, 28.2, 10.9
   * - ``u_video_v1`` ram0 to ram3
     - 25.5, 9.6, 7.6, 13.0
     - 19.8, 21.2, 17.3, 12.6

Four of twelve are in the 8 to 16 ps window, one below and seven above.
``u_fetch_v1`` lags and takes 74 hold buffers, which misses the goal of
none for a lagging branch (pending row ``sram_branch_hold_buffers``).

Hold buffers by class
---------------------

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 (r5)
     - 1.1
     - 1.2
   * - port
     - 807
     - 912
     - 716
   * - sram
     - 66
     - 323
     - 171
   * - shift
     - 66
     - 91
     - 85
   * - functional
     - 80
     - 61
     - 16
   * - crossing
     - 0
     - 0
     - 0
   * - total
     - 1,019
     - 1,387
     - 988

Cells, timing and the rest
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 base
     - 1.2 base
     - 1.2 ECO, new cells
     - 1.2 ECO, metal-only
   * - placed cells
     - 61,857
     - 55,117
     - 55,233
     - 55,117
   * - cell area (um2)
     - 9,942.8
     - 9,338.2
     - 9,347.9
     - 9,338.2
   * - logic, flops, clock gates
     - 42,883, 12,939, 51
     - 36,254, 12,939, 562
     -
     -
   * - clock buffers (with SRAM branches), hold buffers
     - 641, 1,387
     - 678, 988
     -
     -
   * - spares and their tie cells
     - 1,036 and 168 (1.95%)
     - 836 and 141 (1.77%)
     - 836 free
     - 597 free, 239 used
   * - die (um)
     - 254.34 x 169.56
     - 251.505 x 167.67
     - same
     - same
   * - starting utilization
     - 51.96%
     - 52.11%
     - same floorplan
     - same floorplan
   * - setup, SS (both modes)
     - +32.9 ps
     - +30.6 ps
     - +30.6 ps
     - -153.5 ps
   * - hold, FF (both modes)
     - +8.8 ps
     - +8.0 ps
     - +8.0 ps
     - +7.7 ps
   * - SLVT share
     - 8.9%
     - 4.8%
     -
     -
   * - static IR drop
     - 1.95%
     - 1.88%
     - 1.88%
     - 1.88%
   * - ECO cells added, removed, resized, moved
     -
     -
     - 148, 32, 13, 5
     - 0, 0, 0, 0
   * - ECO nets rerouted (sign-off)
     -
     -
     - 378
     - 519

The die follows the synthesized area at 52%, so it is smaller than that
of 1.1 (*Igloolik-CMP integration notes*, Revisions). The ECO with new
cells added 148 cells, 143 of the patch and 5 of repair, against the limit
of 150; on the 1.1 base it added 136, 131 of the patch. The copy of the
changed registers' cones took 152 cells and 143 after remapping for area.
The cause of the larger patch was not looked into. The metal-only form used 170
spare gates and 69 spare buffers (41 ``BUFx4f``, 28 ``BUFx2``), and misses
setup at SS by 153.5 ps (1.1: 113.2 ps); no new attempt was made.

Both ECO netlists are proved equal to the patched RTL (EQUIVALENT, exit
0), scan shifts through all ten chains of each final netlist, the
four-state reset check passes, and the targets check has 12 of 12 rows
without failure on each.

Hand-off
--------

``make handoff`` in the build of run 10 wrote the views of all three
revisions, each with its spare list, into ``build/handoff/base``,
``eco_cells`` and ``eco``.

Not run or not met
------------------

- The goal of no hold buffer for a lagging SRAM branch (``u_fetch_v1``,
  74 buffers). Tuning the branches on routed figures was not done.
- SRAM leads in the 8 to 16 ps window: four of twelve.
- Power at SS, glitch power, and a Vt swap for leakage.
- A timed ``scan_en`` in shift mode and a fault simulation of the gate
  pins.
- DRC on 89 of the die's 442 windows only; 1,084 of the 41,315 compare
  points of sign-off's comparison with the RTL rest on random cycles; three
  mutants survive (27 of 30), as in 1.1.
