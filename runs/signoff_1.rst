=======================================================
signoff_1: make signoff from a clean clone of c8fe798
=======================================================

``make signoff`` (8 threads) was started on a clean clone of commit c8fe798 while :doc:`route_1` was still
routing, and ran beside it. Files of later commits were copied into the clone before the stages that read
them, with their old dates so that no earlier stage was redone: the final-report hook of commit 8a30284
before the finish stage, and the sign-off configuration and the ``func`` and ``shift`` SDC files of commits
0abd041 and 04e02e8 before the sign-off run. The flow up to GDS ran on c8fe798's own files. It took
2 h 47 min to GDS, 45 min of it in detailed routing, on a machine shared with route_1.

What the tools said::

   [4_1_cts] register clock arrival: mean 4.151 ns over 9115 pins
   [4_1_cts] repair_timing: final WNS +0.015 ns; hold repair: 1,028 buffers
   [5_1_grt] Metal2 49.19%, Metal3 49.61%, Metal4 12.83%, Metal5 16.68%, overflow 0
   [5_1_grt] RSZ-0046 Found 293 endpoints with hold violations; repair_timing final WNS -0.275 ns, 1 endpoint
   [5_1_grt] GRT-0012 Found 148 antenna violations ... 0
   [5_2_route] violations by iteration 9342, 2985, 2564, 88, 7, 7, 0; 17 diodes, then 94, 17, 13, 0; 1 diode, then 16, 1, 1, 0
   [6_report] flow SDC: wns max -0.14, tns max -0.45
   check-place: CHECK PASS, scan chains 9 x 1,012 to 1,013 on clk and 1 x 1,682 on hclk; signoff --early passes
   scan_shift.py on 6_final: every chain PASS, SCAN SHIFT PASS
   reset_x.py on 6_final: RESET X PASS

The clone's Makefile still ran the floorplan check on the final DEF, which failed: 57.5% utilization
after the tree and repairs, and no routing blockage over the notch, since the flow writes the final DEF
after sweeping the routing obstructions. That check now runs only on the placed design (53.2%).

Clock report on the final database with its SPEF, slow corner:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - pins
     - insertion min / mean / max (ns)
     - skew (ns)
   * - ``clk``
     - registers
     - 9,115
     - 3.260 / 3.772 / 4.582
     - 1.322
   * - ``clk``
     - SRAMs
     - 12
     - 2.960 / 3.031 / 3.091
     - 0.131
   * - ``hclk``
     - registers
     - 1,682
     - 1.867 / 2.044 / 2.231
     - 0.364

The sign-off run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, structure, equiv, crossings, coverage, placement, antenna, grid,
       parasitics, corners, power, gatesim, macros, constrained, exceptions, sdc, ir, routing, mutants, rtl
     - pass (gatesim 24 of 24, routing with no marker, static drop 0.07% on VDD and 0.08% on VSS)
   * - slack
     - fail, see below
   * - electrical
     - fail: 22 pins over the slew limit (worst 3.12 ns in ``ahb_regs``), 48 pins over their capacitance
       limit (SRAM read data up to 93.9 fF against 64 fF, two nets up to 347.7 fF against 300 fF), 13 scan
       ports with no port buffer
   * - clocks
     - fail: 3 register clock pins at up to 187 ps of slew at the typical corner (limit 150 ps)
   * - lvs, drc
     - still running when this record was first written (the kit's DRC deck had run for more than 95
       minutes in :doc:`route_1` without finishing); no verdict, so ``--record`` did not write
       ``runs/signoff.csv``. The DRC check was later run alone on this run's GDS with the kit's extra rule
       decks left out, as a release over 10,000 cells does: pass, 3 of 3 items, in 1,707 s
       (``signoff run --only drc``)

Worst paths of the ``slack`` check::

   setup/func/slow     -0.470 ns  warp_engine.cache/allocation_tx[3] to warp_engine.cache/check_complete; 20 endpoints, 5.26 ns in all
   recovery/func/slow  -0.385 ns  core_reset.release_n to warp_engine.cache/allocation[19]/RESET_B; 30 endpoints
   hold/func/fast      -0.123 ns  peak_find/bank_count[33] to vote_array.g_bank[2].bank/select_middle[3]/SCD; 49 endpoints
   hold/func/slow      -0.116 ns  warp_engine.cache/stop_sync.meta to core_reset.meta/SCD; 13 endpoints
   output_hold/fast    -0.009 ns  warp_engine.blend/view_tdata[6] to view_tdata[6]; 6 endpoints
   shift mode          the same hold misses as the functional mode

Diagnosis: the misses are of the same kinds as in :doc:`route_1`, in a different order after a different
placement. The setup misses are the tile cache's allocation check, the peak finder's operand stage and a
clock gate enable of the frame control. The flow's repair ended at -0.275 ns on one endpoint after global
routing, extraction added the rest, and the flow's timing repair does not work on clock gating checks at
all. The recovery misses are on the core reset tree. The hold misses are scan inputs and a few data
inputs, left after the flow's 0.05 ns margin once the layout was extracted. The capacitance misses are
SRAM read data nets over the macros' 64 fF limit and two nets over 300 fF. The port buffer misses are the
scan ports, which are stitched after the flow buffers the ports.
