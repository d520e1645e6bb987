Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. A second round of cases came later
from the same kind of reading. Nothing in either round was run at the time;
the right-hand column names the test or run that covers each finding now.
The bench runs are those of the top-level testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fetch request register that only loads from a registered ready
       issues an accepted request a second time, or halves the rate when it
       drops valid instead; ``cap_ready`` has the same fault.
     - serious
     - ``fetch_P_req_ready`` and ``cap_ready`` drive their output registers'
       load enables through one gate level, timed inside the 45% budget.
     - ``backpressure`` (random ready on every channel and on capture, with
       assertions that a request holds until accepted and gets one
       response); ``workload`` throughput figure
   * - R2
     - A core reset alone with about 100 requests in flight clears the
       credit count while the fabric still owes the beats, which then land
       as line 0 of the next frame.
     - serious
     - Each channel drains before it enters reset: a presented request is
       held until accepted, no new one is issued, responses are accepted
       and discarded.
     - ``core_reset`` (maximum in flight, a request pending), then a
       checked frame
   * - R3
     - Toggle update handshake: a one-sided reset leaves the toggles unequal
       and the core takes an update nobody asked for.
     - serious
     - Four-phase level handshake; staged registers held while the request
       is up; the outcome of a reset in each step is specified.
     - ``apb_reset`` and ``all_resets`` (a reset of each side at each
       offset of an update)
   * - R4
     - An asynchronously asserted reset into synchronous-reset flops
       reaches some flops a cycle before others.
     - serious
     - ``cmp_reset_sync`` asserts and releases on the clock; every flop
       takes the synchronized reset; clock gates are open in reset.
     - ``core_reset`` (random assertion phase in mid-traffic); the
       four-state reset simulation
   * - R5
     - A synchronized ``rst_fabric_n`` loses the pass-through beat sent in
       the first cycle after release.
     - serious
     - ``rst_fabric_n`` is synchronous to ``clk_fabric`` and clears the two
       valid flops directly.
     - ``fabric_reset``
   * - R6
     - A frame start at the first active beat leaves no time to prefetch
       two source lines.
     - serious
     - The frame boundary is the end of the last active line; updates,
       fetch restarts and preloads happen there; a minimum vertical
       blanking is specified.
     - ``workload`` (a base-address change every frame)
   * - R7
     - A z-order that is not a permutation leaves a covered plane in no
       slot, so its tag is lost and capture is not masked.
     - serious
     - ``ZORDER`` accepts only permutations; anything else gets
       ``PSLVERR`` and changes nothing.
     - ``blend`` (non-permutation writes, then tag and capture checks)
   * - R8
     - Rails under a wide M8 strap of the other supply have no path to
       their net; channels can miss a strap.
     - serious
     - Narrow M5 straps across the core, offset so every channel, the
       centre gap and both ends get both supplies, joined M2-M5-M8-M9.
     - the flow's supply connection check in CI; sign-off ``grid`` and
       ``ir``
   * - R9
     - Unused tags are swept by synthesis, so rebuilding them in the ECO
       costs more than 150 cells.
     - serious
     - The base carries one tag per column behind a select, and the
       horizontal window holds every tap's tag; ``HTAPS`` is chosen with
       an ECO size estimate.
     - the trial ECO synthesis recorded in ``runs/``; the ECO run's
       ``cells_added``
   * - R10
     - A full-width graphics plane rides out a request stall of only 22
       cycles at a round trip of 100; one longer stall blanked the rest of
       the frame.
     - moderate
     - Underflow is local to the line: no coverage to the end of the line,
       the rest of the line discarded, resume at the next line.
     - ``underflow`` (stall longer than the lead, recovery checked)
   * - R11
     - A 16-bit step cannot express 1:1, so tags leak at protected edges.
     - moderate
     - Steps in 1.16 format (17 bits).
     - ``scale`` (1:1 with a protected rectangle, pixel-exact)
   * - R12
     - An ECO rule on every tap whatever its weight blacks unprotected
       pixels next to protected ones.
     - moderate
     - The ECO takes the highest tag of taps with nonzero weight.
     - the ECO revision's bench on the ``eco`` case, 1:1 and 2x
   * - R13
     - The macro row left no width for halos or wider channels.
     - moderate
     - End regions shrink to about 5 um, since the ASAP7 end caps are
       well taps.
     - the early sign-off run's tap rule; the floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The fetch drain waits for an outstanding count that is random at
       power-up, so a channel may never leave its drain.
     - serious
     - The drain ends after 256 quiet cycles (no request accepted, no
       response received), whatever the counts hold; the minimum
       ``rst_core_n`` length includes it.
     - ``all_resets`` (minimum-length resets from a random start state)
   * - S2
     - A graphics pixel with alpha 0 and white color adds its color in a
       premultiplied blend, while its tag is ignored, so protected color
       leaves on capture.
     - serious
     - Graphics color is straight and multiplied by alpha before the tree;
       a plane that does not cover a pixel enters with zero color, alpha
       and tag; every sum saturates.
     - ``blend`` (alpha-0 white over black video, tag 3, permission 0)
   * - S3
     - A new capture permission applies to the last pixels of the old frame
       still in the pipeline.
     - serious
     - The update is taken at the end of the last active line's horizontal
       blanking, which is at least 16 cycles, longer than the pipeline
       (12 stages), so the pipeline is empty when settings change.
     - ``capture_perm``
   * - S4
     - Reset synchronizers replicated per region can release in different
       cycles.
     - serious
     - One synchronizer per clock domain; the synchronized reset is copied
       through one timed register stage to each region.
     - ``core_reset``; structure of ``cmp_reset_sync``
   * - S5
     - After an underflow a video plane resumes with an incomplete source
       line in its line buffer.
     - serious
     - Each line slot records which source line it holds and how many of
       its words are written, and the reader checks both lines' words; a
       late line is still written, never discarded.
     - ``underflow`` (video stall in a 2x vertical scale)

