=================================================================
lanes4_6: the four-lane derivative with the SRAMs' antenna diodes
=================================================================

An SRAM's abstract gives each pin's gate area but not all of the macro's own wire to it, and a driver inside
a macro protects the gates that it drives only from the layer that joins them. Sign-off's antenna check
and the flow's repair see the macros only through their abstracts. The strict copy of the kit's antenna
deck (``tests/gate/antenna_strict.py``) reads the macros' own metal and gates in the GDS. On the two-lane
base of release 1.8, rebuilt before its routed ECO, it found the gates of four SRAM inputs over the ratio
of 200 (:doc:`signoff_19`), and the derivative has the same SRAMs, pins and wrappers.

Commit 5c84f9d places an ``sg13g2_antennanp`` beside each SRAM input and beside each gate that an SRAM
output drives, after the clock tree and before global routing (``flow/scripts/pre_global_route.tcl``),
and ``make signoff`` runs the strict check on the final GDS. On a clean clone of 5c84f9d with 6 threads,
one whole ``make signoff-lanes4 NUM_CORES=6`` ran from 14:20 to 16:42, side by side with the two-lane
``make signoff`` of :doc:`signoff_19`, and every check in it passed.

.. image:: lanes4_6.png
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
   * - synthesis to the clock tree
     - 19
     - 64,199 cells, 60,363 logic cells; utilization 0.530 of the notched core, as in lanes4_5
   * - global route with the diodes and repair
     - 16
     - 2,732 diodes legalized; no overflow on any layer (Metal2 48.0%, Metal3 49.9%)
   * - detailed route, final report
     - 36
     - 0 violations
   * - routed ECO, with the clock tree mended
     - 37
     - round 0 moved 5 tree buffers and added 51 stage buffers, after one release on DRT-1231; round 1 met every target
   * - project's checks, strict antenna check and ``signoff run --record``
     - 34
     - all pass

::

   macro diodes: 2348 at macro inputs, 384 at gates that macros drive
   eco: 51 stage buffers ahead of 67 early sinks one level short (tree depth 6)
   eco: detailed routing stopped on a pin without an access point; released net415
   eco round 0: setup -0.077 ns, hold 0.008 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: not met
   eco round 1: setup 0.105 ns, hold 0.058 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: met
   CHECK PASS: constraints, macros, supplies and scan chains
   FLOORPLAN PASS
   CLOCK clk  registers pins   9641  insertion min 1.488 mean 1.770 max 2.048 ns  skew 0.561 ns  5th to 95th 0.225 ns
   CLOCK PASS: clk registers within the tree budget
   SCAN SHIFT PASS
   RESET X PASS
   SIGNOFF PASS hakea_ipm_lanes4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   antenna: macro nets without a diode: 3 at macro inputs, 26 from macro outputs
   antenna: 0 gates over the strict deck's limit of 200 on 6_final.gds, 25.5 min
   ANTENNA PASS
   SIGNOFF PASS hakea_ipm_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults          (--release, 8bfaf3c)

The derivative's final database has the MD5 checksum ``224bc33c19a4665349f2291653f67626``. It holds
2,827 diodes, the 2,732 of the SRAMs and 95 of the antenna repair.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - figure
     - plan's budget
     - lanes4_5
     - lanes4_6
   * - setup at slow, typical, fast (ns)
     - no negative slack
     - +0.249, +1.756, +2.484
     - +0.105, +1.764, +2.493
   * - hold at fast, slow, typical (ns)
     - no negative slack
     - +0.060, +0.236, +0.127
     - +0.058, +0.238, +0.127
   * - shift mode setup at slow, hold at fast (ns)
     - no negative slack
     - +5.844, +0.060
     - +5.872, +0.058
   * - power on the sustained warp
     - 45 mW
     - 40.7 mW
     - 40.7 mW (clock network 26.8, registers 8.4, logic 2.9, SRAMs 2.6)
   * - power at full-rate voting (7,500 to 44,000 ns of ``test=sustained_vote``)
     - 52 mW
     - 44.2 mW
     - 44.2 mW (clock network 26.6, registers 10.5, logic 6.2, SRAMs 0.8)
   * - power idle (62,900 to 69,600 ns)
     - 28 mW
     - 25.3 mW
     - 25.3 mW (clock network 24.3)
   * - power averaged over a frame
     - 40 mW
     - 33.7 mW
     - 33.7 mW (0.410 x 44.2 + 0.039 x 40.7 + 0.551 x 25.3)
   * - static IR drop on the warp, on voting
     - 3%
     - 0.048%, 0.057%
     - 0.048%, 0.056%
   * - clock tree on ``clk`` registers, mean and 5th to 95th
     - 2.2 ns, 0.3 ns
     - 1.783 ns, 0.234 ns
     - 1.770 ns, 0.225 ns
   * - strict antenna check, gates over 200
     - none
     - not run
     - none
   * - utilization at placement
     - 53%
     - 53.0%
     - 53.0%, and 14,871 um2 of diodes after it
   * - DRC, LVS, sign-off's routing check
     - clean
     - clean
     - 0 DRC violations on the kit's main deck, LVS passes, 0 shorts and 0 rule violations
   * - mutants, coverage
     - 26 of 30 and 14 of 20; 90%
     - 28 of 30, 19 of 20; 1,988 of 1,995 lines, 691 of 702 branches
     - the same

The voting and idle windows ran as ``signoff run signoff/hakea_ipm_lanes4_vote.toml --only power,ir`` and
the same for ``..._idle.toml``, each with its own ``--out``, on this run's database.

Hand-off and release
====================

In the same clone, ``make handoff LANES=4 HANDOFF_THREADS=2`` ended ``READ-BACK PASS`` (the Liberty model reads at most 1.2 ps less slack than the flat block under the derates) and wrote the tables
that the integration notes include. The clone was then brought to 8bfaf3c, which adds only the bench's
check of the interrupt after a close by the line counter, and ``signoff run signoff/hakea_ipm_lanes4.toml
--release -j 3 --out build/signoff/release_lanes4`` ran on the same database.

Not run or not checked
======================

- The kit's extra DRC rule decks.
- The voting window's activity is the bench's, in which about one vote in seven reaches a bank
  (review L4); a frame whose every vote reaches a bank draws more.
- The ECO's detailed router ended round 0 reporting 518 violations of its own count after the one
  release on DRT-1231 (1,546 in :doc:`lanes4_5`). The database written after it has none in sign-off's
  routing check, the kit's main deck or LVS; why the router's count stands was not found.
- 26 SRAM read data nets and 3 SRAM inputs were buffered by a repair after the diodes went in, so that
  the first gate on the SRAM's side has no diode beside it. The strict check passes on them.
