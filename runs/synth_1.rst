============================================
synth_1: first synthesis and the lane count
============================================

The whole block was synthesized by the flow (Yosys with the area ABC script, hierarchy kept down to
400 cells, ABC buffers removed) at ``THETA_LANES`` = 4 and 2, on the tree of commit 3db65c0. Cells are
counted from ``synth_stat.txt`` with buffers and ties left out.

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - buffers and ties
     - logic cells
     - standard-cell area
   * - 4
     - 77,222
     - 5,153
     - 72,069
     - 1.123 mm2
   * - 2
     - 70,335
     - 4,836
     - 65,499
     - 1.046 mm2

Two lanes come nearer the planned 32,000 cells, so ``THETA_LANES`` is 2. The edge input then takes one
voting pixel every second cycle, which the requirements accept.

Both counts are about twice the plan. The units that miss their estimates most are the coordinate
generator (18,700 cells against 6,000: an exact one-per-cycle 24-bit reciprocal and two 22 x 24 products),
the tile cache (11,000 against 5,000 to 7,500), the frame control and register file (7,400 each, mostly
five copies of the configuration and two staging registers for the reset-safe crossings) and the blend
(3,400 against 900). The cell limit of the sign-off configuration (1.5 times 64,000) is not at risk. The
outline is therefore sized from the synthesized area until RTL freeze (see :doc:`place_2`).