Review of the spare cells and the metal-only ECO
------------------------------------------------

Release 1.1 puts spare cells into the base and makes the ECO revision a
metal-only change. The spare plan and the metal-only method (*Igloolik-CMP
design plan*, sections Spare cells and ECO) were reviewed against the
requirements in a fresh reading that started from the requirements and the
plan alone, with the scripts that the plan describes. The review ran
nothing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The spare flop ``DFFHQNx1`` cannot join a scan chain, the read-path
       islands hold no flop, and the way to a clock leaf is not given.
     - serious
     - The spare flop is the scan twin ``SDFHx1``, two a plane on the read
       paths and one in every grid island, with clock, scan and data pins
       tied. *Igloolik-CMP integration notes* give the way to a leaf and
       into a chain.
     - the spare list of the release run; scan shift through all ten
       chains on both ECO netlists. No trial ECO connected a spare flop.
   * - E2
     - A hold miss of the ECO cannot be mended, since no delay cell is a
       spare, and the base keeps only a few ps of hold.
     - serious
     - Hold is repaired after detailed routing to 10 ps, and the base is
       held to +5 ps in sign-off. ``HB1xp67`` delay cells are spares, and
       the ECO puts one in front of a changed register under 8 ps.
     - sign-off of the base (hold at FF in both modes); the ECO stage's
       hold figures. The hold step was not exercised, since every changed
       register kept +39 ps or more.
   * - E3
     - x1 spares reach about 19 um before their edges pass 60 ps, the
       repair acts on slow edges only, and there is no rule for giving up.
     - serious
     - Repair with the strongest spare buffer near the driver, to one stop
       margin of 5 ps. Three attempts, then the revision goes on the
       pending list and the ECO with new cells, which needs every mask, is
       delivered.
     - the metal-only attempts (*Runs*, ECO revision): -348, -243 and
       -139 ps. Not closed.
   * - E4
     - Routing with every other wire held is not shown to be possible,
       and nothing checks that the other wires are held.
     - serious
     - The other nets' wires stand as special wiring while the router
       runs. ``scripts/eco_report.py`` fails when a net outside the
       stage's list changed, and lists the layers that changed.
     - the ECO summary: 0 held nets changed, 0 router violations, M1 to
       M7 and V1 to V6 changed. The check caught 45 moved nets of an
       earlier form of the stage. Free tracks in the channels were not
       measured.
   * - E5
     - The ECO's proof may rest on simulation and never covers scan mode.
     - moderate
     - The ECO netlist is proved equal to the patched RTL by a full proof
       that passes on exit 0 alone, with ``scan_en`` at 0, and scan mode
       is simulated.
     - ``eco-equivalence`` (EQUIVALENT); scan shift on the ECO netlist.
       A proof of base against ECO netlist was not run.
   * - E6
     - The south read-path islands do not sit where the horizontal part of
       the patch lands, and spares can drift in later steps.
     - moderate
     - The read-path islands stand where the logic in front of the tag
       registers lies after global placement; spares are fixed after
       legalization.
     - attempt 3 against attempts 1 and 2; the mean distance from a gate's
       place to its spare fell from 12.7 to 11.8 um. No distance limit is
       checked.
   * - E7
     - Tie cells hold about 40 inputs each, old-cone gates are tied without
       bound, and antennas are not checked.
     - moderate
     - A tie cell holds at most 16 inputs. Old-cone gates go to the
       nearest tie net.
     - sign-off's electrical check on the base and both ECOs. The kit has
       no antenna rules, so antennas stay unchecked.
   * - E8
     - The plan says both that the ECO added 135 cells and that it adds
       none, and gives no metal-only figures.
     - moderate
     - The plan states which revision is delivered and gives the figures
       of both.
     - *Igloolik-CMP design plan*, ECO; the release run
   * - E9
     - The hand-off does not carry what a later metal fix needs.
     - moderate
     - The hand-off of each revision carries its spare list with states,
       and the integration notes give the spare map, the changed masks and
       the way to a clock leaf and a chain.
     - ``make handoff``; *Igloolik-CMP integration notes*
   * - E10
     - The spares are not in the cell and area counts.
     - minor
     - The cell table by kind counts spares and spare ties.
     - ``make layout-reports`` on the release base

