ECO revision igloolik_cmp_eco
=============================

The ECO revision changes one thing: the tag of a video output pixel. Everything else of the base
revision (RTL, testbench, scripts, cases) stays as it is; the change lives as a patch in this folder.

The rule
--------

*Igloolik-CMP interface*, "Video scaling", "Tag of a video output pixel (ECO revision)": the tag is
the highest tag of the source pixels that the filter mixes with a weight that is not zero. The
vertical taps are ``cy(a)`` always and ``cy(a + 1)`` when ``q`` is not 0. The horizontal taps are
``cx(i)`` and, when ``p`` is not 0, ``cx(i + 1)`` for two taps; ``cx(i - 1)``, ``cx(i)``,
``cx(i + 1)`` and, when ``p`` is not 0, ``cx(i + 2)`` for four. Every combination counts. The base
takes the tag of ``(cx(i), cy(a))``. At 1:1 with two taps (``p`` and ``q`` always 0) both rules
agree; a pixel at phase 0 next to a protected one keeps its own tag under both.

The RTL change
--------------

Two registers change their next-state function. No register is added or removed.

``cmp_vertical_scaler``: ``top_tag[p][k]``, the tag of column ``k`` of parity ``p``. The base
took the upper line's slot of the two captured slots (``upper_slot ? tag_slot1 : tag_slot0``).
The ECO takes the higher tag of the slots that count: the upper line's slot always, the lower
line's where the vertical weight is not zero. ``slot_in`` says which slots count, from ``weight``,
``rd_upper[0]`` and ``rd_lower[0]``:

- At the bottom edge both lines are ``last_line`` and in the same slot; the other slot holds an
  older line and must not count. ``slot_in`` then names one slot whatever the weight.
- Alignment. ``weight``, ``rd_upper`` and ``rd_lower`` are the row settings; ``weight_copy``,
  ``upper_slot`` and ``lower_slot`` are their copies, loaded from them one cycle later. The settings
  change only in the two cycles after a restart or a row end (a new configuration comes with the
  restart of its frame), and both kill the reads in flight. The reader starts no sooner than five
  cycles after the kill, when the settings are still, and a word reaches the column tag stage two
  cycles after its read. Until the next kill, which discards the word if it has not left the
  stage, the settings, their copies and their values at the word's read are equal: the gate tests
  the weight with which the word's colors are interpolated one stage later, and the slots that its
  colors come from. The settings serve both parities, so each plane has one weight test and one pair
  of slot terms instead of one per parity (20 cells fewer after synthesis).
- The maximum is written bit by bit: the high bit is either counted slot's high bit, the low bit
  that of a counted slot whose high bit is not lower.

``cmp_horizontal_scaler``: ``tag_3``, the tags of the pixel pair at stage 2. The base took
``window[BASE]`` (pixel ``u``) and, for pixel ``u + 1``, ``window[BASE + 1]`` when ``step_odd``.
The ECO takes the highest tag over the pixel's taps; the tap ``t`` of pixel ``u`` is ``window[t]``
and of pixel ``u + 1`` ``window[t + step_odd]``, as for the color taps ``taps_3``. Every tap
counts but the last, which counts where ``p`` is not 0: ``phase[15:10]`` for pixel ``u`` and
``phase_odd[15:10]`` for pixel ``u + 1``. These are the values that ``weight_3`` takes in the same
cycle, so the gate and the filter use the same weight for the same pixel. The window tags are the
column tags of the vertical stage, which already cover both lines. ``BASE`` is no longer used and is
removed.

No flop is added. The vertical stage keeps both slots' tags in ``cap`` as the base did, and the
window registers hold every tap's tag: with ``HTAPS`` = 2 the tag of ``window[2]`` is already
loaded in the base (it moves to ``window[1]`` when the window shifts). Synthesis of the patched RTL
has the same 12,939 registers, with the same names, as the base. With ``HTAPS`` = 4 the base leaves
the tag of ``window[0]`` unloaded and synthesis removes it; the ECO loads it, and synthesis keeps
4 more registers (13,375 to 13,379). That is not the build's value.

