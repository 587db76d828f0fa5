=====================================================
place_6: balanced leaves, SRAM taps, data slew limit
=====================================================

The clock spread of run :doc:`place_5` (0.341 ns against 0.3 ns with gate clones shared by two leaves)
was traced at the tree stage, and two fixes were judged there, in one working build with 8 threads. A
flow-only slew limit for the worst placed path was then tried at placement and the tree stage with
6 threads. No routing ran in this build; the whole run of commit 02293ce's flow is :doc:`signoff_5`.

Where the spread came from
==========================

Arrivals at slow with placement parasitics on the tree of run place_5, split by what drives each
register's leaf buffer::

   class                 pins   leaf buffer input, mean   register, 5th / mean / 95th
   free (no gate)        1147   1.843 ns                  1.842 / 2.013 / 2.119 ns
   gate clone, 1 leaf     242   1.968 ns                  1.988 / 2.142 / 2.320 ns
   gate clone, 2 leaves  7726   1.974 ns                  2.041 / 2.186 / 2.342 ns

The free registers sit one cell nearer the trunk than the gated ones, so they were clocked 0.17 ns
earlier and made up the 5th percentile. The trunk's own leaves also spread, and the subtrees below the
level-2 nets that carried SRAM clock pins were the late ones: ``clknet_2_1_0_clk_tree`` drove four SRAM
pins and their long wires besides its four buffers. With the SRAM pins taken off in a scratch session the
registers' spread fell from 0.341 to 0.309 ns; adding 0.19 ns to the free registers as well gave 0.237 ns.

Fixes
=====

- A ``sg13g2_buf_1`` stage above the free leaf buffers of a gated clock, grouped two leaves within 120 um
  as the gate clones are. It has the ``sg13g2_slgcp_1``'s drive, and the Liberty tables at slow give it
  about 40 ps less delay at the same load (0.248 against 0.287 ns at 23 fF and 0.17 ns input slew).
  142 such buffers on ``clk``, 21 on ``hclk``.
- SRAM clock pins that move up the trunk hang behind one ``sg13g2_buf_8`` beside the tapped net's
  driver (4 taps, 12 pins).

::

   [3_3_place_gp] clk: free leaf buffers behind 142 balancing buffers
   [4_1_cts] sram_clock_tap0: 8 SRAM clock pins from clknet_2_1_0_clk_tree
   [check-place] utilization 0.555 of the notched core ... FLOORPLAN PASS
   [check-place] func.sdc slow: setup WNS -0.062 ns, TNS -0.203 ns
   CLOCK clk  registers pins   9115  insertion min 1.859 mean 2.140 max 2.374 ns  skew 0.515 ns  5th to 95th 0.246 ns
   CLOCK clk  srams     pins     12  insertion min 1.477 mean 1.554 max 1.659 ns
   CLOCK PASS: clk registers within the tree budget

.. list-table::
   :header-rows: 1

   * - figure, tree stage, placement parasitics
     - place_5
     - place_6 (commit 02293ce)
   * - ``clk`` registers, min / mean / max
     - 1.708 / 2.163 / 2.471 ns
     - 1.859 / 2.140 / 2.374 ns
   * - 5th to 95th percentile, budget 0.3 ns
     - 0.341 ns, fails
     - 0.246 ns
   * - SRAM clocks, mean; lead on the registers
     - 1.485 ns; 0.68 ns
     - 1.554 ns; 0.59 ns
   * - utilization at placement
     - 0.555
     - 0.555

The tap buffers cost the SRAMs 0.09 ns of their lead at this stage. The tree, coloured by each
register's clock arrival at slow:

.. image:: place_6_tree.png
   :width: 640
   :alt: clock tree of clk at the tree stage, registers coloured by clock arrival from 1.86 to 2.37 ns

Data slew limit (not committed)
===============================

The worst path of the whole run of 15c9821 ran from ``warp_engine.cache/read_near[10]`` through
``sg13g2_buf_1`` fanout buffers and x1 gates of the blend's select logic. At the tree stage here its
first stages are ``sg13g2_buf_1`` fanout buffers driving 107 and 71 fF at 0.55 and 0.37 ns of slew, and
a ``sg13g2_nand4_1`` driving 50 fF at 0.92 ns; a sibling path has a ``sg13g2_nor4_1`` at 55 fF and
1.46 ns. Placement repair leaves them because the kit's limits allow far more and the path still has
0.5 ns of slack with estimated wires. A ``set_max_transition`` in the flow's SDC only (sign-off keeps the
kit's limits) was tried at two values, from the floorplan on:

.. list-table::
   :header-rows: 1

   * - figure
     - none (02293ce)
     - 1.0 ns
     - 1.5 ns
   * - nets over 1.0 ns of slew at the tree stage
     - 284
     - 0
     - 92
   * - nets over 0.8 ns
     - 594
     - 2
     - 328
   * - cell area after placement repair
     - 2,080,818 um2
     - 2,107,254 um2
     - 2,087,871 um2
   * - utilization at placement (floorplan check)
     - 0.555, passes
     - 0.563, fails
     - 0.557, passes
   * - placed setup WNS, check-place
     - -0.062 ns
     - +0.070 ns
     - -0.015 ns
   * - worst path from ``read_near`` into ``select_step``, tree stage
     - +0.527 ns
     - +1.057 ns
     - +0.731 ns
   * - ``clk`` 5th to 95th percentile
     - 0.246 ns
     - 0.237 ns
     - 0.263 ns

A limit of 1.0 ns sizes the path well but costs 0.026 mm2 and fails the floorplan check; 1.5 ns keeps the
check and gains 0.2 ns on the path. Neither was routed, and neither is in the flow: the whole run of
02293ce decides whether the routed ECO's rounds close the path without it.
