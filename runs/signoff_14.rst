======================================================================
signoff_14: two-lane base at the commit of release 1.4, a whole run
======================================================================

A whole ``make signoff`` on a clean clone of commit bfeeb33 with 10 threads, from an empty build folder,
started at 15:10, side by side with the four-lane derivative's whole run (:doc:`lanes4_1`) on 6 threads.
It built the base, ran the project's own checks and sign-off on it, then built the metal-only change on
the base's final database (:doc:`change_4`). Commit bfeeb33 changes files that the two-lane build reads:
the top's lane parameter now takes the design description's define (two without it), the Makefile and
``flow/config.mk`` gained the variable ``LANES``, and the floorplan script and check take an outline as
an argument. The two-lane synthesis netlist is unchanged except for its source paths, and the base's
final database, ``6_final.odb`` of the flow variant ``eco``, has the MD5 checksum
``55ab623ba082a28d84c3a1666179c4a3``: byte for byte that of :doc:`signoff_13` and :doc:`signoff_12`. The
layout picture is therefore that of :doc:`signoff_13`.

.. image:: signoff_14.png
   :width: 640
   :alt: routed two-lane base, cells coloured by unit, the 696 spare cells marked in 58 clusters

Verdict
=======

::

   spares: 58 clusters at 250 um, 928 cells, 10944 um2
   eco round 0: setup 0.240 ns, hold 0.055 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: met
   CHECK PASS: constraints, macros, supplies and scan chains
   utilization 0.538 of the notched core (1.256 mm2 cells, 0.758 mm2 macros, 3.746 mm2 core)
   FLOORPLAN PASS
   CLOCK clk  registers pins   9211  insertion min 1.411 mean 1.738 max 2.032 ns  skew 0.622 ns  5th to 95th 0.270 ns
   CLOCK PASS: clk registers within the tree budget
   SCAN SHIFT PASS
   RESET X PASS
   PASS  mutants      2 of 2 items passed, 1767 s
   PASS  drc          3 of 3 items passed, 2275 s
   SIGNOFF PASS hakea_ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutants caught 27 of 30 (one proved equivalent, one set aside); 8, 14, 21 and 90 survived, as
argued in the plan (Verification). ``--record`` left ``runs/signoff.csv`` unchanged.

Figures
=======

The figures are those of :doc:`signoff_13` to the last digit: setup +0.240 ns at slow, hold +0.055 ns at
fast, 41.33 mW on the sustained warp, 53.8% of the notched core at placement.

Hand-off and release
====================

``make handoff HANDOFF_THREADS=2`` on this database, in the same clone after the base's sign-off, ended
``READ-BACK PASS`` and wrote its tables, which equal :download:`signoff_13_tables.rst` except for the
lines that name the run and the database's date. ``signoff run signoff/hakea_ipm.toml --release`` on it
was started at 19:40 and had not ended when this record was written; release 1.3's release run on the
same database passed (:doc:`signoff_13`).