Review of clock gating and the clock distribution
--------------------------------------------------

Release 1.2 gates clocks from the register enables, plans the ``clk_core``
distribution from the floorplan and moves hold repair to later stages.
This change was reviewed by a reviewer new to the design, who read only the
requirements and the plan (*Igloolik-CMP design plan*, Clocks, resets and
crossings, and Hold repair) as they stood after flow run g13. The findings
and what covers each:

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - An SRAM clock branch may start on a net behind a clock gate, so the
       macro is clocked only while an unrelated enable is high. Scan shift
       opens every gate and cannot show it.
     - serious
     - Branch taps are only nets that the port reaches through buffers
       and inverters. The tree report fails when a macro clock pin is
       reached through a gate.
     - ``6_final_tree_clk_core.txt`` of ``make layout-reports`` (seen to
       fail with FLW-0992 on a copy of g13 with one FIFO clock moved behind
       a gate); the gate-level bench runs of sign-off on the final netlist
   * - C2
     - The enable of a gate arrives against an early clock, synthesis
       judges late enables on ideal clocks, and new slow sources reach
       enables (reset copies, ready ports).
     - serious
     - The gate checks are timed like any other path at SS and FF in both
       modes, in the flow and in sign-off, and repaired with the rest.
     - sign-off's slack check (36 of 36 items on g13); the worst paths to
       gate enables in the run record (``runs/clocks12.rst``)
   * - C3
     - Gated registers end on RVT gates and ungated ones on SLVT buffers,
       so their arrivals may part between corners and eat the hold margin.
     - serious
     - Measure both populations at SS and FF after routing.
     - g13: the 4,010 registers on a gate lie 0.2 ps after the mean at SS
       and 2.1 ps before it at FF; hold at FF in both modes in sign-off
   * - C4
     - The skew reached is not stated, and the level table's spread and
       the registers outside level 7 look like hazards for the port
       budgets.
     - moderate
     - The plan gives the register arrivals against their mean at both
       corners, states that the level arrivals are those of cell outputs,
       and counts the registers by level (8 on level 8, none above level
       6). The latency at the pins goes into the integration notes.
     - ``6_final_summary.txt`` and the tree report of the release run;
       sign-off's port-register skew check; *Igloolik-CMP integration
       notes*, Clocks
   * - C5
     - The plan said a lead above the window costs read slack; it costs
       setup into the macro. Some lead figures and counts were wrong.
     - moderate
     - Corrected; the write-path slack at SS is given with the leads.
     - ``6_final_sram.txt`` (write and read slack at SS for each macro);
       sign-off's slack check
   * - C6
     - Hold buffers put in on global routes and after detailed routing
       crowd the channels, and the 8 ps margin is not derived from the new
       tree.
     - moderate
     - Overflow and router violations are recorded for the release run,
       with the hold buffers by stage.
     - the run record (hold buffers by stage and class, overflow, 0 router
       violations); sign-off hold at FF in both modes
   * - C7
     - The layout moves the gates' test enables from a tie to
       ``scan_en``; a pin left on a tie, or a functional pin moved, would go
       unseen by a proof at ``scan_en`` = 0.
     - moderate
     - Only the SE pins of ICG cells are moved, by pin. The flow check
       fails unless every gate's test enable reaches ``scan_en`` through
       buffers alone.
     - ``make ci-flow`` (562 gates on ``scan_en`` on g13; seen to fail with
       one test enable on a floating net); scan shift through all ten
       chains; sign-off equivalence. ``scan_en`` as a timed signal and a
       fault simulation of the gate pins were not run.
   * - C8
     - Equivalence and the ECO flow may not follow inferred gates.
     - moderate
     - Proofs take the hints of synthesis; the ECO is built again on the
       gated base.
     - ``make equivalence`` and sign-off's equiv check (EQUIVALENT); the
       ECO with new cells on the 1.2 base and its proof
   * - C9
     - Gating shrinks the synthesized area, so the floorplan script either
       moves the outline or misses the 52% starting utilization, and the
       cell tables are stale.
     - moderate
     - The outline follows the synthesized area at 52%, within the outline
       goal, and the integration notes give the new size. Cell tables are
       renewed.
     - sign-off's goals check (die area); the targets check (starting
       utilization); *Igloolik-CMP design plan*, Size
   * - C10
     - Clock slew at the gated leaves and on the SRAM branches is not
       planned.
     - minor
     - Sign-off measures slew at every clock pin.
     - sign-off's electrical and clocks checks
   * - C11
     - The plan names a Power section that did not exist, and the activity
       of gated clock nets may not be annotated.
     - minor
     - The Power section gives sign-off's groups and the report by unit,
       both from a simulation of the routed netlist.
     - ``make power-report`` against sign-off's power figure
   * - C12
     - The trunk wire was put on M5 alone, and the match with the planned
       insertion was overstated (2% for 2.3%).
     - minor
     - Corrected.
     - *Igloolik-CMP design plan*, Clock distribution

