SRAM clock branches on routed figures
=====================================

Each SRAM takes its clock on a branch of its own that leads the flops
launching into its inputs, so that the macro's 50 ps hold time is met by
the lead and not by delay cells. Up to release 1.5 the branches were aimed
at 12 ps (20 ps in the wide derivative) on the tree stage's estimate, and
their routed leads scattered. The inputs of ``u_fetch_v1`` and
``u_fetch_g1`` took hold buffers in the grades and the wide derivative's
FIFOs took 130, so the release 1.2 goal of no hold buffer for a lagging
branch stayed pending. These runs find the cause, derive a window for
each macro kind and build the branches into it.

Every run below was built from synthesis by ``make layout-reports`` in a
folder of its own, for the four layouts. Figures are the flow's
(``4_sram_clocks.txt``, ``5_1_grt_sram.txt``, ``6_final_sram.txt``,
``6_final_hold.txt``), leads at FF in ps. b0 is the release 1.5 flow
rebuilt; its final DEFs are those of the release.

Cause
-----

We timed the routed netlist of b0 (1.0 GHz grade) three ways, with the
same cells: on placement with the tree stage's own wire values, on
placement with the extraction rules, and on the extracted route. The lead
here is counted from early arrivals, as the release 1.5 flow counted it:

.. list-table::
   :header-rows: 1

   * - FIFO
     - Placement, tree stage's values
     - Placement, extraction rules
     - Extracted route
   * - ``u_fetch_g0``
     - 0.6
     - 23.7
     - 25.3
   * - ``u_fetch_g1``
     - -9.3
     - 15.9
     - 14.6
   * - ``u_fetch_v0``
     - 20.0
     - 37.7
     - 37.7
   * - ``u_fetch_v1``
     - -17.9
     - 0.6
     - 1.3

The tree stage prices wire on placement by the platform's wire values, and
its own hook prices clock wire as M5. The tree's trunks are priced by the
layers they will be routed on, but the SRAM branches, which the hook adds
after the tree, are not, and the rules of extraction are not read there
(the layout tool's log lines are in ``tools/README.rst``). The router takes
the long branches to M6 and M7 (``sram_clock_repeater*`` nets of b3: 8 to
46 um on M6 and 22 to 49 um on M7 each, a few um on M2 to M5 at the
pins), where they are faster than the estimate read. Priced by the rules,
every lead of the 1.0 GHz grade came within 2.6 ps of the routed one,
line buffers included.

Three further effects showed once the pricing was right:

- A macro's clock pin loads 25 fF. The last repeater, placed one span
  before the pin, took 36 ps to reach it against 13 ps for each stage
  before it, and a branch that drove a line buffer's pin from a single
  buffer 117 um away (area-recovery derivative, ``u_video_v1`` ram3) came
  out 12 ps slower routed than estimated.
- ``u_fetch_v1`` stands about 300 um from the clock port, and its flops
  arrive 140 ps after the port at FF. From the nearest early tree net its
  branch arrived 17 ps late (b2). From the port's own net, with repeaters
  every 50 um, it still came 16 ps short of a 32 ps lead (b3); two
  repeaters fewer took 12 ps off its arrival on the estimate.
- The hold check takes the macro's clock late and the flops early. A
  branch from the port shares no path with its flops, and its own 120 ps
  is 17 ps later than it is early at FF, so a lead counted from early
  arrivals read 8 ps more than the check saw (b3, ``u_fetch_v1`` of the
  1.0 GHz grade: 26.4 ps lead, 26 hold buffers).

Fixes
-----

- The tree stage reads the extraction rules for the branches alone and
  returns to its own values after them (b1).
- The tree stage's setup repair also mends hold, and on the tree's own
  values it put hold buffers at the line buffers' inputs (b1: 22 to 77 at
  four line buffers). Hold into the macros is left out of that repair as it
  was already left out of the global-route repair (b2).
- The last repeater stands beside the macro's pin, and a tap beyond the
  span always gets repeaters (b2).
- The clock port's net is a tap, and the repeaters stand every 100 um (b3,
  b4).