Size
~~~~

``eco/tag_cells.py`` counts the cells of a synthesized netlist that serve only the tag registers
(``top_tag`` and ``tag_3`` of both planes). Synthesis is the project's (``make synth``):

.. list-table::
   :header-rows: 1

   * - Netlist
     - Vertical
     - Horizontal
     - Total
   * - base (``build/flow/synth/netlist.v``)
     - 34
     - 6
     - 40
   * - ECO, whole design, ``HTAPS`` = 2
     - 108
     - 38
     - 146
   * - ECO, each scaler synthesized alone (same libraries and rules, 1000 ps), two planes
     - 72
     - 42
     - 114

A layout ECO that copies the patched cones as synthesized adds about 146 cells and removes the
base's 40. That is above the plan's estimate (about 104, from the tag logic synthesized alone, which
is close to the last row) and leaves little of the limit of 150 for repair buffers. Other forms of
the same logic gave more in the whole design: the vertical maximum written as a comparison, 139 to
184 cells for the vertical part alone; the weight test and slot terms on each parity's copies, 20
more. The vertical part is about six cells a column, and 36 of its 108 cells are inverters.

Patches and make
----------------

- ``rtl.patch``: the change, a unified diff with paths ``a/rtl/FILE`` and ``b/rtl/FILE``, for
  ``patch -p1`` from a folder that holds ``rtl/`` (or ``git apply`` at the root). It touches
  ``cmp_vertical_scaler.sv`` and ``cmp_horizontal_scaler.sv`` only. There is no other patch.
- ``eco.mk``, a make include::

      make -f Makefile -f eco/eco.mk eco-rtl     # build/eco/rtl: all RTL files, the patch applied
      make -f Makefile -f eco/eco.mk eco-bench   # the bench runs of the design file on build/eco/rtl

  ``eco-rtl`` copies ``rtl/`` to a staging folder and applies the patch with no fuzz; any offset,
  fuzz or failed hunk fails the target and leaves no ``build/eco/rtl``. It is redone when the
  content of ``rtl/``, of the patch or of ``eco.mk`` changes (a hash, not dates). ``eco-bench``
  builds the bench with Verilator as the sign-off command does, runs each line of
  ``bench.plusargs`` with ``+period_ns`` of the first clock added, and fails unless every run ends
  with ``BENCH PASS`` and has no ``BENCH FAIL`` or ``%Error``. Logs: ``build/eco/bench/RUN.log``.
