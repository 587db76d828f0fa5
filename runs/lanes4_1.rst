=====================================================================
lanes4_1: the four-lane derivative, a whole run at one commit
=====================================================================

A whole ``make signoff-lanes4`` on a clean clone of commit bfeeb33 with 6 threads, from an empty build
folder, started at 15:10, side by side with the two-lane block's whole run (:doc:`signoff_14`) on 10
threads. It built the derivative (``THETA_LANES`` = 4, plan, Four-lane derivative) in ``build/lanes4``
as the flow variant ``lanes4``, repaired it in three ECO rounds as ``lanes4_eco``, and ran the project's
own checks and ``signoff run signoff/hakea_ipm_lanes4.toml --record`` on it.

.. image:: lanes4_1.png
   :width: 640
   :alt: routed four-lane derivative on its 2840 x 1670 um notched outline, cells coloured by unit, the spare cells marked, eight SRAMs and the pins

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - stage
     - minutes
     - result
   * - synthesis
     - 2
     - 63,763 cells, 59,967 logic cells, 11,276 flops
   * - floorplan, global placement
     - 5
     - outline 2840 x 1670 um; ``spares: 58 clusters at 250 um, 928 cells, 10944 um2``
   * - placement repair, detailed placement
     - 22
     - ``utilization 0.529 of the notched core (1.350 mm2 cells, 0.758 mm2 macros, 3.982 mm2 core)``
   * - clock tree and its repair
     - 7
     - setup met after the tree (-0.154 to +0.001 ns), 938 hold buffers
   * - global route with repair
     - 21
     - no overflow on any layer (Metal2 47.7%, Metal3 49.2%); setup -1.410 to +0.124 ns against the 0.35 ns
       margin, 127 hold buffers
   * - detailed route
     - 84
     - 0 markers, then the antenna pass's second route
   * - final report, routed ECO
     - 12, then about 12 a round
     - rounds 0 to 3, setup -0.130, -0.091, -0.077, -0.009 ns; hold +0.020, +0.054, +0.054, +0.054 ns

The placement lands at 52.9% of the notched core against the plan's 53.0% (52.96% with 58 clusters), so
the outline stays as it was fixed, with no correction. Detailed routing on 6 threads took 84 minutes
against 38 for the two-lane block on 10.

The worst path
==============

Every ECO round found one endpoint over its target, ``warp_engine.coord/multiply_border``, the flag of
the coordinate generator that marks a border pixel for the multiplier. On sign-off's slow extraction of
round 2 (``report_checks`` on ``6_0_round2.odb``)::

   Startpoint: warp_engine.coord/g_divide[10].exponent[0]$_DFF_P_
   Endpoint: warp_engine.coord/multiply_border$_DFF_P_
        4    0.254    0.093    0.185    2.406 v warp_engine.coord/fanout12487/X (sg13g2_buf_16)
        1    0.029    0.425    0.465    5.563 v warp_engine.coord/_25613_/Y (sg13g2_nand3_1)
        1    0.024    0.091    0.309    5.872 v warp_engine.coord/wire18579/X (sg13g2_buf_2)
        ... four more wire repeaters to 6.620 ns
        1    0.151    0.443    0.777    8.268 v warp_engine.coord/_25644_/X (sg13g2_or4_2)
                      0.449    0.043    8.312 v warp_engine.coord/multiply_border$_DFF_P_/D (sg13g2_sdfrbpq_1)
                            1.505    8.805   clock network delay (propagated)
                           -0.451    8.235   library setup time
                                    -0.077   slack (VIOLATED)

The divider's exponent reaches the flag through five wire repeaters (1.06 ns) and a last ``sg13g2_or4_2``
that drives 151 fF of wire to the flop, so the flop's setup time at 0.44 ns of slew is 0.45 ns, and the
capture clock is 0.27 ns earlier than the launch. Each round's repair sized or swapped gates on the path
against the extraction, read +0.06 ns, and lost most of it once the resized cells were routed again. The
miss fell from 0.130 to 0.009 ns over the rounds; the flow repairs in three rounds (``ECO_ROUNDS`` = 3)
and the fourth only judges, so the block was written with the 0.009 ns miss. The flag's flop lies far from its cone: a buffer beside the ``sg13g2_or4_2``, or a
fourth repair round, is the next step; neither was run.

Project's own checks and sign-off
=================================

::

   CHECK PASS: constraints, macros, supplies and scan chains
   utilization 0.529 of the notched core (1.350 mm2 cells, 0.758 mm2 macros, 3.982 mm2 core)
   FLOORPLAN PASS
   CLOCK clk  registers pins   9636  insertion min 1.438 mean 1.782 max 2.057 ns  skew 0.619 ns  5th to 95th 0.237 ns
   CLOCK clk  srams     pins     12  insertion min 1.324 mean 1.523 max 1.808 ns  skew 0.484 ns  5th to 95th 0.484 ns
   CLOCK hclk registers pins   1695  insertion min 1.105 mean 1.342 max 1.553 ns  skew 0.448 ns  5th to 95th 0.219 ns
   CLOCK PASS: clk registers within the tree budget
   SCAN SHIFT PASS
   RESET X PASS
   FAIL  slack        35 of 36 items passed, 856 s
           fail setup/func/slow_1p08V_125C: -0.009245 ns (at least 0), warp_engine.coord/g_divide[10].exponent[0]$_DFF_P_/Q to warp_engine.coord/multiply_border$_DFF_P_/D; 1 of 24908 endpoints miss, by 0.009245 ns in all

The clock tree reads the plan's expected 1.78 ns. The scan chains hold 1,064 or 1,065 flops on clk (nine chains) and 1,695 on hclk.
Sign-off, on 6 threads beside the two-lane block's hand-off and release runs, had passed lock, design,
size, structure, bench, antenna, crossings, coverage, placement, grid, parasitics, electrical, corners,
equiv, exceptions, constrained, clocks, sdc and lvs (11 of 11), and failed slack, at 20:24, when this
record was written. Its macros, routing, power, ir, gatesim, mutants, rtl, drc and goals checks had not ended,
so the run has no verdict line and its ``--record`` rows are not committed.

Not run or not checked
======================

- ``make handoff LANES=4`` and ``--release`` of the derivative, and its voting and idle power
  configurations: they were to follow the whole run, which had not ended.
- DRC, power, IR drop, gate simulation and mutants of the derivative's netlist, as above.
- A second correction of the outline was not needed: the first placement landed within half a point.
