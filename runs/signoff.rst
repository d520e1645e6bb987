Sign-off from a clean checkout
==============================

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
    N/A   lock         there is no ../shared/lock, so nothing was compared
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
