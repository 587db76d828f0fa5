==================================================================
change_3: STATUS[6] VOTE_SATURATED and revision 0x02, signed off
==================================================================

The change of release 1.3, built by ``make change`` inside the whole ``make signoff`` of run
:doc:`signoff_13` (commit fab814c, 10 threads, clean clone, empty build folder) on that run's base, and
judged by ``signoff/hakea_ipm_change.toml``. It ended ``SIGNOFF PASS hakea_ipm_change``, with the clock
report and the scan shift and reset simulations on the changed database passing, and the whole run
exited 0 after 3 hours 31 minutes. The change's start is the base's ``6_final.odb`` (MD5
``55ab623ba082a28d84c3a1666179c4a3``, copied to ``6_0_base.odb``), and its final database has the MD5
``5bd11687ff54edd04a97c6d33ea2da8b``.

.. image:: change_3.png
   :width: 640
   :alt: the changed block, spare cells marked (the 89 in use filled), the 230 nets that the change routed again drawn between their pins

Verdict
=======

::

   wires_check: 70548 nets written and read back, 0 differ
   wires_check: PASS
   revision: the loads of ahb_regs/g_revision[0].high move to ahb_regs/g_revision[0].low
   revision: the loads of ahb_regs/g_revision[1].low move to ahb_regs/g_revision[1].high
   registers: 8 new, 1 with a new next state
   patch: 41 gates of the change between 53 matched nets and the targets
   mapped: 59 gates: sg13g2_nand2_1 27, sg13g2_nor2_1 14, sg13g2_inv_1 10, sg13g2_a21o_1 7, sg13g2_xor2_1 0, sg13g2_mux2_1 1, sg13g2_buf_2 0
   check: 53 pairings of change and base nets hold on patterns of a new seed
   edits: 67 spares used, 67 new nets
   change: 22 spare buffers and delay cells repeat long connections
   change: pass 1 (edits) routed 201 nets, 18 markers left
   change: released 10 held nets: ahb_regs/result_copy.data_out\[214\] beat_row\[3\] ...
   change: pass 2 (edits) routed 211 nets, 1 markers left
   change: released 1 held nets: pose_est/_1750_
   change: pass 3 (edits) routed 212 nets, 0 markers left
   change: 8 nets break the antenna rule (edits): ahb_regs/net10235 ... spare_4_3_9_net
   change: pass 1 (edits_antenna) routed 8 nets, 0 markers left
   change: 0 register inputs on touched nets within 0.05 ns of hold
   change: 70318 nets not routed again keep their wires
   change: revision 0x02
   CLOCK clk  registers pins   9209  insertion min 1.416 mean 1.745 max 2.038 ns  skew 0.623 ns  5th to 95th 0.270 ns
   CLOCK PASS: clk registers within the tree budget
   SCAN SHIFT PASS
   RESET X PASS
   PASS  frozen       6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS hakea_ipm_change: 30 passed; not applicable: rebuilt, levels, faults, record

The goals read ``cells_added 0``, ``cells_removed 0``, ``cells_moved 0``, ``cells_resized 0`` and
``nets_rerouted 230 (at most 250)``. The frozen table read 0 changes of base layers, placement, pins, pin
order, outline and ports.

Hand-off and release
====================

``make handoff HANDOFF_FLOW=build/flow/results/ihp-sg13g2/hakea_ipm/change
HANDOFF_SIGNOFF=build/signoff/hakea_ipm_change HANDOFF_OUT=build/handoff_change HANDOFF_THREADS=3`` in the
same clone wrote the changed block's views and read them back::

   slow_1p08V_125C   input setup     161    0.516    0.515     -0.6 to  -0.5      0.451    0.447    -20.4 to  -0.4
   slow_1p08V_125C   input hold      161    0.256    0.256     -0.5 to  -0.5      0.262    0.261     -0.6 to +18.6
   slow_1p08V_125C   output setup     85    2.175    2.174     -1.1 to  -0.5      2.175    2.174     -1.1 to  -0.5
   typ_1p20V_25C     output hold      85    0.199    0.198     -1.1 to  -0.4      0.199    0.198     -1.1 to  -0.4
   fast_1p32V_m40C   output hold      85    0.113    0.112     -1.1 to  -0.4      0.113    0.112     -1.1 to  -0.4
   READ-BACK PASS
   tables.py: build/signoff/hakea_ipm_change/report.json is not a run of hakea_ipm that timed its slack

