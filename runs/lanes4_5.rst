==========================================================================
lanes4_5: the four-lane derivative with its clock tree mended in the ECO
==========================================================================

Run :doc:`lanes4_4` missed the plan's clock spread: 0.334 ns from the 5th to the 95th percentile of the
``clk`` registers' arrivals at slow, against 0.3 ns. Its latency map, traced register by register up the
tree, showed two causes.

- The late side is one branch of the H-tree. The tree builder had legalized ``clkbuf_4_1_0`` at (527, 489)
  um, south of the tile cache bank ``g_bank[2]``, while its eight loads stand north of that SRAM at y =
  636 to 720 um. An SRAM blocks Metal1 to Metal4, and the grid's Metal5 straps cross it every 10 um, so
  the routed net ran east round the SRAM's end at x = 853 um and back west, up to 1,100 um to a load.
  The whole net, 0.37 pF, hung behind that detour: its wire took 0.18 ns to the loads, their input slew
  was 0.37 ns against about 0.11 ns elsewhere, and the 687 registers below arrived 0.225 ns after the
  mean. 472 of the latest 484 registers lie in that branch, 433 of them in the frame sequencer, mostly
  the wide copies that :doc:`lanes4_4` named. At the tree stage, on placement parasitics that do not see
  the detour, the branch was 0.050 ns after the mean.
- The early side is mostly the sinks that the builder hung on a last-level buffer of the H-tree, one tree
  buffer above the rest: 300 of the earliest 483 registers lie below them.

Commit 1b5a9b6 has the derivative's routed ECO mend both in round 0 (``flow/scripts/eco_clock.tcl``,
turned on by ``IPM_ECO_CLOCK_TCL`` in ``flow/lanes4.mk``). Besides removing the dummy loads, a tree buffer
that a macro separates from every one of its loads moves to their centre, from the root level down, and
each sink that is one level short and whose registers arrive more than 0.1 ns before the mean gets a
``sg13g2_buf_4`` ahead of it, one for the early sinks of each tree net. The round does no timing repair,
since the new clock nets have no wires until the next round's extraction. The layout stages are
unchanged, so the ECO was first tried on the routed database of :doc:`lanes4_4` (the same clone brought
to 1b5a9b6, from its loop on): that ECO's final database reads 0.234 ns.

Then, on a clean clone of 1b5a9b6 with 6 threads, one whole ``make signoff-lanes4 NUM_CORES=6`` ran from
19:30 to 21:37, side by side with the two-lane base's ``make signoff`` (:doc:`signoff_18`), and every
check in it passed. Its final database has the same MD5 checksum as the trial's, so the voting and idle
windows, which ran on the trial's database, are those of this run.

.. image:: lanes4_5.png
   :width: 640
   :alt: routed four-lane derivative on its 2840 x 1670 um notched outline, cells coloured by unit, the spare cells marked, eight SRAMs and the pins

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - stage
     - minutes
     - result
   * - synthesis
     - 2
     - 64,199 cells, 60,363 logic cells, as in lanes4_4
   * - floorplan, placement
     - 11
     - ``utilization 0.530 of the notched core (1.354 mm2 cells, 0.758 mm2 macros, 3.982 mm2 core)``
   * - clock tree, global route with repair
     - 17
     - no overflow on any layer (Metal2 47.7%, Metal3 50.0%)
   * - detailed route, final report
     - 30
     - 0 violations
   * - routed ECO, with the clock tree mended
     - 39
     - round 0 moved 5 tree buffers and added 51 stage buffers, after three releases on DRT-1231; round 1 met every target
   * - project's checks and ``signoff run --record``
     - 28
     - all pass

::

   eco: 411 dummy loads of the clock tree removed
   eco: clk register arrival mean 1.864 ns over 9641 registers, 1708 tree sinks
   eco: clkbuf_4_1_0_clk_tree moved from (527, 489) to the centre of its 8 loads across a macro (532, 665)
   eco: clkbuf_7_46__f_clk_tree moved from (579, 1007) to the centre of its 4 loads across a macro (599, 1409)
   eco: clkbuf_7_45__f_clk_tree moved from (595, 988) to the centre of its 4 loads across a macro (678, 1205)
   eco: clkbuf_7_44__f_clk_tree moved from (613, 1003) to the centre of its 4 loads across a macro (571, 1231)
   eco: clkbuf_7_12__f_clk_tree moved from (712, 636) to the centre of its 4 loads across a macro (606, 413)
   eco: 51 stage buffers ahead of 68 early sinks one level short (tree depth 6)
   eco: 51 cells added, 467 nets to route again
   eco round 1: setup 0.249 ns, hold 0.060 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: met
   CHECK PASS: constraints, macros, supplies and scan chains
   FLOORPLAN PASS
   CLOCK clk  registers pins   9641  insertion min 1.493 mean 1.783 max 2.041 ns  skew 0.548 ns  5th to 95th 0.234 ns
   CLOCK PASS: clk registers within the tree budget
   SCAN SHIFT PASS
   RESET X PASS
   SIGNOFF PASS hakea_ipm_lanes4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hakea_ipm_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults          (--release)

