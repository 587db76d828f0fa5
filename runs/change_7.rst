======================================================================================
change_7: the metal-only change on the base of signoff_17, with the mended change flow
======================================================================================

In :doc:`change_6` the change missed setup at slow by 1.264 ns on its read of STATUS[6], three pins were
over the slew limit, and it routed 259 nets again against 250. The patch rebuilt the whole ``hrdata[6]``
read multiplexer, 18 gates of the change that ABC mapped onto 34 of the clusters' two ``sg13g2_nand2_1``
spares each, so the path wandered over 13 spares in five cluster columns, and the flow repaired hold
only. Commits fb0a912 and c672a72 mend the change flow:

- A register whose new next state is its base D input combined by OR, AND or XOR with one net of the
  change, or with its complement, keeps the base's logic up to that input, and the patch is that net's
  cone and one gate. ``hrdata[6]`` now takes the base's D input OR one term of the change.
- Every pin of the touched nets is timed for setup, hold and slew at every corner of the flow; a net with
  a pin under 0.05 ns of setup or over the flow's slew limit is repaired with spares, and the final
  timing lists every touched pin that misses in ``6_0_change_timing.rpt``.

``make change`` ran at fb0a912 in the clone of :doc:`signoff_17` with 6 threads, from 15:59 to 16:21, and
the project's checks and ``signoff run signoff/hakea_ipm_change.toml -j 4 --record`` followed. That
sign-off failed only on the pending list: "nothing fails under the pending row
hakea_ipm_change:goals:nets_rerouted: remove the row". Commit b2b799a removes the row, and ``--release``
and ``--record`` ran again at b2b799a; the first ``--record`` there was stopped by the kernel's
out-of-memory killer beside four other runs and was run again. c672a72 changes only the naming of a net in
the setup repair, which this run did not reach ("0 touched nets carry a pin under 0.05 ns of setup").

.. image:: change_7.png
   :width: 640
   :alt: routed changed block on the base of signoff_17, cells coloured by unit, spare cells in use filled, the rerouted nets drawn

Verdict
=======

