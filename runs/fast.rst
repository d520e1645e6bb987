The 1.2 GHz grade
=================

The grade is the same RTL in the 1.0 GHz outline with ``clk_core`` at
833 ps (*Igloolik-CMP design plan*, The 1.2 GHz grade). Its runs, in order:

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Why
   * - f0
     - the grade's constraints alone, every other setting of the 1.0 GHz
       grade; synthesis, placement and layout at 833 ps
     - the paths first, before any fix
   * - f1
     - the tree builder aims the ``clk_core`` leaves at 37.5 ps of slew
     - f0's tree, at the builder's own aim of 33.1 ps, had nine levels and
       put registers 25.4 ps from their mean (limit 20 ps)
   * - f2
     - the aim at 45 ps
     - f1 still had registers 20.4 ps from the mean
   * - f3
     - f2, with the port delays read again after the routed tree is evened
       out
     - f2 lost 9.6 ps at ``fetch_g0_req_ready`` between the routed repair
       and the final report
   * - f4
     - the ECO with new cells repaired to 22 ps of setup instead of 10 ps
     - on f3 the patch kept +9.6 ps at SS, under the grade's goal of 15 ps

Synthesis, floorplan and placement are the same in f0 to f3. Every figure
is at SS with 30 ps of setup uncertainty and 5% derates, and hold at FF,
unless another corner is named.

Paths before any fix
--------------------

The placement of the 1.0 GHz layout (release 1.2) timed with the grade's
constraints, against the grade's own synthesis and placement (f0), in
``clk_core`` endpoints with placement estimates and ideal clocks (``make
report-classes``, func mode):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 GHz placement at 833 ps, under 0 / 100 / 200 ps, worst
     - f0 placement, under 0 / 100 / 200 ps, worst
   * - register to register
     - 800 / 1,735 / 2,518, -150.4 ps
     - 33 / 733 / 1,919, -43.3 ps
   * - from ports
     - 2 / 242 / 400, -21.1 ps
     - 2 / 178 / 471, -42.4 ps
   * - to ports
     - 0 / 1 / 9, +70.5 ps
     - 0 / 1 / 8, +71.2 ps
   * - into clock-gate enables
     - 0 / 0 / 72, +139.9 ps
     - 0 / 0 / 51, +177.1 ps
   * - into SRAMs
     - 3 / 36 / 80, -35.3 ps
     - 0 / 0 / 27, +163.8 ps
   * - out of SRAMs
     - none under 200 ps
     - none under 200 ps

On the 1.0 GHz placement the worst paths run from the weight copies into
``u_video_v1.u_vertical.vert`` (-150.4 ps), and by unit the endpoints under
0 are the vertical scalers (245), the blend tree (282), the horizontal
scalers (131), the graphics colour path (56), the line buffer write controls
(46), the fetch channels (32) and the window compares (11). Synthesis at
833 ps mapped these paths for the period: 13,917 LVT cells against 9,031,
and 7,796 um2 of cells against 7,487 um2 (+4.1%). That left 35 endpoints
under 0 at placement, 28 of them in the blend tree.

Steps of the grade
------------------

The same classes after each step of the release layout of the grade (f3,
as built by sign-off run 12 from an empty folder), with the flow's own
parasitics at each stage and propagated clocks from the tree on:

.. list-table::
   :header-rows: 1

   * - Class, worst slack (ps) and endpoints under 100 ps
     - placement
     - tree and repair
     - global route and repair
     - routed and repaired
   * - register to register
     - -43.3, 733
     - +11.9, 765
     - +9.1, 770
     - +23.0, 709
   * - from ports
     - -42.4, 178
     - +19.3, 401
     - +19.4, 371
     - +22.4, 393
   * - to ports
     - +71.2, 1
     - +109.9, 0
     - +138.3, 0
     - +157.1, 0
   * - into clock-gate enables
     - +177.1, 0
     - +60.3, 95
     - +62.9, 95
     - +69.1, 63
   * - into SRAMs
     - +163.8, 0
     - +68.6, 3
     - +49.1, 30
     - +73.9, 9