The target then failed in its last step (``make: *** [flow/handoff.mk:46: handoff] Error 1``). The tables' generator of commit fab814c took the
sign-off report's configuration name for the block's, and the change's configuration is named
``hakea_ipm_change``. The generator now checks the report's top instead. Run by hand with the same
arguments on the same read-back, it wrote the tables (committed as ``doc/integration_tables.rst``, the
changed block's, written by ``make handoff`` with ``flow/handoff/tables.py``). Given the report of a run
that did not time its slack, it still fails. A whole ``make handoff`` of the changed database with the
corrected generator has not been run. ``signoff run signoff/hakea_ipm_change.toml --release --out
build/signoff/release_change -j 4`` on the changed database ended::

   SIGNOFF PASS hakea_ipm_change: 31 passed; not applicable: rebuilt, levels, faults

The mapping
===========

The mapping is that of :doc:`change_1`: 59 gates on spares of their function, and 8 flops. The bank
flags' inputs were found on nets of the base, and the read data's bit 6 needed its whole multiplexer
again. The flops now take the spare flop nearest to a driver of their clock leaf, 6 to 108 um from it,
so four of them moved to other clusters. The full table (gate, spare, and the longest distance from the
spare to a pin that it joins) is :download:`change_3_mapping.tsv`, copied from
``build/change/work/mapping.tsv``. The 59 gates lie a mean of 367 um and at most 754 um from their
farthest pin.

.. list-table::
   :header-rows: 1
   :widths: 60 25 15

   * - register of the change
     - spare flop
     - um to the leaf driver
   * - ``vote_array.g_bank[0..3].bank/vote_clipped``
     - ``spare_1_4_11``, ``spare_4_4_11``, ``spare_1_5_11``, ``spare_4_5_11``
     - 63, 72, 61, 17
   * - ``frame_ctrl/frame_vote_saturated``
     - ``spare_3_1_11``
     - 6
   * - ``frame_ctrl/result_copy.data_out[33]``
     - ``spare_3_2_11``
     - 108
   * - ``ahb_regs/staged_copy.data_out[376]``, ``ahb_regs/result_copy.data_out[376]``
     - ``spare_3_3_11``, ``spare_4_3_11``
     - 31, 28

The eight flops are outside the scan chains, which is the change's loss of test coverage: 8 of the
10,859 registers are not reached by scan.

Repeaters and routing
=====================

The flow put 22 spare buffers and delay cells on the 22 longest new connections, for example
``spare_3_4_8/A0``, 760 um from ``spare_3_1_11/Q`` and at most 512 um after ``spare_3_3_9``, and
``ahb_regs/ahb_hrdata[6]``'s D input, 425 um from ``spare_1_2_1/Y`` and at most 234 um after
``spare_0_2_9``. Of the 89 spares in use, 67 carry the change and 22 repeat. The other 76 connections
over one cluster pitch stayed unrepeated, up to 511 um (``spare_3_2_9/A``), because no free spare buffer
or delay cell halves them.

The touched nets were routed in a scratch session with every other wire held as special wiring, patches
included. The router's markers after the first pass named 10 held nets that blocked a changed pin, and
one more after the second; those 11 were released and routed again with the touched nets. Eight routed
nets broke the antenna rule and were routed once more on Metal2 and Metal3 alone, which cleared them.
The flow's list of touched nets, which also holds the spares' tie nets that lost a load, has 230
names, and sign-off counts 230 nets whose wires changed. The other 70,318 nets keep their base wires,
which the flow checks wire by wire.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base (:doc:`signoff_13`)
     - change
   * - setup at slow, typical, fast
     - +0.240, +1.753, +2.503 ns
     - +0.240, +1.752, +2.502 ns
   * - hold at fast, slow, typical
     - +0.055, +0.182, +0.114 ns
     - +0.055, +0.185, +0.115 ns
   * - shift mode, setup at slow and hold at fast
     - +5.892, +0.055 ns
     - +5.861, +0.055 ns
   * - power on the sustained warp
     - 41.33 mW
     - 41.28 mW
   * - registers, logic cells, placed cells
     - 10,851, 53,411, 71,169
     - 10,859, 53,437, 71,169
   * - wire on Metal2, Metal3, Metal4, Metal5
     - 960,600, 1,720,134, 598,768, 926,462 um
     - 972,311, 1,741,952, 601,625, 921,835 um
   * - vias
     - 520,271
     - 521,313
   * - bench, mutants
     - 16 of 16; 28 of 30, 19 of 20
     - 16 of 16; 26 of 30, 19 of 20

The layers that changed are the routing layers Metal2 to Metal5 and their vias. Metal1 carries no
routed wire in either database, and no base layer changed. Power is 0.05 mW lower after the change, and the cause of that difference has not been traced.

Mutants
=======

The change's mutants check passed at 26 of 30 with survivors 8, 14, 17 and 21. Survivor 17 held
``vote_array.bank_clipped[1]`` at 0 in the frame flag's OR, and it survived because only bank 3 ever
clipped alone in the change's cases. The change's ``vote_saturation`` case now has three more frames, in
which banks 1, 0 and 2 in turn clip a vote alone (patch of the commit after fab814c; the RTL in the patch
is byte for byte the same, so the netlist and database above stand). ``signoff run
signoff/hakea_ipm_change.toml --only lock,design,bench,mutants -j 4`` with it read::

   PASS  bench        16 of 16 items passed, 148 s
   PASS  mutants      2 of 2 items passed, 753 s
   all: 90 % (at least 85), 27 of 30 caught; survivors 8, 14, 21 and 90 (control)

``test=same_bin`` now catches 17 (``STATUS reads 0x0f after frame 2, expected ... 0x4e``). Survivor 8
holds the peak finder's clock gate shut during reset. It is equivalent at the ports by the argument in
the plan (Verification), and the base's release run let it survive too, where its whole run had set it
aside. The gate simulation and the rest of sign-off have not been run with the new case.

Not checked
===========

- The flow's own slew report after the change reads 1.38 ns at ``spare_4_4_1/B`` and
  ``spare_4_3_3/Y`` against its 1.0 ns limit, from its own extraction, where sign-off's electrical check
  finds no pin over a limit. The cause of the difference has not been traced.
- The kit's extra DRC rule decks, as in every release.
