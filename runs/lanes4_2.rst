=====================================================================
lanes4_2: the four-lane derivative of the mended RTL
=====================================================================

The derivative shares the RTL that commit e3f1e20 mends (review rows F1 to F7), so it was laid out anew.
On a clean clone of e3f1e20 with 6 threads, from an empty build folder, ``make eco LANES=4`` built it at
03:28 in ``build/lanes4``, side by side with the two-lane base (:doc:`signoff_15`), and the project's own
checks followed. Commit e3f1e20 also lets the derivative's routed ECO repair in up to five rounds, since
the three of :doc:`lanes4_1` were still gaining. Sign-off (``signoff run signoff/hakea_ipm_lanes4.toml -j
6 --record``) ran at 150a14d, whose RTL and flow files equal those of e3f1e20, and ``make handoff
LANES=4``, ``--release`` and the voting and idle windows followed at 224ac5a.

.. image:: lanes4_2.png
   :width: 640
   :alt: routed four-lane derivative of the mended RTL on its 2840 x 1670 um notched outline, cells coloured by unit, the spare cells marked, eight SRAMs and the pins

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
     - 64,150 cells, 60,319 logic cells, 11,283 registers
   * - floorplan, placement
     - 13
     - ``utilization 0.530 of the notched core (1.355 mm2 cells, 0.758 mm2 macros, 3.982 mm2 core)``
   * - clock tree, global route with repair
     - 23
     - no overflow on any layer (Metal2 47.9%, Metal3 49.6%); 1,062 hold buffers after the tree
   * - detailed route
     - 39
     - 0 markers
   * - final report, routed ECO
     - 10
     - round 0 met its targets at once

::

   eco round 0: setup 0.183 ns, hold 0.042 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: met
   CHECK PASS: constraints, macros, supplies and scan chains
   utilization 0.530 of the notched core (1.355 mm2 cells, 0.758 mm2 macros, 3.982 mm2 core)
   FLOORPLAN PASS
   CLOCK clk  registers pins   9642  insertion min 1.404 mean 1.774 max 2.074 ns  skew 0.670 ns  5th to 95th 0.269 ns
   CLOCK PASS: clk registers within the tree budget
   SCAN SHIFT PASS
   RESET X PASS
   FAIL  slack        36 of 37 items passed, 305 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row hakea_ipm_lanes4:slack:setup/func/slow_1p08V_125C: remove the row
   SIGNOFF FAIL hakea_ipm_lanes4 (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

The derivative's final database has the MD5 checksum ``7dc22b60a4bbad78b637a638b2f88f7c``. Setup is met
at every corner: the slack check failed only on the pending row of :doc:`lanes4_1`'s miss, which nothing
fails under, and the row was dropped at 9b83a3d. ``warp_engine.coord/multiply_border``, the endpoint of
that miss, is placed anew with the mended RTL, and the first ECO round met every target, so the later
rounds were not needed. The reset simulation judges the memory port from its second ``clk`` edge, as in
:doc:`signoff_15`.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 36 26 38

   * - figure
     - plan's budget
     - lanes4_2
   * - setup at slow, typical, fast (ns)
     - no negative slack
     - +0.183, +1.753, +2.498
   * - hold at fast, slow, typical (ns)
     - no negative slack
     - +0.042, +0.074, +0.078
   * - shift mode setup at slow, hold at fast (ns)
     - no negative slack
     - +5.793, +0.042
   * - power on the sustained warp
     - 45 mW
     - 43.2 mW (clock network 29.3, registers 8.4, logic 2.9, SRAMs 2.6)
   * - power at full-rate voting (7,500 to 44,000 ns of ``test=sustained_vote``)
     - 52 mW
     - 46.7 mW (clock network 29.2, registers 10.5, logic 6.3, SRAMs 0.8)
   * - power idle (62,900 to 69,600 ns)
     - 28 mW
     - 27.9 mW
   * - power averaged over a frame
     - 40 mW
     - 36.2 mW (0.410 x 46.7 + 0.039 x 43.2 + 0.551 x 27.9)
   * - static IR drop on the warp, on voting
     - 3%
     - 0.080%, 0.081%
   * - DRC, LVS, router markers
     - clean
     - 0 DRC violations on the kit's main deck, LVS passes, 0 markers
   * - mutants, coverage
     - 26 of 30 and 14 of 20; 90%
     - 27 of 30 at 150a14d, 28 of 30 at 224ac5a, 19 of 20; 99.65% of lines, 98.45% of branches

The mutants at 150a14d left 7, 15, 22 and 90. Number 7 (the skid buffer's entry 0 never written) needed
a better test: at four lanes only the hold-off tail fills the skid buffer, and none of its held beats
voted. The tail's held frame now votes at one pixel and is sent again unheld, so the mutant fails the
frames run at 224ac5a (PEAK_LEFT 0x200d0e07 held against 0x200d0e10 unheld). The release run at 224ac5a
ended ``SIGNOFF PASS hakea_ipm_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
with 15, 22 and 90 left, as in the two-lane block.

The idle window reads 27.9 mW against 28 mW, the closest of the budgets.

Not run or not checked
======================

- The kit's extra DRC rule decks.
- The voting window's activity is the bench's, in which about one vote in seven reaches a bank
  (review L4); a frame whose every vote reaches a bank draws more.
- A whole ``make signoff-lanes4`` at one commit: the layout came from ``make eco LANES=4`` and the
  project's checks run one by one, and the sign-off from a later commit with the same RTL and flow files.
  ``make handoff LANES=4`` at 224ac5a ended ``READ-BACK PASS`` with its tables.