::

   rectify: ahb_regs/ahb_hrdata[6]$_DFF_PN0_ takes the base's D or ahb_regs/_1016_: 2 gates in place of 19
   mapped: 22 gates: sg13g2_nand2_1 5, sg13g2_nor2_1 6, sg13g2_inv_1 5, sg13g2_a21o_1 5, sg13g2_xor2_1 0, sg13g2_mux2_1 1, sg13g2_buf_2 0
   edits: 30 spares used, 30 new nets
   change: 13 spare buffers and delay cells repeat long connections
   change: pass 3 (edits) routed 119 nets, 0 markers left
   change: 0 touched nets carry a pin under 0.05 ns of setup or over its slew limit
   change: 0 register inputs on touched nets within 0.05 ns of hold
   change: revision 0x02
   change: 0 pins of 445 on touched nets miss setup, 0 miss hold, 0 are over the slew limit
   CLOCK clk  registers pins   9214  insertion min 1.411 mean 1.739 max 1.959 ns  skew 0.548 ns  5th to 95th 0.241 ns
   CLOCK PASS: clk registers within the tree budget
   SCAN SHIFT PASS
   RESET X PASS
   SIGNOFF FAIL hakea_ipm_change (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record   (fb0a912)
   SIGNOFF PASS hakea_ipm_change: 31 passed; not applicable: rebuilt, levels, faults                    (--release, b2b799a)
   SIGNOFF PASS hakea_ipm_change: 30 passed; not applicable: rebuilt, levels, faults, record            (--record, b2b799a)

The changed database has the MD5 checksum ``1e5b238469d10f79fb3fd60b874ec24f``.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - change_6
     - change_7
   * - patch
     - 58 gates and 8 flops on 66 spares, 38 spare repeaters
     - 22 gates and 8 flops on 30 spares, 13 spare repeaters
   * - nets routed again (sign-off)
     - 259
     - 133
   * - setup at slow, typical, fast (ns)
     - -1.264, +1.833, +2.535
     - +0.143, +1.729, +2.468 (the base's own worst paths)
   * - hold at fast, slow, typical (ns)
     - +0.059, +0.186, +0.113
     - +0.065, +0.164, +0.126
   * - slew at slow
     - 3 pins over, worst 3.21 ns against 2.507 ns
     - within the limits
   * - clock tree, 5th to 95th percentile
     - 0.270 ns
     - 0.241 ns
   * - power on the sustained warp (mW)
     - 43.1
     - 42.1
   * - longest unrepeated connection of the change
     - 537 um (91 connections over a pitch)
     - 309 um (27 connections over a pitch)
   * - mutants, coverage
     - 28 of 30, 19 of 20; 99.66% of lines, 98.50% of branches
     - 27 of 30, 19 of 20; 2,026 of 2,033 lines, 720 of 731 branches

The change's read of STATUS[6] now runs from the base's own read multiplexer through one spare
``sg13g2_a21o_1`` and the repeaters of its long connection, and no longer sets the block's worst path.
The mutants that survive are 15, 22 and 90, argued equivalent in the plan (Verification), and 8, the peak
finder's clock gate closed during reset, which the base's configuration sets aside and the plan argues
equivalent at four lanes (Verification at four lanes).

Hand-off
========

``make handoff HANDOFF_FLOW=build/flow/results/ihp-sg13g2/hakea_ipm/change
HANDOFF_SIGNOFF=build/signoff/release_change HANDOFF_OUT=build/handoff_change HANDOFF_RUN=<clone>
HANDOFF_THREADS=3`` at b2b799a read the views back from the ``--release`` run's report and parasitics,
since a ``--record`` run empties its own folder first. It ended ``READ-BACK PASS``, and the integration notes' tables are its own.

Trials of the mended flow
=========================

Before this run, the mended flow ran on the base of :doc:`signoff_16` in scratch clones with 2 or 3
threads; neither run is a release database.

- With the rectification and the setup stage, the change took 30 spares and 17 repeaters and routed 146
  nets again; sign-off's ``slack``, ``electrical`` and ``frozen`` groups passed, with setup at slow at
  +0.208 ns on the base's own worst path.
- With the patch mapped as in :doc:`change_6` (the earlier mapper, 66 spares and 38 repeaters), the
  setup stage found "20 touched nets carry a pin under 0.05 ns of setup or over its slew limit", so the
  check fires on that patch. Its first repair stopped the flow with ODB-0440, because a delay cell that a
  repair gave back was taken again as a repeater under its old net's name; c672a72 names such a net
  anew. Run again with c672a72, the stage freed two delay cells and repeated one connection, and could
  repair no other net, for want of a free spare buffer between their ends. The flow's final timing then
  read "0 pins of 855 on touched nets miss setup, 0 miss hold, 26 are over the slew limit" (its own
  1.0 ns limit), while sign-off (``--only parasitics,slack,electrical``) read setup at slow at -0.657 ns on
  ``ahb_regs/address[2]`` to ``ahb_regs/ahb_hrdata[6]`` (-1.264 ns in :doc:`change_6`) and the same three
  pins over the kit's slew limit (worst ``spare_1_1_10/A``, 3.21 ns against 2.507 ns). The flow's own
  extraction reads the change's long spare wires lighter than sign-off's, so on such a patch its setup
  check misses what sign-off finds.

Not run or not checked
======================

- The change's eight new flops stay outside the scan chains, as in every change run.
- 27 connections of the change longer than one cluster pitch stay unrepeated, up to 309 um, because no
  free spare buffer or delay cell lies between their ends.
- The flow times the change on its own extraction, not on sign-off's. On the trial with the earlier
  mapping it found no setup miss where sign-off found -0.657 ns, so its setup check is a guide and
  sign-off's slack is the judge. Timing the change on sign-off's parasitics, as the routed ECO does, was
  not built.
