====================================================================================
signoff_5: whole runs of the balanced tree, setup-only routing repair and ECO rounds
====================================================================================

Two whole ``make signoff`` runs, each on a clean clone with 8 threads from an empty build folder, built
the block with the flow of commit 02293ce: gate clones shared by two leaves with a balancing stage over
the free leaves, SRAM clock taps, reset trees, the enable bound after placement, setup-only repair at
global routing and the routed ECO in rounds on sign-off's extraction.

- The first, at 142674a, passed every sign-off check and every script of the project's own, but its
  verdict was ``SIGNOFF FAIL`` because the pending rows ``hakea_ipm:slack`` and ``hakea_ipm:electrical``
  no longer covered a miss. Commit 3a32e1c removed them, with the rows for the floorplan and the clock
  tree that the run had closed, and added documents; it changes no RTL, constraint or flow file.
- The second, at 3a32e1c, is the run of record. It ran 1 hour 41 minutes (21:55 to 23:37), alongside
  the first run's sign-off and hand-off and a CI run, exited 0 and ended ``SIGNOFF PASS``.

Every stage of the two runs printed the same figures. The flow's stage hashes agree from ``1_synth`` on,
except global routing, whose database differs in something that detailed routing does not keep
(``6f305837`` for ``5_2_route`` in both; the two synthesis steps before ``1_synth`` differ too), and
sign-off's 100 figures agree but for the RTL simulation's time.

.. image:: signoff_5.png
   :width: 640
   :alt: routed hakea_ipm after the ECO, cells coloured by unit, eight SRAMs, pins on the edges

Stages
======

