Release 1.1 against release 1.0
===============================

Run 8 is ``make signoff SIGNOFF_ARGS=--record`` on commit 1733e4c in a
fresh clone with an empty build folder. It built the base with its spares
(the same layout as s14 in *Spare cells, repair after routing and SRAM
clock branches*), the ECO with new cells and the metal-only ECO on it, ran
the sign-off command on ``igloolik_cmp``, ``igloolik_cmp_eco_cells`` and
``igloolik_cmp_eco``, and the project's own checks on the three final
netlists. All twelve steps passed, and the three records are in
``signoff.csv``::

    SIGNOFF PASS igloolik_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN igloolik_cmp_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    12 passed, 0 failed

The metal-only revision is open on its one pending row::

    fail setup/func/SS: -0.11316 ns (at least 0), u_video_v0.u_horizontal.phase[1]$_DFFE_PP_/QN to
      u_video_v0.u_horizontal.tag_3[2]$_DFF_P_/D; 7 of 27329 endpoints miss, by 0.2827 ns in all

Commit 1733e4c left the flow check of global placement in CI failing,
since the spares' supply pins joined the grid only at detailed placement.
Commit 9eb31de connects them at insertion. The routed layout is the same
(the final report of run s15 equals that of s14), and the release check
(run 9) rebuilt everything on the release commit.

Figures
-------

Release 1.0 is run 6 on commit 29202bb (release commit 0e5ea45). Slack is
the sign-off command's worst over both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 base
     - 1.0 ECO
     - 1.1 base
     - 1.1 ECO, new cells
     - 1.1 ECO, metal-only
   * - placed cells
     - 60,342
     - 60,443
     - 61,857
     - 61,959
     - 61,857
   * - cell area (um2)
     - 9,801.3
     - 9,810.2
     - 9,942.8
     - 9,951.7
     - 9,942.8
   * - spares and their tie cells
     - 0
     - 0
     - 1,036 and 168
     - 1,036 free
     - 787 free, 249 used
   * - hold buffers
     - 1,019
     - 1,019
     - 1,387
     - 1,387
     - 1,387
   * - setup, SS
     - +26.6 ps
     - +26.4 ps
     - +32.9 ps
     - +33.4 ps
     - -113.2 ps
   * - setup, FF
     - 
     - 
     - +194.5 ps
     -
     -
   * - hold, SS
     -
     -
     - +24.8 ps
     -
     -
   * - hold, FF
     - +1.4 ps
     - +1.3 ps
     - +8.8 ps
     - +8.9 ps
     - +9.0 ps
   * - port registers from the mean arrival
     - 14.5 ps
     - 14.2 ps
     - 35.0 ps
     - 35.1 ps
     - 34.9 ps
   * - power, bench workload, TT
     - 101.8 mW
     - 101.8 mW
     - 101.5 mW
     - 101.5 mW
     - 101.5 mW
   * - static IR drop
     - 1.95%
     - 1.95%
     - 1.95%
     - 1.95%
     - 1.95%
   * - ECO cells added, removed, resized, moved
     -
     - 135, 34, 15, 2
     -
     - 136, 34, 12, 1
     - 0, 0, 0, 0
   * - ECO spares used
     -
     -
     -
     - 0
     - 174 gates and 75 buffers
   * - ECO nets rerouted (sign-off)
     -
     - 358
     -
     - 362
     - 528
   * - ECO layers changed
     -
     - every layer up to M7
     -
     - every layer up to M7
     - M1 to M7, V1 to V6

The 1.1 base keeps the 1.0 floorplan, outline and starting utilization
(51.96%). Its spares are 1.95% of the placed cells. The port-register
figure grew because ``u_pass.stage2_valid``, a ``clk_fabric`` port
register, is 35 ps ahead of its clock's mean at SS (limit 45.5 ps). The
hold buffers grew by 368, most of them at the FIFO inputs (*Igloolik-CMP
design plan*, Clocks, resets and crossings).

Spares by type and place
------------------------

.. list-table::
   :header-rows: 1

   * - Islands
     - Count
     - Spares
   * - grid, 30 x 24 um
     - 30
     - 600 (20 each)
   * - read path of ``v0``, at the tag logic
     - 14
     - 218
   * - read path of ``v1``, at the tag logic
     - 13
     - 218

The metal-only ECO used 174 gates of the patch (32 NOR2, 29 OR3, 27 OR2,
22 AND2, 21 AO21, 11 AND3, 10 NAND2, 8 OAI21, 6 OA21, 4 AO22, 3 INV,
1 OAI22) and 75 spare buffers (46 ``BUFx4f``, 29 ``BUFx2``). Its summary
in the run folder lists what is left by function at each read path.

Hand-off
--------

``make handoff`` in the build of run 8 wrote the views of all three
revisions, each with its spare list (``igloolik_cmp_spares.tsv``), into
``build/handoff/base``, ``eco_cells`` and ``eco``, and ended with exit 0.

Not run
-------

- A trial that connects a spare flop to a clock leaf and a scan chain.
