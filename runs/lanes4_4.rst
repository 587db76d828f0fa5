===================================================================================================
lanes4_4: the four-lane derivative without the second warp copy, and without the tree's dummy loads
===================================================================================================

The derivative shares the RTL of commit ca624c1 (review row F8 mended without a second warp copy), so it
was laid out anew. On a clean clone of ca624c1 with 6 threads, from an empty build folder, ``make eco
LANES=4`` built it from 14:06 to 15:10 in ``build/lanes4``, side by side with the two-lane base
(:doc:`signoff_17`). Its routed ECO stopped in the first round with DRT-1231, a pin of an SRAM left
without an access point (``A_BM[25]`` of ``vote_array.g_bank[3]``), on a net that the repair had not
touched. Commit f6d9430 has the ECO release the wires of the pins that the round's log names and route
again, up to three times, and the ECO then met its targets in round 1.

That database read 0.340 ns from the 5th to the 95th percentile of the ``clk`` registers' arrivals and
28.7 mW in the idle window, against the plan's 0.3 ns and 28 mW. Sign-off's power instances put 3.0 mW of
the idle window in the 411 dummy loads (``clkload*``) that the tree builder adds to branches that its
estimates find fast; with their inputs disconnected on the routed database and its extraction, the
registers' arrivals read the same mean and 5th and 95th percentiles to the picosecond. Commit 1c59091
has the derivative's routed ECO remove them in round 0, and the ECO ran again from the routed database,
with the same clone brought to 1c59091, from 16:29 to 17:20 (``flow/lanes4.mk`` sets
``IPM_ECO_CLOCK_LOADS``; the steps are the Makefile's ``eco`` recipe from its loop on). Sign-off
(``--record``, then ``--release``), the voting and idle windows, the project's checks and ``make handoff
LANES=4 HANDOFF_THREADS=1`` ran at b2b799a; the hand-off ended ``READ-BACK PASS`` and wrote the tables that
the integration notes include.

.. image:: lanes4_4.png
   :width: 640
   :alt: routed four-lane derivative of release 1.7 on its 2840 x 1670 um notched outline, cells coloured by unit, the spare cells marked, eight SRAMs and the pins

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - stage
     - minutes
     - result
   * - synthesis
     - 4
     - 64,199 cells, 60,363 logic cells, 11,279 scan flops (lanes4_3: 64,283 cells)
   * - floorplan, placement
     - 12
     - ``utilization 0.530 of the notched core (1.354 mm2 cells, 0.758 mm2 macros, 3.982 mm2 core)``
   * - clock tree, global route with repair
     - 18
     - no overflow on any layer (Metal2 47.7%, Metal3 50.0%)
   * - detailed route, final report
     - 30
     - 0 markers
   * - routed ECO, with the dummy loads removed
     - 51
     - round 0 removed 411 dummy loads and repaired, after three releases on DRT-1231; round 1 met every target

::

   eco round 0: setup 0.025 ns, hold 0.002 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: not met
   eco: 411 dummy loads of the clock tree removed
   eco: 8 cells added, 429 nets to route again
   eco: detailed routing stopped on a pin without an access point; released net3956
   eco: detailed routing stopped on a pin without an access point; released net597 net672
   eco: detailed routing stopped on a pin without an access point; released net783
   eco round 1: setup 0.117 ns, hold 0.052 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: met
   CHECK PASS: constraints, macros, supplies and scan chains
   utilization 0.530 of the notched core (1.354 mm2 cells, 0.758 mm2 macros, 3.982 mm2 core)
   FLOORPLAN PASS
   CLOCK clk  registers pins   9641  insertion min 1.441 mean 1.787 max 2.179 ns  skew 0.738 ns  5th to 95th 0.334 ns
   CLOCK FAIL: 5th to 95th percentile 0.334 ns is over the budget of 0.3 ns
   SCAN SHIFT PASS
   RESET X PASS
   SIGNOFF PASS hakea_ipm_lanes4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hakea_ipm_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults          (--release)

The derivative's final database has the MD5 checksum ``352f0e417a4f46a1f759c086f8c166a3``.

The clock tree
==============

The clock report still fails on this database: 0.334 ns from the 5th to the 95th percentile against the
plan's 0.3 ns (0.340 ns before the dummy loads were removed, 0.319 ns in :doc:`lanes4_3`). A latency map of
the final database (``flow/scripts/clock_latency_map.tcl`` on the flow's extraction) shows two causes:

- 429 of the latest 484 registers belong to the frame sequencer's wide copies (``shadow_copy`` 156,
  ``vote_copy`` 133, ``step_copy`` 90, ``warp_copy`` 50). At the clock tree stage, on placement
  parasitics, they arrive within 0.05 ns of the mean; routed, 0.09 to 0.19 ns after it. Their branch of
  the H-tree and their leaf nets are slower once routed than the estimate that the tree builder balanced.
- 300 of the earliest 483 registers lie below sinks (gate clones and balance buffers) that the tree
  builder put straight on a buffer of the H-tree's last level instead of on a cluster leaf. The 903
  registers below such sinks arrive 0.112 ns before the rest on average. Delayed by that much, they would
  leave the spread at about 0.323 ns, so this alone does not close the budget.

The pending row ``lanes4_clock_spread`` lists the miss. Sign-off's own clock checks and timing pass.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - figure
     - plan's budget
     - lanes4_3
     - lanes4_4
   * - setup at slow, typical, fast (ns)
     - no negative slack
     - +0.150, +1.814, +2.527
     - +0.117, +1.762, +2.491
   * - hold at fast, slow, typical (ns)
     - no negative slack
     - +0.048, +0.165, +0.112
     - +0.052, +0.236, +0.126
   * - shift mode setup at slow, hold at fast (ns)
     - no negative slack
     - +5.893, +0.048
     - +5.844, +0.052
   * - power on the sustained warp
     - 45 mW
     - 44.2 mW
     - 40.5 mW (clock network 26.6, registers 8.4, logic 2.9, SRAMs 2.6)
   * - power at full-rate voting (7,500 to 44,000 ns of ``test=sustained_vote``)
     - 52 mW
     - 47.8 mW
     - 43.9 mW (clock network 26.4, registers 10.5, logic 6.2, SRAMs 0.8)
   * - power idle (62,900 to 69,600 ns)
     - 28 mW
     - 28.9 mW, missed
     - 25.1 mW (clock network 24.0); 28.7 mW before the dummy loads were removed
   * - power averaged over a frame
     - 40 mW
     - 37.2 mW
     - 33.4 mW (0.410 x 43.9 + 0.039 x 40.5 + 0.551 x 25.1)
   * - static IR drop on the warp, on voting
     - 3%
     - 0.069%, 0.069%
     - 0.048%, 0.056%
   * - clock tree on ``clk`` registers, mean and 5th to 95th
     - 2.2 ns, 0.3 ns
     - 1.784 ns, 0.319 ns, missed
     - **1.787 ns, 0.334 ns, missed**
   * - utilization at placement
     - 53%
     - 53.2%, missed
     - 53.0%
   * - DRC, LVS, router markers
     - clean
     - clean
     - 0 DRC violations on the kit's main deck, LVS passes, 0 markers
   * - mutants, coverage
     - 26 of 30 and 14 of 20; 90%
     - 27 of 30, 19 of 20; 1,989 of 1,996 lines, 693 of 704 branches
     - 28 of 30 (one proved equivalent, two set aside), 19 of 20; 1,988 of 1,995 lines, 691 of 702 branches

The mutants that survive are 15, 22 and 90, the three argued equivalent in the plan (Verification). The
peak finder's clock gate closed during reset (number 9 of this draw) is set aside by sign-off. The
voting and idle windows ran as ``signoff run signoff/hakea_ipm_lanes4_vote.toml --only power,ir`` and the
same for ``..._idle.toml``, each with its own ``--out``; the idle figure before the dummy loads were
removed comes from the same window on the database of the first ECO.

Not run or not checked
======================

- The kit's extra DRC rule decks.
- The voting window's activity is the bench's, in which about one vote in seven reaches a bank
  (review L4); a frame whose every vote reaches a bank draws more.
- A whole ``make signoff-lanes4`` at one commit: the layout came from ``make eco LANES=4`` at ca624c1,
  its routed ECO from the eco recipe at 1c59091, and the project's checks ran one by one.
- The tree was not rebuilt beyond the new layout; no trial moved the H-tree's direct sinks onto cluster
  leaves or rebalanced the frame sequencer's branch.