Review of the 1.2 GHz grade
---------------------------

Release 1.3 adds a 1.2 GHz grade of the block in the 1.0 GHz outline. The
change was reviewed by a reviewer new to the design, who read only the
requirements, the interface specification and the plan (*Igloolik-CMP
design plan*, The 1.2 GHz grade) as they stood after flow run f0. The
findings and what covers each:

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The fetch round trip, the credits and the 128-beat FIFO are sized in
       ``clk_core`` cycles. A fabric whose latency is fixed in nanoseconds
       takes 20% more cycles at 1.2 GHz and can starve a full-width plane.
     - serious
     - The interface gives every figure in cycles for both grades, and the
       integration notes give the round trip in ns for each (250 cycles are
       208 ns at 1.2 GHz).
     - *Igloolik-CMP interface*, Clocks and resets; integration notes,
       Speed grades; the bench's backpressure and underflow runs at
       0.833 ns in the grade's sign-off. No bench run at a round trip
       given in ns was added.
   * - G2
     - The 600-cycle minimum of ``rst_core_n`` is 500 ns in the grade, and
       the 256 quiet cycles of the fetch drain rest on the 250-cycle round
       trip.
     - serious
     - A reset generator sized in time must give 600 cycles of the faster
       clock, which 600 ns covers for both grades; stated in the
       integration notes.
     - integration notes, Resets; the reset runs (``core_reset``,
       ``all_resets``) at 0.833 ns in the grade's sign-off
   * - G3
     - Frame rates change: the reset raster runs faster, 120 Hz needs a
       taller raster because ``H_TOTAL`` stops at 8191, and the lowest rate
       rises from 29.8 to 35.8 Hz.
     - minor
     - The integration notes give the grade's raster for 120 Hz
       (``H_TOTAL`` 8190, ``V_TOTAL`` 2442) and its lowest rate.
     - arithmetic in the integration notes; no bench case at
       ``H_TOTAL`` 8190 (too long to simulate)
   * - G4
     - The shared testbench must run at the grade's clock, or its power,
       crossings and throughput figures are those of 1.0 GHz.
     - serious
     - The grade has its own design file (``design_fast.json``) with
       ``clk_core`` at 0.833 ns; the bench, the gate-level runs, the
       workload for power and ``make power-report`` take that period. Two
       runs of the bench failed there at first (the ``scale`` case's settings
       did not fit in a frame), and the case got longer lines.
     - sign-off's bench, coverage, mutants and gatesim checks of
       ``igloolik_cmp_fast``; throughput 2.0 pixels a clock there
   * - G5
     - The +15 ps setup and +5 ps hold goals are not in the limits, and the
       flow's hold margins left +1.4 ps in release 1.0.
     - serious
     - Both goals are ``[[goal]]`` items of the grade's configurations,
       base and ECO; the flow's hold margins of 8 and 10 ps stay.
     - sign-off's goals check of ``igloolik_cmp_fast`` and
       ``igloolik_cmp_fast_eco_cells``
   * - G6
     - Register paths are to close without an RTL change, and no fallback
       is named.
     - minor
     - None needed: the routed grade keeps +23.2 ps on its worst register
       path (f3). The fallback that the reviewer names, one more stage in
       the blend tree within the 16-cycle horizontal blanking, would
       rebuild both grades and the ECO patch.
     - ``make report-classes`` on the routed grade (``runs/fast.rst``)
   * - G7
     - The first grade tree put registers 25.4 ps from their mean, and the
       fix had no figure.
     - serious
     - The grade's tree builder gets an explicit slew aim of 45 ps.
     - the targets check on the grade (registers within 18.0 ps at SS in
       f3); sign-off's clocks check (slew and pulse width)
   * - G8
     - The input ports under 100 ps are not named, the ready inputs are the
       likely ones, and the plan's reason for the ``scan_in`` paths was
       wrong (the budget counts from the mean arrival, so the tree does not
       add to it).
     - minor
     - The ready inputs are the grade's worst paths after routing and are
       repaired with the rest; the plan says so.
     - ``make report-classes`` on the routed grade (worst from ports:
       ``fetch_g0_req_ready`` at +25.2 ps in f3); sign-off's slack check
   * - G9
     - Chain order and the read-path spare islands follow each layout, so
       "the same scan chains and spare plan" can only hold for what is
       planned.
     - minor
     - The drop-in check compares the chain count and clocks, the grid
       islands and their cells by type, and leaves chain order and the
       islands at the tag logic to each layout; each grade hands off its
       own chain order and ``spares.tsv``.
     - ``make signoff-dropin`` (seen failing on a moved macro)
   * - G10
     - The fixed die puts the grade above 52% starting utilization.
     - minor
     - The die is given (``FP_DIE``), not sized; the grade starts at
       52.84% in the common outline.
     - the targets check (utilization row, 52 +/- 1 points)
   * - G11
     - Power and IR at 1.2 GHz are not planned, and the grid is frozen.
     - minor
     - Measured on the grade's own layout and workload at 0.833 ns.
     - sign-off's power and ir checks of the grade; ``make power-report
       GRADE=fast``
   * - G12
     - The ECO with new cells already adds 148 of its 150 cells at 1.0 GHz,
       and the grade's patch has less slack to give.
     - serious
     - The ECO stage runs on the grade's routed base with the grade's own
       configuration and ``frozen`` table, and repairs the patch to 22 ps
       there (+9.6 ps with 10).
     - sign-off of ``igloolik_cmp_fast_eco_cells`` (goals: added and
       moved cells, setup and hold)
   * - G13
     - The interface and the integration notes describe one clock.
     - minor
     - The interface names the grade's period and says that cycle figures
       hold in both; the integration notes list what differs.
     - *Igloolik-CMP interface*, Clocks and resets; integration notes,
       Speed grades; ``make handoff`` checks that both LEFs are the same
   * - G14
     - SRAM timing at 833 ps rests on typical-only models, and the figures
       at placement ignore the branch leads.
     - minor
     - The routed SRAM report gives each macro's lead and write and read
       slack with propagated clocks; every SRAM figure stays an estimate.
     - ``6_final_sram.txt`` of ``make layout-reports GRADE=fast``

