=========================================================================================
signoff_19: the two-lane base and its change with the SRAMs' antenna diodes, one whole run
=========================================================================================

An SRAM's abstract gives each pin's gate area but not all of the macro's own wire between the pin and its gates,
and a driver inside a macro protects the gates that it drives only from the layer that joins them.
Sign-off's antenna check and the flow's antenna repair see a macro only through its abstract, and the
kit's antenna deck lets any diffusion on a net protect all of its layers. The strict copy of that deck
(``tests/gate/antenna_strict.py``) counts a layer's metal only where a diffusion joins the gate up to that
layer, and it reads the macros' own metal and gates in the GDS. On the base of release 1.8, rebuilt at
4eef95b on a clean clone and stopped before its routed ECO, it found:

::

   antenna: macro nets without a diode: 2320 at macro inputs, 384 from macro outputs
   antenna: 8 gates over the strict deck's limit of 200 on 6_final.gds, 19.9 min
     Ant.b_Metal3  232.4  394.55  528.60  warp_engine.cache/g_bank\[2\].bank/macro/A_ADDR[6] (nearest pin, net warp_engine.cache/g_bank\[2\].bank/net12864)
     Ant.b_Metal4  212.2  1777.34 526.79  warp_engine.cache/g_bank\[3\].bank/macro/A_BIST_ADDR[5] (nearest pin, net net1365)
     Ant.b_Metal4  204.6  1405.48 493.19  warp_engine.cache/g_bank\[3\].bank/macro/A_DIN[2] (nearest pin, net warp_engine.cache/net13062)
     Ant.b_Metal4  200.6  1405.48 132.11  warp_engine.cache/g_bank\[1\].bank/macro/A_DIN[2] (nearest pin, net warp_engine.cache/net13062)
   ANTENNA FAIL

Each input has two gates, so the eight gates are four pins, in three tile cache banks. One of them is a
BIST pin, whose net ``net1365`` a ``sg13g2_tielo`` drives with eight other pins.

On three drawn gates (``make ci-antenna``) the strict check flags a bare gate and one whose diode joins
only at Metal3, and passes one whose diode joins at Metal1. With the kit's own deck in its place, only the
bare gate is flagged, so the drawn cases fail on the diode joined at Metal3.

Commit 5c84f9d places an ``sg13g2_antennanp`` beside each SRAM input and beside each gate that an SRAM
output drives, after the clock tree and before global routing (``flow/scripts/pre_global_route.tcl``),
and ``make signoff`` runs the strict check on each final GDS. On a clean clone of 5c84f9d with 6 threads,
one whole ``make signoff NUM_CORES=6`` ran from 14:20 to 17:09, 169 minutes, side by side with the derivative's
``make signoff-lanes4`` (:doc:`lanes4_6`), and every check in it passed. The base's utilization at
placement stays 54.0% against the requirements' 53% (pending row ``utilization``), so the two-lane block
is not signed off at the targets.

.. image:: signoff_19.png
   :width: 640
   :alt: routed two-lane base of release 1.9, cells coloured by unit, the spare cells marked in 58 clusters, eight SRAMs and the pins

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - stage
     - minutes
     - result
   * - synthesis to the clock tree
     - 17
     - 57,110 cells; utilization 0.540 of the notched core
   * - global route with the diodes and repair
     - 9
     - 2,732 diodes legalized, mean displacement of the moved cells 0.5 um; no overflow (Metal2 48.5%, Metal3 50.2%)
   * - detailed route, final report
     - 34
     - 0 violations
   * - routed ECO
     - 16
     - round 0 buffered two nets over a limit, round 1 met every target
   * - project's checks, strict antenna check and ``signoff run --record``
     - 30
     - all pass
   * - the change (``make change``)
     - 26
     - 116 nets routed again with every other wire held, 4 of them again for the antenna rule, no touched pin under 0.05 ns of setup or over its slew limit
   * - the change's checks, strict antenna check and ``--record``
     - 37
     - all pass