- The lead is counted as the hold check sees it, at FF in the branch build
  and in the SRAM report, and the window is derived for each macro kind in
  *Igloolik-CMP implementation plan*, SRAM clock branches (b4). The aims are
  26 ps (FIFOs), 12 ps (line buffers) and 18 ps (wide line buffers).
- Another stage is kept only if it comes closer to the aim; before, one
  added while the branch was early by more than 4 ps left a line buffer's
  branch 5 ps late (b5).
- Once every branch is built and placed legally, each last stage is sized
  again. The legal placement of the repeater at the pin and the later
  branches' stubs had made a line buffer's branch 3.4 ps later by the end
  of the tree stage than when it was built (b6).

b7 adds the wide derivative's clock settings (*Runs of the wide-macro
derivative*); the other three layouts' final DEFs are byte for byte those
of b6.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Branches inside the window after routing
     - Hold buffers at SRAM inputs (1.0 GHz, 1.2 GHz, area-recovery, wide)
   * - b0
     - release 1.5
     - 29 of 44
     - 111, 41, 0, 133
   * - b1
     - rules for the branches
     - not counted
     - 361, 133, 113, 70
   * - b2
     - hold left out of the tree stage's repair, repeater at the pin
     - not counted
     - 45, 42, 0, 6
   * - b3
     - port tap
     - not counted
     - 26, 3, 0, 0
   * - b4
     - lead as the check sees it, 100 um span
     - 43 of 44
     - 0, 0, 0, 0
   * - b5
     - a stage kept only if closer
     - 44 of 44
     - 0, 0, 0, 0
   * - b6, b7
     - last stages sized again
     - 44 of 44
     - 0, 0, 0, 0

The window counts of b0 use the windows of the plan. The hold buffer
counts are those in front of each macro's inputs; the class counts below
also count buffers that serve another end through the same net.

Before and after
----------------

Before is b0, after is b7. The before aim and tree-stage figure are counted
from early arrivals as the release 1.5 flow counted them; every other lead
is counted as the hold check sees it. The global-route figure is the
global-route stage's own estimate, which the flow uses for nothing at the
macros' inputs. The routed figure of b0 is also given from early arrivals.

