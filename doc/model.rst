Igloolik-CMP reference model
============================

The reference model computes, bit for bit, what the block puts on its display
and capture ports for a given register setting and memory contents. It follows
the Composition section of *Igloolik-CMP interface* and knows nothing of the
RTL. It is plain Python 3 with the standard library only (``model/cmp_model.py``).

We drive it the way software drives the block. Register writes go into a
staged register set, with the field widths and reset values of the register
map, and each frame decodes that set. Each plane's source lines are then read
from its memory image at the request addresses the fetch channel must issue,
so an addressing error in the model shows up as wrong pixels. From there the
model scales or expands each plane, applies the windows, runs the three-stage
blend and packs the results into port beats.

The model takes each source line whole and keeps no line buffer, so it
holds no storage order. It serves the wide-macro derivative unchanged,
whose line buffer keeps the same lines in macros of another word width
(*Igloolik-CMP design plan*, The wide-macro derivative).

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``write_register(state, address, data)``
     - staged write, masked to the field widths; writes that the block answers
       with ``PSLVERR`` (unmapped address, a ``ZORDER`` that is not a
       permutation) raise ``RegisterError``
   * - ``Config(state)``
     - the decoded configuration of one frame
   * - ``fetch_addresses(config, plane)``
     - the ordered request addresses of one plane for one frame
   * - ``compose(config, sources, htaps, eco, remove)``
     - output pixels ``{tag, R, G, B}`` of one frame; ``remove`` names a plane
       whose coverage is taken away everywhere
   * - ``display_beats``, ``capture_beats``
     - 64-bit and 128-bit beats with their ``{sof, eol}`` flags
   * - ``run_frames(writes, memories, frames, htaps, eco, remove)``
     - all of the above for a list of ``(frame, address, data)`` writes
   * - ``replay_case(directory)``
     - recomputes a test case from its own register and memory files and
       compares every expected stream

Running it
----------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``python3 model/make_cases.py``
     - writes every case into ``tests/cases``
   * - ``python3 model/make_cases.py --check``
     - fails if a committed case file differs from what the generator writes now
   * - ``python3 model/cmp_model.py tests/cases/*/``
     - replays each case from its files and prints ``PASS`` or ``FAIL`` per case
   * - ``python3 model/test_model.py``
     - the self-check (plain test functions, which pytest can also collect)

The generator takes about one second. The case files and their format are
described in the README of ``tests/cases``. Note that the random data are drawn
from Python's ``random`` module with fixed seeds, so ``--check`` can report
every file as stale under a Python release that changes that module. In that
case the cases must be written again and the new files replayed.

What the model covers
---------------------

- Video scaling with the two-tap vertical filter and a two- or four-tap
  horizontal filter (``HTAPS``), clamped source positions and the exact
  integer rounding.
- The video tag by the base rule or, as an option, by the ECO rule.
- Graphics expansion of 8-bit color to 10 bits, alpha 63 taken as 64, and
  premultiplication.
- Window coverage, the ``ZORDER`` slots, the three blend stages with
  saturation, and the output tag.
- Capture masking by ``CAP_PERM``, packing into 128-bit beats, and the
  ``sof`` and ``eol`` flags of both ports.
- Request addresses of every plane, modulo 2^40.
- The same frames with one plane's coverage removed, which bounds what an
  underflowing plane may produce. A pixel of an underflow case is correct if
  it matches either stream.

What it leaves out
------------------

The model has no notion of time. It does not predict when an underflow
happens, which requests a graphics plane skips after one, or how many capture
beats are lost to an overflow. The status and interrupt bits, the update
handshake, the resets, the pass-through and APB read data are not modeled and
are left to the testbench. The expected capture streams assume that no capture
beat is dropped, so the receiver in a bench run must never have more than
eight beats due and not yet accepted (*Igloolik-CMP interface*, Capture
port). The underflow cases leave capture off.

Readings of the specification
-----------------------------

The model takes these readings where *Igloolik-CMP interface* leaves room.

- A disabled plane issues no requests and covers nothing.
- A video plane covers its whole window. Window pixels beyond the scaled
  source take clamped source positions, so "has data" only fails through
  underflow.
- With ``HTAPS`` 4 at phase 0 the weights are 64, 128, 64 and 0, so a 1:1
  plane is filtered (a 1-2-1 kernel) and the ECO tag takes the neighbors on
  both sides. The model keeps the formula as written.
- The base tag rule is the same for both ``HTAPS`` values.

Self-check
----------

``model/test_model.py`` holds typed-in pixels worked out by hand from the
formulas (the working is in the comments), the blend identities (an opaque top
gives the top, a plane with no coverage changes nothing), the tag rules under
all 24 z-orders, the beat packing, the request addresses across the 4 GiB
boundary and at the 2^40 wrap, the refused register writes, the content of the
``blend`` case, and a replay of every committed case. On a copy of the model
with the two horizontal weights swapped, 5 of the 15 tests failed (the
hand-computed two-tap pixels, the ECO tags, the 1:1 identity, the ``blend``
content and the replay).
