=====================================================================
signoff_16: two-lane base of the RTL mended again, the base of release 1.6
=====================================================================

The RTL of commit c271fcc mends three faults of release 1.5 seen at the ports (review rows F8 to F10): a
pending frame warped with the next frame's warp fields, AXI errors after a warp's first error not
reported, and skips and held cycles lost across ``rst_n`` alone. The mends add a copy of the warp fields
taken with the frame (76 flops behind a clock gate of their own) to the frame sequencer, make the
tile cache's error flag a pulse per error fill, and move two 16-bit counters onto the memory port's
reset, so the base was laid out anew. On a clean clone of c271fcc with 6 threads, from an empty build
folder, ``make eco`` built the base from 08:43 to 09:58, side by side with the derivative's run
(:doc:`lanes4_3`), and the project's own checks followed. The clone was then brought to commit 9aa566c,
whose RTL and flow files equal those of c271fcc (later commits change the bench, the documents and the
change patch), for ``signoff run signoff/hakea_ipm.toml -j 4 --record`` and ``--release``, and for
``make handoff``.

.. image:: signoff_16.png
   :width: 640
   :alt: routed two-lane base of the RTL mended again, cells coloured by unit, the 696 spare cells marked in 58 clusters, eight SRAMs and the pins

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - stage
     - minutes
     - result
   * - synthesis
     - 1
     - 57,298 cells, 53,728 logic cells, 10,933 registers (signoff_15: 57,305 cells)
   * - floorplan, placement
     - 9
     - ``spares: 58 clusters at 250 um, 928 cells, 10944 um2``
   * - clock tree, global route with repair
     - 10
     - no overflow on any layer (Metal2 48.5%, Metal3 51.1%); worst slack +0.26 ns at global route
   * - detailed route
     - 27
     - 0 markers
   * - final report, routed ECO
     - 27
     - round 0 left one net over a limit, round 1 met every target

::

   eco round 0: setup 0.208 ns, hold 0.026 ns, 1 nets over a limit, targets 0.02 and 0.02 ns: not met
   eco round 1: setup 0.208 ns, hold 0.059 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: met
   CHECK PASS: constraints, macros, supplies and scan chains
   utilization 0.542 of the notched core (1.271 mm2 cells, 0.758 mm2 macros, 3.746 mm2 core)
   FLOORPLAN PASS
   CLOCK clk  registers pins   9292  insertion min 1.465 mean 1.770 max 2.035 ns  skew 0.570 ns  5th to 95th 0.271 ns
   CLOCK PASS: clk registers within the tree budget
   SCAN SHIFT PASS
   RESET X PASS
   PASS  gatesim      24 of 24 items passed, 2364 s
   PASS  mutants      2 of 2 items passed, 2561 s
   SIGNOFF PASS hakea_ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hakea_ipm: 30 passed; not applicable: frozen, rebuilt, levels, faults          (--release)

The base's final database has the MD5 checksum ``d3ac6649fea73fe9553697ebde31c118``.

The gate simulation
===================

The first sign-off of this database, at 170efe1, failed ``gatesim``: every run with random initial
values (seed 1) ended ``BENCH FAIL at 7.30 ns: read address offered while rst_n is asserted``. The
memory port's outputs are undefined until ``clk`` has run two edges with both resets asserted (interface,
Resets), and the bench's memory judged ``axi_arvalid`` from the first falling edge, where the flop still
held its random value. The same seed passed on the netlist of :doc:`signoff_15`, whose random values
differ. Commit 9aa566c makes the
memory take and judge addresses only once the bench has seen the outputs at their reset values, and the
same runs then ended ``BENCH PASS`` at gate level with seed 1 before the sign-off was run again.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff_15
     - signoff_16
   * - setup at slow, typical, fast (ns)
     - +0.132, +1.874, +2.569
     - +0.208, +1.833, +2.535
   * - hold at fast, slow, typical (ns)
     - +0.048, +0.131, +0.113
     - +0.059, +0.187, +0.113
   * - shift mode setup at slow (ns)
     - +5.783
     - +5.713
   * - power on the sustained warp (mW)
     - 42.2
     - 43.2 (clock network 29.2, registers 8.4, logic 2.9, SRAMs 2.6)
   * - static IR drop, worst rail
     - 0.073%
     - 0.104%
   * - utilization at placement
     - 54.0%
     - 54.2%
   * - clock tree on ``clk`` registers
     - 1.764 ns mean, 0.297 ns 5th to 95th
     - 1.770 ns mean, 0.271 ns 5th to 95th
   * - mutants, coverage
     - 28 of 30, 19 of 20; 99.65% of lines, 98.49% of branches
     - 28 of 30 (one proved equivalent, two set aside), 19 of 20; 2,014 of 2,021 lines, 715 of 726 branches

The mutants leave 15, 22 and 90 as survivors, the three argued equivalent in the plan (Verification).
The pending row on utilization names the 54.0% of :doc:`signoff_15`; the list is locked, so the row was
not brought to 54.2%.

Hand-off and release
====================

``make handoff HANDOFF_THREADS=1`` at 9aa566c ended ``READ-BACK PASS`` and wrote its tables, and
``signoff run signoff/hakea_ipm.toml --release`` at 9aa566c ended ``SIGNOFF PASS hakea_ipm: 30 passed; not
applicable: frozen, rebuilt, levels, faults``.

Not run or not checked
======================

- The kit's extra DRC rule decks, as in every release over 10,000 cells.
- A whole ``make signoff`` at one commit: the layout came from ``make eco`` and the project's checks run
  one by one at c271fcc, and the sign-off from a later commit with the same RTL and flow files.
