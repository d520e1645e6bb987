Sign-off from a clean checkout
==============================

Run 22: release 1.6 candidate with bounded clock leaves, record
---------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on d39e211 (the route stage's bound
on the clock leaves and the metal-only ECO's read points, routing passes
and buffer rule), from an empty build folder in a fresh clone, with no
other sign-off run; ``make layout-reports``, ``make integration-report``
and ``make power-report`` of the 1.0 GHz grade ran beside it once its
layout was signed off. It took 129 minutes and renewed
``runs/signoff.csv`` (only the 1.0 GHz grade's rows changed). Verdicts and
steps::

    SIGNOFF PASS igloolik_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN igloolik_cmp_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    std: 13 passed, 0 failed
    SIGNOFF PASS igloolik_cmp_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_fast_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    fast: 10 passed, 0 failed
    SIGNOFF PASS igloolik_cmp_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_compact_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    compact: 9 passed, 0 failed
    SIGNOFF PASS igloolik_cmp_wide: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_wide_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    wide: 10 passed, 0 failed
    0 of 4 layouts failed

Every delivered revision is signed off and every step of the four lanes
passed. The metal-only ECO is open on its pending row alone: it routes with
no violation (``routing`` passed) and misses setup at SS by 139.9 ps, 5 of
27,840 endpoints, -354.8 ps in all::

    fail setup/func/SS: -0.13987 ns (at least 0), u_video_v0.u_horizontal.phase[2]$_DFFE_PP_/QN to u_video_v0.u_horizontal.tag_3[2]$_DFF_P_/D; 5 of 27840 endpoints miss, by 0.3548 ns in all [open: ...]

The project's target check passes for every revision, the spread row of
the 1.0 GHz grade's revisions among them::

    clk_core flops from their mean  <= 20 ps at SS and FF  slow mean 225.0 ps, furthest 17.6 ps of 11706 flops; fast mean 147.3 ps, furthest 16.8 ps of 11706 flops  PASS

The 1.0 GHz base came out as trial t8 (*Clock leaves of the grades after
the display-stop RTL*, Bound on the extracted route), with the same two
gates moved, and its metal-only ECO as trial e10 (*ECO revision on the
routed base*, Metal-only ECO after the display-stop RTL); the 1.2 GHz
grade's and both derivatives' final DEFs are byte for byte those of run
21, and so are their sign-off figures. Against run 21 the 1.0 GHz base
reads +31.1 ps of setup at SS (+31.2) and +7.7 ps of hold at FF (+8.2),
with 783 hold buffers (777) and 55,134 cells (55,128); its ECO with new
cells +24.5 and +7.6 ps (+29.0 and +8.2), 138 cells added, 35 removed,
15 resized and 2 moved. Power at TT, IR drop and the clocks' mean
arrivals are within 0.01 mW, 0.01 point and 0.1 ps of run 21's.

Run 21: release 1.6 candidate with the display-stop RTL, record
---------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on 4eb9ae7 (the display-stop RTL and
the grades' tree settings of *Clock leaves of the grades after the
display-stop RTL*), from an empty build folder in a fresh clone, with no
other sign-off run; trial flows ran beside it during its first minutes and
``make layout-reports`` and ``make integration-report`` during its last
hour. It took 155 minutes and renewed ``runs/signoff.csv`` for every
revision. Verdicts and steps::

    SIGNOFF PASS igloolik_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL igloolik_cmp_eco (not signed off): 27 passed; failed: routing; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    std: 9 passed, 4 failed
    SIGNOFF PASS igloolik_cmp_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_fast_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    fast: 10 passed, 0 failed
    SIGNOFF PASS igloolik_cmp_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_compact_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    compact: 9 passed, 0 failed
    SIGNOFF PASS igloolik_cmp_wide: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_wide_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    wide: 8 passed, 2 failed
    2 of 4 layouts failed

Every delivered revision is signed off. The steps that failed are the
project's own target check and the metal-only ECO:

- The 1.0 GHz grade's target check fails on one row for each of its
  revisions, since they share the tree::

      clk_core flops from their mean  <= 20 ps at SS and FF  slow mean 225.0 ps, furthest 21.8 ps of 11706 flops; fast mean 147.3 ps, furthest 15.4 ps of 11706 flops  FAIL

- The wide derivative's target check fails on its starting utilization::

      starting utilization  52% +- 1 point  53.04% (cells 9138.5, macros 12295.6, core 40408.5 um2)  FAIL

  No die within the locked 42,170 um2 holds 52% with these cells, so the
  checks now hold the derivative to the 53% of its die with the pending row
  ``wide_starting_utilization``. ``make signoff-targets GRADE=wide`` and
  ``make eco-cells-signoff-targets GRADE=wide`` on run 21's layouts then
  gave ``12 of 12 rows without failure, 0 failed, 1 pending`` each.

- The metal-only ECO misses setup by 259.7 ps at SS (21 endpoints, open
  on its pending row) and leaves router violations on M2 at one spot of
  its patch::

      fail rules/Lef58EolKeepOut/M2: 12 in .../signoff-eco/routing/violations.txt: _005273_ and eco_buffer3 at 79.002 38.790 um, ...
      fail rules/Lef58SpacingEndOfLine/M2: 4 in .../signoff-eco/routing/violations.txt: _005273_ and eco_buffer3 at 79.002 38.799 um, ...
      fail rules/Metal_Spacing/M2: 1 in .../signoff-eco/routing/violations.txt: eco_83_y and eco_buffer3 at 79.061 38.799 um

The 1.0 GHz and 1.2 GHz grades' final layouts came out as in trials t3 and
t1 from run 20's placement, leaf for leaf and figure for figure in the
flow's summaries.

Run 20: display-stop RTL, record (stopped)
------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on e088e83 (the display-stop fix,
*Fetch after a display stop*), from an empty build folder in a fresh clone,
alone. The grades' lane and the area-recovery derivative's sign-off ran::

    SIGNOFF PASS igloolik_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL igloolik_cmp_eco (not signed off): 27 passed; failed: routing; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    std: 9 passed, 4 failed
    SIGNOFF PASS igloolik_cmp_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_fast_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    fast: 8 passed, 2 failed
    SIGNOFF PASS igloolik_cmp_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's target check failed on every grade revision for the spread
of the ``clk_core`` registers (23.8 ps at SS in the 1.0 GHz grade, 32.0 ps
in the 1.2 GHz grade, against 20), which *Clock leaves of the grades after
the display-stop RTL* traces and mends. The metal-only ECO, rebuilt on the
new base, also left four router violations at one patch cell::

    fail rules/Lef58EolKeepOut/M2: 3 in .../signoff-eco/routing/violations.txt: eco_40_y and spare_v0_0_lo_1 at 79.002 39.060 um, ...
    fail rules/Lef58SpacingEndOfLine/M2: 1 in .../signoff-eco/routing/violations.txt: eco_40_y and spare_v0_0_lo_1 at 79.002 39.069 um

The run was stopped during the derivatives' sign-off, once the tree change
was taken, and is no record. The figures that it wrote into its clone's
``runs/signoff.csv`` were not committed.

Run 19: release 1.6 candidate, record
-------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on the candidate commit 96f1ffa,
from an empty build folder, with no other job and the experiment folders'
layouts deleted. It took 142 minutes and renewed ``runs/signoff.csv`` for
every revision. The four final DEFs are byte for byte those of build b7
(*Runs of the SRAM clock branches*). Verdicts and steps::

    SIGNOFF PASS igloolik_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN igloolik_cmp_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    std: 13 passed, 0 failed
    SIGNOFF PASS igloolik_cmp_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_fast_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    fast: 10 passed, 0 failed
    SIGNOFF PASS igloolik_cmp_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_compact_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    compact: 9 passed, 0 failed
    SIGNOFF PASS igloolik_cmp_wide: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_wide_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    wide: 10 passed, 0 failed

The metal-only revision stays open on its one pending row, now at
-175.2 ps.

Run 18: release 1.6 candidate, record (disk full)
-------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` was run on the candidate commit
96f1ffa with an empty build folder and no other job. The experiment
folders of the branch work (*Runs of the SRAM clock branches*) lay on the
same disk, and it filled during the derivatives' sign-off runs::

    OSError: [Errno 28] No space left on device
    FAILED: signoff-run
    FAILED: signoff-scan
    FAILED: signoff-reset

The grades' lane had finished before that::

    SIGNOFF PASS igloolik_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN igloolik_cmp_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_fast_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run is no record. Its rows were taken out of ``runs/signoff.csv``, the
experiment folders' layouts were deleted, and run 19 started again from an
empty build folder on the same commit. The four final DEFs of run 18 are
byte for byte those of build b7 of the branch work.

Run 16: release 1.5, record (stopped)
-------------------------------------

``make signoff SIGNOFF_ARGS=--record`` was run on the candidate commit
d1194df in a fresh clone with an empty build folder, beside a first
attempt of the release check in another clone. The two together ran up to
three sign-off runs at once with the flows of both clones, and the kernel
killed two sign-off runs for want of memory::

    Out of memory: Killed process 28071 (python3) total-vm:14993388kB, anon-rss:7909312kB
    make[2]: *** [Makefile:440: eco-cells-signoff-run] Killed
    FAILED: eco-cells-signoff-run
    make[2]: *** [Makefile:403: signoff-run] Killed
    FAILED: signoff-run

Before that the run had given::

    SIGNOFF PASS igloolik_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN igloolik_cmp_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(the killed runs were ``igloolik_cmp_fast_eco_cells`` and
``igloolik_cmp_compact``). Both clones' runs then ended with the session's
shell. The run is no record, and its figures were not written into
``runs/signoff.csv``. Run 17, the release check, was started again alone
from an empty build folder on d1194df.

Run 15: release check of 1.4
----------------------------

The first attempt of ``make signoff SIGNOFF_ARGS=--release`` on the release
commit 47e4bbf stopped when the disk of the build folders filled up: the
1.0 GHz base had passed (``SIGNOFF PASS igloolik_cmp: 29 passed``), and
then the metal-only ECO's DRC step failed writing a window
(``Write error on file: .../signoff-eco/drc//window66.gds (errno=28)``),
and the other steps failed on ``sha256sum: write error``. Old build
folders were removed and the check started again from an empty build
folder on the same commit.

The second attempt, from an empty build folder on 47e4bbf, passed every
delivered revision of the three layouts with the release bars and every
figure matching the record, with the metal-only ECO open on its one row,
and all 32 steps passed::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS igloolik_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN igloolik_cmp_eco (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS igloolik_cmp_eco_cells: 30 passed; not applicable: antenna, rebuilt, levels, faults
    13 passed, 0 failed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS igloolik_cmp_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS igloolik_cmp_fast_eco_cells: 30 passed; not applicable: antenna, rebuilt, levels, faults
    10 passed, 0 failed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS igloolik_cmp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS igloolik_cmp_compact_eco_cells: 30 passed; not applicable: antenna, rebuilt, levels, faults
    9 passed, 0 failed

The seven final DEFs (the grades' five and the derivative's two) are byte
for byte those of run 14. ``make handoff`` on the layouts of run 14 built
the views of all seven revisions; the two grades' LEFs are the same, and
the derivative's (230.445 x 153.63 um) is its own.

Run 14: release 1.4, record
---------------------------

``make signoff SIGNOFF_ARGS=--record`` was run on commit e33cc55 in a fresh
clone with an empty build folder. It built the 1.0 GHz base, its ECO with
new cells and its metal-only ECO, the 1.2 GHz base with its ECO with new
cells, and the derivative's base with its ECO with new cells, the 1.0 GHz
grade in one lane and the other two in turn in the second. Every layout
passed all of its steps (13, 10 and 9)::

    SIGNOFF PASS igloolik_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN igloolik_cmp_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    13 passed, 0 failed
    SIGNOFF PASS igloolik_cmp_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_fast_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    10 passed, 0 failed
    SIGNOFF PASS igloolik_cmp_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_compact_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    9 passed, 0 failed
    0 of 3 layouts failed

The five final DEFs of the two grades are byte for byte those of run 12,
so their figures stand. The derivative's IR supplies match its final DEF,
scan shift passes through all ten chains, the reset simulation passes on
the RTL and on both final netlists, its ECO netlist is proved equal to the
patched RTL (EQUIVALENT, exit 0), and the targets check passes on base and
ECO with the starting utilization pending against the requirements::

    signoff/igloolik_cmp_compact.toml: power sources match .../flow-compact/results/asap7/igloolik_cmp/base/6_final.def
    scan shift passed on all 10 chains
    every control output was known after reset
    12 of 12 rows without failure, 0 failed, 1 pending

The derivative's figures in run 14: setup +31.5 ps at SS and hold +7.7 ps
at FF in both modes (ECO +31.5 and +7.7 ps), static IR drop 2.55%
(17.9 mV), 96.5 mW at TT with 19.86 mW outside the macros, ``clk_core``
mean arrival 264 ps at SS, port registers within 15.6 ps, 55,092 placed
cells with 9,304.2 um2 of cell area, 527,932 um of wire and no DRC marker
beyond a stock block's. CI (``bash .ci/run`` with an empty home folder)
passed on commit 94a480c, which builds the same layouts, in 1,097 s: 6
passed, 0 failed, while a sign-off run of the derivative's ECO shared the
machine.

Run 13: release check of 1.3
----------------------------

``make signoff SIGNOFF_ARGS=--release`` was run on commit 82fc1d7, the
release commit of 1.3, in a fresh clone with an empty build folder. Every
delivered revision of both grades passed with the release bars and every
figure matching the record, the metal-only ECO was open on its one row,
and all 23 steps passed::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS igloolik_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN igloolik_cmp_eco (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS igloolik_cmp_eco_cells: 30 passed; not applicable: antenna, rebuilt, levels, faults
    13 passed, 0 failed
    SIGNOFF PASS igloolik_cmp_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS igloolik_cmp_fast_eco_cells: 30 passed; not applicable: antenna, rebuilt, levels, faults
    10 passed, 0 failed
    0 of 2 grades failed

The final DEFs of both bases and both ECOs with new cells are byte for byte
those of run 12. CI (``bash .ci/run`` with an empty home folder and no other
environment, in a fresh clone) passed on the same commit in 519 s: 5 passed,
0 failed. ``make handoff`` on the layouts of run 12 built the views of all
five revisions, and the two grades' LEFs are the same.

Run 12: release 1.3, record
---------------------------

``make signoff SIGNOFF_ARGS=--record`` was run on commit 0c52746 in a fresh
clone with an empty build folder. It built the 1.0 GHz base, its ECO with
new cells and its metal-only ECO, and the 1.2 GHz base with its ECO with new
cells, the two grades side by side. The 1.0 GHz grade passed its 13 steps
and the 1.2 GHz grade its 10::

    SIGNOFF PASS igloolik_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN igloolik_cmp_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    13 passed, 0 failed
    SIGNOFF PASS igloolik_cmp_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_fast_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    10 passed, 0 failed
    0 of 2 grades failed

The project's steps beside the sign-off command: the IR supplies of every
configuration match the generator on its grade's final DEF, the 1.2 GHz
grade's drop-in check passes against the 1.0 GHz layout, scan shift passes
through all ten chains and the reset simulation on the RTL and on every
final netlist, the targets check passes (12 of 12 rows) on each base and
ECO, and both ECO netlists with new cells are proved equal to the patched
RTL (EQUIVALENT, exit 0)::

    signoff/igloolik_cmp_fast.toml: power sources match .../flow-fast/results/asap7/igloolik_cmp/base/6_final.def
    PASS macros (master, place, orientation): 12 entries the same
    PASS power grid nets (every special wire): 2 entries the same
    PASS scan chains (count and clock): 10 entries the same
    PASS spare grid (islands, cells by type): 18 entries the same
    drop-in check passed

The 1.0 GHz base and the metal-only ECO have the same final DEF as in run
10, and the record's figures for them are those of run 10 but for the IR
drop (1.93% against 1.88%, from the bumps written again). The metal-only
ECO stays open on its one pending row (-153.5 ps, 5 endpoints). The record
gained rows for ``igloolik_cmp_fast`` and ``igloolik_cmp_fast_eco_cells``.

Run 11: release check of 1.2
----------------------------

``make signoff SIGNOFF_ARGS=--release`` was run on commit f9ee2e9, the
release commit of 1.2, in a fresh clone with an empty build folder. The
base and the delivered ECO passed with the release bars, the metal-only
ECO was open on its one row, every figure matched the record, and all
twelve steps passed::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS igloolik_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       10 of 10 items passed, 239 s
    SIGNOFF OPEN igloolik_cmp_eco (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 253 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS igloolik_cmp_eco_cells: 30 passed; not applicable: antenna, rebuilt, levels, faults
    12 passed, 0 failed

CI (``bash .ci/run`` with an empty home folder and no other environment,
in a fresh clone) passed on the same commit: 4 passed, 0 failed.

Run 10: release 1.2, record
---------------------------

``make signoff SIGNOFF_ARGS=--record`` was run on commit 4c92bb4 in a fresh
clone with an empty build folder. It built the gated base (the same layout
as g14 and g15), the ECO with new cells and the metal-only ECO on it, and
all twelve steps passed::

    SIGNOFF PASS igloolik_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN igloolik_cmp_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igloolik_cmp_eco_cells: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    12 passed, 0 failed

The goals of release 1.2 are among the base's ``goals`` items::

    setup_slack_ns 0.030569 (at least 0.015)
    hold_slack_ns 0.008034 (at least 0.005)
    clock_arrival_clk_core_func_SS_ns 0.23642 (at most 0.285)

and among the delivered ECO's, with 0.030569, 0.007983 and 0.23673.

The figures and their comparison with release 1.1 are in
``release12.rst``.

Run 9: release check of 1.1
---------------------------

``make signoff SIGNOFF_ARGS=--release`` was run on commit 94a31cd, the
release commit of 1.1, in a fresh clone with an empty build folder. The
base and the delivered ECO passed with the release bars, and the
metal-only ECO, which never takes ``--release`` since it has an open row,
was open on that row alone. Every figure matched the record, and all
twelve steps of ``make signoff`` passed::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS igloolik_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       10 of 10 items passed, 274 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN igloolik_cmp_eco (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 287 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS igloolik_cmp_eco_cells: 30 passed; not applicable: antenna, rebuilt, levels, faults
    12 passed, 0 failed

CI (``bash .ci/run`` with an empty home folder, in a fresh clone) passed
on the same commit: 4 passed, 0 failed.

Run 8: release 1.1, record
--------------------------

``make signoff SIGNOFF_ARGS=--record`` was run on commit 1733e4c in a fresh
clone with an empty build folder: ``SIGNOFF PASS`` for ``igloolik_cmp`` and
``igloolik_cmp_eco_cells``, ``SIGNOFF OPEN`` for ``igloolik_cmp_eco`` on its
one pending row, and 12 of 12 steps passed. The figures and their
comparison with release 1.0 are in ``release11.rst``.

Run 7: release check of 1.0
---------------------------

``make signoff SIGNOFF_ARGS=--release`` was run on commit 0e5ea45, the
release commit of 1.0, in a fresh clone with an empty build folder. With
``--release`` nothing may be open and the figures must match the record.
Both configurations passed, and all eight steps of ``make signoff``
passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS igloolik_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 162 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS igloolik_cmp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    8 passed, 0 failed

The build was the same as in run 6, so every figure there stands.

Run 6: release 1.0, both revisions
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` was run on commit 29202bb in a fresh
clone with an empty build folder. It built the base (the same layout as r5,
since no base stage changed) and the ECO on it (run e3 in ``eco.rst``), ran
the sign-off command on ``igloolik_cmp`` and ``igloolik_cmp_eco``, and the
project's own checks on both final netlists. All eight steps passed, and
both records are in ``signoff.csv``, each under its own name. The locked
limits were found and compared this time.

Base, ``igloolik_cmp``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 97 s
    PASS  crossings    7 of 7 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 155 s
    PASS  macros       11 of 11 items passed, 208 s
    PASS  bench        17 of 17 items passed, 210 s
    PASS  parasitics   3 of 3 items passed, 216 s
    PASS  electrical   13 of 13 items passed, 217 s
    PASS  slack        36 of 36 items passed, 228 s
    PASS  corners      11 of 11 items passed, 232 s
    PASS  coverage     3 of 3 items passed, 251 s
    PASS  lvs          7 of 7 items passed, 321 s
    PASS  routing      6 of 6 items passed, 578 s
    PASS  gatesim      24 of 24 items passed, 709 s
    PASS  mutants      2 of 2 items passed, 727 s
    PASS  power        5 of 5 items passed, 750 s
    PASS  drc          3 of 3 items passed, 762 s
    PASS  rtl          7 of 7 items passed, 823 s
    PASS  ir           2 of 2 items passed, 870 s
    PASS  exceptions   3 of 3 items passed, 979 s
    PASS  constrained  19 of 19 items passed, 979 s
    PASS  clocks       22 of 22 items passed, 979 s
    PASS  sdc          22 of 22 items passed, 980 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS igloolik_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO, ``igloolik_cmp_eco``::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 146 s
    PASS  bench        17 of 17 items passed, 151 s
    PASS  crossings    7 of 7 items passed, 151 s
    PASS  macros       11 of 11 items passed, 156 s
    PASS  parasitics   3 of 3 items passed, 197 s
    PASS  electrical   13 of 13 items passed, 199 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  slack        36 of 36 items passed, 208 s
    PASS  corners      11 of 11 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 237 s
    PASS  frozen       9 of 9 items passed, 265 s
    PASS  mutants      2 of 2 items passed, 327 s
    PASS  lvs          7 of 7 items passed, 353 s
    PASS  routing      6 of 6 items passed, 528 s
    PASS  gatesim      24 of 24 items passed, 620 s
    PASS  power        5 of 5 items passed, 667 s
    PASS  drc          3 of 3 items passed, 716 s
    PASS  ir           2 of 2 items passed, 797 s
    PASS  rtl          7 of 7 items passed, 838 s
    PASS  exceptions   3 of 3 items passed, 865 s
    PASS  constrained  19 of 19 items passed, 866 s
    PASS  clocks       22 of 22 items passed, 866 s
    PASS  sdc          22 of 22 items passed, 867 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS igloolik_cmp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks: the scan shift passed on all ten chains of both netlists,
every control output was known after reset on the base RTL, the patched
RTL and both final netlists, the targets check passed 11 of 11 rows on
each, and the proof of the ECO's final netlist against the patched RTL
ended ``EQUIVALENT (exit 0)``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - setup slack, func SS
     - +26.6 ps
     - +26.4 ps
   * - hold slack, FF
     - +1.4 ps
     - +1.3 ps
   * - port registers from the mean, worst clock
     - 14.5 ps
     - 14.2 ps
   * - placed cells, without taps
     - 60,342
     - 60,443
   * - cell area, without taps
     - 9,801.3 um2
     - 9,810.2 um2
   * - cells added, removed, resized, moved
     -
     - 135, 34, 15, 2
   * - nets rerouted
     -
     - 358
   * - power on the workload, TT
     - 101.8 mW
     - 101.8 mW
   * - static IR drop
     - 1.95%
     - 1.95%
   * - coverage, lines and branches
     - 99.5%, 98.8%
     - 99.5%, 98.8%
   * - mutants, main and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

Run 5: base revision after the hold closure
-------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` was run on commit 4d17e70 in a fresh
clone with an empty build folder: synthesis to GDS (layout r5), the whole
sign-off in both modes at the slow, typical and fast corners, the scan
shift simulation and the four-state reset simulation on the final netlist,
and the targets check. All four steps passed. The clone lay outside the
project's usual folder, so the command found no locked limits to compare
and marked ``lock`` not applicable; ``signoff run --only lock`` in the
project's folder passed with the same limits, the outline goal included.
The figures it recorded are in ``signoff.csv`` beside this file, and the
hold closure is in ``hold.rst``.

Sign-off verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  crossings    7 of 7 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 237 s
    PASS  macros       11 of 11 items passed, 237 s
    PASS  bench        17 of 17 items passed, 239 s
    PASS  coverage     3 of 3 items passed, 257 s
    PASS  parasitics   3 of 3 items passed, 264 s
    PASS  electrical   13 of 13 items passed, 265 s
    PASS  slack        36 of 36 items passed, 277 s
    PASS  corners      11 of 11 items passed, 277 s
    PASS  lvs          7 of 7 items passed, 353 s
    PASS  power        5 of 5 items passed, 638 s
    PASS  routing      6 of 6 items passed, 674 s
    PASS  mutants      2 of 2 items passed, 788 s
    PASS  gatesim      24 of 24 items passed, 802 s
    PASS  drc          3 of 3 items passed, 812 s
    PASS  ir           2 of 2 items passed, 828 s
    PASS  rtl          7 of 7 items passed, 946 s
    PASS  exceptions   3 of 3 items passed, 1031 s
    PASS  clocks       22 of 22 items passed, 1031 s
    PASS  constrained  19 of 19 items passed, 1031 s
    PASS  sdc          22 of 22 items passed, 1032 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS igloolik_cmp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The scan shift passed on all ten chains with no error in 2,937 compared
bits each, every control output was known after reset on the RTL and the
final netlist, and the targets check passed 11 of 11 rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 (r3 layout)
     - Run 5 (r5 layout)
   * - hold buffers (flow's count)
     - 5,149
     - 1,019
   * - hold buffers at SRAM inputs
     - 403
     - 66
   * - SRAM lead at FF, routed
     - -3.4 to +15.9 ps
     - +10.3 to +30.2 ps
   * - placed cells, without taps
     - 64,435
     - 60,342
   * - cell area, without taps
     - 10,137.6 um2
     - 9,801.3 um2
   * - setup slack, func SS
     - +29.6 ps
     - +26.6 ps
   * - hold slack, FF
     - +12.1 ps
     - +1.4 ps
   * - port registers from the mean, worst clock
     - 10.7 ps
     - 14.5 ps
   * - power on the workload, TT
     - 102.1 mW
     - 101.8 mW
   * - static IR drop
     - 1.95%
     - 1.95%
   * - SLVT share
     - 7.6%
     - 9.8%

Run 4: base revision before the hold closure
--------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` was run on commit 21f92a4 from an
empty build folder, and again on commit 8387282 (after the testbench gained
the scenarios that catch three more mutants), with the same verdict and the
same recorded figures: synthesis to GDS, the whole sign-off in both modes at
the slow, typical and fast corners, the scan shift simulation and the
four-state reset simulation on the final netlist, and the targets check.
All four steps passed. Every figure of this run equals that of sign-off run
3 (see the routing record); only the simulator's wall time differs. The
figures it recorded are in ``signoff.csv`` beside this file.

Sign-off verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  placement    4 of 4 items passed, 51 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  crossings    7 of 7 items passed, 144 s
    PASS  bench        17 of 17 items passed, 163 s
    PASS  macros       11 of 11 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 169 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  parasitics   3 of 3 items passed, 270 s
    PASS  electrical   13 of 13 items passed, 271 s
    PASS  slack        36 of 36 items passed, 282 s
    PASS  corners      11 of 11 items passed, 288 s
    PASS  lvs          7 of 7 items passed, 366 s
    PASS  routing      6 of 6 items passed, 828 s
    PASS  power        5 of 5 items passed, 850 s
    PASS  gatesim      24 of 24 items passed, 858 s
    PASS  rtl          7 of 7 items passed, 872 s
    PASS  drc          3 of 3 items passed, 972 s
    PASS  mutants      2 of 2 items passed, 979 s
    PASS  ir           2 of 2 items passed, 1024 s
    PASS  exceptions   3 of 3 items passed, 1301 s
    PASS  clocks       22 of 22 items passed, 1301 s
    PASS  constrained  19 of 19 items passed, 1302 s
    PASS  sdc          22 of 22 items passed, 1303 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS igloolik_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks on the final netlist::

    chain  length  bits compared  errors  result
        0    1464           2937       0  pass
        1    1464           2937       0  pass
        2    1463           2937       0  pass
        3    1463           2937       0  pass
        4    1463           2937       0  pass
        5    1463           2937       0  pass
        6    1463           2937       0  pass
        7    1463           2937       0  pass
        8     514           2937       0  pass
        9     719           2937       0  pass
    scan shift passed on all 10 chains
    every control output was known after reset (RTL and final netlist)
    11 of 11 rows without failure, 0 failed (targets check)
