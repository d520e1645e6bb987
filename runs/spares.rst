Spare cells, repair after routing and SRAM clock branches
==========================================================

Release 1.1 puts spare cells into the base for metal-only changes. A base
that can take no new cell must carry its own hold margin, so hold is also
repaired once more after detailed routing, and the base is held to +5 ps
of hold at FF and +15 ps of setup at SS in sign-off. The runs s1 to s14
were made on the way, each from the floorplan on, with the spare and flow
settings of its row. Figures marked "flow" are the final report of the
layout flow (``6_final_summary.txt``), the others come from the sign-off
command.

Spares
------

The spares go in after global placement and the scan stitch, so the
floorplan (51.96% starting utilization) and the outline stay. The first
runs (s1 to s12) had 944 to 994 spares with one tie cell an island. After
the review of the spare plan (*Design review*, third review), each tie cell
holds at most 16 inputs, the spare flop is the scan flop ``SDFHx1``, the
read-path islands hold two of them and four ``HB1xp67`` delay cells, and
the spares are fixed after legalization::

    spare cells: 1036 in 57 islands, with 168 tie cells        (s14)
    [INFO FLW-0962] plane v0: 20 tag registers, 49 cells in front of them
    [INFO FLW-0962] plane v1: 20 tag registers, 51 cells in front of them

Hold and setup after routing
----------------------------

s1 raised the hold margin of the repairs after the tree and after global
route from 8 to 13 ps. That drew 1,346 buffers at SRAM inputs, whose hold
the SRAM clock leads meet by 8 to 16 ps by design, and the flow still
ended at +6.3 ps at FF, since the repair after global route loses 4 to
7 ps by the final extraction. From s2 on the margin is 8 ps again, and the
layout tool's repair of a routed design runs after the detailed route, on
the extracted wires, to a hold margin of 10 ps and a setup margin of 22 ps.
It adds delay cells only where hold falls short. On s14 it took hold from
-0.9 to +9.7 ps in its first round and to +10.1 ps in its second, with
setup at +33.1 ps throughout.

The setup margin gained only 0.4 ps in s12, where one clock-gate enable of
the pass-through (``u_pass.u_stage2_gate``) bounds ``clk_fabric``, and
nothing in s13 and s14.

SRAM clock branches
-------------------

The spares move the placement, so the tree comes out differently, and in
s1 the SRAM branch builder of release 1.0 failed. With no tree net early
enough in reach of three SRAMs, it moved each branch's first buffer to the
SRAM, so the tree net ``clknet_4_6_0_clk_core`` carried the branches'
wires (61 fF, 172 ps slew at SS). Three SRAMs then lagged their flops by up
to 98 ps, and the 128 ``cap`` registers on that net arrived 446 ps after
the clock edge. The builder now tries the 40 nearest tree nets that arrive
15 to 100 ps ahead of the target and keeps the one that brings the SRAM
nearest its target, with lateness counted three times, and never moves the
first buffer. A reach of 150 ps (s6, stopped) hung every branch on a
level-1 net and made it worse.

The register arrival figure of the stage report counted the SRAM clock
pins, which lead their flops by design and lag them where a branch is
late. That was the untraced 42 ps spread of ``clk_core`` in release 1.0.
With the SRAM pins left out, the flops of ``clk_core`` lie within 15 to
20 ps of their mean in every run from s10 on.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells, hold buffers (at SRAMs)
     - Setup core / fabric, SS (flow)
     - Hold FF (flow)
     - SRAM leads at FF, after the tree (ps)
   * - r5 (1.0)
     - no spares
     - 60,342, 1,019 (66)
     - +46.6 / +26.4
     - +4.5
     - 11.1 to 15.3
   * - s1
     - spares, hold margin 13 ps
     - 62,859, 2,506 (1,346)
     - +20.6 / +35.1
     - +6.3
     - -83.0 to 12.8
   * - s2
     - margin 8 ps, repair after routing
     - 62,701, 2,332 (1,300)
     - +47.9 / +35.6
     - +10.1
     - as s1
   * - s4
     - branches from the best of 6 taps, more spare buffers
     - 62,035, 1,559 (661)
     - +29.6 / +25.8
     - +9.0
     - -46.2 to 13.3
   * - s5
     - best of 40 taps
     - 61,965, 1,564 (650)
     - +52.7 / +22.7
     - +9.7
     - -46.2 to 13.6
   * - s8
     - islands at the tag logic
     - 63,126, 2,795 (1,640)
     - +40.4 / +28.4
     - +10.1
     - -131.6 to 13.2
   * - s10
     - a late branch no longer moves to another tap
     - 61,744, 1,310 (332)
     - +58.5 / +16.2
     - +9.4
     - -15.5 to 12.7
   * - s12
     - setup margin 22 ps after routing
     - 61,744, 1,310 (332)
     - +58.5 / +16.7
     - +9.4
     - as s10
   * - s13
     - review fixes: ties of 16, scan and delay spares, spares fixed
     - 62,155, 1,563 (571)
     - +49.2 / +29.4
     - +10.1
     - -49.3 to 13.0
   * - s14
     - s13 with the islands at the tag logic
     - 61,857, 1,387 (315)
     - +84.7 / +34.9
     - +10.1
     - -16.9 to 12.9

Sign-off of s10 read +15.9 ps of setup and +6.5 ps of hold, and that of
s13 +29.4 ps and +8.6 ps (``--only slack``). s14 is the base of release
1.1 (*Sign-off*).

Not closed
----------

- The four FIFOs, on the north edge, lie further from every tree net that
  arrives early enough than one branch buffer can drive in time, so their
  branches lag their flops by 11 to 17 ps at FF in s14 and their inputs
  take hold buffers. Repeaters along such a branch would be the fix, and
  were not tried.
- Every figure through an SRAM is an estimate, since the SRAM views are
  typical only.
