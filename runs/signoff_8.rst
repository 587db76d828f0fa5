====================================================
signoff_8: release 1.1, one whole run at one commit
====================================================

A whole ``make signoff`` of commit 8ab385c (the flow and RTL of run :doc:`signoff_7`, with the ECO's
lookup mended in c747051 and the hand-off's guard of c4a9709) on a clean clone with 8 threads, from an
empty build folder to the verdict, exited 0 in 1 hour 45 minutes (09:04 to 10:49). For the last hour it
shared the machine with run :doc:`signoff_9` on 6 threads. ``make -j3 handoff HANDOFF_THREADS=2`` on it
then exited 0 in 18 minutes, and ``signoff run signoff/hakea_ipm.toml --release --out
build/signoff/release -j 6`` on the same database then ended ``SIGNOFF PASS``. This database is release 1.1.

Every figure that sign-off reports equals that of run :doc:`signoff_7` (``report.json``, 100 figures;
only the RTL simulation's run time differs), the ECO printed the same lines, and ``signoff run --record``
wrote a ``runs/signoff.csv`` identical to the committed one. The layout is therefore the picture of run
:doc:`signoff_7`.

.. image:: signoff_7.png
   :width: 640
   :alt: routed hakea_ipm of release 1.1, cells coloured by unit, eight SRAMs and the pins on the notched outline

Verdict
=======

::

   CHECK PASS: constraints, macros, supplies and scan chains
   utilization 0.537 of the notched core (1.254 mm2 cells, 0.758 mm2 macros, 3.746 mm2 core)
   FLOORPLAN PASS
   CLOCK clk  registers pins   9115  insertion min 1.469 mean 1.733 max 2.160 ns  skew 0.691 ns  5th to 95th 0.257 ns
   CLOCK clk  srams     pins     12  insertion min 1.059 mean 1.124 max 1.302 ns  skew 0.243 ns  5th to 95th 0.243 ns
   CLOCK hclk registers pins   1695  insertion min 1.206 mean 1.378 max 1.494 ns  skew 0.288 ns  5th to 95th 0.181 ns
   CLOCK PASS: clk registers within the tree budget
   chain 0  length 1012  delay seen 1012  bits 2478  mismatches 0  PASS
   ...      (chains 1 to 8 the same, 1012 or 1013 flops)
   chain 9  length 1695  delay seen 1695  bits 1795  mismatches 0  PASS
   RESET X PASS
   PASS  slack        36 of 36 items passed, 223 s
   PASS  drc          3 of 3 items passed, 1042 s
   SIGNOFF PASS hakea_ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:45:11
   Maximum resident set size (kbytes): 9021024

Hand-off (``make handoff``, 11:47 to 12:05; slack in ns under the SDC's derates, model less flat)::

   corner            check         pairs     flat    model            diff ps
   slow_1p08V_125C   input setup     161    0.437    0.436     -0.6 to  -0.4
   slow_1p08V_125C   input hold      161    0.242    0.241     -0.6 to  -0.5
   slow_1p08V_125C   output setup     85    2.050    2.050     -1.0 to  -0.5
   slow_1p08V_125C   output hold      85    0.418    0.417     -2.8 to  -0.4
   typ_1p20V_25C     input setup     161    1.803    1.802     -0.6 to  -0.5
   typ_1p20V_25C     input hold      161    0.152    0.151     -0.6 to  -0.5
   typ_1p20V_25C     output setup     85    2.573    2.572     -1.0 to  -0.4
   typ_1p20V_25C     output hold      85    0.243    0.243     -2.4 to  -0.4
   fast_1p32V_m40C   input setup     161    2.565    2.564     -0.6 to  -0.5
   fast_1p32V_m40C   input hold      161    0.096    0.096     -0.6 to  -0.5
   fast_1p32V_m40C   output setup     85    2.877    2.876     -1.3 to  -0.5
   fast_1p32V_m40C   output hold      85    0.146    0.145     -2.3 to  -0.3
   READ-BACK PASS

Release run::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hakea_ipm: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 19 minutes 53 seconds (12:05 to 12:24), with the kit's extra DRC rule decks left out as a release over
10,000 cells does.

Stages
======

File times of the clean clone, 8 threads::

   synthesis, floorplan and placement   09:04 to 09:15
   tree stage                           to 09:18
   global routing                       to 09:23
   detailed routing, fill, final        to 09:49 (GDS)
   routed ECO, three rounds             to 10:25
   check-place, clock report, scan
   and reset simulations, sign-off      to 10:49

Timing before and after the ECO
===============================

Sign-off's figures, functional mode; before the ECO is ``signoff run --only parasitics,slack`` on the
database of ECO round 0, measured in run :doc:`signoff_7` on the same routed database:

.. list-table::
   :header-rows: 1

   * - corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - slow
     - -0.206 ns
     - +0.105 ns
     - +0.127 ns
     - +0.135 ns
   * - typical
     - +1.769 ns
     - +1.772 ns
     - +0.037 ns
     - +0.094 ns
   * - fast
     - +2.528 ns
     - +2.531 ns
     - -0.057 ns
     - +0.054 ns

Shift mode reads setup +5.854 ns and hold +0.054 ns after the ECO. Global routing reported +0.062 ns,
0.27 ns better than the extraction before the ECO. The ECO lines::

   eco round 0: setup -0.206 ns, hold -0.057 ns, 80 nets over a limit, targets 0.02 and 0.02 ns: not met
   eco: 80 nets over a load or slew limit buffered at their drivers
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
   [INFO RSZ-0046] Found 17 endpoints with hold violations.
   eco: 94 cells added, 189 nets to route again
   eco round 1: setup 0.105 ns, hold 0.050 ns, 4 nets over a limit, targets 0.02 and 0.02 ns: not met
   eco: 5 cells added, 10 nets to route again
   eco round 2: setup 0.105 ns, hold 0.054 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: met

The causes of the misses before the ECO and the blend path of review T8 (+0.521 ns before the ECO,
+0.675 ns after) are as read in run :doc:`signoff_7`.

Against release 1.0
===================

Release 1.0 is run :doc:`signoff_5`.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - logic cells (sign-off)
     - 57,526
     - 57,526
   * - placed cells (sign-off)
     - 79,972
     - 71,973
   * - cell area at placement, cells and macros
     - 2,080,818 um2
     - 2,012,034 um2
   * - utilization of the notched core at placement
     - 55.5%
     - 53.7%
   * - setup at slow, before and after the ECO
     - -0.578 ns, +0.031 ns
     - -0.206 ns, +0.105 ns
   * - hold at fast, before and after the ECO
     - -0.011 ns, +0.055 ns
     - -0.057 ns, +0.054 ns
   * - endpoints and nets that the ECO repaired
     - 52 endpoints, 8 nets
     - 24 endpoints, 84 nets (99 cells)
   * - power on the sustained warp, total
     - 78.5 mW
     - 78.5 mW
   * - registers (sequential)
     - 33.9 mW
     - 33.9 mW
   * - clock network
     - 29.5 mW
     - 29.4 mW
   * - logic (combinational)
     - 2.8 mW
     - 2.9 mW
   * - SRAMs
     - 12.3 mW
     - 12.3 mW
   * - warp throughput
     - 0.747 pixel per cycle
     - 0.747 pixel per cycle
   * - whole ``make signoff``, 8 threads
     - 1 hour 25 minutes
     - 1 hour 45 minutes, the last hour beside another run

Logic cells by unit are those of release 1.0: ``flow/cell_table.py`` gives the same table for both
syntheses, from 29 cells at the top level to 15,692 in ``warp_engine.coord``. Placed cells in the final
database by unit (the final databases' cells less fill, decap and antenna cells, counted by
``flow/scripts/cell_dump.tcl`` and the unit names of ``flow/area_table.py``; the totals differ from
sign-off's count by about 140 cells):

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0
     - release 1.1
   * - ``warp_engine.coord``
     - 18,822
     - 17,406
   * - ``warp_engine.cache``
     - 18,271
     - 15,464
   * - ``pose_est``
     - 5,690
     - 5,345
   * - ``ahb_regs``
     - 5,112
     - 4,504
   * - ``peak_find``
     - 4,485
     - 4,239
   * - ``vote_array.g_lane[0]``
     - 4,365
     - 4,165
   * - ``vote_array.g_lane[1]``
     - 4,226
     - 4,029
   * - ``warp_engine.blend``
     - 4,191
     - 3,889
   * - top level (clock trunk, ties, port buffers)
     - 3,979
     - 3,696
   * - ``frame_ctrl``
     - 2,613
     - 2,644
   * - ``edge_rx``
     - 1,930
     - 1,862
   * - ``warp_engine.clock_gate``
     - 1,155
     - 1,155
   * - ``vote_array.g_bank[0]`` to ``[3]``
     - 1,237 to 1,274
     - 849 to 863
   * - resets and ``warp_engine``
     - 10
     - 8
   * - total
     - 79,865
     - 71,832

Cell area at placement by class (``flow/area_table.py``; logic and registers summed over the units, whose
rows are in run :doc:`signoff_7`):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0, um2
     - release 1.1, um2
   * - SRAMs
     - 757,789
     - 757,789
   * - registers
     - 686,477
     - 686,477
   * - logic
     - 386,531
     - 386,531
   * - tie cells
     - 68,403
     - 9,486
   * - repair buffers at placement
     - 56,381
     - 64,043
   * - buffers and inverters
     - 34,354
     - 34,354
   * - clock leaf buffers
     - 28,450
     - 28,450
   * - clock gate clones
     - 27,729
     - 27,729
   * - reset trees
     - 25,922
     - 7,593
   * - clock gate enable trees
     - 4,269
     - 4,269
   * - clock gates, balancing and pin buffers
     - 2,292
     - 2,292
   * - port buffers
     - 1,838
     - 1,851
   * - upsizing at placement
     - 383
     - 1,170
   * - total
     - 2,080,818
     - 2,012,034

What failed or was not run
==========================

- Utilization is 53.7%, not 53%.
- The wire model's 0.1 ns target between global routing and extraction was missed (0.27 ns).
- The kit's extra DRC rule decks are left out, as a release over 10,000 cells does.
- Power did not fall, since release 1.1 keeps every register and the clock tree of 1.0.
