=====================================================
signoff_7: release 1.1, shared ties and fitted wires
=====================================================

Release 1.1 keeps the RTL of release 1.0 and changes the flow: tied pins share tie cells, the reset
trees are built from the pins up, the wires are estimated with values fitted to sign-off's extraction,
the flow's SDC holds data nets to 1.0 ns of slew, and global routing repairs setup with a 0.05 ns margin.
A whole ``make signoff`` of commit bbf81cd on a clean clone with 8 threads built the block to GDS in 62
minutes and stopped in the routed ECO's round 0 on a pin whose net the limit report could not map
(``invalid command name "NULL"``, the output port ``axi_araddr[16]``). Commit c747051 changes only that
lookup in ``flow/scripts/eco.tcl``. In the same clone, at c747051, ``make eco`` (6 threads) and then every
step that ``make signoff`` runs after it were run on the routed stages of bbf81cd, which c747051 does not
change. A second whole ``make signoff`` of c747051 on a clean clone reached the ECO with the same detailed
route (the same database hash at 5_2_route) and was stopped there to free the machine, so no single run
went from an empty folder to the verdict at one commit.

.. image:: signoff_7.png
   :width: 640
   :alt: routed hakea_ipm of release 1.1, cells coloured by unit, eight SRAMs and the pins on the notched outline

Verdict
=======

::

   [check-place] utilization 0.537 of the notched core (1.254 mm2 cells, 0.758 mm2 macros, 3.746 mm2 core)
   [check-place] FLOORPLAN PASS
   [clock report] CLOCK clk  registers pins   9115  insertion min 1.469 mean 1.733 max 2.160 ns  skew 0.691 ns  5th to 95th 0.257 ns
   [clock report] CLOCK clk  srams     pins     12  insertion min 1.059 mean 1.124 max 1.302 ns  skew 0.243 ns  5th to 95th 0.243 ns
   [clock report] CLOCK PASS: clk registers within the tree budget
   [scan shift] chain 0 to 9: mismatches 0, PASS
   [signoff] PASS  slack        36 of 36 items passed
   [signoff] PASS  mutants      2 of 2 items passed
   [signoff] SIGNOFF PASS hakea_ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The reset simulation passed, and ``signoff run --record`` wrote ``runs/signoff.csv``. ``make handoff`` on this database first ended ``READ-BACK FAIL``::

   FAIL slow_1p08V_125C: input setup of ahb_hwdata[12] against hclk: flat 5.5186 ns, model 5.5187 ns, +0.1 ps

The model's check arcs were the block's figures rounded up to 0.01 ps, and this one read the flat block's
slack 0.1 ps better. Commit c4a9709 gives the check arcs the 0.5 ps guard that the output tables carry,
and ``make handoff`` at c4a9709 on the same database ended ``READ-BACK PASS`` in 21 minutes::

   corner            check         pairs     flat    model            diff ps
   slow_1p08V_125C   input setup     161    0.437    0.436     -0.6 to  -0.4
   slow_1p08V_125C   input hold      161    0.242    0.241     -0.6 to  -0.5
   slow_1p08V_125C   output setup     85    2.050    2.050     -1.0 to  -0.5
   slow_1p08V_125C   output hold      85    0.418    0.417     -2.8 to  -0.4
   fast_1p32V_m40C   input hold      161    0.096    0.096     -0.6 to  -0.5
   fast_1p32V_m40C   output hold      85    0.146    0.145     -2.3 to  -0.3
   READ-BACK PASS

``signoff run signoff/hakea_ipm.toml --release --out build/signoff/release -j 8`` on the same database
ended ``SIGNOFF PASS hakea_ipm: 30 passed; not applicable: frozen, rebuilt, levels, faults`` in 19 minutes
31 seconds, with the kit's extra DRC rule decks left out as a release over 10,000 cells does.

Timing before and after the ECO
===============================

Sign-off's figures (``signoff run --only parasitics,slack`` on the database of ECO round 0, and the
whole run on the final one), functional mode:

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

