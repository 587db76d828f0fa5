=====================================================================
signoff_15: two-lane base of the mended RTL, the base of release 1.5
=====================================================================

The RTL of commit e3f1e20 mends seven faults seen at the ports (review rows F1 to F7): the warp copy's
reload around warp_start, a frame started below the region, the memory port's reset and its outstanding
count, new addresses under ``rst_n``, the hold-off and skip counts, a short core reset during a result's
capture, and an unpublished AXI error across ``rst_n``. The mends add ``ipm_reset_hold`` and change the
frame sequencer, the edge receiver, the tile cache, the register file and the top, so the base was laid
out anew. On a clean clone of e3f1e20 with 6 threads, from an empty build folder, ``make eco`` built the
base at 03:28, side by side with the derivative's run (:doc:`lanes4_2`), and the project's own checks
followed. The clone was then brought to commit 150a14d, whose RTL and flow files equal those of e3f1e20
(later commits change the bench, documents and the pending list), for ``signoff run
signoff/hakea_ipm.toml -j 5 --record``, and to 224ac5a for ``make handoff`` and ``--release``.

.. image:: signoff_15.png
   :width: 640
   :alt: routed two-lane base of the mended RTL, cells coloured by unit, the 696 spare cells marked in 58 clusters

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - stage
     - minutes
     - result
   * - synthesis
     - 1
     - 57,305 cells, 53,742 logic cells, 10,858 registers (signoff_14: 56,923 cells)
   * - floorplan, placement
     - 11
     - ``spares: 58 clusters at 250 um, 928 cells, 10944 um2``
   * - clock tree, global route with repair
     - 13
     - no overflow on any layer (Metal2 47.6%, Metal3 50.1%); 944 and 138 hold buffers
   * - detailed route
     - 38
     - 0 markers
   * - final report, routed ECO
     - 10
     - round 0 met its targets at once

::

   eco round 0: setup 0.131 ns, hold 0.048 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: met
   CHECK PASS: constraints, macros, supplies and scan chains
   utilization 0.540 of the notched core (1.264 mm2 cells, 0.758 mm2 macros, 3.746 mm2 core)
   FLOORPLAN PASS
   CLOCK clk  registers pins   9217  insertion min 1.431 mean 1.764 max 2.091 ns  skew 0.660 ns  5th to 95th 0.297 ns
   CLOCK PASS: clk registers within the tree budget
   scan flops 10855  on chains 10855  off chains 0  on two chains 0  PASS
   SCAN SHIFT PASS
   RESET X FAIL: axi_arvalid X or Z at 5.000 to 17.300 ns; axi_rready X or Z at 5.000 to 5.000 ns
   PASS  crossings ...
   PASS  mutants      2 of 2 items passed, 2002 s
   SIGNOFF PASS hakea_ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The base's final database has the MD5 checksum ``8dec1cfea68c63b3b1f30cbc48a46f23``.

The reset simulation
====================

The reset simulation failed on this database. The mended memory port is reset only once both reset
pins have been low for two ``clk`` edges, so that one reset released as the other is asserted never
clears it, and its two handshake outputs were unknown before the second edge: the first sample at 5 ns
comes before any clock edge. No circuit can both reset the port asynchronously at power-up and ignore an
overlap of the two pins' edges, so the interface and the integration notes now say that ``clk`` must run
for two edges in reset before ``axi_arvalid`` and ``axi_rready`` are defined. The simulation judges those
two outputs from that edge (commit ea720eb), and on this database it then gave ``RESET X PASS``; with the
reset of ``axi_arvalid``'s flop broken it gives ``RESET X FAIL: axi_arvalid X or Z at 24.600 to 3076.000
ns``.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff_14
     - signoff_15
   * - setup at slow, typical, fast (ns)
     - +0.240, +1.753, +2.503
     - +0.132, +1.874, +2.569
   * - hold at fast, slow, typical (ns)
     - +0.055, +0.182, +0.114
     - +0.048, +0.131, +0.113
   * - shift mode setup at slow (ns)
     - +5.892
     - +5.783
   * - power on the sustained warp (mW)
     - 41.3
     - 42.2 (clock network 28.4, registers 8.4, logic 2.8, SRAMs 2.6)
   * - static IR drop, worst rail
     - 0.088%
     - 0.073%
   * - utilization at placement
     - 53.8%
     - 54.0%
   * - clock tree on ``clk`` registers
     - 1.738 ns mean, 0.270 ns 5th to 95th
     - 1.764 ns mean, 0.297 ns 5th to 95th
   * - mutants, coverage
     - 27 of 30, 19 of 20
     - 28 of 30 (one proved equivalent, two set aside), 19 of 20; 99.65% of lines, 98.49% of branches

The mutants at 150a14d leave 15, 22 and 90 as survivors, the three argued equivalent in the plan
(Verification), and so does the release run at 224ac5a.

Hand-off and release
====================

``make handoff HANDOFF_THREADS=3`` at 224ac5a ended ``READ-BACK PASS`` and wrote its tables, and
``signoff run signoff/hakea_ipm.toml --release`` at 224ac5a ended ``SIGNOFF PASS hakea_ipm: 30 passed; not
applicable: frozen, rebuilt, levels, faults``.

Not run or not checked
======================

- The kit's extra DRC rule decks, as in every release over 10,000 cells.
- A whole ``make signoff`` at one commit: the layout came from ``make eco`` and the project's checks run
  one by one, and the sign-off from a later commit with the same RTL and flow files.
