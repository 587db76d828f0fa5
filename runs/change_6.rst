=====================================================================
change_6: the metal-only change on the base of signoff_16
=====================================================================

``make change`` put the release 1.3 change (STATUS[6] VOTE_SATURATED and the revision 0x02) onto the base
of :doc:`signoff_16` in metal only, in the same clone and with 6 threads, from 09:59 to 10:31. The patch
was rebased onto the mended RTL and the new bench: its result register now takes the new error term, and
its bench copy follows the new tails. Sign-off ran as ``signoff run signoff/hakea_ipm_change.toml -j 4
--record`` and ``--release`` at 9aa566c beside the base's.

.. image:: change_6.png
   :width: 640
   :alt: routed changed block on the base of signoff_16, cells coloured by unit, spare cells in use filled, the 260 rerouted nets drawn

Verdict
=======

::

   change: 38 spare buffers and delay cells repeat long connections
   change: pass 1 (edits) routed 226 nets, 14 markers left
   change: released 9 held nets: ...
   change: pass 2 (edits) routed 235 nets, 7 markers left
   change: released 6 held nets: ...
   change: 11 nets routed again with every other wire held (edits_antenna)
   change: 0 register inputs on touched nets within 0.05 ns of hold
   change: revision 0x02
   CLOCK clk  registers pins   9290  insertion min 1.470 mean 1.777 max 2.042 ns  skew 0.572 ns  5th to 95th 0.270 ns
   CLOCK PASS: clk registers within the tree budget
   SCAN SHIFT PASS
   RESET X PASS
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 3 pins over; worst spare_1_1_10/A 3.21 ns (at most 2.507), ahb_regs/fanout10340/A 3.208 ns (at most 2.507)
   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -1.2638 ns (at least 0), ahb_regs/address[2]$_DFF_PN0_/Q to ahb_regs/ahb_hrdata[6]$_DFF_PN0_/D; 1 of 24242 endpoints miss
   FAIL  goals        7 of 8 items passed
           fail nets_rerouted: 259 (at most 250)
   SIGNOFF FAIL hakea_ipm_change (not signed off): 27 passed; failed: slack, electrical; open: goals; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL hakea_ipm_change (not signed off): 28 passed; failed: slack, electrical, goals; not applicable: rebuilt, levels, faults   (--release)

The changed database has the MD5 checksum ``28f307c66fc10337ca91c05b2bab0b99``. No held net that the
router released is a clock net this time, so the clock tree reads as the base's and the clock report
passes (0.270 ns from the 5th to the 95th percentile, against 0.305 ns in :doc:`change_5`).

Two misses
==========

- Setup at slow misses by 1.264 ns on one ``hclk`` endpoint, ``ahb_regs/ahb_hrdata[6]``, from
  ``ahb_regs/address[2]``. The path is the change's read of STATUS[6]: after the register file's own
  decode it runs through 13 spare cells in clusters from column 4 to column 0 (``spare_4_1_0`` to
  ``spare_0_2_9``), two of them delay cells used as repeaters (1.03 and 1.12 ns), and a spare
  ``sg13g2_nand2_1`` that drives 185 fF (1.65 ns). The change flow places the patch's gates on free
  spares and repeats long connections, and repairs hold only, so nothing bounded this path. On the base
  of :doc:`change_5` the same logic met setup.
- The change routes 260 nets again against the plan's estimate of at most 250. The base's spares lie
  farther from the change's gates than in :doc:`change_4`, so 38 spare buffers and delay cells repeat
  long connections (31 in :doc:`change_5`), and the router released 15 held nets to clear its last
  markers. The row ``hakea_ipm_change:goals:nets_rerouted`` lists the miss.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - change_5
     - change_6
   * - nets routed again
     - 264
     - 259
   * - setup at slow, hold at fast (ns)
     - +0.139, +0.048
     - -1.264, +0.059
   * - slew at slow
     - within the limits
     - 3 pins over, worst 3.21 ns against 2.507 ns (``spare_1_1_10/A``)
   * - clock tree, 5th to 95th percentile
     - 0.305 ns
     - 0.270 ns
   * - power on the sustained warp (mW)
     - 42.2
     - 43.1
   * - mutants, coverage
     - 28 of 30, 19 of 20; 99.66% of lines, 98.51% of branches
     - 28 of 30, 19 of 20; 99.66% of lines, 98.50% of branches

The pending row on the rerouted nets names the 264 nets of :doc:`change_5`; the list is locked, so the
row was not brought to 259.

Hand-off
========

``make handoff`` of the changed database at 9aa566c, with ``HANDOFF_RUN`` set to the clone, ended
``READ-BACK PASS``, and the integration notes' tables are its own; they carry the verdict FAIL and the
setup miss at slow. The first ``--release`` run was stopped by the kernel's out-of-memory killer while
three sign-offs, three hand-offs and CI ran together, and it was run again alone with 12 threads.

Not run or not checked
======================

- The change's eight flops stay outside the scan chains, as in every change run.
- The setup miss was not repaired: the change flow has no setup repair, and a placement of the patch's
  gates that keeps its read path within one cluster column was not tried.