The derivative's final database has the MD5 checksum ``0d04abc6e9394332077f395089b3024e``.

The clock tree
==============

.. image:: lanes4_5_tree.png
   :width: 640
   :alt: the derivative's clk tree after the ECO's mend, registers coloured by clock latency at slow from 1.49 to 2.04 ns

On sign-off's extraction at slow (the parasitics of the ECO's rounds 0 and 1, traced register by
register), the spread read 0.365 ns before the mend and 0.256 ns after it, with the 5th percentile from 1.707 to 1.718 ns and the 95th from
2.071 to 1.974 ns. The project's clock report, on the flow's extraction of the final database, reads 0.234
ns. Below ``clkbuf_4_1_0`` the net to the eight last-level buffers is now local, and the detour is left on
the input wire of the one buffer that moved south after it (``clkbuf_7_12``), which carries a single load.
``clkbuf_7_9`` stays north of the SRAM, because it also drives that SRAM's clock tap there, and its four
other loads still take the route round the SRAM's end. The idle window reads 0.25 mW more than in :doc:`lanes4_4`,
with the 51 stage buffers.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - figure
     - plan's budget
     - lanes4_4
     - lanes4_5
   * - setup at slow, typical, fast (ns)
     - no negative slack
     - +0.117, +1.762, +2.491
     - +0.249, +1.756, +2.484
   * - hold at fast, slow, typical (ns)
     - no negative slack
     - +0.052, +0.236, +0.126
     - +0.060, +0.236, +0.127
   * - shift mode setup at slow, hold at fast (ns)
     - no negative slack
     - +5.844, +0.052
     - +5.844, +0.060
   * - power on the sustained warp
     - 45 mW
     - 40.5 mW
     - 40.7 mW (clock network 26.8, registers 8.4, logic 2.9, SRAMs 2.6)
   * - power at full-rate voting (7,500 to 44,000 ns of ``test=sustained_vote``)
     - 52 mW
     - 43.9 mW
     - 44.2 mW (clock network 26.7, registers 10.5, logic 6.2, SRAMs 0.8)
   * - power idle (62,900 to 69,600 ns)
     - 28 mW
     - 25.1 mW
     - 25.3 mW (clock network 24.3)
   * - power averaged over a frame
     - 40 mW
     - 33.4 mW
     - 33.7 mW (0.410 x 44.2 + 0.039 x 40.7 + 0.551 x 25.3)
   * - static IR drop on the warp, on voting
     - 3%
     - 0.048%, 0.056%
     - 0.048%, 0.057%
   * - clock tree on ``clk`` registers, mean and 5th to 95th
     - 2.2 ns, 0.3 ns
     - 1.787 ns, 0.334 ns, missed
     - **1.783 ns, 0.234 ns**
   * - utilization at placement
     - 53%
     - 53.0%
     - 53.0%
   * - DRC, LVS, sign-off's routing check
     - clean
     - clean
     - 0 DRC violations on the kit's main deck, LVS passes, 0 shorts and 0 rule violations
   * - mutants, coverage
     - 26 of 30 and 14 of 20; 90%
     - 28 of 30, 19 of 20; 1,988 of 1,995 lines, 691 of 702 branches
     - the same

The mutants that survive are 15, 22 and 90, the three argued equivalent in the plan (Verification). The
voting and idle windows ran as ``signoff run signoff/hakea_ipm_lanes4_vote.toml --only power,ir`` and the
same for ``..._idle.toml``, each with its own ``--out``.

Hand-off and release
====================

In the same clone, ``make handoff LANES=4 HANDOFF_THREADS=2`` ended ``READ-BACK PASS`` (the Liberty model
and the flat block differ by at most 15.1 ps in setup and 0.0 ps in hold) and wrote the tables that the
integration notes include.Then ``signoff run
signoff/hakea_ipm_lanes4.toml --release -j 3 --out build/signoff/release_lanes4`` ended ``SIGNOFF PASS
hakea_ipm_lanes4: 30 passed``.

Not run or not checked
======================

- The kit's extra DRC rule decks.
- The voting window's activity is the bench's, in which about one vote in seven reaches a bank
  (review L4); a frame whose every vote reaches a bank draws more.
- The ECO's detailed router ended round 0 reporting 1,546 violations, mostly shorts on the nets that
  the DRT-1231 retries released and on the rerouted clock nets, after 64 passes that did not lower the
  count. The database written after it has none in sign-off's routing check, the kit's main deck or
  LVS, and the same was so in :doc:`lanes4_4` (1,451). Why the router's count stands after its stopped
  attempts was not found.
- The mend's rules were drawn from this layout's latency map; the two-lane base's ECO does not run them.
