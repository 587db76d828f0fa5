==========================================
place_9: lighter clock leaves at placement
==========================================

A fourth attempt at the specification's 53% after runs :doc:`place_7`, :doc:`place_8` and
:doc:`signoff_6`, judged at placement and the tree stage. Each leaf buffer drives at most 8 clock pins
within 120 um, a load that a ``sg13g2_buf_2`` (9.1 um2) drives as well as the ``sg13g2_buf_4``
(14.5 um2) of release 1.0. Two working builds of commit 8ab385c, with 6 threads, changed one setting each:

- ``buf_2 leaves``: ``IPM_CLOCK_LEAF = sg13g2_buf_2``, which commit c1baca6 then took over unchanged;
- ``buf_2 leaves, four a clone``: the same, with gate clones for four leaves within 160 um.

The first row is the tree stage of the whole run :doc:`signoff_8` (commit 8ab385c).

.. image:: place_9.png
   :width: 640
   :alt: clock tree of the buf_2 build at the tree stage, gate clones and buffers coloured by tree level

.. list-table::
   :header-rows: 1

   * - build
     - utilization at placement
     - setup after placement repair (ns)
     - setup after the tree stage's repair (ns)
     - hold buffers at the tree stage
     - ``clk`` spread, 5th to 95th (ns)
     - ``hclk`` spread (ns)
     - worst register clock slew at slow (ns)
   * - 8ab385c, buf_4 leaves
     - 53.7%
     - +0.006
     - +0.010
     - 579
     - 0.272
     - 0.226
     - 0.110
   * - buf_2 leaves
     - 53.4%
     - +0.006
     - +0.000
     - 642
     - 0.264
     - 0.228
     - 0.189
   * - buf_2 leaves, four a clone
     - 53.2%
     - +0.006
     - +0.001
     - 826
     - 0.300
     - 0.316
     - not measured

Utilization is the floorplan check's (``make check-place``). Setup and the hold buffers are the flow's own
figures. The spreads are the project's clock report at the tree stage with placement parasitics, whose mean
insertion (2.25 ns in all three rows) is over the 2.2 ns budget there as in every earlier run; the routed
tree of run :doc:`signoff_7` read 1.73 ns. The clock slew is the worst at a register's clock pin in the
same session (``sg13g2_sdfrbpq_1`` pins, SRAMs left out). Sign-off bars 150 ps at the typical corner; run
:doc:`signoff_7` read 71 ps there, routed, where this session read 0.110 ns at slow for its tree.

Area by class
=============

``flow/area_table.py`` on the three placements, classes as in the plan (Area at placement):

.. list-table::
   :header-rows: 1

   * - class
     - 8ab385c, um2
     - buf_2 leaves, um2
     - buf_2 leaves, four a clone, um2
   * - clock leaf buffers (1,960)
     - 28,450
     - 17,781
     - 17,781
   * - clock gate clones
     - 27,729 (899)
     - 27,729 (899)
     - 18,970 (615)
   * - clock gate enable trees
     - 4,269
     - 4,269
     - 3,798
   * - clock gates, balancing and pin buffers
     - 2,292
     - 2,292
     - 1,944
   * - repair buffers at placement
     - 64,043
     - 64,043
     - 63,644
   * - every other class
     - 1,885,251
     - 1,885,251
     - 1,885,247
   * - total
     - 2,012,034
     - 2,001,365
     - 1,991,384

Lighter leaves took 10,669 um2 out and left the spread as it was, with the worst register clock slew
0.08 ns longer at slow. Four leaves a clone took another 9,981 um2, but spread both clocks to 0.300 and
0.316 ns at the tree stage, where the gate clones of run :doc:`signoff_6` read 0.311 ns and then 0.340 ns
routed; they stay at two. The lighter leaves went into commit c1baca6.

Where the rest of the area sits
===============================

``flow/scripts/area_causes.tcl`` on the placed database of commit 8ab385c counts two causes that the
class table does not name:

::

   HOLD pose_est                         registers    746  with a hold multiplexer   349
   HOLD warp_engine.cache                registers   2872  with a hold multiplexer   121
   HOLD warp_engine.coord                registers   1804  with a hold multiplexer   106
   HOLD frame_ctrl                       registers   1318  with a hold multiplexer    24
   HOLD warp_engine.blend                registers    395  with a hold multiplexer    18
   HOLD cell sg13g2_mux2_1          556
   HOLD cell sg13g2_a21o_1          100
   FANOUT  1980 buffers under port scan_en
   FANOUT  6266 buffers in all, under 1237 roots

- 668 registers hold their value through a multiplexer in front of D, about 11,400 um2 of
  ``sg13g2_mux2_1`` and ``sg13g2_a21o_1``. Half are the pose estimator's state, scratch and homography
  registers, 20 words written one at a time through a one-hot write enable behind the unit's own clock
  gate. A gate for each word would take out about 6,300 um2 of multiplexers and add 20 gates with their
  clones, a net of about 5,000 um2 or 0.13 points. That is an RTL change with its review, and it is not
  made in release 1.1.
- The scan enable reaches every scan flop and every clock gate's test enable, about 11,700 pins, and the
  kit's fanout limit of 8 makes it a tree of 1,980 ``sg13g2_buf_1``, 14,400 um2. Eight loads on every
  buffer would need about 1,670.

Not run: routing of these builds. The routed result of the lighter leaves is run :doc:`signoff_9`.
