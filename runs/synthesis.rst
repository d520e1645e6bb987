First synthesis and the horizontal tap count
============================================

The horizontal scaler's tap count ``HTAPS`` is a build parameter, 2 or 4.
We set it from two figures: the cell count nearest the planned 50,000
placed cells, and an estimate of the ECO's added cells that stays under
100, to leave room for repair buffers under the ECO's limit of 150.

Figures
-------

Each video plane was synthesized alone at a 1000 ps clock with the
project's synthesis script (RVT and LVT at SS, keep-registers policy). The
tag-rule change of the ECO was synthesized alone on top of each plane to
estimate the ECO; re-synthesizing the whole plane moved the count by more
than the change itself (from -24 to +229 cells between runs), so that
figure was not used.

.. list-table::
   :header-rows: 1

   * - HTAPS
     - Cells a plane
     - Registers a plane
     - ECO estimate, two planes
     - New flops in the ECO
   * - 2
     - 12,934
     - 3,197
     - about 104
     - none
   * - 4
     - 13,988
     - 3,415
     - about 124
     - 2 a plane

The plane figures include the four line-buffer macros. With ``HTAPS = 4``
the tag bits of the leftmost window tap load nothing in the base, so
synthesis removes them and the ECO would have to add them back.

The whole design with ``HTAPS = 2`` synthesized to 53,957 cells (12,939
registers) and placed at 57,627 cells (run p3), already above the planned
50,000. ``HTAPS = 4`` would add about 2,100 cells and a larger ECO.

Decision
--------

``HTAPS = 2``. Its ECO estimate of about 104 cells is slightly above the
planning figure of 100 and inside the limit of 150; the four-tap build is
worse on both counts. The estimate comes from synthesis of the tag logic
alone and is an estimate only; the ECO run's own ``cells_added`` will
replace it.
