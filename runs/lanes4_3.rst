=====================================================================
lanes4_3: the four-lane derivative of the RTL mended again
=====================================================================

The derivative shares the RTL that commit c271fcc mends (review rows F8 to F10), so it was laid out anew.
On a clean clone of c271fcc with 6 threads, from an empty build folder, ``make eco LANES=4`` built it from
08:43 to 10:24 in ``build/lanes4``, side by side with the two-lane base (:doc:`signoff_16`), and the
project's own checks followed. Sign-off (``signoff run signoff/hakea_ipm_lanes4.toml -j 4 --record``,
then ``--release``), the voting and idle windows and ``make handoff LANES=4`` ran at 9aa566c, whose RTL and
flow files equal those of c271fcc.

.. image:: lanes4_3.png
   :width: 640
   :alt: routed four-lane derivative of the RTL mended again on its 2840 x 1670 um notched outline, cells coloured by unit, the spare cells marked, eight SRAMs and the pins

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - stage
     - minutes
     - result
   * - synthesis
     - 1
     - 64,283 cells, 60,465 logic cells, 11,358 registers (lanes4_2: 64,150 cells)
   * - floorplan, placement
     - 10
     - ``utilization 0.532 of the notched core (1.362 mm2 cells, 0.758 mm2 macros, 3.982 mm2 core)``
   * - clock tree, global route with repair
     - 11
     - no overflow on any layer
   * - detailed route
     - 38
     - 0 markers
   * - final report, routed ECO
     - 37
     - round 0 left three nets over a limit, round 1 met every target

::

   eco round 0: setup 0.155 ns, hold 0.049 ns, 3 nets over a limit, targets 0.02 and 0.02 ns: not met
   eco round 1: setup 0.150 ns, hold 0.048 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: met
   CHECK PASS: constraints, macros, supplies and scan chains
   utilization 0.532 of the notched core (1.362 mm2 cells, 0.758 mm2 macros, 3.982 mm2 core)
   FLOORPLAN PASS
   CLOCK clk  registers pins   9717  insertion min 1.430 mean 1.784 max 2.143 ns  skew 0.713 ns  5th to 95th 0.319 ns
   CLOCK FAIL: 5th to 95th percentile 0.319 ns is over the budget of 0.3 ns
   SCAN SHIFT PASS
   RESET X PASS
   SIGNOFF PASS hakea_ipm_lanes4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hakea_ipm_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults          (--release)

The derivative's final database has the MD5 checksum ``9ba702be7d37b042c9d2ccdbe4bff17e``.

The clock tree
==============

The clock report fails on this database: the spread of ``clk`` register arrivals from the 5th to the
95th percentile is 0.319 ns against the plan's 0.3 ns (0.269 ns in :doc:`lanes4_2`). At the clock tree
stage, with placement parasitics, both runs read about the same (0.337 ns in lanes4_2, 0.340 ns here), so
the difference comes with the routed wires. The latest 5% of the leaves hang from the frame sequencer's
wide copies (``shadow_copy``, ``step_copy``, ``vote_copy``) and from gates in the vote array and the
pose estimator, whose leaf buffers already see the clock at 1.74 to 1.87 ns; the earliest lie on
``clk_leaf`` buffers and the warp divider's stage gates. Sign-off's own clock checks and timing pass. The
tree was not rebuilt, so the miss stands in this release.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 36 26 38

   * - figure
     - plan's budget
     - lanes4_3
   * - setup at slow, typical, fast (ns)
     - no negative slack
     - +0.150, +1.814, +2.527
   * - hold at fast, slow, typical (ns)
     - no negative slack
     - +0.048, +0.165, +0.112
   * - shift mode setup at slow, hold at fast (ns)
     - no negative slack
     - +5.893, +0.048
   * - power on the sustained warp
     - 45 mW
     - 44.2 mW (clock network 30.3, registers 8.4, logic 2.9, SRAMs 2.6)
   * - power at full-rate voting (7,500 to 44,000 ns of ``test=sustained_vote``)
     - 52 mW
     - 47.8 mW (clock network 30.2, registers 10.5, logic 6.3, SRAMs 0.8)
   * - power idle (62,900 to 69,600 ns)
     - 28 mW
     - **28.9 mW, missed** (clock network 27.8)
   * - power averaged over a frame
     - 40 mW
     - 37.2 mW (0.410 x 47.8 + 0.039 x 44.2 + 0.551 x 28.9)
   * - static IR drop on the warp, on voting
     - 3%
     - 0.069%, 0.069%
   * - clock tree on ``clk`` registers, mean and 5th to 95th
     - 2.2 ns, 0.3 ns
     - 1.784 ns, **0.319 ns, missed**
   * - utilization at placement
     - 53%
     - **53.2%, missed** (lanes4_2: 53.0%)
   * - DRC, LVS, router markers
     - clean
     - 0 DRC violations on the kit's main deck, LVS passes, 0 markers
   * - mutants, coverage
     - 26 of 30 and 14 of 20; 90%
     - 27 of 30, 19 of 20; 1,989 of 1,996 lines, 693 of 704 branches

The mutants leave 15, 22 and 90, as in the two-lane block, and number 9, which the derivative's draw of
the mended RTL takes: the peak finder's clock gate closed during reset. The plan (Verification at four
lanes) argues it equivalent at the ports; the pending list, which is locked, does not hold it.

The idle window rose by 0.9 mW over :doc:`lanes4_2`, almost all of it in the clock network, which reads
27.8 mW of the 28.9 mW; the new copy of the warp fields sits behind a gate that is closed when idle. The
voting and idle windows ran as ``signoff run signoff/hakea_ipm_lanes4_vote.toml --only power,ir`` and
the same for ``..._idle.toml``, each with its own ``--out``.

Hand-off and release
====================

``make handoff LANES=4 HANDOFF_THREADS=1`` at 9aa566c ended ``READ-BACK PASS`` and wrote the tables that
the integration notes include, and ``--release`` at 9aa566c ended ``SIGNOFF PASS hakea_ipm_lanes4: 30
passed; not applicable: frozen, rebuilt, levels, faults``.

Not run or not checked
======================

- The kit's extra DRC rule decks.
- The voting window's activity is the bench's, in which about one vote in seven reaches a bank
  (review L4); a frame whose every vote reaches a bank draws more.
- A whole ``make signoff-lanes4`` at one commit: the layout came from ``make eco LANES=4`` and the
  project's checks run one by one, and the sign-off from a later commit with the same RTL and flow files.