Global routing reported +0.062 ns on its own estimate. Sign-off's extraction of the routed block read
-0.206 ns, 0.27 ns worse, so the wire model's target of 0.1 ns was not met in this run (it was 0.044 ns in
run :doc:`signoff_6`). The five failing endpoints before the ECO were ``edge_rx/beat_user`` and
``beat_row[1:5]``, launched by ``frame_ctrl/started`` across the die, where a ``sg13g2_o21ai_1`` drove 90 fF
at 1.36 ns and three more gates drove 93 to 118 fF. These are long nets, and the fitted Metal2
capacitance (0.099 fF per um, an effective value that absorbs global routing's excess on short nets) reads
a long Metal2 net about 40% light. The extraction put 80 nets over the flow's 1.0 ns slew limit.

The ECO lines::

   eco round 0: setup -0.206 ns, hold -0.057 ns, 80 nets over a limit, targets 0.02 and 0.02 ns: not met
   eco: 80 nets over a load or slew limit buffered at their drivers
   [INFO RSZ-0094] Found 6 endpoints with setup violations.     (1 cell resized)
   [INFO RSZ-0046] Found 17 endpoints with hold violations.     (14 hold buffers)
   eco: 94 cells added, 189 nets to route again
   eco round 1: setup 0.105 ns, hold 0.050 ns, 4 nets over a limit, targets 0.02 and 0.02 ns: not met
   eco: 5 cells added, 10 nets to route again
   eco round 2: setup 0.105 ns, hold 0.054 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: met

The ECO repaired 6 setup and 18 hold endpoints and 84 nets over the slew limit with 99 cells, against 52
endpoints and 8 nets in release 1.0. The worst setup path is now in the coordinate unit's product,
``recode_x[3]`` to ``product_x_generate[3]``, recovery reads +3.197 ns, and shift mode +5.854 ns setup and
+0.054 ns hold.

The blend path of review T8 (``warp_engine.cache/read_near`` into ``warp_engine.blend/select_step``),
in OpenSTA with sign-off's slow parasitics and ``flow/constraints/func.sdc``, reads +0.521 ns before the
ECO and +0.675 ns after it, against +0.279 ns in release 1.0. Its slowest gate is a ``sg13g2_nor2_1``
driving 69 fF at 0.90 ns of slew, and no gate on it passes 1.0 ns.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (:doc:`signoff_5`)
     - release 1.1 (this run)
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
     - 24 endpoints, 84 nets
   * - ``clk`` registers, routed, mean and 5th to 95th
     - 1.72 ns, 0.242 ns
     - 1.73 ns, 0.257 ns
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
   * - static IR drop, worst rail
     - 0.064%
     - 0.069%
   * - warp throughput
     - 0.747 pixel per cycle
     - 0.747 pixel per cycle
   * - run time, 8 threads
     - 1 hour 41 minutes
     - 62 minutes to GDS, then 59 minutes of ECO on 6 threads and 30 minutes of checks, both beside
       another run

Power did not fall, because release 1.1 keeps every register of 1.0: the divider that would have removed
441 of them was withdrawn (runs :doc:`signoff_6` and :doc:`place_8`). The tie cells and reset tree buffers
that went carry no switching, and the clock network is the same tree.

Area by class and unit
======================

Cell area at placement (``flow/area_table.py`` on the stages of each run; repair buffers and upsizing
count from their stage on):

.. list-table::
   :header-rows: 1

   * - class
     - cells, 1.0
     - um2, 1.0
     - cells, 1.1
     - um2, 1.1
   * - SRAMs
     - 8
     - 757,789
     - 8
     - 757,789
   * - buffers and inverters
     - 6,226
     - 34,354
     - 6,226
     - 34,354
   * - clock balancing buffers
     - 163
     - 1,183
     - 163
     - 1,183
   * - clock gate clones
     - 899
     - 27,729
     - 899
     - 27,729
   * - clock gate enable trees
     - 181
     - 4,269
     - 181
     - 4,269
   * - clock gates
     - 33
     - 1,018
     - 33
     - 1,018
   * - clock leaf buffers
     - 1,960
     - 28,450
     - 1,960
     - 28,450
   * - clock pin buffers
     - 2
     - 91
     - 2
     - 91
   * - logic, ``warp_engine.coord``
     - 11,962
     - 118,119
     - 11,962
     - 118,119
   * - logic, ``warp_engine.cache``
     - 8,635
     - 78,010
     - 8,635
     - 78,010
   * - logic, ``pose_est``
     - 3,444
     - 35,381
     - 3,444
     - 35,381
   * - logic, ``vote_array.g_lane[0]``
     - 3,170
     - 31,556
     - 3,170
     - 31,556
   * - logic, ``vote_array.g_lane[1]``
     - 3,030
     - 30,139
     - 3,030
     - 30,139
   * - logic, ``warp_engine.blend``
     - 2,834
     - 27,122
     - 2,834
     - 27,122
   * - logic, ``peak_find``
     - 2,666
     - 23,928
     - 2,666
     - 23,928
   * - logic, ``ahb_regs``
     - 1,286
     - 11,572
     - 1,286
     - 11,572
   * - logic, ``edge_rx``
     - 1,247
     - 10,885
     - 1,247
     - 10,885
   * - logic, ``frame_ctrl``
     - 532
     - 5,106
     - 532
     - 5,106
   * - logic, ``vote_array.g_bank[0]``
     - 408
     - 3,663
     - 408
     - 3,663
   * - logic, ``vote_array.g_bank[1]``
     - 404
     - 3,627
     - 404
     - 3,627
   * - logic, ``vote_array.g_bank[2]``
     - 404
     - 3,627
     - 404
     - 3,627
   * - logic, ``vote_array.g_bank[3]``
     - 404
     - 3,627
     - 404
     - 3,627
   * - logic, ``top``
     - 16
     - 169
     - 16
     - 169
   * - port buffers
     - 248
     - 1,838
     - 248
     - 1,851
   * - registers, ``warp_engine.cache``
     - 2,872
     - 182,383
     - 2,872
     - 182,383
   * - registers, ``warp_engine.coord``
     - 1,804
     - 114,561
     - 1,804
     - 114,561
   * - registers, ``ahb_regs``
     - 1,693
     - 107,512
     - 1,693
     - 107,512
   * - registers, ``frame_ctrl``
     - 1,318
     - 83,698
     - 1,318
     - 83,698
   * - registers, ``pose_est``
     - 746
     - 47,374
     - 746
     - 47,374
   * - registers, ``peak_find``
     - 472
     - 29,974
     - 472
     - 29,974
   * - registers, ``warp_engine.blend``
     - 395
     - 25,084
     - 395
     - 25,084
   * - registers, ``vote_array.g_lane[0]``
     - 242
     - 15,368
     - 242
     - 15,368
   * - registers, ``vote_array.g_lane[1]``
     - 240
     - 15,241
     - 240
     - 15,241
   * - registers, ``vote_array.g_bank[0]``
     - 206
     - 13,082
     - 206
     - 13,082
   * - registers, ``vote_array.g_bank[2]``
     - 205
     - 13,018
     - 205
     - 13,018
   * - registers, ``vote_array.g_bank[3]``
     - 205
     - 13,018
     - 205
     - 13,018
   * - registers, ``vote_array.g_bank[1]``
     - 205
     - 13,018
     - 205
     - 13,018
   * - registers, ``edge_rx``
     - 200
     - 12,701
     - 200
     - 12,701
   * - registers, ``axi_reset``
     - 2
     - 127
     - 2
     - 127
   * - registers, ``fabric_reset``
     - 2
     - 127
     - 2
     - 127
   * - registers, ``core_reset``
     - 2
     - 127
     - 2
     - 127
   * - registers, ``warp_engine``
     - 1
     - 64
     - 1
     - 64
   * - repair buffers, 3_4_place_resized
     - 6,863
     - 56,381
     - 7,311
     - 64,043
   * - reset trees
     - 1,099
     - 25,922
     - 693
     - 7,593
   * - resized cells, 3_4_place_resized
     - 116
     - 383
     - 342
     - 1,170
   * - tie cells
     - 9,425
     - 68,403
     - 1,307
     - 9,486

Placed cells by unit in the final database changed most in the tile cache (18,271 to 15,464) and the
coordinate unit (18,822 to 17,406), where the tie cells of flops without a reset sat, and in the
accumulator banks (about 1,250 to 860 each), whose SRAM test pins each had a tie cell.

What failed or was not run
==========================

- No single ``make signoff`` ran from an empty folder to the verdict at one commit, as said above.
- The wire model's 0.1 ns target between global routing and extraction was missed here (0.27 ns).
- Utilization is 53.7%, not 53%.
- The kit's extra DRC rule decks are left out, as a release over 10,000 cells does.