The reviewer found the plan sound on the points that do not change with
the core clock: the pass-through has no crossing to ``clk_core``, the update
handshake and the staged set keep their margins at the new ratio, the
``rst_apb_n`` minimum and the status hold still bind in APB cycles, and the
line buffers, the capture buffer, the blanking rules and the scan shift are
sized in cycles or run at 100 MHz. The synchronizer MTBF is not computed.

Review of the area-recovery derivative
--------------------------------------

Release 1.4 adds a third layout of the 1.0 GHz grade in a 16% smaller
outline. The change was reviewed by a reviewer new to the design, who read
only the requirements and the plan (*Igloolik-CMP design plan*, The
area-recovery derivative) as they stood after flow run c3. The findings
and what covers each:

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The derivative starts at 62.27%, and the requirements set a starting
       utilization of 52%. No die of at most 35,500 um2 starts at 52% with
       these cells and macros (that takes a 40,463 um2 core).
     - serious
     - The derivative is built to its locked outline, as the release asks,
       and the conflict stands in ``signoff/pending``
       (``compact_starting_utilization``). The floorplan check holds the
       derivative to 62% and the two grades to 52%.
     - ``make check-floorplan`` and the CI flow check of each layout
       (52.11%, 52.87% and 62.31%); the pending row
   * - K2
     - Fifteen bumps instead of 24 feed the same current, and the FIFOs on
       the north edge, where the drop peaks, stand about 26 um from the
       nearest bump against 10 um on the 1.0 GHz die.
     - serious
     - The array takes every 40 um bump cell that lies inside the die, so
       5 x 3. We measured the drop rather than estimate it: 2.78% on the
       first layout c0 and 2.55% on c3, worst at the FIFOs.
     - sign-off's IR check on each recorded layout (run 14). A 6 x 4 array
       and a chip bump grid offset by half a pitch were not analysed.
   * - K3
     - The 12 um channels leave no margin in a track count that omits via
       pads and pin keep-outs, and no global route backs the width.
     - serious
     - The width was judged at global route: no vertical edge over
       capacity in any channel on c1 to c3, every edge over capacity is
       horizontal in the north band. "At or under half" now reads "about
       half".
     - overflow by layer and congestion maps of c0 to c3
       (*Runs of the area-recovery derivative*); router and sign-off routing checks
       with no violation and every SRAM pin connected (LVS)
   * - K4
     - The centre gap now holds the graphics planes, crossbar and blend
       tree under the 256-bit crossing bus, with no area, density or
       congestion figure and no region.
     - serious
     - The gap holds 1,259 um2 of cells at placement (c3), 49% of its
       2,562 um2; the unit picture shows no crossbar or blend cell outside
       it and the south band, and no gap edge is over capacity on M6. No
       region is used.
     - unit picture of c3; slack by unit at global route (``u_blend``
       +115.4 ps on c2); sign-off setup
   * - K5
     - The hold buffer goal leaves 31 buffers of headroom, and one lagging
       FIFO branch has cost 74.
     - serious
     - No change. The derivative takes 830 hold buffers (run 14), 189 under
       the goal, none at an SRAM input, and every SRAM branch leads its
       launching flops by 10.2 ps or more at FF. Tuning the branches on
       routed figures stays open for the grades.
     - ``make layout-reports`` hold classes of run 14; pending row
       ``sram_branch_hold_buffers``
   * - K6
     - Room for the ECO with new cells is not shown, and the read-path
       rows may not be where the patch lands.
     - serious
     - Trial ECOs on c0 and c3 (ce0 to ce6). The patch lands in the rows under
       the line buffers, where ``FP_READ_ROOM`` holds them at 30%, and in
       the channels. Its path runs from the step accumulators in the north
       band to the tag registers in the south band (127 um on c3), so the
       repair of the derivative's ECO changes the patch's cells and nets
       alone, sizes first and buffers only where sizing fails.
     - ``eco_landing.txt`` and the ECO record; ``igloolik_cmp_compact_eco_cells``
       sign-off in run 14
   * - K7
     - The tree's slew aim is left to the builder, which gave the 1.2 GHz
       grade a 25.4 ps spread.
     - minor
     - The tree is built as in the 1.0 GHz grade. On c3 a flop stood
       26.9 ps from the ``clk_core`` mean at SS after routing, so the
       derivative evens its routed tree out to 20 ps instead of 30 ps: in
       run 14 every flop is within 16.1 ps (SS) and 13.9 ps (FF), and the
       mean arrival is 264 ps at SS.
     - sign-off clock figures and the targets check of run 14
   * - K8
     - The room for cells in the 12 um channels is not budgeted.
     - minor
     - The four channels hold 914 um2 at placement (c3), 34% of their
       2,688 um2 inside the halos, under the 60% cap.
     - placement of c3 by band (*Runs of the area-recovery derivative*)
   * - K9
     - The spare count on the smaller die is not derived.
     - minor
     - The spare plan is unchanged. On c3 it gives 701 spares (184 on the
       grid, 517 at the tag logic) and 105 ties, 1.46% of the placed cells.
     - spare list and targets check of run 14
   * - K10
     - The derivative has no defined sign-off or hand-off.
     - minor
     - Configurations ``igloolik_cmp_compact`` and
       ``igloolik_cmp_compact_eco_cells``; ``make signoff`` builds and judges
       all three layouts; ``make handoff`` builds the derivative's views.
     - run 14; ``build/handoff-compact``
   * - K11
     - Shared scripts can change the released grades.
     - minor
     - Every new setting stands under ``GRADE=compact``.
     - the 1.0 and 1.2 GHz grades rebuilt from an empty folder give the
       final DEFs of release 1.3 (run 14)
   * - K12
     - The APB registers sit in the north band, away from their pins and
       ``clk_apb`` root on the west edge.
     - note
     - They sit there in the 1.0 GHz grade too; the plan's bands text was
       out of date and now says so.
     - ``clk_apb`` and APB port timing in sign-off of run 14
   * - K13
     - Text slips: the 21.1 um of width come 12.0 um from the channels and
       9.1 um from the gap, and two sections give different synthesized
       areas.
     - note
     - Corrected. The derivative's figures use the floorplan script's
       count (8,681.4 um2, scan twins counted).
     - reading
   * - K14
     - Pins move: the macro band, with the pass-through pins, sits 14 um
       lower, the die is 21 um narrower and the fetch groups stand beside
       their FIFOs.
     - note
     - The integration notes give the derivative's edges and spans and say
       that its LEF is not interchangeable with the grades'.
     - *Igloolik-CMP integration notes*, Area-recovery derivative