.. list-table::
   :header-rows: 1

   * - Layout
     - Macro
     - Before: aim
     - tree
     - global route
     - routed (early)
     - routed
     - hold buffers
     - After: aim
     - tree
     - global route
     - routed
     - hold buffers
   * - 1.0 GHz grade
     - u_fetch_g0
     - 12
     - 3.2
     - 16.7
     - 25.3
     - 17.5
     - 2
     - 26.0
     - 28.1
     - 30.2
     - 27.9
     - 0
   * - 1.0 GHz grade
     - u_fetch_g1
     - 12
     - -11.4
     - 7.3
     - 14.6
     - 3.2
     - 35
     - 26.0
     - 27.8
     - 31.8
     - 28.2
     - 0
   * - 1.0 GHz grade
     - u_fetch_v0
     - 12
     - 13.0
     - 34.6
     - 37.7
     - 29.4
     - 0
     - 26.0
     - 25.7
     - 30.6
     - 25.3
     - 0
   * - 1.0 GHz grade
     - u_fetch_v1
     - 12
     - -16.3
     - -22.1
     - 1.3
     - -6.1
     - 74
     - 26.0
     - 28.7
     - 32.7
     - 28.5
     - 0
   * - 1.0 GHz grade
     - u_video_v0 u_ram0
     - 12
     - 11.5
     - 6.0
     - 10.6
     - 1.6
     - 0
     - 12.0
     - 14.0
     - 11.7
     - 13.0
     - 0
   * - 1.0 GHz grade
     - u_video_v0 u_ram1
     - 12
     - 13.6
     - 14.8
     - 17.0
     - 14.1
     - 0
     - 12.0
     - 12.8
     - 14.1
     - 12.8
     - 0
   * - 1.0 GHz grade
     - u_video_v0 u_ram2
     - 12
     - 11.7
     - 29.8
     - 28.2
     - 24.8
     - 0
     - 12.0
     - 11.1
     - 11.3
     - 12.4
     - 0
   * - 1.0 GHz grade
     - u_video_v0 u_ram3
     - 12
     - 12.3
     - 9.9
     - 10.9
     - 5.2
     - 0
     - 12.0
     - 12.6
     - 9.5
     - 13.4
     - 0
   * - 1.0 GHz grade
     - u_video_v1 u_ram0
     - 12
     - 10.6
     - 19.2
     - 19.8
     - 15.0
     - 0
     - 12.0
     - 12.0
     - 12.7
     - 12.7
     - 0
   * - 1.0 GHz grade
     - u_video_v1 u_ram1
     - 12
     - 11.5
     - 20.5
     - 21.2
     - 13.3
     - 0
     - 12.0
     - 12.3
     - 8.0
     - 10.3
     - 0
   * - 1.0 GHz grade
     - u_video_v1 u_ram2
     - 12
     - 5.0
     - 15.3
     - 17.4
     - 12.1
     - 0
     - 12.0
     - 14.5
     - 12.0
     - 13.7
     - 0
   * - 1.0 GHz grade
     - u_video_v1 u_ram3
     - 12
     - 1.4
     - 8.4
     - 12.6
     - 6.4
     - 0
     - 12.0
     - 8.7
     - -0.4
     - 6.9
     - 0
   * - 1.2 GHz grade
     - u_fetch_g0
     - 12
     - 11.1
     - 19.2
     - 23.5
     - 18.0
     - 0
     - 26.0
     - 28.1
     - 32.7
     - 29.5
     - 0
   * - 1.2 GHz grade
     - u_fetch_g1
     - 12
     - -10.6
     - 14.8
     - 17.4
     - 11.1
     - 1
     - 26.0
     - 25.8
     - 33.0
     - 23.4
     - 0
   * - 1.2 GHz grade
     - u_fetch_v0
     - 12
     - -8.0
     - 25.5
     - 18.1
     - 8.5
     - 6
     - 26.0
     - 25.5
     - 43.3
     - 29.5
     - 0
   * - 1.2 GHz grade
     - u_fetch_v1
     - 12
     - -7.4
     - -14.2
     - 7.1
     - 1.8
     - 34
     - 26.0
     - 28.4
     - 30.4
     - 25.1
     - 0
   * - 1.2 GHz grade
     - u_video_v0 u_ram0
     - 12
     - 12.3
     - 29.6
     - 28.9
     - 23.6
     - 0
     - 12.0
     - 13.2
     - 12.2
     - 13.4
     - 0
   * - 1.2 GHz grade
     - u_video_v0 u_ram1
     - 12
     - 11.6
     - 6.9
     - 11.7
     - 7.3
     - 0
     - 12.0
     - 9.9
     - 8.9
     - 7.0
     - 0
   * - 1.2 GHz grade
     - u_video_v0 u_ram2
     - 12
     - 13.1
     - 16.1
     - 10.2
     - 1.9
     - 0
     - 12.0
     - 12.0
     - 8.7
     - 10.1
     - 0
   * - 1.2 GHz grade
     - u_video_v0 u_ram3
     - 12
     - 11.1
     - 30.9
     - 24.7
     - 18.2
     - 0
     - 12.0
     - 11.9
     - 11.5
     - 11.4
     - 0
   * - 1.2 GHz grade
     - u_video_v1 u_ram0
     - 12
     - 10.7
     - 10.4
     - 11.9
     - 8.7
     - 0
     - 12.0
     - 12.7
     - 14.1
     - 12.6
     - 0
   * - 1.2 GHz grade
     - u_video_v1 u_ram1
     - 12
     - 10.9
     - 25.1
     - 24.1
     - 17.8
     - 0
     - 12.0
     - 12.1
     - 15.5
     - 10.5
     - 0
   * - 1.2 GHz grade
     - u_video_v1 u_ram2
     - 12
     - 11.9
     - 21.6
     - 23.0
     - 16.6
     - 0
     - 12.0
     - 11.7
     - 13.0
     - 11.7
     - 0
   * - 1.2 GHz grade
     - u_video_v1 u_ram3
     - 12
     - 11.3
     - 13.1
     - 15.6
     - 13.6
     - 0
     - 12.0
     - 12.4
     - 11.0
     - 12.0
     - 0
   * - area-recovery derivative
     - u_fetch_g0
     - 12
     - 13.4
     - 29.2
     - 30.0
     - 24.1
     - 0
     - 26.0
     - 28.7
     - 36.2
     - 29.4
     - 0
   * - area-recovery derivative
     - u_fetch_g1
     - 12
     - 7.3
     - 32.2
     - 36.9
     - 28.6
     - 0
     - 26.0
     - 30.3
     - 32.9
     - 32.4
     - 0
   * - area-recovery derivative
     - u_fetch_v0
     - 12
     - 2.8
     - 37.4
     - 33.8
     - 29.1
     - 0
     - 26.0
     - 28.8
     - 36.1
     - 31.9
     - 0
   * - area-recovery derivative
     - u_fetch_v1
     - 12
     - -6.8
     - 17.3
     - 20.6
     - 10.6
     - 0
     - 26.0
     - 27.1
     - 36.4
     - 29.7
     - 0
   * - area-recovery derivative
     - u_video_v0 u_ram0
     - 12
     - 10.1
     - 8.0
     - 11.7
     - 8.1
     - 0
     - 12.0
     - 14.0
     - 12.9
     - 13.7
     - 0
   * - area-recovery derivative
     - u_video_v0 u_ram1
     - 12
     - 10.8
     - 9.4
     - 11.7
     - 8.1
     - 0
     - 12.0
     - 13.6
     - 13.7
     - 14.0
     - 0
   * - area-recovery derivative
     - u_video_v0 u_ram2
     - 12
     - 12.9
     - 8.3
     - 14.3
     - 6.8
     - 0
     - 12.0
     - 12.8
     - 10.5
     - 12.6
     - 0
   * - area-recovery derivative
     - u_video_v0 u_ram3
     - 12
     - 10.8
     - -0.5
     - 10.1
     - -0.7
     - 0
     - 12.0
     - 10.8
     - 5.7
     - 13.6
     - 0
   * - area-recovery derivative
     - u_video_v1 u_ram0
     - 12
     - 12.3
     - 26.0
     - 26.2
     - 21.0
     - 0
     - 12.0
     - 12.9
     - 14.9
     - 12.0
     - 0
   * - area-recovery derivative
     - u_video_v1 u_ram1
     - 12
     - 8.7
     - 22.1
     - 25.1
     - 19.0
     - 0
     - 12.0
     - 13.3
     - 13.0
     - 12.1
     - 0
   * - area-recovery derivative
     - u_video_v1 u_ram2
     - 12
     - 11.3
     - 12.6
     - 15.8
     - 12.7
     - 0
     - 12.0
     - 11.3
     - 12.3
     - 10.6
     - 0
   * - area-recovery derivative
     - u_video_v1 u_ram3
     - 12
     - 11.4
     - 3.9
     - 11.8
     - 0.5
     - 0
     - 12.0
     - 10.5
     - -2.8
     - 8.5
     - 0
   * - wide derivative
     - u_fetch_g0
     - 20
     - 13.0
     - 33.2
     - 35.3
     - 25.8
     - 0
     - 26.0
     - 28.3
     - 24.4
     - 28.3
     - 0
   * - wide derivative
     - u_fetch_g1
     - 20
     - -4.0
     - 15.2
     - 20.3
     - 8.9
     - 3
     - 26.0
     - 28.2
     - 31.4
     - 26.4
     - 0
   * - wide derivative
     - u_fetch_v0
     - 20
     - 17.6
     - 7.9
     - 11.6
     - -1.4
     - 75
     - 26.0
     - 23.6
     - 22.4
     - 23.8
     - 0
   * - wide derivative
     - u_fetch_v1
     - 20
     - -6.3
     - -8.1
     - 8.3
     - 4.8
     - 55
     - 26.0
     - 27.0
     - 30.4
     - 25.6
     - 0
   * - wide derivative
     - u_video_v0 u_ram0
     - 20
     - 20.6
     - 8.7
     - 15.4
     - 4.0
     - 0
     - 18.0
     - 18.6
     - 17.6
     - 19.2
     - 0
   * - wide derivative
     - u_video_v0 u_ram1
     - 20
     - 19.1
     - 23.3
     - 24.4
     - 20.0
     - 0
     - 18.0
     - 16.9
     - 12.3
     - 17.1
     - 0
   * - wide derivative
     - u_video_v1 u_ram0
     - 20
     - 20.2
     - 27.7
     - 31.3
     - 21.3
     - 0
     - 18.0
     - 19.8
     - 23.3
     - 21.2
     - 0
   * - wide derivative
     - u_video_v1 u_ram1
     - 20
     - 12.0
     - 24.4
     - 30.3
     - 20.2
     - 0
     - 18.0
     - 15.9
     - 16.1
     - 15.3
     - 0

