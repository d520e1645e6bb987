Sign-off from a clean checkout
==============================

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