Release 1.5: the wide-macro derivative
--------------------------------------

Release 1.5 adds a fourth layout of the 1.0 GHz grade whose line buffers
stand on two 256 x 256 macros a video plane, with a line buffer of its own
and a new floorplan of the macro band. The change was reviewed by a
reviewer new to the design, who read only the requirements, the plan
(*Igloolik-CMP design plan*, The wide-macro derivative, and the sections
it rests on), the macros' views and the RTL of the line buffer and its
reader, as they stood after the first layout w0. The reviewer worked the
storage schedule through cycle by cycle and found it to hold in every case
asked: reader and writer on one macro for several cycles, a line of an odd
number of words, the writer behind the reader, a restart or reset right
after a read access and in mid-packing, and 2.0 pixels a clock. The
faults found and what covers each:

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The goal of no hold buffer for a lagging SRAM branch has no step
       that would meet it. The FIFO branches are built on placement
       estimates that are 18 to 26 ps off once routed, and the derivative
       keeps the FIFOs, their places and the branch builder, so the
       1.0 GHz grade's miss (``u_fetch_v1``, 1.3 ps, 74 buffers) should be
       expected again.
     - serious
     - It came again: in w1 the branch of ``u_fetch_v1`` led by 7.9 ps at
       FF once routed, with 60 hold buffers. The derivative aims its SRAM
       branches at 20 ps instead of 12 (w2), and every branch then leads by
       8.3 ps or more. Tuning the branches on routed figures, which would
       settle it with margin, was not done.
     - the layout reports' SRAM table of every run (``6_final_sram.txt``,
       *Runs of the wide-macro derivative*, Fixes)
   * - W2
     - The plan's channel cell area is about 40% low. The flops alone take
       569 um2, and with the 24 multiply-adds the read registers and
       interpolators need 1,150 to 1,470 um2, against the 1,330 um2 that a
       channel offers at its 60% cap, so the room counted on for spares,
       repair and the ECO is not there.
     - moderate
     - Corrected in the plan. The placer put most of this logic under the
       line buffers: on w0 each channel held about 210 um2 and the rows
       below it about 690 um2. The repair mended the long interpolator
       paths (from -226.1 ps at placement to +19.5 ps at global route),
       and the ECO lands with 136 added cells (run w2).
     - cell area by region of w0 (*Runs of the wide-macro derivative*,
       First placement); sign-off setup of every run
   * - W3
     - The plan puts the saving of gating the macro clocks at about half
       the active cycles. At 1:1 a macro is read once in four cycles and
       written once in sixteen, so it idles about 80% of the time, and
       gating would save about 8.6 mW.
     - minor
     - Corrected in the plan. The derivative meets its 88 mW goal without
       gating, so the macros' clocks stay free.
     - sign-off power of every run (85.2 mW on w0)
   * - W4
     - The plan counts 522 signal pins on each wide macro's edge; the LEF
       has 523. Its count of 148 nets into a 1.0 GHz channel does not use
       the rule of the wide column, which gives 140.
     - minor
     - Corrected in the plan.
     - reading of the LEF
   * - W5
     - The plan does not say how the drop-in die is kept. Sized at 52%
       from the larger synthesized area, the floorplan script would draw a
       die of about 253.6 x 169.1 um, and nothing holds the pins, outline
       and upper grid to the 1.0 GHz layout.
     - minor
     - The die is given to the floorplan script (``FP_DIE``), which then
       starts at 52.99%. Sign-off's ``frozen`` table holds ports, pins, pin
       order, outline, M8, M9, V7 and V8 against the 1.0 GHz final DEF, and
       ``make signoff-dropin`` compares the FIFOs, the grid on M8 and M9,
       the chains and the spare grid.
     - sign-off's ``frozen`` check and the drop-in check in ``make
       signoff``; the targets check (52.99%)

