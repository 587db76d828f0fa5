===============================================================================
signoff_17: two-lane base without the second warp copy, the base of release 1.7
===============================================================================

Commit ca624c1 mends review row F8 again: in place of a second copy of the 76 warp-field bits, the vote
copy holds from the edge that takes a frame with a late warp load until that load. The base has 75
registers fewer, so it was laid out anew. On a clean clone of ca624c1 with 6 threads, from an empty build
folder, ``make eco`` built the base from 14:06 to 15:21, side by side with the derivative's run
(:doc:`lanes4_4`), and the project's own checks followed one by one. The clone was then brought to
commit fb0a912 for ``signoff run signoff/hakea_ipm.toml -j 4 --record`` and to 1c59091 for ``--release``
and ``make handoff``. No commit after ca624c1 changes the RTL or a file that the base's flow reads to
another effect: fb0a912 and c672a72 change the change flow, and f6d9430 and 1c59091 add to the routed
ECO a retry on DRT-1231 and a step that only the four-lane variant turns on.

.. image:: signoff_17.png
   :width: 640
   :alt: routed two-lane base of release 1.7, cells coloured by unit, the spare cells marked in 58 clusters, eight SRAMs and the pins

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
     - 57,110 cells, 53,556 logic cells, 10,854 scan flops (signoff_16: 57,298 and 53,728)
   * - floorplan, placement
     - 11
     - ``utilization 0.540 of the notched core (1.264 mm2 cells, 0.758 mm2 macros, 3.746 mm2 core)``
   * - clock tree, global route with repair
     - 9
     - no overflow on any layer (Metal2 48.1%, Metal3 50.3%)
   * - detailed route, final report
     - 35
     - 0 markers
   * - routed ECO
     - 16
     - round 0 left two nets over a limit, round 1 met every target

::

   eco round 0: setup 0.142 ns, hold 0.062 ns, 2 nets over a limit, targets 0.02 and 0.02 ns: not met
   eco round 1: setup 0.142 ns, hold 0.062 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: met
   CHECK PASS: constraints, macros, supplies and scan chains
   utilization 0.540 of the notched core (1.264 mm2 cells, 0.758 mm2 macros, 3.746 mm2 core)
   FLOORPLAN PASS
   CLOCK clk  registers pins   9216  insertion min 1.411 mean 1.738 max 1.959 ns  skew 0.548 ns  5th to 95th 0.241 ns
   CLOCK PASS: clk registers within the tree budget
   SCAN SHIFT PASS
   RESET X PASS
   PASS  gatesim      24 of 24 items passed, 1988 s
   PASS  mutants      2 of 2 items passed, 2223 s
   SIGNOFF PASS hakea_ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hakea_ipm: 30 passed; not applicable: frozen, rebuilt, levels, faults          (--release)

The base's final database has the MD5 checksum ``106151aa0e4d16caa46e68e8870608f6``.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff_16
     - signoff_17
   * - setup at slow, typical, fast (ns)
     - +0.208, +1.833, +2.535
     - +0.143, +1.730, +2.468
   * - hold at fast, slow, typical (ns)
     - +0.059, +0.187, +0.113
     - +0.062, +0.164, +0.125
   * - shift mode setup at slow (ns)
     - +5.713
     - +5.806
   * - power on the sustained warp (mW)
     - 43.2
     - 42.1 (clock network 28.3, registers 8.3, logic 2.9, SRAMs 2.6)
   * - static IR drop, worst rail
     - 0.104%
     - 0.060%
   * - utilization at placement
     - 54.2%
     - 54.0%
   * - clock tree on ``clk`` registers
     - 1.770 ns mean, 0.271 ns 5th to 95th
     - 1.738 ns mean, 0.241 ns 5th to 95th
   * - mutants, coverage
     - 28 of 30, 19 of 20; 2,014 of 2,021 lines, 715 of 726 branches
     - 28 of 30 (one proved equivalent, two set aside), 19 of 20; 2,013 of 2,020 lines, 713 of 724 branches

Utilization is back at the 54.0% of :doc:`signoff_15`, still over the specification's 53%, and the
pending row names this run. The mutants that survive are 15, 22 and 90, the three argued equivalent in
the plan (Verification).

Hand-off and release
====================

``make handoff HANDOFF_THREADS=1`` at 1c59091 ended ``READ-BACK PASS`` and wrote its tables, and
``signoff run signoff/hakea_ipm.toml --release --out build/signoff/release -j 4`` at 1c59091 ended
``SIGNOFF PASS hakea_ipm: 30 passed; not applicable: frozen, rebuilt, levels, faults``.

Not run or not checked
======================

- The kit's extra DRC rule decks.
- A whole ``make signoff`` at one commit: the layout came from ``make eco`` at ca624c1, the project's
  checks ran one by one, and the sign-off at later commits whose flow files act on the base as those of
  ca624c1 do.
