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
     - A full-width graphics plane has about 24 beats of lead; one longer
       stall blanked the rest of the frame.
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
  drop is 1.95% (limit 3%) with the supplies fed at bumps on a 40 um pitch
  (sign-off run 3). The planned M5 pitch of 5.4 um and M8 pitch of 21.6 um
  were not enough (5.0%); the grid was built at 2.7 um and 5.4 um.
- R13: sign-off's tap rule passes on the placed and the final layout; the
  farthest cell is 12.4 um from a tap (limit 30 um).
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