Results so far
--------------

- R1 to R12 and S1 to S5: every bench run named above passes in the
  sign-off bench check, on the RTL and, in the gate-level check, on the
  synthesized and final netlists from three random starts and from all
  ones (sign-off run 3 in the run records).
- R4: the four-state reset simulation shows no unknown control output
  from the fourth ``clk_core`` edge after release, on the RTL and the final
  netlist (``make signoff``). Before that edge a fetch channel's
  ``rsp_ready`` can still show the unknown start value of its drain
  counter, which is an artefact of four-state simulation from all X: any
  two-state start resolves within the 256-cycle drain.
- R8: sign-off's grid check passes on both supplies, and the static IR
  drop is 1.93% (13.5 mV, limit 3%) on the 1.0 GHz base of release 1.3 and
  2.21% (15.5 mV) on the 1.2 GHz base, with the supplies fed at bumps on a
  40 um pitch written from each grade's final DEF (sign-off run 12). With
  the bump rows of the 1.1 die it read 1.88% on the same layout (run 10),
  and 1.95% on the 1.0 layout (run 3). The planned M5 pitch of 5.4 um and
  M8 pitch of 21.6 um were not enough (5.0%); the grid was built at 2.7 um
  and 5.4 um.
- R13: sign-off's tap rule passes on the placed and the final layout; the
  farthest cell is 12.4 um from a tap (limit 30 um).
