==========================================================
signoff_12: base of release 1.3, spares and revision ties
==========================================================

A whole ``make signoff`` on a clean clone with 10 threads, from an empty build folder. The clone was made
at commit 97c425c and started at 22:26. While its base was being built, the clone was brought to commit
69d16a5, whose only changes that the run reads are in the change flow's apply script
(``flow/change/apply.tcl``); no file that the base's flow, checks or sign-off read differs between the two
commits. The base part of the run is therefore that of 69d16a5. Its routed database is byte for byte that
of an earlier whole run of the same base flow at commit c9ec90e on 7 threads (same ``6_final.odb``
checksum), which also signed off. The change that the run goes on to build is in :doc:`change_1`.

.. image:: signoff_12.png
   :width: 640
   :alt: routed base of release 1.3, cells coloured by unit, the 696 spare cells marked in 58 clusters

Verdict
=======

::

   spares: 58 clusters at 250 um, 928 cells, 10944 um2
   eco round 0: setup 0.240 ns, hold 0.055 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: met
   CHECK PASS: constraints, macros, supplies and scan chains
   utilization 0.538 of the notched core (1.256 mm2 cells, 0.758 mm2 macros, 3.746 mm2 core)
   FLOORPLAN PASS
   CLOCK clk  registers pins   9211  insertion min 1.411 mean 1.738 max 2.032 ns  skew 0.622 ns  5th to 95th 0.270 ns
   CLOCK clk  srams     pins     12  insertion min 1.336 mean 1.428 max 1.593 ns  skew 0.256 ns  5th to 95th 0.256 ns
   CLOCK hclk registers pins   1695  insertion min 1.113 mean 1.347 max 1.517 ns  skew 0.405 ns  5th to 95th 0.210 ns
   CLOCK PASS: clk registers within the tree budget
   SCAN SHIFT PASS
   RESET X PASS
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   SIGNOFF PASS hakea_ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make -j2 handoff HANDOFF_THREADS=2`` on this database, from the checkout of commit 69d16a5, exited 0
(slack in ns under the SDC's derates, model less flat, then with the SDC's drivers)::

   slow_1p08V_125C   input setup     161    0.518    0.517     -0.6 to  -0.5      0.453    0.449    -20.5 to  -0.4
   slow_1p08V_125C   input hold      161    0.255    0.255     -0.6 to  -0.5      0.260    0.260     -0.6 to +18.6
   slow_1p08V_125C   output setup     85    2.174    2.173     -1.0 to  -0.5      2.174    2.173     -1.0 to  -0.5
   typ_1p20V_25C     output hold      85    0.193    0.193     -1.1 to  -0.3      0.193    0.193     -1.1 to  -0.3
   fast_1p32V_m40C   output hold      85    0.104    0.104     -1.1 to  -0.4      0.104    0.104     -1.1 to  -0.4
   READ-BACK PASS

It wrote the integration notes' tables, committed as ``doc/integration_tables.rst``. ``signoff run
signoff/hakea_ipm.toml --release --out build/signoff/release -j 3`` on the same database ended::

   SIGNOFF PASS hakea_ipm: 30 passed; not applicable: frozen, rebuilt, levels, faults

What the base adds
==================

- 58 clusters of spare cells every 250 um (plan, Spare cells), placed after global placement: 696 spare
  cells and 232 tie cells, 10,944 um2, 0.29 points of the notched core. Eight grid points fall in the
  notch. The 58 spare flops are plain ``sg13g2_dfrbpq_1`` on ``clk`` leaves, outside the scan chains.
- The revision's 16 tie cells, one high and one low for each bit of ID[7:0], kept through synthesis and
  placement and placed at the centre of the read logic that each bit drives. ``check-place`` reads the
  revision from their loads as 0x01; with one bit's loads taken off, the check failed ("bit 0 is read from
  0 tie cells").