Hold buffers by class, and the other goals
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - b0: port, SRAM, shift, functional, total
     - b7: port, SRAM, shift, functional, total
   * - 1.0 GHz grade
     - 716, 171, 85, 16, 988
     - 655, 0, 106, 5, 766
   * - 1.2 GHz grade
     - 644, 59, 102, 19, 824
     - 638, 0, 107, 22, 767
   * - area-recovery derivative
     - 680, 9, 119, 22, 830
     - 632, 0, 131, 19, 782
   * - wide derivative
     - 586, 157, 88, 10, 841
     - 584, 0, 73, 13, 670

The tree stage's figure lies within 3 ps of the routed one on 41 of the
44 branches of b7. The three others are FIFO branches: ``u_fetch_v0`` and
``u_fetch_v1`` of the 1.2 GHz grade (+4.0 and -3.3 ps) and ``u_fetch_v0``
of the area-recovery derivative (+3.1 ps). In the 1.2 GHz grade's
``u_fetch_v1`` the flops came 2.9 ps earlier once routed than the rules
read at the end of the tree stage, and the macro 0.5 ps earlier. In its
``u_fetch_v0`` the macro came 3.8 ps earlier. Those are the limits of the
estimate on routes that the estimate does not know yet, and each of the three
lands inside its window with 7 ps or more to spare.