Times of the first run (elapsed seconds from the flow's table, 8 threads)::

   3_3_place_gp        101 s  clock gates: 33, clones added: 899, gated leaf buffers: 1695
                              clk: free leaf buffers behind 142 balancing buffers
   3_4_place_resized   235 s
   3_5_place_dp        122 s
   4_1_cts             150 s  sram_clock_tap0: 8 SRAM clock pins from clknet_2_1_0_clk_tree
   5_1_grt             362 s  setup repair only: 42 endpoints, WNS -0.136 -> +0.003 ns
   5_2_route          1513 s
   6_report            217 s
   eco round 0                sign-off's extraction: setup -0.578 ns (TNS -11.32 ns), hold -0.011 ns,
                              8 nets over a slew or load limit: not met
                              8 nets buffered at their drivers, 52 setup endpoints repaired,
                              19 cells added, 77 nets routed again (about 9 minutes)
   eco round 1                sign-off's extraction: setup +0.031 ns, hold +0.055 ns, no net over a
                              limit: met
   whole make signoff         1 hour 25 minutes (20:38 to 22:03), 8.5 GB at the most

Global routing took 6 minutes against 75 in run signoff_4, and detailed routing 25 against 45. The
ECO's second round read setup +0.031 ns and hold +0.055 ns, and sign-off then read the same two
figures.

Checks
======

::

   check-place:   CHECK PASS: constraints, macros, supplies and scan chains
                  func.sdc slow: setup WNS -0.062 ns, TNS -0.203 ns (ideal clocks)
                  utilization 0.555 of the notched core (1.323 mm2 cells, 0.758 mm2 macros, 3.746 mm2 core)
                  FLOORPLAN PASS
                  output ports: each comes from a flop through buffers or from a tie cell
   clock report:  CLOCK clk  registers pins 9115  insertion min 1.473 mean 1.719 max 1.974 ns  5th to 95th 0.242 ns
                  CLOCK clk  srams     pins   12  insertion min 1.048 mean 1.123 max 1.312 ns
                  CLOCK hclk registers pins 1695  insertion min 1.208 mean 1.387 max 1.546 ns  5th to 95th 0.196 ns
                  CLOCK PASS: clk registers within the tree budget
   scan_shift.py: SCAN SHIFT PASS
   reset_x.py:    RESET X PASS

Sign-off
========

The first run's sign-off ended::

   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row hakea_ipm:electrical: remove the row
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row hakea_ipm:slack: remove the row
   SIGNOFF FAIL hakea_ipm (not signed off): 27 passed; failed: slack, electrical; not applicable:
   frozen, rebuilt, levels, faults, record

The second run's sign-off, with the pending list holding only the project's own rows::

   PASS  electrical   19 of 19 items passed, 218 s
   PASS  slack        36 of 36 items passed, 224 s
   PASS  drc          3 of 3 items passed, 1291 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hakea_ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is written from it.

Hand-off
========

``make handoff`` at 65e61dc, which changes only the hand-off's output measurement from 3a32e1c, wrote the
views from the second run's database and sign-off folder in 20 minutes (``-j3``, 2 threads a tool) and
ended ``READ-BACK PASS``. The model under the SDC's derates against the flat block::

   corner            check         pairs     flat    model            diff ps
   slow_1p08V_125C   input setup     161    0.239    0.239     -0.1 to  +0.0
   slow_1p08V_125C   input hold      161    0.295    0.295     -0.1 to  +0.0
   slow_1p08V_125C   output setup     85    2.054    2.053     -0.9 to  -0.5
   slow_1p08V_125C   output hold      85    0.422    0.421     -1.1 to  -0.4
   typ_1p20V_25C     input setup     161    1.657    1.657     -0.1 to  +0.0
   typ_1p20V_25C     input hold      161    0.200    0.200     -0.1 to  +0.0
   typ_1p20V_25C     output setup     85    2.611    2.610     -1.2 to  -0.4
   typ_1p20V_25C     output hold      85    0.238    0.238     -1.2 to  -0.4
   fast_1p32V_m40C   input setup     161    2.437    2.437     -0.1 to  +0.0
   fast_1p32V_m40C   input hold      161    0.142    0.142     -0.1 to  +0.0
   fast_1p32V_m40C   output setup     85    2.934    2.933     -1.2 to  -0.5
   fast_1p32V_m40C   output hold      85    0.140    0.140     -1.2 to  -0.2
   READ-BACK PASS

The first attempt, at 142674a on the first run's database, stopped in ``liberty.py``
(``scan_out[9] cell_rise: no measurement at 0.0468 pF``): 40 of the model's output tables use a second
load index, which the measurement did not cover. Commit 65e61dc measures every index.

Release
=======

``signoff run signoff/hakea_ipm.toml --release --out build/signoff/release -j 8`` on the second run's
database, in its clone at 3a32e1c, took 19 minutes::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hakea_ipm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_4 (0ab87d9/dfd823b)
     - whole run of 15c9821
     - signoff_5
   * - setup at slow
     - +0.020 ns
     - -0.003 ns
     - +0.031 ns (``warp_engine.coord/product_x_generate[0]`` to ``sum_x[17]``)
   * - hold at fast
     - +0.044 ns
     - +0.013 ns
     - +0.055 ns
   * - recovery at slow
     - +0.616 ns
     - +0.191 ns
     - +1.914 ns
   * - capacitance and slew
     - pass
     - 315.3 fF against 300 fF
     - pass
   * - gate clones / balancing buffers
     - 1,668 / 0
     - 1,668 / 0
     - 899 / 163
   * - utilization at placement (floorplan check)
     - 0.561, fails
     - 0.561, fails
     - 0.555, passes
   * - placed cells / logic cells
     - 81,520 / 57,597
     - not recorded
     - 79,972 / 57,526
   * - ``clk`` registers, mean; 5th to 95th (budget 2.2 ns; 0.3 ns)
     - 1.70 ns; 0.290 ns
     - not recorded
     - 1.72 ns; 0.242 ns
   * - SRAM clocks, mean; lead on the registers
     - 1.32 ns; 0.38 ns
     - not recorded
     - 1.12 ns; 0.60 ns
   * - power on the sustained warp, typical
     - 88.7 mW, 39.8 mW in the clock network
     - 88.73 mW, 39.76 mW in the clock network
     - 78.5 mW, 29.5 mW in the clock network
   * - static IR drop
     - 0.054%
     - not recorded
     - 0.064% (0.771 mV)
   * - whole ``make signoff``
     - not one run
     - 3 hours 55 minutes
     - 1 hour 25 minutes

Triage
======

No endpoint fails. The worst setup path at slow is in the coordinate unit's product sum. The path
of finding 2 in the whole run of 15c9821, ``warp_engine.cache/read_near`` into
``warp_engine.blend/select_step[0][16]``, reads +0.279 ns on this database with sign-off's slow
parasitics in OpenSTA (``flow/constraints/func.sdc``), still through three ``sg13g2_buf_1`` fanout
buffers and a ``sg13g2_nor4_1`` that drives 56 fF at 1.50 ns of slew (1.31 ns of delay). Its capture
register is clocked 0.30 ns before its launch register. The flow-only slew limit of run
:doc:`place_6` would size that gate at placement; it is not in this flow.
