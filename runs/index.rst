Runs
====

One row a run that reached a stage worth recording. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 30 ps setup uncertainty and 5% derates;
before the clock tree the clocks are ideal, and for the routed runs (r1 to
r3, r5) the figures are the sign-off command's, on extracted parasitics,
for the worst clock in the func mode. The hold trials h5 to h11 started from
the placement of r3; figures marked "flow" are the layout tool's own, and
the trials h0 to h4, h7 and h8, which ``hold.rst`` lists, are not in the
table. Hold is the worst hold slack at the fast
corner, where measured. Area is standard cells without taps, in um2. DRC
counts markers beyond those of a stock block. The record of each run that
decided something is linked.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Cells
     - Area
     - WNS core / fabric (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Record
   * - p1
     - detailed placement
     - 59,856
     - 9,678.7
     - -7.6 / -44.1
     - -7.6 / -181.1
     - not run
     - not run
     - not run
     - ``placement.rst``
   * - p2
     - detailed placement
     - 57,620
     - 9,393.0
     - +2.0 / -56.7
     - 0 / -56.7
     - not run
     - not run
     - not run
     - ``placement.rst``
   * - p3
     - detailed placement
     - 57,627
     - 9,393.7
     - +3.3 / +8.2
     - 0 / 0
     - not run
     - not run
     - not run
     - ``placement.rst``
   * - r1
     - sign-off
     - 65,171
     - 10,173.1
     - +25.2
     - 0
     - +3.9
     - none
     - 227
     - ``route.rst``
   * - r3
     - sign-off
     - 64,435
     - 10,137.6
     - +29.6
     - 0
     - +12.1
     - none
     - 0
     - ``route.rst``
   * - r4
     - sign-off from clean (21f92a4 and 8387282)
     - 64,435
     - 10,137.6
     - +29.6
     - 0
     - +12.1
     - none
     - 0
     - ``signoff.rst``
   * - h5
     - global route
     - 60,310
     - not measured
     - +23.4 / +8.8 (flow)
     - 0
     - +5.2 (flow)
     - none
     - not run
     - ``hold.rst``
   * - h6
     - final report
     - 60,329
     - not measured
     - +69.1 / +27.6 (flow)
     - 0
     - +3.8 (flow)
     - none
     - not run
     - ``hold.rst``
   * - h9
     - slack and clocks sign-off
     - 60,178
     - not measured
     - +53.0 / +22.4 (flow)
     - 0
     - -2.2
     - none
     - not run
     - ``hold.rst``
   * - h10
     - slack and clocks sign-off
     - 60,197
     - not measured
     - +49.3 / +26.9 (flow)
     - 0
     - -0.45
     - none
     - not run
     - ``hold.rst``
   * - h11
     - slack sign-off
     - 60,342
     - 9,801.3
     - +26.6
     - 0
     - +1.4
     - none
     - not run
     - ``hold.rst``
   * - r5
     - sign-off from clean (4d17e70)
     - 60,342
     - 9,801.3
     - +26.6
     - 0
     - +1.4
     - none
     - 0
     - ``signoff.rst``
   * - e3
     - ECO on r5, sign-off from clean (29202bb)
     - 60,443
     - 9,810.2
     - +26.4
     - 0
     - +1.3
     - none
     - 0
     - ``eco.rst``
   * - r7
     - release sign-off of 1.0 (0e5ea45), both revisions
     - 60,342 and 60,443
     - 9,801.3 and 9,810.2
     - +26.6 and +26.4
     - 0
     - +1.4 and +1.3
     - none
     - 0
     - ``signoff.rst``
   * - s1 to s14
     - spare cells, repair after routing, SRAM branches (flow figures)
     - 61,744 to 63,126
     -
     - see ``spares.rst``
     - 0
     - +6.3 to +10.1 (flow)
     - none
     - not run
     - ``spares.rst``
   * - e4 to e6
     - metal-only ECO attempts 1 to 3, on s13 and s14
     - 61,857 (no cell added)
     -
     - -348.3, -243.4, -139.2 (stage, changed registers)
     -
     - +39 or more (changed registers)
     - none
     - 0 router violations
     - ``eco.rst``
   * - r8
     - sign-off of 1.1 from clean (1733e4c): base, ECO with new cells, metal-only ECO
     - 61,857, 61,959, 61,857
     - 9,942.8, 9,951.7, 9,942.8
     - +32.9, +33.4, -113.2
     - 0, 0, open
     - +8.8, +8.9, +9.0
     - none
     - 0
     - ``release11.rst``
   * - g8 to g15
     - clock gating, SLVT tree, gate sizing, evening out of the routed
       tree, hold stages, spare grid (flow figures; sign-off of g8, g11, g13)
     - 55,096 to 56,135
     -
     - +22.9 to +54.0 (flow), +31.5 to +37.6 (sign-off)
     - 0
     - +6.1 to +8.8 (sign-off)
     - none
     - 0 (g13)
     - ``clocks12.rst``
   * - r10
     - sign-off of 1.2 from clean (4c92bb4): base, ECO with new cells, metal-only ECO
     - 55,117, 55,233, 55,117
     - 9,338.2, 9,347.9, 9,338.2
     - +30.6, +30.6, -153.5
     - 0, 0, open
     - +8.0, +8.0, +7.7
     - none
     - 0
     - ``release12.rst``
   * - r11
     - release check of 1.2 (f9ee2e9), all three revisions
     - 55,117, 55,233, 55,117
     - 9,338.2, 9,347.9, 9,338.2
     - +30.6, +30.6, -153.5
     - 0, 0, open
     - +8.0, +8.0, +7.7
     - none
     - 0
     - ``signoff.rst``
   * - f0
     - 1.2 GHz grade, 1.0 GHz settings, sign-off (not recorded)
     - 58,521
     - 9,677.4
     - +37.9 (worst)
     - 0
     - +9.1
     - none
     - 0
     - ``fast.rst``
   * - f1, f2
     - 1.2 GHz grade, tree slew aim 37.5 and 45 ps, flow's final report
     - 58,222, 58,324
     - not recorded
     - +15.7, +12.0 (``clk_core``)
     - 0
     - +10.1, +10.1
     - none
     - not run
     - ``fast.rst``
   * - f3
     - 1.2 GHz grade, port delays read again after the routed tree, rebuilt from the tree stage on f0's placement, sign-off (not recorded)
     - 58,317
     - 9,629.2
     - +26.4 (worst)
     - 0
     - +7.2
     - none
     - 0
     - ``fast.rst``
   * - f4
     - ECO with new cells on the rebuilt f3, repaired to 22 ps, sign-off (not recorded)
     - 58,431
     - 9,639.2
     - +28.9 (worst)
     - 0
     - +7.2
     - none
     - 0
     - ``fast.rst``
   * - r12
     - sign-off of 1.3 from clean (0c52746): 1.0 GHz base, ECO with new cells, metal-only ECO; 1.2 GHz base, ECO with new cells
     - 55,117, 55,220, 55,117; 58,341, 58,449
     - 9,338.2, 9,347.7, 9,338.2; 9,641.1, 9,652.1
     - +30.6, +30.6, -153.5; +28.7, +28.9
     - 0, 0, open; 0, 0
     - +8.0, +8.1, +7.7; +7.6, +7.5
     - none
     - 0
     - ``signoff.rst``, ``fast.rst``
   * - r13
     - release check of 1.3 (82fc1d7), all five revisions
     - 55,117, 55,220, 55,117; 58,341, 58,449
     - 9,338.2, 9,347.7, 9,338.2; 9,641.1, 9,652.1
     - +30.6, +30.6, -153.5; +28.7, +28.9
     - 0, 0, open; 0, 0
     - +8.0, +8.1, +7.7; +7.6, +7.5
     - none
     - 0
     - ``signoff.rst``
   * - c0
     - derivative, 1.0 GHz settings in the 230.445 x 153.630 um die, sign-off (not recorded)
     - 54,946
     - 9,329.1
     - +28.8 (worst); -51.0 at placement
     - 0
     - +7.1
     - 865 edges over adjusted capacity, none over the tracks
     - 0
     - ``compact.rst``
   * - c1
     - derivative, 12 um channels, global route
     - 55,027
     - not recorded
     - +17.5 (``clk_core``, flow); +1.6 at placement
     - 0
     - +8.3
     - 1,327 edges, 0.1% of the die over 100%
     - not run
     - ``compact.rst``
   * - c2
     - derivative, graphics FIFOs over the inner line buffers, fetch pins beside the FIFOs, global route
     - 55,039
     - not recorded
     - +35.0 (``clk_core``, flow); +4.9 at placement
     - 0
     - +8.0
     - 720 edges, none over the tracks
     - not run
     - ``compact.rst``
   * - c3
     - derivative, 12 rows under each line buffer at 30%, sign-off (not recorded)
     - 55,087
     - 9,305.6
     - +50.8 (worst); flops 26.9 ps from the mean
     - 0
     - +7.8
     - 823 edges, none over the tracks
     - 0
     - ``compact.rst``
   * - t1
     - c3 with the routed tree evened out to 20 ps, flow's final report
     - 55,092
     - not recorded
     - +24.8 (``clk_core``, flow)
     - 0
     - +10.0
     - as c3
     - not run
     - ``compact.rst``
   * - r14
     - sign-off of 1.4 from clean (e33cc55): the five revisions of 1.3; derivative base, ECO with new cells
     - 55,117, 55,220, 55,117; 58,341, 58,449; 55,092, 55,195
     - 9,338.2, 9,347.7, 9,338.2; 9,641.1, 9,652.1; 9,304.2, 9,313.5
     - +30.6, +30.6, -153.5; +28.7, +28.9; +31.5, +31.5
     - 0, 0, open; 0, 0; 0, 0
     - +8.0, +8.1, +7.7; +7.6, +7.5; +7.7, +7.7
     - none
     - 0
     - ``signoff.rst``, ``compact.rst``
   * - r15
     - release check of 1.4 (47e4bbf), all seven revisions
     - as r14
     - as r14
     - as r14
     - as r14
     - as r14
     - none
     - 0
     - ``signoff.rst``
   * - w0
     - wide derivative, 1.0 GHz settings, sign-off (not recorded; frozen could not read the start DEF)
     - 56,927
     - 9,768.0
     - +29.9 (worst); -226.1 at placement
     - 0
     - +7.4
     - 195 edges over adjusted capacity, none over the tracks
     - 0
     - ``wide.rst``
   * - w1
     - wide, frozen start without the line buffers, 1.0 GHz M5 offset, tree slew aim 45 ps, sign-off (no record row)
     - 56,880
     - 9,774.9
     - +55.8 (worst)
     - 0
     - +7.7
     - 212 edges, none over the tracks
     - 0
     - ``wide.rst``
   * - w2
     - wide, SRAM branches aimed at 20 ps, sign-off recorded (``make GRADE=wide signoff-grade``): base, ECO with new cells
     - 56,865, 56,968
     - 9,817.2, 9,826.7
     - +41.5, +39.2
     - 0, 0
     - +6.1, +6.1
     - 195 edges, none over the tracks
     - 0
     - ``wide.rst``
   * - r16
     - record of 1.5 on d1194df beside a first release check; stopped by memory (two sign-off runs killed)
     - as r14 for the runs that ended
     - as r14
     - +30.6, -153.5 (open); +28.7
     - 0
     - +8.0; +7.6
     - none
     - 0
     - ``signoff.rst``
   * - r17
     - release check of 1.5 (d1194df), all eight delivered revisions and the metal-only ECO
     - as r14 and w2
     - as r14 and w2
     - as r14 and w2
     - as r14 and w2
     - as r14 and w2
     - none
     - 0
     - ``signoff.rst``
   * - b7
     - SRAM branches in their windows, wide fabric and APB clocks (flow figures; b0 to b9 in ``sram_branches.rst``): 1.0 GHz, 1.2 GHz, area-recovery, wide bases
     - 54,929; 58,216; 54,997; 56,580
     - as r19
     - +43.3; +45.8; +32.5; +23.2 (clk_core, flow)
     - 0
     - +10.1; +10.1; +10.0; +7.4 (clk_core, flow)
     - not recorded
     - not run
     - ``sram_branches.rst``, ``wide.rst``
   * - r18
     - record of the 1.6 candidate (96f1ffa); disk full in the derivatives' sign-off, no record
     - as b7
     - as r19 for the grades
     - +50.0, -175.2 (open), +49.9; +53.8, +26.3
     - 0
     - +8.4, +7.7, +8.1; +7.0, +7.1
     - none
     - 0
     - ``signoff.rst``
   * - r19
     - record of the 1.6 candidate (96f1ffa) from clean, alone: the four layouts' bases and ECOs with new cells, the metal-only ECO
     - 54,929; 58,216; 54,997; 56,580 (bases)
     - as ``signoff.csv``
     - +50.0, -175.2 (open), +49.9; +53.8, +26.3; +37.5, +37.4; +28.8, +27.5
     - 0, open, 0; 0, 0; 0, 0; 0, 0
     - +8.4, +7.7, +8.1; +7.0, +7.1; +6.5, +6.6; +6.7, +7.2
     - none
     - 0
     - ``signoff.rst``, ``sram_branches.rst``
   * - r20
     - record of the display-stop RTL (e088e83); stopped in the derivatives' sign-off after the grades failed the clk_core spread goal (23.8, 32.0 ps)
     - 55,055 (1.0 GHz base)
     - 9,336.8; 9,563.8 (bases)
     - +33.9, -212.4 (metal-only, open), +31.9; +29.5, +32.3
     - 0
     - +8.0, +7.5, +8.0; +8.4, +8.4
     - none
     - 0, 4 router violations in the metal-only ECO
     - ``signoff.rst``
   * - t1 to t6
     - clock leaves of the grades, each from r20's placement to the final layout (flow figures)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - ``clock_leaves.rst``
   * - r21
     - record of the 1.6 candidate with the display-stop RTL (4eb9ae7) from clean: the four layouts' bases and ECOs with new cells, the metal-only ECO
     - 55,128; 58,230; 55,476; 56,920 (bases)
     - as ``signoff.csv``
     - +31.2, -259.7 (open), +29.0; +32.8, +31.2; +27.7, +27.6; +42.2, +38.8
     - 0, open, 0; 0, 0; 0, 0; 0, 0
     - +8.2, +8.1, +8.2; +7.8, +7.8; +7.4, +7.1; +7.1, +7.1
     - none
     - 0, 17 router violations in the metal-only ECO
     - ``signoff.rst``, ``clock_leaves.rst``
   * - t7, t8
     - clock leaves bounded on the extracted route, each layout from r21's global route to the final layout (flow figures)
     - not recorded
     - not recorded
     - +23.6 (1.0 GHz, t8, flow)
     - 0
     - +8.6 (1.0 GHz, t8, flow)
     - not recorded
     - 0
     - ``clock_leaves.rst``
   * - e7 to e10
     - metal-only ECO on t8's 1.0 GHz base (stage figures)
     - not recorded
     - not recorded
     - -268.4, -190.3, -150.6, -150.6 (stage, changed registers)
     - not recorded
     - not recorded
     - not recorded
     - 13, 6, 0, 0 router violations
     - ``eco.rst``
   * - r22
     - record of the 1.6 candidate with the clock leaves bounded on the extracted route and the metal-only ECO's read points (d39e211) from clean: the four layouts' bases and ECOs with new cells, the metal-only ECO
     - 55,134; 58,230; 55,476; 56,920 (bases)
     - as ``signoff.csv``
     - +31.1, -139.9 (open), +24.5; +32.8, +31.2; +27.7, +27.6; +42.2, +38.8
     - 0, -354.8 (open), 0; 0, 0; 0, 0; 0, 0
     - +7.7, +8.0, +7.6; +7.8, +7.8; +7.4, +7.1; +7.1, +7.1
     - none
     - 0
     - ``signoff.rst``, ``clock_leaves.rst``, ``eco.rst``
