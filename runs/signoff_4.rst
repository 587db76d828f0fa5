==========================================================
signoff_4: the leaf tree from a clean clone, through the ECO
==========================================================

``make signoff`` ran on a clean clone of commit 0ab87d9, with 8 threads, from an empty build folder.
It built the block to GDS in 2 hours 33 minutes and then stopped in the ECO stage, at sign-off's
extraction of the routed database:

::

   FAIL  parasitics   0 of 3 items passed, 168 s
         fail slow_1p08V_125C: 2763 of 81431 loaded nets have no or partial parasitics (unrouted or
         open?): warp_engine.clock_gate.gate_cell_leaf237, warp_engine.clock_gate.gate_cell_leaf236, ...

Every such net had been named after the instance that drives it by ``flow/scripts/clock_leaves.tcl``
(leaf nets, enable tree nets). The wires were there, but the netlist that sign-off writes from the
database cannot hold a net and an instance of one name. We renamed each such net with a suffix on the
routed database (2,922 nets) and ran the rest of ``make signoff`` by hand, in the same clone: the
extraction, ``flow/scripts/eco.tcl``, the final report and GDS of the ``eco`` variant, ``check-place``,
the clock report, the scan shift and reset simulations, and ``signoff run --record``. Commit dfd823b
then made the rename a step of the ``eco`` target (``flow/scripts/unique_net_names.tcl``) and stopped
``clock_leaves.tcl`` from naming nets that way. So this is not one whole ``make signoff`` at one commit:
the stages up to GDS are those of 0ab87d9, and the rest are those of dfd823b, which change nothing but
the net names on the way.

.. image:: signoff_4.png
   :width: 640
   :alt: routed hakea_ipm after the ECO, cells coloured by unit, eight SRAMs, pins on the edges

Stages
======

::

   3_3_place_gp   255 s   clock gates: 33, clones added: 1668, gated leaf buffers: 1697
                          clk: 1147 free registers behind 224 leaf buffers
   3_4_place_resized  432 s   setup pass with the gates' 0.4 ns lead: 284 endpoints at -0.439 ns left
   4_1_cts        416 s   register clock arrival: mean 2.126 ns over 9115 pins (estimated)
                          8 setup endpoints at -0.246 ns before repair, +0.054 ns after; 612 hold buffers
   5_1_grt       4509 s   no overflow; setup +0.008 ns, hold -0.051 ns on 2 endpoints
   5_2_route     2693 s   violations 17954, 3137, ..., 0
   eco                    before, sign-off's parasitics: setup WNS -0.94 ns, TNS -11.63 ns; hold +0.01 ns
                          9 nets over a load or slew limit buffered at their drivers
                          15 setup endpoints repaired, 8 hold endpoints with 4 buffers
                          13 cells added, 48 nets routed again; one antenna round (4 nets), then none

The setup pass after placement repair saw each gate's clock pins 0.4 ns early, as its configuration asks.
In OpenSTA that latency also moves the ideal clock of every register behind a gate, so paths from free
registers into gated ones were judged 0.4 ns too tight in that pass, and 284 such endpoints were left at
-0.439 ns when it stopped. Those paths are ordinary in the built tree, and the tree stage found only 8
endpoints to repair, none of them a gate enable. A bound on the enable pins alone (``set_max_delay`` per
clock, taken off after the pass) gives the same gate figures without that side effect; it was found
after this run started and is not in the flow.

Global routing took 75 minutes, most of it in the hold repair of the 0.1 ns margin, which legalises the
placement after every ten buffers.

Checks
======

::

   check-place:  CHECK PASS: constraints, macros, supplies and scan chains
                 func.sdc slow: setup WNS -0.012 ns (ideal clocks)
                 utilization 0.561 of the notched core (1.343 mm2 cells, 0.758 mm2 macros)
                 FLOORPLAN FAIL: utilization 0.561 is more than 0.03 from 0.53
   clock report: clk registers 1.376 / 1.701 / 2.011 ns, 5th to 95th 0.290 ns; SRAMs 1.317 ns mean
                 hclk registers 1.105 / 1.337 / 1.495 ns; CLOCK PASS
   scan_shift.py: SCAN SHIFT PASS
   reset_x.py:    RESET X PASS

