=====================================================================
change_5: the metal-only change on the base of signoff_15
=====================================================================

``make change`` put the release 1.3 change (STATUS[6] VOTE_SATURATED and the revision 0x02) onto the base
of :doc:`signoff_15` in metal only, in the same clone and on the same 6 threads, after the base's own
checks. The patch was rebased onto the mended RTL and the new bench; its RTL part is unchanged. Sign-off
ran as ``signoff run signoff/hakea_ipm_change.toml -j 5 --record`` at 150a14d beside the base's.

.. image:: change_5.png
   :width: 640
   :alt: routed changed block on the new base, cells coloured by unit, spare cells in use filled, the rerouted nets drawn

Verdict
=======

::

   change: 31 spare buffers and delay cells repeat long connections
   change: released 17 held nets: ... clknet_leaf_25_clk_tree ...
   change: pass 3 (edits) routed 244 nets, 0 markers left
   change: 11 nets routed again with every other wire held (edits_antenna)
   change: 0 register inputs on touched nets within 0.05 ns of hold
   change: revision 0x02
   CLOCK clk  registers pins   9215  insertion min 1.435 mean 1.774 max 2.105 ns  skew 0.670 ns  5th to 95th 0.305 ns
   CLOCK FAIL: 5th to 95th percentile 0.305 ns is over the budget of 0.3 ns
   SCAN SHIFT PASS
   RESET X PASS
   FAIL  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 264 (at most 250)
   SIGNOFF FAIL hakea_ipm_change (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

The changed database has the MD5 checksum ``f18632d1d95f6c5f6513b71704ec1419``. Every check but the goal
passes: ``frozen`` (no cell added, removed, moved or resized, base layers kept), equivalence with the
resynthesized patched RTL, timing at every corner in both modes, DRC, LVS, the bench, gate simulation
and mutants.

Two misses
==========

- The change routes 264 nets again against the plan's estimate of at most 250 (Change flow). On the
  new base the change's gates land on spares farther from their drivers, so 31 spare buffers and delay
  cells repeat long connections, against 22 in :doc:`change_4`, and the router released 17 held nets to
  clear its last markers. The row ``hakea_ipm_change:goals:nets_rerouted`` lists the miss.
- One of the released nets is the clock leaf ``clknet_leaf_25_clk_tree``, and the clock report then reads
  0.305 ns from the 5th to the 95th percentile on the ``clk`` registers against the plan's 0.3 ns (the
  base reads 0.297 ns). A metal-only change cannot resize the tree, so the miss stands. Sign-off's clock
  checks and timing pass.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - change_4
     - change_5
   * - nets routed again
     - 230
     - 264
   * - setup at slow, hold at fast (ns)
     - +0.240, +0.055
     - +0.139, +0.048
   * - power on the sustained warp (mW)
     - 41.3
     - 42.2
   * - mutants, coverage
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20; 99.66% of lines, 98.51% of branches

Not run or not checked
======================

- The change's eight flops stay outside the scan chains, as in every change run.
- ``make handoff`` of the changed database at 224ac5a ran through its tables step and ended
  ``READ-BACK PASS``; the integration notes' tables are its own. Its ``--release`` at 224ac5a ended
  ``SIGNOFF FAIL hakea_ipm_change (not signed off): 30 passed; failed: goals``, on the same goal.
