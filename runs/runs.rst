==========
Run table
==========

Every run of the flow that decided something. Timing is at the slow corner with ideal clocks and
placement parasitics unless the stage says otherwise. A routed run gives the sign-off command's figures,
with extracted parasitics, setup at slow and hold at the worst corner. Utilization is cells and macros
over the notched core, as the floorplan check measures it. Overflow is the global placer's estimate, or
the global router's where it ran.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 9 9 8 10 6 20

   * - run
     - tree
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - :doc:`synth_1`
     - 3db65c0
     - synthesis
     -
     -
     -
     -
     -
     - 72,069 logic cells at four lanes, 65,499 at two
   * - :doc:`place_1`
     - 3db65c0, two lanes
     - detailed placement
     - -7.04
     - -9,522
     - not run
     - not run
     - not run
     - 1.25 mm2 cells, 71.6% of a 2400 x 1400 outline
   * - :doc:`place_2`
     - working copy before e18f2db
     - detailed placement
     - -6.82
     - -4,880
     - not run
     - 12.0% of tiles
     - not run
     - 1.15 mm2 cells, 48.5% of a 2820 x 1660 outline
   * - :doc:`place_3`
     - e71b540
     - detailed placement
     - -7.22
     - -4,027
     - not run
     - 16.4% of tiles
     - not run
     - 58,376 logic cells, 1.17 mm2 cells, 52.9% of a 2720 x 1600 outline
   * - :doc:`place_4`
     - c8fe798
     - detailed placement
     - -0.001
     - -0.001
     - not run
     - 18.2% of tiles
     - not run
     - 57,463 logic cells, 53.2% of a 2760 x 1620 outline
   * - :doc:`route_1`
     - RTL of c8fe798, flow of 830a20b
     - GDS, full sign-off run
     - -0.858
     - -7.678
     - -0.084
     - 0
     - 0 router markers; KLayout not finished
     - 57.5% of the notched core after the tree and repairs
   * - :doc:`signoff_1`
     - c8fe798, clean clone
     - GDS, sign-off run without DRC and LVS
     - -0.470
     - -5.261
     - -0.123
     - 0
     - 0 router markers; KLayout main deck clean, run alone later
     - 57.5% of the notched core after the tree and repairs
   * - :doc:`signoff_2`
     - 00e3655, clean clone
     - GDS, whole sign-off run
     - -0.730
     - -8.622
     - -0.128
     - 0
     - 0 router markers; KLayout main deck clean
     - 57,462 logic cells, 58.5% of the notched core after the tree and repairs
   * - :doc:`signoff_3`
     - 9b42227 on signoff_2's build folder
     - routed ECO, GDS, whole sign-off run
     - -0.075
     - -0.075
     - +0.004
     - 0
     - 0 router markers; KLayout main deck clean
     - 123 cells added by the ECO
   * - :doc:`synth_2`
     - RTL of 900a3ca, in the pilot of route_2
     - synthesis
     -
     -
     -
     -
     -
     - 57,597 logic cells, 10,812 flops at two lanes
   * - :doc:`tree_1`
     - 42d2c95 scripts on signoff_2's placement
     - clock tree only
     -
     -
     -
     -
     -
     - 1,160 trunk cells against 3,469
   * - :doc:`route_2`
     - working copy of 42d2c95, pilot
     - global routing; stopped in detailed routing
     - -0.032
     - -0.033
     - -0.046
     - 0
     - not run
     - 48.8% of the bounding core after global routing
   * - :doc:`signoff_4`
     - 0ab87d9, clean clone, to GDS; ECO steps of dfd823b after a net rename
     - GDS, routed ECO, whole sign-off run; then ``--release`` at 8e40ea2
     - +0.020
     - 0
     - +0.044
     - 0
     - 0 router markers; KLayout main deck clean
     - 57,597 logic cells, 81,520 placed cells, 56.1% of the notched core at placement; SIGNOFF PASS
   * - whole ``make signoff`` of 15c9821
     - 15c9821, clean clone; no record kept, its build was lost with its machine
     - GDS, routed ECO, whole sign-off run
     - -0.003
     - -0.003
     - +0.013
     - 0
     - not recorded
     - 56.1% of the notched core at placement; SIGNOFF FAIL (slack, electrical)
   * - :doc:`place_5`
     - working build at 7488366 with the flow changes of its commit
     - detailed placement and tree stage
     - -0.066
     - -0.241
     -
     -
     -
     - 55.5% of the notched core, 899 gate clones; clock spread 0.341 ns fails
   * - :doc:`place_6`
     - 02293ce, working build; slew limits of the flow SDC tried uncommitted
     - detailed placement and tree stage
     - -0.062
     - -0.203
     -
     -
     -
     - 55.5% of the notched core, 899 gate clones, 163 balancing buffers; clock spread 0.246 ns
   * - :doc:`signoff_5`
     - 142674a and 3a32e1c, clean clones
     - GDS, ECO rounds, whole sign-off run
     - +0.031
     - 0
     - +0.055
     - 0
     - 0 router markers; KLayout main deck clean
     - 57,526 logic cells, 79,972 placed cells, 55.5% of the notched core at placement; SIGNOFF PASS at 3a32e1c (at 142674a: FAIL on two stale pending rows)
   * - :doc:`place_7`
     - 7284328 and d23763e, working builds; the platform's wires for comparison
     - detailed placement
     - -0.387
     - -4.586
     -
     -
     -
     - 52.9% of the notched core, 604 gate clones, 1,266 tie cells, 708 reset tree buffers
   * - :doc:`signoff_6`
     - d23763e, clean clone
     - routed ECO, stopped in round 2 (RSZ-0074)
     - -0.366
     - -3.72
     - +0.055
     - 0
     - 0 router markers; not judged
     - 52.9% of the notched core at placement; paired divider misses setup; routed clock spread 0.340 ns
   * - :doc:`place_8`
     - working builds of d23763e with one change each
     - tree stage
     - +0.010
     -
     -
     -
     -
     - 53.7% of the notched core with the 11-stage divider and two-leaf clones; 52.9 to 53.4% otherwise
   * - :doc:`signoff_7`
     - bbf81cd to GDS, then the ECO and every check at c747051, one clean clone
     - GDS, ECO rounds, whole sign-off run
     - +0.105
     - 0
     - +0.054
     - 0
     - 0 router markers; KLayout main deck clean
     - 57,526 logic cells, 71,973 placed cells, 53.7% of the notched core at placement; SIGNOFF PASS
   * - :doc:`place_9`
     - working builds of 8ab385c with one setting each
     - tree stage
     - +0.000
     -
     -
     -
     -
     - 53.4% of the notched core with ``sg13g2_buf_2`` clock leaves (``clk`` spread 0.264 ns), 53.2% with four leaves a clone (0.300 ns)
   * - :doc:`signoff_8`
     - 8ab385c, clean clone, one whole run
     - GDS, ECO rounds, whole sign-off run, hand-off, release
     - +0.105
     - 0
     - +0.054
     - 0
     - 0 router markers; KLayout main deck clean
     - release 1.1: 57,526 logic cells, 71,973 placed cells, 53.7% of the notched core at placement; SIGNOFF PASS, READ-BACK PASS
   * - :doc:`signoff_9`
     - c1baca6, clean clone, one whole run
     - GDS, ECO rounds, whole sign-off run, hand-off, release
     - +0.095
     - 0
     - +0.050
     - 0
     - 0 router markers; KLayout main deck clean
     - 72,073 placed cells, 53.4% of the notched core at placement, 75.7 mW; SIGNOFF PASS, READ-BACK FAIL by 0.6 ps
   * - :doc:`place_10`
     - working builds of 6d388ac, leaf buffer varied
     - tree stage, one build through global routing
     - +0.082
     -
     -
     -
     -
     - 56,839 logic cells; 53.5% of the notched core with ``sg13g2_buf_2`` leaves (``clk`` spread 0.299 ns), 53.9% with ``sg13g2_buf_4`` (0.300 ns)
   * - :doc:`signoff_10`
     - 702df53 (``sg13g2_buf_2`` leaves), clean clone, one whole run
     - GDS, ECO rounds, whole sign-off run
     - +0.225
     - 0
     - +0.051
     - 0
     - 0 router markers; KLayout main deck clean
     - 53.5% at placement, 40.8 mW; SIGNOFF FAIL on one SRAM output at 64.75 fF against 64 fF
   * - :doc:`signoff_11`
     - 28f6034, clean clone, one whole run
     - GDS, ECO rounds, whole sign-off run, hand-off, release
     - +0.337
     - 0
     - +0.057
     - 0
     - 0 router markers; KLayout main deck clean
     - release 1.2: 53,363 logic cells, 70,094 placed cells, 53.9% of the notched core at placement, 41.4 mW; SIGNOFF PASS, READ-BACK PASS
   * - :doc:`signoff_12`
     - 97c425c to 69d16a5, clean clone, one run with the change
     - GDS, ECO round, whole sign-off run, hand-off
     - +0.240
     - 0
     - +0.055
     - 0
     - 0 router markers; KLayout main deck clean
     - base of release 1.3: spares and revision ties, ``sg13g2_buf_2`` leaves, 53.8% at placement, 41.3 mW; SIGNOFF PASS, READ-BACK PASS
   * - :doc:`change_1`
     - 69d16a5, in the run of signoff_12
     - metal-only change, its own sign-off configuration
     - +0.250
     - 0
     - +0.053
     - 0
     - 15,555 minimum-area markers on Metal2; 8 KLayout markers
     - 67 spares, no cell added or moved, frozen passes; SIGNOFF FAIL on routing, antenna, DRC and 50,910 rerouted nets
   * - :doc:`change_2`
     - 06e28f4 and 29b35d6, on the database of signoff_12 (two trials)
     - metal-only change routed with the other wires held, its own sign-off configuration
     - +0.240
     - 0
     - +0.055
     - 0
     - 15,543 minimum-area markers from the flow's extraction; 8 KLayout markers at the SRAM pins
     - 89 spares (22 as repeaters), 211 nets routed, no router marker left in the scratch session; SIGNOFF FAIL on DRC, a clock leaf's slew and 50,927 rerouted nets, all three traced to the flow; the second trial met the goals (230 rerouted) and the clock and antenna rules, and failed on 53 Metal2 markers and 2 shorts at held wires' patches
   * - :doc:`signoff_13`
     - fab814c, clean clone, one whole run with the change
     - GDS, ECO round, whole sign-off run, hand-off, release
     - +0.240
     - 0
     - +0.055
     - 0
     - 0 router markers; KLayout main deck clean
     - base of release 1.3, byte for byte that of signoff_12: 53.8% at placement, 41.3 mW; SIGNOFF PASS, READ-BACK PASS, release SIGNOFF PASS
   * - :doc:`change_3`
     - fab814c, in the run of signoff_13
     - metal-only change, its own sign-off configuration, hand-off, release
     - +0.240
     - 0
     - +0.055
     - 0
     - 0 router markers; KLayout main deck clean
     - release 1.3: 89 spares (22 as repeaters), 230 nets rerouted, no cell added, removed, moved or resized, base layers unchanged; SIGNOFF PASS, READ-BACK PASS, release SIGNOFF PASS
   * - :doc:`signoff_14`
     - bfeeb33, clean clone, one whole run with the change, beside lanes4_1
     - GDS, ECO round, whole sign-off run, hand-off, release
     - +0.240
     - 0
     - +0.055
     - 0
     - 0 router markers; KLayout main deck clean
     - two-lane base at the commit of release 1.4, byte for byte that of signoff_13; SIGNOFF PASS, READ-BACK PASS
   * - :doc:`change_4`
     - bfeeb33, in the run of signoff_14
     - metal-only change with the stronger case, its own sign-off configuration
     - +0.240
     - 0
     - +0.055
     - 0
     - 0 router markers; KLayout main deck clean
     - byte for byte the change of change_3; gate simulation with the stronger case passes; SIGNOFF PASS
   * - :doc:`lanes4_1`
     - bfeeb33, clean clone, one whole run, 6 threads
     - four-lane derivative: GDS, four ECO rounds, whole sign-off run
     - -0.009
     - -0.009
     - +0.054
     - 0
     - 0 router markers
     - 2840 x 1670 um, 52.9% at its first placement, 63,763 cells; sign-off FAIL on one setup endpoint (slack), its other checks that had ended pass; layout checks unfinished
   * - :doc:`signoff_15`
     - e3f1e20, clean clone, 6 threads, beside lanes4_2; sign-off at 150a14d
     - mended RTL: GDS, ECO round, sign-off, hand-off, release
     - +0.132
     - 0
     - +0.048
     - 0
     - 0 router markers; KLayout main deck clean
     - two-lane base of release 1.5, 54.0% at placement, 42.2 mW; reset simulation judged from the port's reset edge; SIGNOFF PASS
   * - :doc:`change_5`
     - e3f1e20, in the run of signoff_15; sign-off at 150a14d
     - metal-only change on the new base, its own sign-off configuration
     - +0.139
     - 0
     - +0.048
     - 0
     - 0 router markers; KLayout main deck clean
     - 264 nets rerouted against the goal of 250 (pending), clock spread 0.305 ns against 0.3; sign-off FAIL on that goal alone
   * - :doc:`lanes4_2`
     - e3f1e20, clean clone, 6 threads; sign-off at 150a14d
     - four-lane derivative of the mended RTL: GDS, ECO round, sign-off, power windows, hand-off, release
     - +0.183
     - 0
     - +0.042
     - 0
     - 0 router markers; KLayout main deck clean
     - 53.0% at placement, 64,150 cells; 43.2, 46.7 and 27.9 mW, 36.2 mW over a frame; sign-off FAIL only on the stale setup row, dropped since
   * - :doc:`signoff_16`
     - c271fcc, clean clone, 6 threads, beside lanes4_3; sign-off at 9aa566c
     - RTL mended again: GDS, two ECO rounds, sign-off, hand-off, release
     - +0.208
     - 0
     - +0.059
     - 0
     - 0 router markers; KLayout main deck clean
     - two-lane base of release 1.6, 54.2% at placement, 43.2 mW; gate simulation judged the memory port from power-up's reset after 9aa566c; SIGNOFF PASS
   * - :doc:`change_6`
     - c271fcc, in the run of signoff_16; sign-off at 9aa566c
     - metal-only change on the new base, its own sign-off configuration
     - -1.264
     - -1.264
     - +0.059
     - 0
     - 0 router markers; KLayout main deck clean
     - setup missed on one hclk path through 13 spares, 3 pins over the slew limit, 259 nets rerouted against 250; clock spread 0.270 ns; sign-off FAIL
   * - :doc:`lanes4_3`
     - c271fcc, clean clone, 6 threads; sign-off at 9aa566c
     - four-lane derivative of the RTL mended again: GDS, two ECO rounds, sign-off, power windows, hand-off, release
     - +0.150
     - 0
     - +0.048
     - 0
     - 0 router markers; KLayout main deck clean
     - 53.2% at placement, 64,283 cells; 44.2, 47.8 and 28.9 mW, 37.2 mW over a frame; clock spread 0.319 ns against 0.3; SIGNOFF PASS
   * - :doc:`signoff_17`
     - ca624c1, clean clone, 6 threads, beside lanes4_4; sign-off at fb0a912, release at 1c59091
     - F8 mended without the second warp copy: GDS, two ECO rounds, sign-off, hand-off, release
     - +0.143
     - 0
     - +0.062
     - 0
     - 0 router markers; KLayout main deck clean
     - two-lane base of release 1.7, 54.0% at placement, 42.1 mW; clock spread 0.241 ns; SIGNOFF PASS
   * - :doc:`change_7`
     - fb0a912, in the run of signoff_17; sign-off at b2b799a
     - metal-only change with rectified next states and the setup and slew stage
     - +0.143
     - 0
     - +0.065
     - 0
     - 0 router markers; KLayout main deck clean
     - 30 spares and 13 repeaters, 133 nets rerouted; clock spread 0.241 ns; SIGNOFF PASS
   * - :doc:`lanes4_4`
     - ca624c1, clean clone, 6 threads; routed ECO again at 1c59091; sign-off at b2b799a
     - four-lane derivative: GDS, ECO with the dummy clock loads removed, sign-off, power windows, hand-off, release
     - +0.117
     - 0
     - +0.052
     - 0
     - 0 router markers; KLayout main deck clean
     - 53.0% at placement; 40.5, 43.9 and 25.1 mW, 33.4 mW over a frame; clock spread 0.334 ns against 0.3; SIGNOFF PASS
   * - :doc:`signoff_18`
     - 1b5a9b6, clean clone, 6 threads, beside lanes4_5
     - one whole ``make signoff``: base and change, every check, hand-off, release
     - +0.143
     - 0
     - +0.062
     - 0
     - 0 router markers; KLayout main deck clean
     - the databases of signoff_17 and change_7 byte for byte; 54.0% at placement; SIGNOFF PASS on both
   * - :doc:`lanes4_5`
     - 1b5a9b6, clean clone, 6 threads
     - one whole ``make signoff-lanes4``: GDS, ECO with the clock tree mended, every check, power windows, hand-off, release
     - +0.249
     - 0
     - +0.060
     - 0
     - the ECO's router ends on 1,546 of its own violations; sign-off's routing check and KLayout main deck clean
     - 53.0% at placement; 40.7, 44.2 and 25.3 mW, 33.7 mW over a frame; clock spread 0.234 ns; SIGNOFF PASS
   * - :doc:`signoff_19`
     - 5c84f9d, clean clone, 6 threads, beside lanes4_6; release at 8bfaf3c
     - one whole ``make signoff`` with the SRAMs' antenna diodes: base and change, every check, strict antenna check, hand-off, release
     - +0.054
     - 0
     - +0.065
     - 0
     - 0 router markers; KLayout main deck clean; strict antenna check clean (8 gates over 200 before the diodes)
     - 54.0% at placement and 14,871 um2 of diodes after it; 42.1 mW; the change's hold +0.060 ns and 131 nets rerouted; SIGNOFF PASS on both
   * - :doc:`lanes4_6`
     - 5c84f9d, clean clone, 6 threads; release at 8bfaf3c
     - one whole ``make signoff-lanes4`` with the SRAMs' antenna diodes: every check, strict antenna check, power windows, hand-off, release
     - +0.105
     - 0
     - +0.058
     - 0
     - the ECO's router ends on 518 of its own violations; sign-off's routing check and KLayout main deck clean; strict antenna check clean
     - 53.0% at placement; 40.7, 44.2 and 25.3 mW, 33.7 mW over a frame; clock spread 0.225 ns; SIGNOFF PASS