- The SRAMs' output load limit derated to 80% in the flow's views (below).
- ``sg13g2_buf_2`` clock leaves, which release 1.2 left out because of the SRAM pin of run
  :doc:`signoff_10`. With the derated views that pin is repaired at placement like the others.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (:doc:`signoff_11`)
     - base of 1.3 (this run)
   * - setup at slow, typical, fast
     - +0.337, +1.808, +2.521 ns
     - +0.240, +1.753, +2.503 ns
   * - hold at fast, slow, typical
     - +0.057, +0.163, +0.122 ns
     - +0.055, +0.182, +0.114 ns
   * - routed ECO
     - 3 nets, 3 cells
     - no net over a limit, nothing changed
   * - utilization at placement
     - 53.9%
     - 53.8%, spares included
   * - ``clk`` registers, 5th to 95th percentile
     - 0.247 ns
     - 0.270 ns
   * - SRAM clocks, mean
     - 1.461 ns
     - 1.428 ns
   * - power on the sustained warp
     - 41.4 mW
     - 41.3 mW (clock network 27.5, registers 8.3, logic 2.9, SRAMs 2.6)
   * - logic cells, placed cells
     - 53,363, 70,094
     - 53,411, 71,169
   * - static drop, worst rail
     - 0.062%
     - 0.089%

The worst setup path is still the cache's SRAM read. The leaves that are half as strong cost 0.10 ns of it
at slow, and sign-off passes every corner in both modes.

Power over a frame, on the same database (plan, Power over a frame): full-rate voting 36.3 mW
(``signoff/hakea_ipm_vote.toml``), idle 25.9 mW (``signoff/hakea_ipm_idle.toml``), and 30.8 mW averaged
over a frame at the reset configuration. Both runs used the earlier run's byte-identical database.

SRAM output loads
=================

Run :doc:`signoff_10` failed sign-off on ``warp_engine.cache/g_bank[3].bank/macro/A_DOUT[58]`` at
64.75 fF against the macro's 64 fF, after an ECO whose last round found no net over a limit. A whole
``make signoff`` of its commit 702df53 on this machine, again on 7 threads, repeated that run exactly
(``eco round 0``: 3 nets over a limit; ``eco round 1``: none, setup +0.225 ns, hold +0.051 ns; sign-off
FAIL on the same pin at 64.75 fF). On its databases the disagreement traces as follows:

- Extraction: the same. Round 1 of the ECO read sign-off's own extraction of the round-1 database, and
  the final database is that database, so both see a wire of 56.59 fF on ``bank_read_data[58]``.
- Pin capacitance: the same. The net's one load is the ``sg13g2_buf_8`` that placement repair put
  205 um from the pin, 7.85 fF rising and 8.16 fF falling at slow, so the net carries 64.44 to 64.75 fF.
- Round and report: round 1, in its ``report_check_types -max_capacitance -violators``. The same session's
  ``report_check_types -max_capacitance -verbose`` gives the pin at -0.75 fF of slack (VIOLATED), but the
  violator list leaves it out. On a small netlist the list skips a load of 0.301 pF on a 0.300 pF limit
  and shows 0.303 pF, so OpenSTA's violator list drops violations smaller than about 1 fF.

The ECO's reading agreed with sign-off's figure, and only its violator list hid it. The flow now reads
the SRAMs' views with their output limit derated to 80% (51.2 fF) at every stage from synthesis to the
routed ECO, so placement and global routing repair those nets 13 fF under the kit's limit, and the ECO's
violator list sees any SRAM output above 51.2 fF. The cells' own limits (0.3 pF for a one-drive gate) lie
far above the loads that the flow's 1.0 ns slew limit leaves, so the slew limit keeps their margin. In
this run the ECO found no net over a limit, and sign-off's electrical check passed.

Not checked
===========

- The kit's extra DRC rule decks, as in every release.
- No point of the core has been measured for its distance to the nearest cluster; the plan gives up to
  360 um by the notch's inner corner.