::

   macro diodes: 2348 at macro inputs, 384 at gates that macros drive
   eco round 0: setup 0.021 ns, hold 0.068 ns, 2 nets over a limit, targets 0.02 and 0.02 ns: not met
   eco round 1: setup 0.054 ns, hold 0.065 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: met
   CHECK PASS: constraints, macros, supplies and scan chains
   FLOORPLAN PASS
   CLOCK clk  registers pins   9216  insertion min 1.408 mean 1.738 max 1.981 ns  skew 0.572 ns  5th to 95th 0.240 ns
   CLOCK PASS: clk registers within the tree budget
   SCAN SHIFT PASS
   RESET X PASS
   SIGNOFF PASS hakea_ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   antenna: macro nets without a diode: 0 at macro inputs, 19 from macro outputs
   antenna: 0 gates over the strict deck's limit of 200 on 6_final.gds, 23.1 min
   ANTENNA PASS
   change: pass 3 (edits) routed 116 nets, 0 markers left
   change: pass 2 (edits_antenna) routed 4 nets, 0 markers left
   change: 0 pins of 431 on touched nets miss setup, 0 miss hold, 0 are over the slew limit
   CLOCK clk  registers pins   9214  insertion min 1.408 mean 1.738 max 1.981 ns  skew 0.573 ns  5th to 95th 0.241 ns   (change)
   CLOCK PASS: clk registers within the tree budget                                                                        (change)
   SCAN SHIFT PASS                                                                                                         (change)
   RESET X PASS                                                                                                            (change)
   SIGNOFF PASS hakea_ipm_change: 30 passed; not applicable: rebuilt, levels, faults, record
   antenna: macro nets without a diode: 0 at macro inputs, 19 from macro outputs                                          (change)
   antenna: 0 gates over the strict deck's limit of 200 on 6_final.gds, 31.3 min                                          (change)
   ANTENNA PASS                                                                                                            (change)

The base's final database has the MD5 checksum ``b59aaea3d047cdd20139140ca7ba3da9`` and the changed
database ``09cd781603cc3826b009c8e8b71643cd``. The base holds 2,802 diodes, the 2,732 of the SRAMs and 70 of the antenna
repair.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure
     - signoff_17 (base)
     - signoff_19 (base)
     - change_7
     - signoff_19 (change)
   * - setup at slow, typical, fast (ns)
     - +0.143, +1.730, +2.468
     - +0.054, +1.737, +2.476
     - +0.143, +1.729, +2.468
     - +0.054, +1.737, +2.476
   * - hold at fast, slow, typical (ns)
     - +0.062, +0.164, +0.125
     - +0.065, +0.131, +0.095
     - +0.065, +0.164, +0.126
     - +0.060, +0.131, +0.095
   * - shift mode setup at slow, hold at fast (ns)
     - +5.806, +0.062
     - +5.755, +0.065
     -
     - +5.755, +0.060
   * - power on the sustained warp (mW)
     - 42.1
     - 42.1 (clock network 28.3)
     - 42.1
     - 42.1
   * - static IR drop
     - 0.060%
     - 0.062%
     -
     - 0.060%
   * - clock tree on ``clk`` registers, mean and 5th to 95th
     - 1.738 ns, 0.241 ns
     - 1.738 ns, 0.240 ns
     - 1.739 ns, 0.241 ns
     - 1.738 ns, 0.241 ns
   * - strict antenna check, gates over 200
     - not run (8 on the rebuild above, before its ECO)
     - none
     - not run
     - none
   * - cell area, final (um2)
     -
     - 1,338,967
     -
     -
   * - nets routed again by the change (sign-off)
     -
     -
     - 133
     - 131

The ECO's round 1 ended on +0.054 ns of setup against its target of 0.02 ns. The change took the same 30 spares and 13 repeaters as
:doc:`change_7`, since the spares and the cells are placed as there, and only the diodes are new.

Hand-off and release
====================

In the same clone, ``make handoff HANDOFF_THREADS=2`` on the base ended ``READ-BACK PASS``. On the change,
``make handoff HANDOFF_THREADS=2 HANDOFF_FLOW=build/flow/results/ihp-sg13g2/hakea_ipm/change
HANDOFF_SIGNOFF=build/signoff/hakea_ipm_change HANDOFF_OUT=build/handoff_change HANDOFF_RUN=<clone>`` ended
``READ-BACK PASS``, and its tables are those that the integration notes include. The clone was then
brought to 8bfaf3c, which adds only the bench's check of the interrupt after a close by the line counter,
and ``--release`` ran on the same databases:

::

   SIGNOFF PASS hakea_ipm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hakea_ipm_change: 31 passed; not applicable: rebuilt, levels, faults

Not run or not checked
======================

- The kit's extra DRC rule decks.
- 19 SRAM read data nets of the base were buffered by the global route's repair after the diodes went
  in, so the buffer that the SRAM drives there has no diode beside it. The strict check passes on them.
- The strict check names the instance under a flagged gate, and inside an SRAM only the input pin
  nearest to the gate. The pins named above are found that way.
- The strict run before the fix was on the base of release 1.8 before its routed ECO, not on its final
  GDS.
- The change's eight new flops stay outside the scan chains, 27 of its connections longer than a cluster
  pitch stay unrepeated, and the flow times the change on its own extraction, as in :doc:`change_7`.
