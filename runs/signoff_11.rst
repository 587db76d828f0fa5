==============================================================
signoff_11: release 1.2, register clock gates, one whole run
==============================================================

A whole ``make signoff`` of commit 28f6034 on a clean clone with 7 threads, from an empty build folder to
the verdict, exited 0 in 1 hour 37 minutes (16:21 to 17:58). It shared the machine with run
:doc:`signoff_10` (commit 702df53, the same RTL and flow with ``sg13g2_buf_2`` leaves) on 7 threads.
``make -j3 handoff HANDOFF_THREADS=2`` on it then exited 0 in 22 minutes, and ``signoff run
signoff/hakea_ipm.toml --release --out build/signoff/release -j 5`` beside it ended ``SIGNOFF PASS`` in
30 minutes. This database is release 1.2.

.. image:: signoff_11.png
   :width: 640
   :alt: routed hakea_ipm of release 1.2, cells coloured by unit, eight SRAMs and the pins on the notched outline

Verdict
=======

::

   CHECK PASS: constraints, macros, supplies and scan chains
   utilization 0.539 of the notched core (1.263 mm2 cells, 0.758 mm2 macros, 3.746 mm2 core)
   FLOORPLAN PASS
   CLOCK clk  registers pins   9153  insertion min 1.415 mean 1.751 max 1.964 ns  skew 0.549 ns  5th to 95th 0.247 ns
   CLOCK clk  srams     pins     12  insertion min 1.333 mean 1.461 max 1.713 ns  skew 0.380 ns  5th to 95th 0.380 ns
   CLOCK hclk registers pins   1695  insertion min 1.090 mean 1.357 max 1.532 ns  skew 0.442 ns  5th to 95th 0.195 ns
   CLOCK PASS: clk registers within the tree budget
   chain 0  length 1017  delay seen 1017  bits 2473  mismatches 0  PASS
   ...      (chains 1 to 8 the same, 1017 flops)
   chain 9  length 1695  delay seen 1695  bits 1795  mismatches 0  PASS
   SCAN SHIFT PASS
   RESET X PASS
   PASS  slack        36 of 36 items passed, 271 s
   PASS  power        4 of 4 items passed, 789 s
   PASS  drc          3 of 3 items passed, 1163 s
   SIGNOFF PASS hakea_ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Hand-off (slack in ns under the SDC's derates, model less flat)::

   corner            check         pairs     flat    model            diff ps
   slow_1p08V_125C   input setup     161    0.696    0.696     -0.6 to  -0.5
   slow_1p08V_125C   input hold      161    0.205    0.205     -0.6 to  -0.5
   slow_1p08V_125C   output setup     85    2.222    2.222     -0.9 to  -0.5
   slow_1p08V_125C   output hold      85    0.332    0.332     -1.0 to  -0.4
   typ_1p20V_25C     output hold      85    0.184    0.184     -1.0 to  -0.4
   fast_1p32V_m40C   output hold      85    0.110    0.110     -1.0 to  -0.4
   READ-BACK PASS

The output hold of the coarse first load segment, which failed the read-back of run :doc:`signoff_9` by
0.6 ps, now reads within 1.0 ps of flat at every corner. With the SDC's drivers added, the model reads up
to 21.5 ps more input hold slack than the flat block, which the read-back shows and does not judge.

Release run::

   SIGNOFF PASS hakea_ipm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Stages
======

File times of the clean clone: floorplan 16:22, placement 16:31, tree 16:33, global routing 16:41, routing
and the base database 17:08, the ECO's final database 17:27, verdict 17:58.

Timing before and after the ECO
===============================

Sign-off's figures, functional mode; before the ECO is sign-off's extraction of the routed block in the
ECO's first round (``build/signoff/eco_input/round0``).

.. list-table::
   :header-rows: 1

   * - corner
     - setup before / after, 1.1 (ns)
     - setup before / after, 1.2 (ns)
     - hold before / after, 1.1 (ns)
     - hold before / after, 1.2 (ns)
   * - slow
     - -0.206 / +0.105
     - +0.337 / +0.337
     - +0.127 / +0.135
     - +0.163 / +0.163
   * - typical
     - +1.769 / +1.772
     - +1.808 / +1.808
     - +0.037 / +0.094
     - +0.122 / +0.122
   * - fast
     - +2.528 / +2.531
     - +2.521 / +2.521
     - -0.057 / +0.054
     - +0.057 / +0.057

The ECO::

   eco round 0: setup 0.337 ns, hold 0.057 ns, 3 nets over a limit, targets 0.02 and 0.02 ns: not met
   eco: 3 nets over a load or slew limit buffered at their drivers
   eco: 3 cells added, 6 nets to route again
   eco round 1: setup 0.337 ns, hold 0.057 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: met

The three nets were ``warp_engine.blend/_5593_/Y`` and ``warp_engine.cache/read_data[25]`` at 1.03 ns
of slew against the flow's 1.0 ns, and ``warp_engine.cache/g_bank[2]`` SRAM output ``A_DOUT[14]`` at
65.5 fF against 64 fF. No endpoint needed setup or hold repair; release 1.1's ECO repaired 24 endpoints
and 84 nets with 99 cells. Shift mode reads setup +5.793 ns and hold +0.057 ns.

Margins
=======

The gaps of this database, by ``flow/scripts/margin_gaps.tcl`` and ``flow/margin_gaps.py`` (global routing
and the tree stage against the extraction of round 0)::

   global routing, slow, endpoints under 0.6 ns: 59 pairs, median 0.009 ns, 95th 0.286 ns, 99th 0.290 ns, largest 0.290 ns
   global routing, slow, load over 20 fF:      median 2.5%, 99th 38.8%, largest 62.3%
   global routing, slow, slew over 0.3 ns:     median 3.3%, 99th 36.6%, largest 55.9%
   global routing, fast, hold under 0.1 ns:    127 pairs, median 0.016 ns, 95th 0.044 ns, 99th 0.053 ns, largest 0.064 ns
   tree stage, fast, hold under 0.1 ns:        127 pairs, median 0.031 ns, 95th 0.077 ns, 99th 0.112 ns, largest 0.120 ns

No endpoint came within 0.3 ns of failing setup after extraction, so the comparer's default found no pair
and stopped there; it was run again with 0.6 ns. The slew and load gaps are those that set the margins,
and hold at global routing stays inside its 0.08 ns. Global routing repaired 676 slew violations (517
resized, 296 buffers), 45 setup endpoints and 35 hold endpoints with 42 hold buffers, and took 7 minutes
28 seconds. It added 6,850 um2 of cells, against 2,400 um2 in run :doc:`signoff_9`, so the margins cost
about 4,500 um2 after placement.

Power on the sustained warp
===========================

Sign-off's power at the typical corner over the warp window (35,989 to 196,012 ns), split by
``flow/power_table.py``:

.. list-table::
   :header-rows: 1

   * - unit
     - 1.1 total (mW)
     - 1.2 registers
     - 1.2 clock network
     - 1.2 logic
     - 1.2 SRAMs
     - 1.2 total (mW)
   * - pose estimator
     - 0.545
     - 0.064
     - 0.980
     - 0.000
     - none
     - 1.044
   * - peak finder
     - 0.237
     - 0.000
     - 0.547
     - 0.000
     - none
     - 0.548
   * - vote array
     - 7.925
     - 0.001
     - 1.808
     - 0.001
     - 0.001
     - 1.811
   * - edge receiver
     - 1.769
     - 0.048
     - 0.272
     - 0.000
     - none
     - 0.320
   * - frame sequencer
     - 2.617
     - 0.242
     - 1.828
     - 0.013
     - none
     - 2.083
   * - AHB registers
     - 2.192
     - 0.126
     - 1.664
     - 0.000
     - none
     - 1.790
   * - warp engine, coordinates
     - 16.241
     - 1.538
     - 4.021
     - 1.046
     - none
     - 6.606
   * - warp engine, cache
     - 37.368
     - 4.546
     - 10.856
     - 1.040
     - 2.629
     - 19.072
   * - warp engine, blend
     - 4.222
     - 1.310
     - 1.227
     - 0.747
     - none
     - 3.283
   * - clock root
     - 5.223
     - none
     - 4.713
     - none
     - none
     - 4.713
   * - warp engine start, reset synchronizers, top
     - 0.127
     - 
     - 
     - 
     - 
     - 0.118
   * - total
     - 78.465
     - 7.910
     - 27.931
     - 2.918
     - 2.630
     - 41.388


Clock gating by unit, 1.1 against 1.2 (fractions of the 137 MHz cycles; registers and gates by tracing
each register's clock pin in the final database):

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - behind a gate, 1.1 / 1.2
     - with a hold multiplexer
     - cycles clocked
     - cycles gates open
     - cycles Q changes
     - clocked unchanged (mW)
   * - pose estimator
     - 746
     - 736 / 736
     - 349 / 1
     - 0.0134 / 0.0134
     - 0 / 0
     - 0 / 0
     - 0.059 / 0.059
   * - peak finder
     - 472
     - 472 / 472
     - 14 / 2
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0.000 / 0.000
   * - vote array
     - 1,303
     - 482 / 1,303
     - 33 / 33
     - 0.6301 / 0
     - 0 / 0
     - 0 / 0
     - 4.829 / 0.000
   * - edge receiver
     - 200
     - 0 / 192
     - 1 / 1
     - 1.0000 / 0.0400
     - no gates / 0
     - 0 / 0
     - 1.182 / 0.047
   * - frame sequencer
     - 1,318
     - 1,206 / 1,280
     - 24 / 3
     - 0.0850 / 0.0289
     - 0 / 8.6e-05
     - 0.0015 / 0.0015
     - 0.636 / 0.214
   * - AHB registers
     - 1,693
     - 1,595 / 1,649
     - 2 / 1
     - 0.0279 / 0.0125
     - 0 / 0
     - 0 / 0
     - 0.279 / 0.125
   * - warp engine, coordinates
     - 1,829
     - 1,804 / 1,829
     - 105 / 3
     - 1.0000 / 0.1243
     - 1.0000 / 0.1243
     - 0.0189 / 0.0188
     - 9.146 / 1.200
   * - warp engine, cache
     - 2,885
     - 2,872 / 2,885
     - 121 / 55
     - 1.0000 / 0.2216
     - 1.0000 / 0.2216
     - 0.0181 / 0.0180
     - 14.809 / 3.793
   * - warp engine, blend
     - 395
     - 395 / 395
     - 18 / 10
     - 1.0000 / 0.4237
     - 1.0000 / 0.4237
     - 0.0877 / 0.0875
     - 1.996 / 0.935
   * - total
     - 10,848
     - 9,563 / 10,742
     - 667 / 109
     - 0.5798 / 0.1030
     - 0.5304 / 0.0964
     - 0.0114 / 0.0113
     - 32.972 / 6.408


The cache banks (duty of each macro's enable and write pins):

.. list-table::
   :header-rows: 1

   * - cache bank
     - enabled, 1.1
     - enabled, 1.2
     - writes
     - power 1.1 (mW)
     - power 1.2 (mW)
   * - g_bank[0]
     - 0.4423
     - 0.0824
     - 0.0219
     - 3.056
     - 0.653
   * - g_bank[1]
     - 0.4449
     - 0.0833
     - 0.0219
     - 3.076
     - 0.661
   * - g_bank[2]
     - 0.4423
     - 0.0823
     - 0.0219
     - 3.057
     - 0.654
   * - g_bank[3]
     - 0.4449
     - 0.0832
     - 0.0219
     - 3.075
     - 0.661


The script was also run once on a copy of sign-off's activity file with one line cut short, and stopped::

   power_table: .../activity/activity.tcl:174865: unparsed activity line: set "::so::activity(warp_engine.cache.queue\[0\]\[0\]\$_DFFE_PP_.Q)" {99985.4 0.282241
   exit 1

Against release 1.1
===================

Release 1.1 is run :doc:`signoff_8`.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power on the sustained warp
     - 78.5 mW
     - 41.4 mW
   * - registers, clock network, SRAMs, logic
     - 33.9, 29.4, 12.3, 2.9 mW
     - 7.9, 27.9, 2.6, 2.9 mW
   * - registers behind a clock gate
     - 9,563 of 10,810
     - 10,742 of 10,848
   * - clock gates, clones, gated leaves
     - 33, 899, 1,695
     - 232, 1,597, 2,951
   * - registers with a hold multiplexer (final database)
     - 667
     - 109
   * - logic cells (sign-off), placed cells
     - 57,526, 71,973
     - 53,363, 70,094
   * - utilization at placement
     - 53.7%
     - 53.9%
   * - setup, slow, after the ECO
     - +0.105 ns
     - +0.337 ns
   * - hold, fast, after the ECO
     - +0.054 ns
     - +0.057 ns
   * - ECO
     - 24 endpoints and 84 nets, 99 cells
     - 3 nets, 3 cells
   * - warp throughput
     - 0.747 pixel per cycle
     - 0.747 pixel per cycle
   * - ``clk`` spread, 5th to 95th
     - 0.257 ns
     - 0.247 ns
   * - SRAM clock lead
     - 0.61 ns
     - 0.29 ns
   * - static IR drop
     - 0.069%
     - 0.062%
   * - whole run
     - 1 hour 45 minutes, 8 threads
     - 1 hour 37 minutes, 7 threads

Cell area at placement by class (``flow/area_table.py``):

.. list-table::
   :header-rows: 1

   * - class
     - 1.1 (um2)
     - 1.2 (um2)
     - change
   * - SRAMs
     - 757,789
     - 757,789
     - +0
   * - registers
     - 686,477
     - 688,891
     - +2,414
   * - logic
     - 386,531
     - 347,784
     - -38,747
   * - repair buffers at placement
     - 64,043
     - 61,408
     - -2,635
   * - clock gate clones
     - 27,729
     - 49,259
     - +21,530
   * - clock leaf buffers
     - 28,450
     - 43,429
     - +14,979
   * - buffers and inverters
     - 34,354
     - 32,868
     - -1,486
   * - clock gate enable trees
     - 4,269
     - 11,487
     - +7,218
   * - tie cells
     - 9,486
     - 9,544
     - +58
   * - clock gates, balancing and pin buffers
     - 2,292
     - 7,465
     - +5,173
   * - reset trees
     - 7,593
     - 7,296
     - -297
   * - port buffers
     - 1,851
     - 1,856
     - +5
   * - upsizing at placement
     - 1,170
     - 1,403
     - +233
   * - total
     - 2,012,034
     - 2,020,479
     - +8,445

What failed or was not run
==========================

- Utilization is 53.9% against the specification's 53% and stays in the pending list. The gates, clones,
  leaves and enable trees outweigh the logic that the gates take out (run :doc:`place_10`).
- The SRAM clocks lead the registers by 0.29 ns, not the plan's 0.8 ns. Sign-off's timing of the SRAM
  paths passes, and the worst setup path starts at an SRAM output.
- The kit's extra DRC rule decks were left out, as a release over 10,000 cells does.
- The power of glitches is not counted, since the workload's activity comes from a run without cell
  delays.
- The ECO's round 0 saw the SRAM output at 65.5 fF; the same flow with ``sg13g2_buf_2`` leaves ended one
  SRAM output at 64.75 fF after its ECO and failed sign-off (run :doc:`signoff_10`).