Not done, or unchecked
----------------------

- No stage after detailed routing tunes the branches on the extracted
  figures. Every branch lands inside its window without it, so it would
  have nothing to mend for hold; the three branches whose estimate misses
  the route by more than 3 ps are listed above.
- The lower bounds of the windows rest on the shortest data delays that
  171 routed macros of builds b2 to b5 showed; a layout whose data paths
  come shorter would need them again. The upper bounds come from the write
  slack of the same builds, the 1.2 GHz grade's being the least. The
  macro figures are those of typical-only views, so the windows are
  estimates as well.
- The SLVT share of the three layouts that keep their settings rose with
  the tree stage's changed repair (1.0 GHz grade 4.8 to 8.0%, 1.2 GHz
  grade 5.9 to 12.3%, area-recovery derivative 6.5 to 7.4%, b0 against
  b7), within the 32% limit. The wide derivative's Vt recovery, tried on
  the three (b9, 60 ps), brought them to 3.7, 5.2 and 3.1% with setup at
  +36.4, +46.2 and +31.5 ps in the flow, but put the 1.0 GHz grade's
  furthest ``clk_core`` flop 19.6 ps from the mean, against the 20 ps goal,
  and was not taken.
- The 1.0 GHz grade's ``clk_core`` flops lie within 19.2 ps of their mean
  at SS (13.9 ps in b0). The routed tree's evening out kept no round for
  ``clk_core`` in b7, where it kept two in b0, and a skew bound of 20 ps in
  place of 30 ps (b8) changed nothing. The latest flop is in
  ``u_fetch_v1``, 300 um from the clock port.
