==========================================================
signoff_13: base of release 1.3, a whole run at one commit
==========================================================

A whole ``make signoff`` on a clean clone of commit fab814c with 10 threads, from an empty build folder,
started at 06:02 and ended 3 hours 31 minutes later, with exit code 0. It built the base, ran the project's own checks and
sign-off on it, then built the metal-only change on the base's final database and judged it; the change
is in :doc:`change_3`. The commits between 69d16a5 (run :doc:`signoff_12`) and fab814c change only the
change flow, documents and run records, so the base's flow is the same, and the base came out byte for
byte as in :doc:`signoff_12`: the same layout picture, the same sign-off figures to the last digit in
``runs/signoff.csv``, and the same verdict lines. Its final database, ``6_final.odb`` of the flow variant
``eco``, has the MD5 checksum ``55ab623ba082a28d84c3a1666179c4a3``, which the change's start can be
compared with.

.. image:: signoff_13.png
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
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS hakea_ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``spares:`` lines before it name the 8 grid points in the notch where no cluster fits.

Hand-off and release
====================

``make handoff HANDOFF_THREADS=3`` on this database, in the same clone after the base's sign-off, exited 0
(slack in ns under the SDC's derates, model less flat, then with the SDC's drivers)::

   slow_1p08V_125C   input setup     161    0.518    0.517     -0.6 to  -0.5      0.453    0.449    -20.5 to  -0.4
   slow_1p08V_125C   input hold      161    0.255    0.255     -0.6 to  -0.5      0.260    0.260     -0.6 to +18.6
   slow_1p08V_125C   output setup     85    2.174    2.173     -1.0 to  -0.5      2.174    2.173     -1.0 to  -0.5
   typ_1p20V_25C     output hold      85    0.193    0.193     -1.1 to  -0.3      0.193    0.193     -1.1 to  -0.3
   fast_1p32V_m40C   output hold      85    0.104    0.104     -1.1 to  -0.4      0.104    0.104     -1.1 to  -0.4
   READ-BACK PASS

Its generated tables are committed as :download:`signoff_13_tables.rst` (written by ``make handoff`` with
``flow/handoff/tables.py``). They equal those of :doc:`signoff_12` except for their source lines. ``signoff
run signoff/hakea_ipm.toml --release --out build/signoff/release -j 3`` on the same database ended::

   SIGNOFF PASS hakea_ipm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
=======

Setup +0.240 ns at slow (the cache's SRAM read), +1.753 at typical, +2.503 at fast; hold +0.055 ns at
fast, +0.182 at slow, +0.114 at typical; 41.33 mW on the sustained warp; 53.8% of the notched core at
placement with the spares; 53,411 logic cells and 71,169 placed cells. These are the figures of
:doc:`signoff_12`, which this run repeated; that record gives the comparison with release 1.2 and the
trace of the SRAM output loads. The power over a frame (voting 36.3 mW, idle 25.9 mW) was measured on
that run's database, which is this one byte for byte, and was not run again.

Not checked
===========

- The kit's extra DRC rule decks, as in every release.
- No point of the core has been measured for its distance to the nearest cluster; the plan gives up to
  360 um by the notch's inner corner.
