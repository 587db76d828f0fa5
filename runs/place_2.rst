========================================
place_2: outline sized from synthesis
========================================

The flow (``make ci-flow``, 6 threads) on the working copy that preceded commit e18f2db (the outline
script of that commit with a growth factor of 1.25, no post-repair hook, and unit RTL being edited) synthesized the block, sized the notched outline
for 53% utilization from a synthesized cell area with an assumed growth of 25%, and placed it. The
outline came out at 2820 x 1660 um (notch at x >= 1833 and y >= 996).

.. image:: place_2.png
   :width: 480

What the tools said::

   [3_3_place_gp] GPL-0042 Number of overflowed tiles: 10818 (12.03%)
   [3_3_place_gp] GPL-1005 Routability final weighted congestion: 1.0588
   func.sdc slow: setup WNS -6.817 ns, TNS -4880.234 ns
   func.sdc fast: setup WNS 1.454 ns, TNS 0.000 ns
   utilization 0.485 of the notched core (1.146 mm2 cells, 0.758 mm2 macros, 3.926 mm2 core)
   CHECK FAIL: supply pin fanout13824/VDD is unconnected   (and 10,137 more)

Diagnosis:

- The outline was larger than this run's cells needed, so utilization read 48.5%. A fixed growth factor
  does not follow the design: the scan twins add 15 um2 a flop, and the share of flops moves with the RTL.
- Buffers that ``repair_design`` adds after the power grid had no supply connection.
- The worst paths by register group, with ``flow/scripts/triage_paths.tcl``: the tile cache tag check
  (-6.8 ns) and the blend's byte select, the pose estimator's program counter into its operand muxes
  (-4.5 ns), the edge receiver's skid buffer into the pixel registers (-3.6 ns), the peak finder's
  divider (-2.1 ns), the two-lane vote select (-0.95 ns) and the bank's read-modify-write loop (-0.84 ns).
  Every unit had reported positive slack from its own synthesis, with a delay-driven ABC script and no
  wires, which the flow does not use.

Fixes that followed: the outline script counts the area that each flop's scan twin adds and 5% for repair
(1.091 to 1.149 mm2 measured on the next run), a ``POST_RESIZE_TCL`` hook runs
``global_connect`` after repair, and each failing unit is being restructured in the RTL.

Not run: clock tree, routing, hold, DRC.
