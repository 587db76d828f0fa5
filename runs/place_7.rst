=================================================
place_7: area recovery at placement, fitted wires
=================================================

The area recovery of release 1.1 was judged at placement in working builds with 4 threads: the RTL of
commit 7284328 and the flow of commit d23763e, whose only later change, the setup margin at global
routing, does not reach placement. A second build placed the same synthesis with the platform's wires, to
price the fitted ones. The whole run of these commits is :doc:`signoff_6`, and the choices that followed are in :doc:`place_8`.

.. image:: place_7.png
   :width: 640
   :alt: placed hakea_ipm, cells coloured by unit, eight SRAMs and the pins on the notched outline

Area by class
=============

Cell area at placement by class (``flow/area_table.py``), against the placement of release 1.0 in run
:doc:`signoff_5`:

.. list-table::
   :header-rows: 1

   * - class
     - cells, 1.0
     - um2, 1.0
     - cells, place_7
     - um2, place_7
     - change
   * - SRAMs
     - 8
     - 757,789
     - 8
     - 757,789
     - +0
   * - registers
     - 10,810
     - 686,477
     - 10,369
     - 658,472
     - -28,005
   * - logic
     - 40,442
     - 386,531
     - 40,773
     - 389,241
     - +2,710
   * - tie cells
     - 9,425
     - 68,403
     - 1,266
     - 9,188
     - -59,215
   * - repair buffers at placement
     - 6,863
     - 56,381
     - 7,738
     - 68,602
     - +12,221
   * - buffers and inverters
     - 6,226
     - 34,354
     - 6,083
     - 33,750
     - -604
   * - clock leaf buffers
     - 1,960
     - 28,450
     - 1,904
     - 27,637
     - -813
   * - clock gate clones
     - 899
     - 27,729
     - 604
     - 18,630
     - -9,099
   * - reset trees
     - 1,099
     - 25,922
     - 708
     - 7,773
     - -18,149
   * - clock gate enable trees
     - 181
     - 4,269
     - 161
     - 3,798
     - -471
   * - clock gates, balancing and pin buffers
     - 198
     - 2,292
     - 146
     - 1,915
     - -377
   * - port buffers
     - 248
     - 1,838
     - 248
     - 1,854
     - +16
   * - upsizing at placement
     - 116
     - 383
     - 497
     - 1,729
     - +1,346
   * - total
     - 
     - 2,080,818
     - 
     - 1,980,378
     - -100,440
   * - utilization of the notched core
     - 
     - 55.5%
     - 
     - 52.9%
     - 

The tie cells, reset trees and gate clones took 85,000 um2 out, and the divider's 441 flops 28,000 um2.
The repair buffers grew by 12,000 um2, most of it the 1.0 ns data slew limit (long-wire and load buffers),
and the divider's paired stage took 2,300 um2 of logic and some upsizing. The floorplan script's and the
tie script's lines::

   [3_3_place_gp] clock gates: 33, clones added: 604, gated leaf buffers: 1646
   [3_3_place_gp] core_reset.sync_rst_n: 2340 reset pins behind reset_tree1
   [3_3_place_gp] sg13g2_tiehi: 7628 pins share 1049 cells, against 7628 before
   [3_3_place_gp] sg13g2_tielo: 1340 pins share 196 cells, against 1340 before
   [check-place] utilization 0.529 of the notched core (1.223 mm2 cells, 0.758 mm2 macros, 3.746 mm2 core)
   [check-place] FLOORPLAN PASS

Timing
======

The paired divider stage is now the worst placed path, and nothing else comes near it (triage at slow with
the fitted placement wires)::

   worst slack max -0.39
   PATH   -0.387 warp_engine.coord/g_divide[*].in_divisor[*] -> warp_engine.coord/divide_residual[*][*]
   PATH   -0.284 warp_engine.coord/divide_divisor[*][*] -> warp_engine.coord/divide_residual[*][*]
   PATH   -0.241 warp_engine.coord/divide_divisor[*][*] -> warp_engine.coord/divide_digit_inverted[*][*]
   PATH   -0.037 warp_engine.coord/row_step_x[*] -> warp_engine.coord/x_next_row[*]

The path runs through about 45 gates, the first step's carry chain followed by the second's. Placement's
setup pass brought it from -1.78 to -0.20 ns on the flow's own figures, and check-place reads -0.387 ns
in the functional mode, against the plan's -0.37 ns for a placed block. The fitted wires read placed
timing about 0.09 ns worse than the platform's on the 1.0 block. A carry-save form of the pair (one row of
full adders and one carry-propagate adder) gained 0.2 ns in a synthesis of the unit alone. It was placed
in run :doc:`place_8`.

Wires
=====

The same netlist placed with the platform's layer values took 1,979,548 um2 against 1,980,378 um2 with the
fitted ones, so the fitted wires cost 830 um2 at placement (590 um2 of repair buffers and 190 um2 of
upsizing).

What failed
===========

The first build of the tie script removed the tie cells that drive the constant output ports
(``axi_arsize`` and the others listed as constant outputs) and with them the ports' nets, and check-place
stopped on the missing ports. Ties that drive a port now stay as they are.

Not run: no routing in these builds. A gate clone driving four leaves was judged at the tree stage on an
earlier build with the platform's wires and the 1.0 divider: ``clk`` registers 1.84 to 2.48 ns, 2.242 ns
at the mean and 0.284 ns from the 5th to the 95th percentile, against 2.14 ns and 0.246 ns in run
:doc:`place_6`. The mean is over the plan's 2.2 ns with placement parasitics, which read the routed tree
about 0.4 ns slow in release 1.0.
