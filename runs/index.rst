Runs
====

One row a run that reached a stage worth recording. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 30 ps setup uncertainty and 5% derates;
before the clock tree the clocks are ideal, and for the routed runs (r1 to
r3) the figures are the sign-off command's, on extracted parasitics, for
the worst clock in the func mode. Hold is the worst hold slack at the fast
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
