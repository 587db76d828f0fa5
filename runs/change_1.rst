=====================================================================
change_1: STATUS[6] VOTE_SATURATED and revision 0x02 in metal only
=====================================================================

The change of release 1.3 made by ``make change`` on the base of run :doc:`signoff_12`, inside the same
``make signoff`` (10 threads, change flow of commit 69d16a5), and judged by
``signoff/hakea_ipm_change.toml``. It ended ``SIGNOFF FAIL hakea_ipm_change``: the function, timing, the
frozen base and the cells are right, but the routing is not. The whole run took 2 hours 15 minutes and
exited 2.

.. image:: change_1.png
   :width: 640
   :alt: the changed block, spare cells marked (the 67 in use filled), the 188 touched nets drawn between their pins

Verdict
=======

::

   revision: the loads of ahb_regs/g_revision[0].high move to ahb_regs/g_revision[0].low
   revision: the loads of ahb_regs/g_revision[1].low move to ahb_regs/g_revision[1].high
   registers: 30 unnamed registers of peak_find/ paired in order
   registers: 8 new, 1 with a new next state
   patch: 41 gates of the change between 53 matched nets and the targets
   mapped: 59 gates: sg13g2_nand2_1 27, sg13g2_nor2_1 14, sg13g2_inv_1 10, sg13g2_a21o_1 7, sg13g2_xor2_1 0, sg13g2_mux2_1 1
   check: 53 pairings of change and base nets hold on patterns of a new seed
   edits: 67 spares used, 67 new nets
   change: 188 nets to route again
   change: 3 antenna violations left, which jumpers do not mend
   change: 0 register inputs on touched nets within 0.05 ns of hold
   change: revision 0x02
   CLOCK clk  registers pins   9209  insertion min 1.411 mean 1.741 max 2.034 ns  skew 0.623 ns  5th to 95th 0.269 ns
   CLOCK PASS: clk registers within the tree budget
   SCAN SHIFT PASS
   RESET X PASS
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    8 of 8 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  antenna      0 of 1 items passed
   FAIL  routing      5 of 9 items passed
           fail rules/Min_Area/Metal2: 15555 ... (Metal3 2811, Metal4 983, Metal2 spacing 5)
   FAIL  drc          3 of 5 items passed
           fail rule/M2.a: 3, rule/M2.b: 5, all at y = 1127 um
   FAIL  goals        7 of 8 items passed
           fail nets_rerouted: 50910 (at most 250)
   SIGNOFF FAIL hakea_ipm_change (not signed off): 26 passed; failed: routing, antenna, drc, goals

The mapping
===========

The patched RTL adds a clip flag at each accumulator bank, the frame flag in the frame sequencer and the
new top bit of the three result copies, and changes the AHB read data's bit 6. The flow found the bank
flags' inputs on existing nets of the base (the clip terms and ``data_vote``), so each bank needed only
a few gates. The read data's bit 6 needed its whole multiplexer again, about 30 of the 59 gates, because
synthesis of the patched RTL shares none of its inner terms with the base's. The full table of gate,
spare and the longest distance from the spare to a pin that it joins is
:download:`change_1_mapping.tsv` (copied from ``build/change/work/mapping.tsv``). The 59 gates lie a mean
of 312 um and at most 754 um from their farthest pin. The eight flops took these spares:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - register of the change
     - spare flop
   * - ``vote_array.g_bank[0..3].bank/vote_clipped``
     - ``spare_2_4_11``, ``spare_4_4_11``, ``spare_1_5_11``, ``spare_3_5_11``
   * - ``frame_ctrl/frame_vote_saturated``
     - ``spare_3_4_11``
   * - ``frame_ctrl/result_copy.data_out[33]``
     - ``spare_4_3_11``
   * - ``ahb_regs/staged_copy.data_out[376]``, ``ahb_regs/result_copy.data_out[376]``
     - ``spare_3_2_11``, ``spare_3_3_11``

The eight flops are outside the scan chains, which is the change's loss of test coverage.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base (:doc:`signoff_12`)
     - change
   * - setup at slow, typical, fast
     - +0.240, +1.753, +2.503 ns
     - +0.250, +1.752, +2.502 ns
   * - hold at fast, slow, typical
     - +0.055, +0.182, +0.114 ns
     - +0.053, +0.187, +0.116 ns
   * - power on the sustained warp
     - 41.33 mW
     - 41.28 mW
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets whose wires changed
     -
     - 50,910 (188 touched by the edits)
   * - bench, mutants
     - 16 of 16; 27 of 30, 19 of 20
     - 16 of 16; 26 of 30, 19 of 20

The layers that changed are the routing layers, Metal1 to Metal5 and their vias, and sign-off's
``frozen`` check found the base layers, placement, pins, pin order, outline and ports unchanged.

What failed
===========

- Rerouted nets: the flow destroys the wires of the 188 touched nets only, but OpenROAD's detailed router
  then reworks the whole block, and sign-off counts 50,910 nets whose wires changed. The plan's estimate
  (about 190, goal 250) assumed that only the touched nets move. Holding the other wires needs them made
  special in a scratch session from the DEF, and the routed nets spliced back; the flow does not do that
  yet.
- Routing and DRC: after the jumper repair that followed detailed routing, sign-off found minimum-area
  violations across the block and eight Metal2 width and spacing markers. The first try of the flow on the
  same base, routed once without that repair, passed sign-off's routing check. The flow no longer runs
  the repair, and it has not been run since.
- Antennas: three rerouted nets (``ahb_regs/net10235``, ``frame_ctrl/frame_vote_saturated`` and one new
  net) break the antenna rule on Metal3 and Metal4, at ratios of 305 to 484. A diode would be a new cell,
  and the clusters hold none. Both are in the pending list.

A first try of the flow on the same base, before its patterns were widened, paired one net wrongly.
Sign-off's equivalence then failed on exactly ``ahb_regs.ahb_hrdata[6]`` of 10,885 registers, and the
gate simulation read 0x0f1401a0 for PEAK_LEFT where 0x0f1401e0 was expected. The flow now takes 65,536
patterns and checks every pairing that it uses again on a new seed; at 4,096 patterns that check stopped
the flow on three false pairings.

Not run
=======

``make handoff`` on the changed database and ``--release`` of the change's configuration were not run.