- ``igloolik_cmp_eco.json``, the design file: ``design.json`` with the RTL files under
  ``build/eco/rtl/`` (paths from the project's root) and its own ``bench.plusargs``.
- ``tag_cells.py``, the size count above.

Cases
-----

``python3 model/make_cases.py --rules`` builds every case under the other tag rule and counts the
words that change. ``workload`` (608 display and 446 capture words), ``scale`` (29 and 22) and
``scale_htaps4`` (82 and 64) depend on the rule. ``blend``, ``capture_perm``, ``underflow_g0``,
``underflow_g1``, ``underflow_v0`` and ``underflow_v0_2x`` do not: their video is at 1:1 with two
taps, or carries tag 0 only. The ECO-rule copies (``ECO_COPIES`` in ``make_cases.py``) are
``eco`` of ``scale`` and ``eco_htaps4`` of ``scale_htaps4``, which were there, and
``workload_eco`` of ``workload``, which is new.

``eco`` has tag-3 and tag-2 rectangles in a 1:1 plane and a 2x plane, in both frames, with both
phases in both directions and the rectangles at the clamped right and bottom edges. Pixels at phase
0 next to a protected pixel keep their own tag in both planes, and the two rules differ in the 2x
plane (``test_eco_case_content``). ``workload_eco`` adds tag 1 next to tags 2 and 3, and v1's
step 0xB000 gives pixel ``u`` nonzero phases, which ``eco`` (phase 0 or 32 only) does not.

``model/test_model.py`` has three new tests: ``test_eco_tags_count_only_nonzero_weights`` (hand
computed tags at 2x and 1:1 with two and four taps, including the bottom edge),
``test_eco_copies_cover_the_tag_rule`` (every base case whose files depend on the rule has its
copy with the same frames, and no other does) and ``test_eco_case_content``.

The ECO bench
-------------

All twelve runs of the base bench, with the ECO-rule case wherever the base run reads a case whose
files depend on the rule:

.. list-table::
   :header-rows: 1

   * - Base run
     - ECO run
   * - ``+test=workload +seed=1``
     - ``+test=workload +seed=1 +case=workload_eco``
   * - ``+test=scale +seed=2``
     - ``+test=scale +seed=2 +case=eco``
   * - ``+test=core_reset +seed=8`` (workload)
     - ``+test=core_reset +seed=8 +case=workload_eco``
   * - ``+test=fabric_reset +seed=10`` (scale)
     - ``+test=fabric_reset +seed=10 +case=eco``
   * - ``+test=all_resets +seed=11 ...`` (workload)
     - ``+test=all_resets +seed=11 +case=workload_eco ...``
   * - ``blend``, ``capture_perm``, ``backpressure``, ``underflow``, ``capture_overflow``,
       ``apb_reset``, ``registers``
     - as they are (their cases do not depend on the rule)

Results
-------

Measured on the frozen base RTL with the patch as it stands here, and the testbench of commit
2bdc53e.

- ``make -f Makefile -f eco/eco.mk eco-bench``: 12 of 12 runs pass; workload 2.000 pixels a cycle.
- ``signoff run CONFIG --only lock,design,bench,coverage,mutants``, where CONFIG is
  ``signoff/igloolik_cmp.toml`` with ``design = "eco/igloolik_cmp_eco.json"``: lock, design (14 of
  14), bench (17 of 17), coverage and mutants pass. Lines 99.5%, branches 98.8%; mutants 27 of 30
  and 20 of 20 in control logic, the base's figures or better. The three survivors are the ones that
  ``tb/README.rst`` explains for the base (the ``v1`` FIFO read enable, the clock of the ``H_TOTAL``
  gate, the crossbar's reset); none is in the changed logic. The draw's two mutants in the changed
  logic (the ``step_odd`` select of ``tap_tag``, a term of the column tag's low bit) are caught.
- ``signoff run signoff/igloolik_cmp.toml --only lock,design,bench``: the base bench passes on the
  base RTL (17 of 17).
- The bench tells the rules apart. On the base RTL every run with an ECO case fails (workload,
  scale, core_reset, fabric_reset, all_resets); on the patched RTL every base run whose case depends
  on the rule fails (the same five). The first mismatch is a tag bit of a display beat in each.
- Wrong versions of the change, each built and run with ``workload_eco`` and ``eco``: the lower
  line always counted or never; the other slot counted at the bottom edge; either slot always
  counted; one slot's high bit dropped; the low bits ORed; every horizontal tap always counted; the
  last tap of pixel ``u`` or of pixel ``u + 1`` never counted; the last tap of pixel ``u + 1``
  always counted; pixel ``u + 1`` gated by pixel ``u``'s phase; the horizontal maximum without its
  comparison. Each fails at least one of the two runs (``eco`` alone misses the ORed low bits and
  pixel ``u``'s last tap never counted; ``workload_eco`` alone misses pixel ``u + 1``'s last tap
  always counted).
- ``HTAPS`` = 4, in a copy of the RTL with that default: with the patch, ``+test=scale
  +case=eco_htaps4``, ``+test=fabric_reset +case=eco_htaps4`` and a workload built with four taps
  under the ECO rule pass, and the base-rule cases fail; the base RTL does the opposite.
- ``make ci-model`` (``model/test_model.py``, 18 of 18, and ``make_cases.py --check``) passes.
- ``make synth DESIGN_JSON=eco/igloolik_cmp_eco.json RUN=build/eco/flow`` and
  ``python3 eco/tag_cells.py build/eco/flow/synth/netlist.v``: the size above. The synthesis estimate
  of the design meets its clocks, and its latest path is the one of the base (the vertical
  interpolator).