Once the tree is built the clock-gate enables lose about 100 ps, since a
gate's clock arrives one level before its registers' and the enable is
checked at the gate. The worst paths after routing::

    worst from ports: fetch_g0_req_ready -> u_fetch_g0.used[0]$_DFFE_PP_/D
    worst register to register: u_video_v1.u_vertical.diff[209]$_DFF_P_/QN -> u_video_v1.u_vertical.vert[211]$_DFF_P_/D
    worst into clock-gate enables: cap_ready -> clockgate$_394/ENA
    worst into SRAMs: u_video_v0.u_linebuf.wr_line[1]$_DFFE_PP_/QN -> u_video_v0.u_linebuf.u_ram3.u_macro/ce_in

The ready inputs of the fetch channels drive the load enables of the
channel's registers through one gate level (finding R1 of the design
review), and their inside budget falls from 520 to 428.2 ps. The repair
closed them with the rest.

The clock tree
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Slew aim
     - Leaf buffers, depth at the tree stage
     - ``clk_core`` mean at SS, furthest register (SS / FF)
     - Clock buffers
     - SLVT
     - Setup, hold (flow's final report)
   * - f0
     - 33.1 ps (own)
     - 656, 8 to 9
     - 266.0 ps, 25.4 / 27.7 ps
     - 816
     - 11.8%
     - +36.9, +8.7 ps
   * - f1
     - 37.5 ps
     - 388, 7 to 9
     - 238.5 ps, 20.4 / 19.2 ps
     - 527
     - 6.2%
     - +15.7, +10.1 ps
   * - f2
     - 45 ps
     - 490, 6 to 7
     - 223.5 ps, 16.4 / 14.0 ps
     - 652
     - 5.9%
     - +23.0, +10.0 ps
   * - f3
     - 45 ps
     - as f2
     - 223.5 ps, 16.4 / 14.0 ps
     - 652
     - 5.9%
     - +19.3, +10.0 ps

f0's deeper tree made setup harder at the tree stage (+5.9 ps against +12
to +22 ps for the others), and the repair spent SLVT on it. f2 and f3 were
built from synthesis in empty folders; sign-off run 12 built the same tree
as f2. Sign-off judged f3 (run 12) at +28.7 ps of setup at SS and +7.6 ps
of hold at FF, where the flow's final report, in the flow's constraints
with ``scan_en`` free, reads +19.3 ps.

Rebuilt from the tree stage on f0's placement in the grade's folder, with
the settings of f2, the layout came out otherwise (243.0 ps, registers
18.0 ps from the mean). The two builds part at the scan reorder after the
tree (1,134 against 1,135 leaf changes), and the cause was not found.
Every recorded figure comes from a build from an empty folder, and those
repeat. In that rebuild the routed repair reported +22.6 ps and the final
report +13.0 ps at ``fetch_g0_req_ready``. The port delays count from the
mean clock arrival, and the routed tree was evened out after they were
read, so the repair worked to stale budgets. f3 reads them again after the
evening out, and on the same rebuild its repair and final report agreed
(+23.2 ps). The 1.0 GHz grade keeps its order of steps, and its layout
stays that of release 1.2 (byte for byte the same DEF for the base and the
metal-only ECO in run 12).

ECO with new cells
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup margin of the repair, patch builder
     - Added (patch, repair)
     - Removed, resized, moved
     - Setup at SS (stage)
   * - on the rebuilt f3
     - 10 ps, area map
     - 146 (139, 7)
     - 32, 24, 3
     - +9.6 ps
   * - f4, on the rebuilt f3
     - 22 ps, area map
     - 146 (139, 7)
     - 32, 27, 10
     - +21.5 ps
   * - run 12, on f3
     - 22 ps, area and cell-count maps
     - 140 (133, 7)
     - 32, 28, 10
     - +22.2 ps

The patch of the grade copies 151 cells from the cones and takes 133 after
remapping, against 152 and 129 on the 1.0 GHz base (*ECO revision on the
routed base*, The patch with new cells in release 1.2).

The two grades
--------------

