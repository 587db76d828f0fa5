===========================================================
signoff_6: whole run with the paired divider (failed)
===========================================================

A whole ``make signoff`` of commit d23763e on a clean clone with 8 threads: the paired reciprocal, shared
tie cells, reset trees from the pins up, gate clones for four leaves, the fitted wires and the 1.0 ns data
slew limit. It placed the block at 52.9% of the notched core and routed it with no overflow and no router
marker, but its setup never closed, and the routed ECO stopped in its third round on a tool error. No
sign-off verdict was reached.

.. image:: signoff_6.png
   :width: 640
   :alt: routed hakea_ipm of run signoff_6 after two ECO rounds, cells coloured by unit

Timing through the flow
=======================

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - source
   * - placement, after the setup pass
     - -0.195
     - -66.0
     - the flow's repair, ideal clocks
   * - tree stage
     - -0.265
     - -92.7
     - the flow's repair, built tree
   * - global routing
     - -0.428
     - -105.3
     - the flow's repair with the fitted wires
   * - routed, before the ECO
     - -0.384
     - 
     - sign-off's extraction, ECO round 0
   * - ECO round 1
     - -0.387
     - 
     - sign-off's extraction
   * - ECO round 2
     - -0.366
     - -3.72
     - sign-off's extraction

Every failing endpoint was a residual register of the paired divider, the worst
``warp_engine.coord/divide_residual[0][51]``. The ECO lines::

   eco round 0: setup -0.384 ns, hold -0.139 ns, 106 nets over a limit, targets 0.02 and 0.02 ns: not met
   eco round 1: setup -0.387 ns, hold 0.041 ns, 3 nets over a limit, targets 0.02 and 0.02 ns: not met
   eco round 2: setup -0.366 ns, hold 0.055 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: not met
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'warp_engine.coord/rebuffer16624/X'
     and net 'warp_engine.coord/net16623' at grid (2552400, 896400): found route to 1 pins, expected 2

Global routing reported -0.428 ns and sign-off's extraction of the routed block read -0.384 ns, so the
fitted wires brought the estimate within 0.044 ns of the extraction, where release 1.0 was 0.58 ns apart.
The paired stage is the cause of the miss, and run :doc:`place_8` follows it up. The ECO's error came
from the repair's rebuffering on a net whose global route no longer reached both pins after two rounds
of edits. It was not met in the release 1.0 runs or in the whole run that followed.

Clock tree
==========

The project's clock report on the database of ECO round 2 with sign-off's slow extraction::

   CLOCK clk  registers pins   8674  insertion min 1.477 mean 1.872 max 2.219 ns  skew 0.741 ns  5th to 95th 0.340 ns
   CLOCK clk  srams     pins     12  insertion min 1.102 mean 1.272 max 1.751 ns  skew 0.649 ns  5th to 95th 0.649 ns
   CLOCK FAIL: 5th to 95th percentile 0.340 ns is over the budget of 0.3 ns

The four-leaf gate clones spread the registers over 0.340 ns routed, against 0.242 ns with two-leaf clones
in run :doc:`signoff_5`. Clones went back to two leaves (run :doc:`place_8`).

Other figures: global routing had no overflow, detailed routing ended with no violation, and the run took
1 hour 41 minutes to the error. Not run: the sign-off command's verdict, check-place, the scan shift and
reset simulations.
