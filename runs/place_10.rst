================================================
place_10: register clock gates at the tree stage
================================================

The RTL of commit 6d388ac gives every group of registers that loads on a condition a clock gate of its own
(plan, Power). Three working builds of it, with 4 or 5 threads, were taken to the tree stage to see what
the new gates cost the placement and the tree, and one of them on through global routing with the
margins of commit 6bc2d9f:

- ``buf_2``: the flow of commit 702df53, ``sg13g2_buf_2`` leaves;
- ``buf_2, wide buf_4``: leaf groups wider than 60 um (half-perimeter) get a ``sg13g2_buf_4``;
- ``buf_4``: ``sg13g2_buf_4`` leaves, as commit 28f6034 has it.

The first row is the tree stage of run :doc:`signoff_9` (commit c1baca6, before the register gates).

.. image:: place_10.png
   :width: 640
   :alt: clock tree of the buf_2 build at the tree stage, gates and clones outlined, registers coloured by clock latency

.. list-table::
   :header-rows: 1

   * - build
     - clock gates, clones, gated leaves
     - utilization at placement
     - hold buffers at the tree stage
     - ``clk`` spread, 5th to 95th (ns)
     - ``clk`` mean insertion (ns)
     - SRAM clocks, mean (ns)
   * - c1baca6
     - 33, 899, 1,695
     - 53.4%
     - 642
     - 0.264
     - 2.251
     - 1.667
   * - buf_2
     - 232, 1,597, 2,951
     - 53.5%
     - 855
     - 0.299
     - 2.270
     - 1.981
   * - buf_2, wide buf_4
     - 232, 1,597, 2,951
     - not measured
     - not measured
     - 0.344
     - 2.291
     - 2.001
   * - buf_4
     - 232, 1,597, 2,951
     - 53.9%
     - 954
     - 0.300
     - 2.272
     - 2.009

Synthesis gives 56,839 cells and 1,708,933 um2, against 57,597 and 1,747,814 um2 before: the hold
multiplexers and enable logic that the gates replace are 38,900 um2. At placement the new gates give
most of it back (``flow/area_table.py``, the buf_2 build against c1baca6):

.. list-table::
   :header-rows: 1

   * - class
     - c1baca6 (um2)
     - buf_2 (um2)
     - change
   * - logic
     - 386,531
     - 347,784
     - -38,747
   * - clock gate clones
     - 27,729
     - 49,259
     - +21,530
   * - clock leaf buffers
     - 17,781
     - 27,143
     - +9,362
   * - clock gate enable trees
     - 4,269
     - 11,487
     - +7,218
   * - clock gates, balancing and pin buffers
     - 2,292
     - 7,465
     - +5,173
   * - registers
     - 686,477
     - 688,891
     - +2,414
   * - repair buffers at placement
     - 64,043
     - 61,376
     - -2,667
   * - total with the SRAMs
     - 2,001,365
     - 2,004,164
     - +2,799

The cause is where the placer puts a word's bits. The lookahead queue's 28 entries are read through 28-way
selects, one for each bit, so each entry's 37 flops lie along the bit slices, far apart. The leaves are cut
at 8 registers within 120 um, so such a word gets many small leaves, each pair of leaves a gate clone, and
every entry gate more than 8 clones and an enable tree of its own (8 or 9 ``sg13g2_buf_8`` each). The
picture shows them packed along the cache's lower right.

The ``clk`` spread rose to 0.3 ns in both uniform builds. The latest registers are the accumulator
banks' data registers behind their new gates, where a leaf drives 50 fF of pins and wire, and the earliest
are the cache's and the coordinates' registers behind gates with a single light leaf. Mixing leaf sizes
widened the spread, so the leaves stay uniform. In run :doc:`signoff_9` the routed and extracted spread
was 0.012 ns wider than at its tree stage with ``sg13g2_buf_2``, and in run :doc:`signoff_7` 0.015 ns
narrower with ``sg13g2_buf_4``, which is why commit 28f6034 returns to ``sg13g2_buf_4``. Routed, the two
builds then read 0.250 ns (``sg13g2_buf_2``, run :doc:`signoff_10`) and 0.247 ns (``sg13g2_buf_4``, run
:doc:`signoff_11`), so that trend did not hold.

The SRAM clocks lead the registers by 0.29 ns at this stage, against 0.58 ns before. With about 1,000 more
sinks the tree builder makes a deeper trunk, and the SRAM taps are found on its leaf-level nets.

Global routing of the buf_2 build with the new margins::

   [INFO RSZ-0034] Found 647 slew violations.
   [INFO RSZ-0039] Resized 495 instances.
   [INFO RSZ-0038] Inserted 288 buffers in 244 nets.
   repair_timing -setup_margin 0.35 -hold_margin 0.08
   [INFO RSZ-0094] Found 52 endpoints with setup violations.   (worst -0.340 ns, ends at +0.082 ns)
   [INFO RSZ-0046] Found 135 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 129 hold buffers.

The stage took 15 minutes 53 seconds at 4 threads, against 5 minutes 52 seconds in run :doc:`signoff_9`
at 8. The crossings check of sign-off (``--only crossings`` on the placed database) first failed on the
names of the gated result registers, which commit 6d388ac renames in the crossing list, and then passed.

Not measured: the worst register clock slew of these builds, and the wide-leaf build's placement.
