======================================================================================
signoff_18: one whole make signoff of the two-lane base and its change at one commit
======================================================================================

Release 1.7 built the base (:doc:`signoff_17`) and the change (:doc:`change_7`) stage by stage and ran
sign-off at later commits, so neither was signed off in the requirements' sense. This run is one whole
``make signoff NUM_CORES=6`` on a clean clone of commit 1b5a9b6, from an empty build folder, started at
19:30 side by side with the derivative's ``make signoff-lanes4`` (:doc:`lanes4_5`). Since ca624c1 the
base's flow has gained a retry on DRT-1231, which its routed ECO did not meet, and steps that only the
four-lane variant turns on. Since fb0a912, at which :doc:`change_7` was built, the change flow has changed
only in a net's naming that that run did not reach. The run rebuilt the database of :doc:`signoff_17`
byte for byte, and the change on it that of :doc:`change_7`. It ended at 21:54 after 143 minutes, and
every check in it passed. The base's utilization at placement stays 54.0% against the requirements' 53%
(pending row ``utilization``), so the two-lane block is not signed off at the targets.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - stage
     - minutes
     - result
   * - synthesis to detailed route and final report
     - 53
     - 57,110 cells; utilization 0.540 of the notched core; 0 violations
   * - routed ECO
     - 18
     - round 0 buffered two nets over a limit, round 1 met every target
   * - project's checks and ``signoff run --record``
     - 26
     - all pass
   * - the change (``make change``)
     - 20
     - 119 nets routed again with every other wire held, no touched pin under 0.05 ns of setup or over its slew limit
   * - the change's checks and ``--record``
     - 27
     - all pass

::

   eco round 0: setup 0.142 ns, hold 0.062 ns, 2 nets over a limit, targets 0.02 and 0.02 ns: not met
   eco round 1: setup 0.142 ns, hold 0.062 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: met
   CHECK PASS: constraints, macros, supplies and scan chains
   FLOORPLAN PASS
   CLOCK clk  registers pins   9216  insertion min 1.411 mean 1.738 max 1.959 ns  skew 0.548 ns  5th to 95th 0.241 ns
   CLOCK PASS: clk registers within the tree budget
   SCAN SHIFT PASS
   RESET X PASS
   SIGNOFF PASS hakea_ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CLOCK clk  registers pins   9214  insertion min 1.411 mean 1.739 max 1.959 ns  skew 0.548 ns  5th to 95th 0.241 ns   (change)
   CLOCK PASS: clk registers within the tree budget                                                                        (change)
   SCAN SHIFT PASS                                                                                                         (change)
   RESET X PASS                                                                                                            (change)
   SIGNOFF PASS hakea_ipm_change: 30 passed; not applicable: rebuilt, levels, faults, record

The base's final database has the MD5 checksum ``106151aa0e4d16caa46e68e8870608f6`` and the changed
database ``1e5b238469d10f79fb3fd60b874ec24f``, those of :doc:`signoff_17` and :doc:`change_7`, whose
records hold the figures and pictures. The sign-off figures of this run equal theirs.

Hand-off and release
====================

In the same clone, ``make handoff HANDOFF_THREADS=2`` on the base ended ``READ-BACK PASS`` and wrote its
tables, and ``signoff run signoff/hakea_ipm.toml --release -j 3 --out build/signoff/release`` ended
``SIGNOFF PASS hakea_ipm: 30 passed; not applicable: frozen, rebuilt, levels, faults``.

On the change, ``make handoff HANDOFF_THREADS=2 HANDOFF_FLOW=build/flow/results/ihp-sg13g2/hakea_ipm/change
HANDOFF_SIGNOFF=build/signoff/hakea_ipm_change HANDOFF_OUT=build/handoff_change`` ended ``READ-BACK
PASS``. Its tables, written again by ``make handoff-tables`` with ``HANDOFF_RUN`` set to the clone, are
those that the integration notes include. ``signoff run signoff/hakea_ipm_change.toml --release -j 3
--out build/signoff/release_change`` ended ``SIGNOFF PASS hakea_ipm_change: 31 passed; not applicable:
rebuilt, levels, faults``.

Not run or not checked
======================

- The kit's extra DRC rule decks.