- R9 (release 1.3): with the patch also mapped for the fewest cells, the
  ECO with new cells adds 137 cells on the 1.0 GHz base and 140 on the
  1.2 GHz base (sign-off run 12), against 148 in release 1.2.
- R9: the ECO estimate for ``HTAPS = 2`` was about 104 cells, from a
  synthesis of the tag logic alone. The ECO on the routed base (r5) added
  135 cells, of which 131 are the patch and 4 came from slew and timing
  repair, removed 34, resized 15 and moved 2 (limits 150 added and 400
  moved), and added no flop, as the fix intended. In a synthesis of the
  whole patched design the tag logic takes 146 cells against 40 in the
  base, more than the estimate, because synthesis maps the maxima with the
  rest of the design. The ECO's sign-off run passed its ``goals`` and
  ``frozen`` checks.
- R12: the ECO revision's bench passes 12 of 12 runs on the patched RTL,
  with the ``eco`` case (protected regions at 1:1 and 2x, both phases) and
  ``workload_eco``. Pixels at phase 0 next to a protected pixel keep their
  own tag. The ECO-rule runs fail on the base RTL and the base-rule runs on
  the patched RTL, so the bench tells the two rules apart. The sign-off
  command's mutant run on the ECO design caught 27 of 30 and 20 of 20,
  both mutants drawn in the changed logic among them.
- E1 to E10: in sign-off run 8 the base holds 1,036 spares in 57 islands
  with 168 tie cells (1.95% of the placed cells), its hold at FF is
  +8.8 ps in both modes and setup at SS +32.9 ps. The metal-only ECO added
  and moved no cell, kept every base layer, changed no net outside its
  list, and its netlist is proved equal to the patched RTL, but it misses
  setup at SS by 113.2 ps after three attempts (E3), so the ECO with new
  cells is delivered. E1's flop trial and E4's track count were not done,
  the hold step of E2 was never needed, and antennas stay unchecked (E7).
- C1 to C12: in sign-off run 10 the base of release 1.2 passes every check
  with setup +30.6 ps at SS and hold +8.0 ps at FF in both modes, and its
  port registers lie within 13.3 ps of their clock's mean arrival. The tree
  report of the release layout (g15) finds no SRAM behind a gate (C1), the
  flow check finds all 562 gates on ``scan_en`` (C7), scan shift passes
  through all ten chains, and the placed gated netlist is proved equal to
  the RTL by ``make equivalence`` (C8; sign-off's own comparison with the
  RTL rests 1,084 points on random cycles).
  The registers on a gate lie 1.6 ps after the mean at SS and 1.0 ps before
  it at FF (C3). The branch of ``u_fetch_v1`` lags after routing and its
  inputs take 74 hold buffers, so the goal of none for a lagging branch is
  open (C5, C6). ``scan_en`` was not timed as a signal in shift mode, and
  the gate pins were not fault-simulated (C7).
- G1 to G14: in sign-off run 12 the 1.2 GHz base passes every check with
  setup +28.7 ps at SS and hold +7.6 ps at FF in both modes, the bench and
  the gate-level runs pass at 0.833 ns with 2.0 pixels a clock, the IR drop
  is 2.21% and SLVT 5.9%, its ``frozen`` items against the 1.0 GHz layout are
  unchanged, and the drop-in check passes (G4, G5, G7, G9, G10, G11). Its
  ECO with new cells passes under the grade's limits (G12). The round trip,
  reset and raster figures in nanoseconds are stated for integration but
  not simulated (G1 to G3), and the synchronizer MTBF was not computed.
- K1 to K14: in sign-off run 14 the derivative passes every check with
  setup +31.5 ps worst, SS and hold +7.7 ps worst, FF, func and shift (goal +5 ps), IR drop 2.55% (17.9 mV) on its 5 x 3 bumps
  (K2), 830 hold buffers with no SRAM input padded (K5), ``clk_core`` flops
  within 16.1 ps of their mean at SS (K7) and spares at 1.46% (K9). Its ECO
  with new cells passes under its limits with 141 cells added and none moved
  (K6). The two grades rebuilt from an empty folder give the final DEFs of
  release 1.3 (K11). The starting utilization stays pending against the
  requirements (K1), and the IR drop with an offset bump grid, a region for
  the centre gap's units and the SRAM branch tuning were not done (K2, K4,
  K5).
