===========================================================
place_4: warp engine pipelined, repair at placement, chains
===========================================================

The first stage of ``make signoff`` on a clean clone of commit c8fe798 (8 threads) synthesized the block,
sized the outline, stitched the scan chains and placed it. The warp engine had been pipelined after
:doc:`place_3`, and the placement stage had gained one setup repair pass after ``repair_design``.

What the tools said::

   synthesized cells 0.988 mm2, 1.202 mm2 expected at placement, outline 2760 x 1620 um
   [3_3_place_gp] GPL-0042 Number of overflowed tiles: 15696 (18.21%)
   [3_3_place_gp] GPL-1005 Routability final weighted congestion: 1.1720
   [3_3_place_gp] scan chain 0: 1012 flops ... scan chain 9: 1682 flops
   [3_4_place_resized] repair_timing -setup: final WNS +0.007, 9 resized, 2 inserted, 1 removed
   triage_paths.tcl (func and test_off, slow): worst slack -0.001 ns, TNS -0.001 ns
   PATH -0.001 vote_array.g_lane[*].lane/g_alternate.held_x -> vote_array.g_lane[*].lane/product_x_high

Cells: 61,763 from synthesis, of which 4,292 buffers and ties and 8 macros, so 57,463 logic cells at
``THETA_LANES`` = 2.

.. list-table::
   :header-rows: 1

   * - figure
     - place_3 (e71b540)
     - place_4 (c8fe798)
   * - slow setup WNS
     - -7.218 ns
     - -0.001 ns
   * - slow setup TNS
     - -4,027 ns
     - -0.001 ns
   * - logic cells
     - 58,376
     - 57,463
   * - outline
     - 2720 x 1600 um
     - 2760 x 1620 um
   * - estimated overflow
     - 16.4% of tiles
     - 18.2% of tiles

Diagnosis and fix: the warp engine's tag check now runs a stage ahead of the bank read, the byte select
is one-hot from the cache, and the coordinate products are split over two stages. On the first placement
of that RTL the worst paths were the peak finder's operand select (-1.33 ns) and the core reset's recovery
(-1.08 ns). Both were weak gates on long wires, an a21oi_1 driving 0.15 pF at a 1.96 ns slew and buf_1
trees on the reset, which ``repair_design`` leaves because it sizes for slew and load only. A setup
repair pass at placement sized them in 7 s (-1.52 to -0.09 ns on that database).

The placer's estimate of 18% overflowed tiles was pessimistic: global routing of the same RTL in the
working run of :doc:`route_1` ended with no overflow, Metal2 and Metal3 at 49% and Metal4 and Metal5
under 17%.

Not run in this stage: clock tree, routing, hold.