Sign-off run 12 built both grades from an empty folder on commit 0c52746.
Timing, clock arrivals, power and IR are sign-off's figures, the register
spreads come from the targets check, and the cell and hold-buffer counts
from ``make layout-reports`` on the same layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - worst setup slack, SS, both modes
     - +30.6 ps
     - +28.7 ps
   * - worst hold slack, FF, both modes
     - +8.0 ps
     - +7.6 ps
   * - ``clk_core`` mean arrival, SS / TT / FF
     - 236.4 / 181.6 / 152.6 ps
     - 225.1 / 174.0 / 146.6 ps
   * - ``clk_fabric`` mean arrival, SS / TT / FF
     - 214.7 / 169.9 / 145.7 ps
     - 219.1 / 175.3 / 152.1 ps
   * - ``clk_apb`` mean arrival, SS / TT / FF
     - 187.2 / 145.8 / 124.0 ps
     - 187.3 / 146.7 / 125.3 ps
   * - furthest register from its mean, SS / FF: ``clk_core``
     - 13.9 / 12.9 ps
     - 16.4 / 14.0 ps
   * - the same, ``clk_fabric`` and ``clk_apb``
     - 15.5 / 10.6 ps and 8.8 / 6.9 ps
     - 8.2 / 9.2 ps and 6.5 / 6.3 ps
   * - furthest port register from its clock's mean, SS
     - 13.3 ps
     - 13.0 ps
   * - hold buffers: port, SRAM, shift, functional
     - 988: 716, 171, 85, 16
     - 824: 644, 59, 102, 19
   * - placed cells without taps
     - 55,117
     - 58,341
   * - logic, flops, clock gates, clock buffers
     - 36,254, 12,939, 562, 678
     - 39,637, 12,939, 562, 683
   * - repair, port and scan-enable buffers, ties, spares
     - 801, 1,219, 419, 280, 977
     - 806, 1,214, 421, 280, 975
   * - cell area
     - 9,338.2 um2
     - 9,641.1 um2 (+3.2%)
   * - RVT, LVT, SLVT cells
     - 83.2%, 12.0%, 4.8%
     - 76.5%, 17.6%, 5.9%
   * - starting utilization in the common outline
     - 52.11%
     - 52.87%
   * - power at TT on the bench workload
     - 97.11 mW
     - 110.06 mW
   * - of which outside the macros
     - 20.48 mW
     - 24.85 mW (+21.3%)
   * - sequential, clock network, combinational
     - 11.04, 6.80, 2.63 mW
     - 13.11, 8.76, 2.97 mW
   * - leakage
     - 1.60 mW
     - 1.62 mW
   * - macros (estimate)
     - 76.63 mW
     - 85.21 mW
   * - static IR drop, worst rail
     - 1.93% (13.5 mV)
     - 2.21% (15.5 mV)
   * - bench workload, throughput
     - 6,300 cycles, 2.0 pixels a clock
     - 6,619 cycles, 2.0 pixels a clock

The grade's cost is mostly its rate. Dynamic power outside the macros
rises with the 20% more cycles a second, and the clock network a little
more (+29%), since the grade's tree has its own shape. The extra 3,383 logic
cells and the LVT share come from synthesis at 833 ps, and cost 0.02 mW of
leakage at TT; SLVT rises from 4.8% to 5.9% of the cells (limit 32%). The
workload takes 319 more ``clk_core`` cycles at 1.2 GHz because the APB writes
of its settings last as long in nanoseconds.

Not done for the grade: power at SS, a leakage recovery by threshold
voltage, a bench run with the fabric's round trip given in nanoseconds,
and a proof that the tree stage repeats when it is run again on an older
placement (see the tree above).

Power by unit at TT on the bench workload (``make power-report``, mW, on
the layouts of run 12 for the 1.2 GHz grade and of run 10 for the 1.0 GHz
grade, the same layout as run 12's; the report's totals outside the macros
are 25.03 and 20.67 mW, 0.72% and 0.93% over sign-off's):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - fetch channels (four)
     - 3.24
     - 3.87
   * - video planes (two)
     - 10.28
     - 12.83
   * - graphics planes (two)
     - 1.37
     - 1.70
   * - output
     - 0.83
     - 1.08
   * - crossbar and blend tree
     - 1.60
     - 1.99
   * - pass-through
     - 2.26
     - 2.32
   * - registers, timing, windows, resets
     - 0.52
     - 0.62
   * - hold buffers, port buffers, scan enable, spares
     - 0.56
     - 0.62

The same 4,664 of the 11,706 ``clk_core`` flops sit behind a gate in both
grades, and their clock is off in 83.6% of the workload's cycles, weighted
by flops (83.5% at 1.0 GHz). The pass-through runs on ``clk_fabric`` at the
same rate in both grades and costs about the same.