The floorplan check fails: the gate clones (1,668 of 30.8 um2), the leaf buffers (1,958 of 14.5 um2)
and the enable trees add about 0.09 mm2, which takes utilization from the 53.2% of run place_4 to 56.1%
against 53% with 3 points of tolerance. CI's check at global placement, before repair, reads 54.4% (run of
dfd823b) and passes.

The clock tree after routing, coloured by each register's clock arrival at slow with the flow's
extracted parasitics (1.38 to 2.01 ns). The accumulator's vote lanes, top, are the earliest:

.. image:: signoff_4_tree.png
   :width: 640
   :alt: clock latency map of the routed block

Sign-off
========

The sign-off run of ``make signoff`` (with ``--record``) ended::

   SIGNOFF FAIL hakea_ipm (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen,
   rebuilt, levels, faults, record

Both failures are the pending rows of run signoff_3, which no longer covered a miss::

   fail pending/*: nothing fails under the pending row hakea_ipm:slack: remove the row
   fail pending/*: nothing fails under the pending row hakea_ipm:clocks: remove the row

Every endpoint meets setup, hold, recovery and removal at the three corners in both modes, every slew,
capacitance and fanout item passes, and the clock items pass. Commit 8e40ea2 empties the pending list,
and the ``--release`` run on the same database follows below.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_3 (default tree)
     - signoff_4 (leaf tree)
   * - setup at slow
     - -0.075 ns
     - +0.020 ns
   * - hold at fast
     - +0.004 ns
     - +0.044 ns
   * - recovery at slow
     - +0.257 ns
     - +0.616 ns
   * - ``clk`` register insertion, mean (range)
     - 3.79 ns (3.28 to 4.49)
     - 1.70 ns (1.38 to 2.01)
   * - ``clk`` 5th to 95th percentile
     - 0.92 ns
     - 0.29 ns
   * - worst register clock slew at typical
     - 225.8 ps
     - 68.2 ps
   * - worst port register from the mean
     - 0.538 ns
     - 0.316 ns
   * - hold buffers at the tree stage
     - 3,299 (margin 0.15 ns)
     - 612 (margin 0.1 ns)
   * - power, clock network
     - 93.1 mW, 43.8 mW
     - 88.7 mW, 39.8 mW
   * - IR drop
     - 0.089%
     - 0.054%
   * - logic cells, placed cells
     - 57,462, 81,886
     - 57,597, 81,520
   * - DRC main deck, LVS
     - clean, pass
     - clean (1,953 s), pass

The triage of the sign-off run's paths (``flow/triage.py --margin 0.1``), nothing below zero:

::

   =====  ===============  ========  =========  ==========  ==============
   mode   corner           check     endpoints  worst (ns)  below 0.100 ns
   =====  ===============  ========  =========  ==========  ==============
   func   fast_1p32V_m40C  setup         23907       2.661               0
   func   fast_1p32V_m40C  hold          23102       0.044              75
   func   fast_1p32V_m40C  recovery       3275       3.552               0
   func   fast_1p32V_m40C  removal        3275       0.284               0
   func   slow_1p08V_125C  setup         23907       0.020               6
   func   slow_1p08V_125C  hold          23102       0.196               0
   func   slow_1p08V_125C  recovery       3275       0.616               0
   func   slow_1p08V_125C  removal        3275       0.739               0
   func   typ_1p20V_25C    setup         23907       1.984               0
   func   typ_1p20V_25C    hold          23102       0.111               0
   func   typ_1p20V_25C    recovery       3275       3.009               0
   func   typ_1p20V_25C    removal        3275       0.446               0
   shift  fast_1p32V_m40C  setup         23904       6.578               0
   shift  fast_1p32V_m40C  hold          23101       0.044              75
   shift  fast_1p32V_m40C  recovery          0        none               0
   shift  fast_1p32V_m40C  removal           0        none               0
   shift  slow_1p08V_125C  setup         23904       5.282               0
   shift  slow_1p08V_125C  hold          23101       0.196               0
   shift  slow_1p08V_125C  recovery          0        none               0
   shift  slow_1p08V_125C  removal           0        none               0
   shift  typ_1p20V_25C    setup         23904       6.117               0
   shift  typ_1p20V_25C    hold          23101       0.111               0
   shift  typ_1p20V_25C    recovery          0        none               0
   shift  typ_1p20V_25C    removal           0        none               0
   =====  ===============  ========  =========  ==========  ==============

The paths below 0.1 ns::

   func, slow_1p08V_125C, setup, below 0.100 ns:
   
   ========  ===========  =========  ==========  ====  =================================================
   class     unit         endpoints  worst (ns)  pins  worst endpoint
   ========  ===========  =========  ==========  ====  =================================================
   register  peak_find            3       0.020  D     ``peak_find/quotient[14]$_DFFE_PP_/D``
   register  warp_engine          2       0.064  D     ``warp_engine.blend/select_step[0][7]$_DFF_P_/D``
   register  edge_rx              1       0.096  D     ``edge_rx/beat_user$_DFF_P_/D``
   ========  ===========  =========  ==========  ====  =================================================

   func, fast_1p32V_m40C, hold, below 0.100 ns:
   
   ==========  ===========  =========  ==========  ==================================================================================================================================================================================================  ======================================================
   class       unit         endpoints  worst (ns)  pins                                                                                                                                                                                                worst endpoint
   ==========  ===========  =========  ==========  ==================================================================================================================================================================================================  ======================================================
   SRAM input  warp_engine         35       0.044  A_DIN[16] A_DIN[17] A_DIN[19] A_DIN[1] A_DIN[21] A_DIN[42] A_DIN[43] A_DIN[46] A_DIN[48] A_DIN[49] A_DIN[50] A_DIN[53] A_DIN[55] A_DIN[56] A_DIN[58] A_DIN[62] A_DIN[7]                             ``warp_engine.cache/g_bank[2].bank/macro/A_DIN[48]``
   register    frame_ctrl           7       0.053  D SCD                                                                                                                                                                                               ``frame_ctrl/shadow_copy/data_out[92]$_DFF_PN0_/SCD``
   SRAM input  vote_array          26       0.057  A_ADDR[0] A_ADDR[2] A_ADDR[3] A_ADDR[4] A_ADDR[6] B_DIN[0] B_DIN[10] B_DIN[11] B_DIN[14] B_DIN[15] B_DIN[16] B_DIN[17] B_DIN[18] B_DIN[19] B_DIN[21] B_DIN[22] B_DIN[2] B_DIN[4] B_DIN[8] B_DIN[9]  ``vote_array.g_bank[2].bank/sram/macro/A_ADDR[3]``
   register    vote_array           2       0.095  SCD                                                                                                                                                                                                 ``vote_array.g_lane[0].lane/sum_shift[2]$_DFF_P_/SCD``
   register    peak_find            1       0.096  SCD                                                                                                                                                                                                 ``peak_find/bank_count[25]$_DFF_P_/SCD``
   port        warp_engine          1       0.096  D                                                                                                                                                                                                   ``warp_engine.cache/beat_last$_DFF_P_/D``
   register    warp_engine          1       0.098  SCD                                                                                                                                                                                                 ``warp_engine.coord/s1_w[23]$_DFF_P_/SCD``
   register    ahb_regs             1       0.099  D                                                                                                                                                                                                   ``ahb_regs/result_copy.data_out[266]$_DFF_PN0_/D``
   register    pose_est             1       0.099  SCD                                                                                                                                                                                                 ``pose_est/homography[114]$_DFFE_PN0P_/SCD``
   ==========  ===========  =========  ==========  ==================================================================================================================================================================================================  ======================================================

Hold at fast is closest on the tile cache's SRAM data inputs, whose clocks run ahead of the registers.

Not run or not met: the kit's extra DRC rule decks (left out, as the configuration says); the floorplan
check's utilization (above); the SRAM clock lead of 0.8 ns that the plan aims at, which is 0.38 ns at the
mean here.

Release run
===========

``signoff run signoff/hakea_ipm.toml --release`` ran on a clean clone of commit 8e40ea2 (empty pending
list) with this run's build folder and with the ``runs/signoff.csv`` that this run's ``--record`` wrote,
6 threads, 36 minutes::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hakea_ipm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passes under the release bars, so the database of this run is signed off. ``make handoff``
on it writes every view, but its read-back fails on one port: the Liberty model's clock-to-output arc of
``ahb_hreadyout`` carries only the later of its two paths, and overstates that port's hold slack by
391.5 ps at slow, 208.6 ps at typical and 125.4 ps at fast. The other 84 outputs and all 161 inputs agree
within 3.5 ps (:doc:`../doc/integration`, Read-back).

