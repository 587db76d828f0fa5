==================================================
place_8: divider and gate clones at the tree stage
==================================================

The placements of run :doc:`place_7` left two questions: whether the paired divider's stage could be
closed, and whether gate clones for four leaves keep the tree within its budget. Working builds with 3
or 4 threads answered both at placement and the tree stage, on the flow of commit d23763e with one
setting or one RTL file changed at a time. The tree stage of the whole run :doc:`signoff_6` (commit
d23763e) is the first row.

.. list-table::
   :header-rows: 1

   * - build
     - divider
     - clones
     - data slew
     - utilization at placement
     - setup after placement repair (ns)
     - setup after the tree stage's repair (ns)
     - ``clk`` spread, 5th to 95th (ns)
     - rebuffer chains at the tree stage
   * - d23763e (:doc:`signoff_6`)
     - paired
     - 4 leaves, 160 um
     - 1.0 ns
     - 52.9%
     - -0.195
     - -0.265
     - 0.311
     - 60, up to 34 cells
   * - paired, two leaves
     - paired
     - 2 leaves, 120 um
     - 1.0 ns
     - 53.1%
     - -0.200
     - not run
     -
     -
   * - carry-save pair
     - paired, carry-save
     - 2 leaves, 120 um
     - 1.2 ns
     - 53.0%
     - -0.311
     - -0.365
     - 0.271
     - 97, up to 47 cells
   * - 11 stages, four leaves
     - 11 stages
     - 4 leaves, 160 um
     - 1.0 ns
     - 53.4%
     - +0.006
     - -0.017
     - 0.311
     - none
   * - 11 stages, two leaves (bbf81cd)
     - 11 stages
     - 2 leaves, 120 um
     - 1.0 ns
     - 53.7%
     - +0.006
     - +0.010
     - 0.272
     - none

Utilization is the floorplan check's measure, from ``flow/area_table.py``. Setup is the flow's own figure
with the fitted wires, ideal clocks at placement and the built tree after it. The spread is the project's
clock report at the tree stage with placement parasitics.

Divider
=======

With the paired divider the flow's repair never closed the stage, and it strung chains of single-load
``sg13g2_buf_1`` rebuffer cells, none of which appear with the 11-stage divider. On the global-routed
database of run :doc:`signoff_6` the worst path held one such chain of 18 cells, about 2 ns::

   warp_engine.coord/divide_digit[0][5]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)        2.017
   ...
   warp_engine.coord/rebuffer19743/X (sg13g2_buf_1)   ...   rebuffer19728/X   8.809
   warp_engine.coord/divide_residual[0][51]$_DFF_P_/D (sg13g2_sdfrbpq_1)       9.164
   slack (VIOLATED)                                                            -0.638

Taking every chain out of that database made it worse, -1.19 ns against -0.42 ns with the same
estimate, so the chains are the repair's answer to a stage that is too deep, not the cause. The carry-save
form, one row of full adders and one carry-propagate adder for both steps, gained 0.2 ns in a synthesis of
the unit alone, but its digit selection still sits ahead of the adder, and on the block it read -0.365 ns
after the tree stage.

Gate clones
===========

Arrivals at slow on the tree of run :doc:`signoff_6`, by what drives each register's leaf buffer::

   class                 pins   gate clock, mean   gate delay, mean   register, 5th / mean / 95th
   free (no gate)        1147                                         2.065 / 2.255 / 2.393 ns
   gate clone, 2 leaves  1721   1.776 ns           0.213 ns           2.080 / 2.210 / 2.343 ns
   gate clone, 4 leaves  5663   1.768 ns           0.289 ns           2.205 / 2.327 / 2.563 ns

The tree builder balances the gate clocks, but a clone with four leaves and 160 um of wire is 76 ps slower
than one with two, and its leaves see a slower edge. The registers behind four-leaf clones are therefore
about 0.12 ns late, and the spread passes the plan's 0.3 ns. Clones stay at two leaves within 120 um.

Not run: routing of these builds. The routed tree with four-leaf clones is in run :doc:`signoff_6`.
