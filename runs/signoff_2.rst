=====================================================
signoff_2: make signoff from a clean clone of 00e3655
=====================================================

``make signoff NUM_CORES=8`` was run on a clean clone of commit 00e3655, with nothing copied in. It rebuilt
the block from an empty build folder to GDS in 2 h 30 min, ran check-place, the clock report and both
gate-level simulations, and then the whole ``signoff run --record``, which reached its verdict in both
modes after 42 min. The machine was shared with working ECO runs on the database of :doc:`signoff_1`.

Against :doc:`signoff_1`, commit 00e3655 buffers the scan and ``test_mode`` ports after the chains are
stitched, buffers each clock gate's enable beside its logic, repairs hold with a margin of 0.15 ns
instead of 0.05 ns, gives the placement and routing repairs margins of 30% on load and 20% on slew, and
leaves the kit's extra DRC rule decks out, as a release over 10,000 cells does.

.. image:: signoff_2.png
   :width: 420
   :alt: routed hakea_ipm, notched outline, eight SRAMs in rows, fill over the core

What the tools said::

   [3_4_place_resized] repair_design: 7,248 buffers in 1,541 nets
   [4_1_cts] register clock arrival: mean 4.164 ns over 9115 pins
   [4_1_cts] 33 clock gate enables buffered at their logic
   [4_1_cts] repair_timing: final WNS +0.038 ns; hold: 3,527 endpoints, 3,299 buffers (+2.5% area)
   [5_1_grt] Metal2 49.25%, Metal3 49.04%, Metal4 12.95%, Metal5 17.38%, overflow 0
   [5_1_grt] repair_timing: 31 setup endpoints to WNS 0.000; 488 hold endpoints, 333 buffers; 40 min
   [5_2_route] violations by iteration 17259, 3072, 2417, 55, 6, 6, 0; then 342, 30, 17, 0
               and 107, 3, 2, 0 after two antenna rounds; 1 h 15 min
   [6_report] flow SDC, nominal extraction: setup WNS -0.268 ns, hold WNS -0.146 ns
   check-place: CHECK PASS; scan chains 9 x 1,012 to 1,013 on clk and 1 x 1,682 on hclk;
                utilization 0.532 of the notched core; FLOORPLAN PASS
   scan_shift.py on 6_final: every chain PASS, 10,797 scan flops on chains; SCAN SHIFT PASS
   reset_x.py on 6_final: RESET X PASS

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
     - 3.276 / 3.786 / 4.486
     - 1.210
   * - ``clk``
     - SRAMs
     - 12
     - 2.963 / 3.030 / 3.090
     - 0.128
   * - ``hclk``
     - registers
     - 1,682
     - 1.888 / 2.057 / 2.207
     - 0.319

The sign-off run ended ``SIGNOFF FAIL hakea_ipm (not signed off): 25 passed; failed: drc, record; open:
slack, clocks, electrical``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, structure, equiv, crossings, placement, coverage, parasitics, antenna,
       corners, grid, gatesim, exceptions, constrained, macros, sdc, power, ir, routing, mutants, rtl, lvs,
       goals
     - pass: bench 16 of 16 items, gatesim 24 of 24, LVS 11 of 11 in 2,297 s, no router marker, static drop
       0.089% (1.07 mV), 93.1 mW on the sustained warp at the typical corner (43.8 mW of it in the clock
       network)
   * - drc
     - the kit's main deck found nothing (``drc_violations`` 0, in 2,538 s); the check fails only because
       the pending row for DRC no longer covers a miss and must go. The extra rule decks were not run.
   * - record
     - ``runs/signoff.csv`` was written with 19 figures; the check fails only because its pending row no
       longer covers a miss and must go
   * - slack (open)
     - setup -0.730 ns (23 endpoints), recovery -0.392 ns (30), hold -0.128 ns at fast (75), -0.121 ns at
       slow (13) and -0.111 ns at typical (25); shift mode has the same hold misses
   * - electrical (open)
     - 9 pins over the slew limit (worst 2.79 ns on the tile cache's ``bank_enable[0]``), 11 pins over
       their capacitance limit at slow (3 SRAM read data pins up to 71.7 fF against 64 fF, 8 hold buffers
       up to 368 fF against 300 fF). No port misses its buffer.
   * - clocks (open)
     - 5 register clock pins up to 225.8 ps of slew at typical against 150 ps; port registers up to
       0.529 ns from the mean arrival against 0.5 ns (4 of 195, ``axi_reset.meta`` the worst)

Worst paths of the ``slack`` check::

   setup/func/slow     -0.730 ns  warp_engine.cache/allocation_tx[2] to warp_engine.cache/check_complete
                       -0.583 ns  peak_find/phase[3] to peak_find/_7017_ (operand stage)
                       -0.535 ns  edge_rx/pix_valid to frame_ctrl/job_state[0]
   recovery/func/slow  -0.392 ns  core_reset.release_n to warp_engine.cache/allocation[27]/RESET_B; 30 endpoints
   hold/func/fast      -0.128 ns  frame_ctrl/vote_copy/data_out[340] to frame_ctrl/phase[11]/SCD; 75 endpoints
                       -0.089 ns  frame_ctrl/vote_copy/data_out[404] to frame_ctrl/phase[0]/SCD

Diagnosis:

- Port buffers: the 11 unbuffered ports of :doc:`signoff_1` are gone.
- Clock gate enables: the frame control's gate enable, which missed by 0.42 ns in :doc:`signoff_1`, is no
  longer among the setup misses.
- Setup: the tile cache's allocation check got worse (-0.470 to -0.730 ns). The flow's last repair met
  setup at global route (WNS 0.000 ns), and the nominal extraction of the final report read -0.268 ns.
  Sign-off's slow corner reads the wires 12% heavier. The flow therefore leaves the routed block short,
  which is what the routed ECO stage of the later commits repairs against sign-off's own parasitics.
- Hold: the larger margin met hold at global route. The worst misses after routing are scan inputs of
  ``frame_ctrl/phase``, whose clock pins hang on an upper branch of the tree. Those same pins hold the
  clock slew misses, so their clock arrives late and slow.
- Area: the 0.15 ns margin took 3,299 hold buffers at the tree stage, against 1,028 at 0.05 ns. Routing
  still converged with no overflow.
