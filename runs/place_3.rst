==========================================
place_3: units restructured, clean clone
==========================================

``make ci`` on a clean clone of commit e71b540 (8 threads, 8 min 35 s in all) ran the function checks and
the flow through detailed placement. The edge receiver, vote lanes, banks, pose estimator, peak finder and
the control units had been restructured after :doc:`place_2`; the warp engine had not.

.. image:: place_3.png
   :width: 480

What the tools said::

   synthesized cells 0.966 mm2, 1.166 mm2 expected at placement, outline 2720 x 1600 um
   [3_3_place_gp] GPL-0042 Number of overflowed tiles: 13690 (16.36%)
   [3_3_place_gp] GPL-1005 Routability final weighted congestion: 1.0687
   func.sdc slow: setup WNS -7.218 ns, TNS -4027.162 ns
   func.sdc fast: setup WNS 1.059 ns, TNS 0.000 ns
   utilization 0.529 of the notched core (1.171 mm2 cells, 0.758 mm2 macros, 3.647 mm2 core)
   PASS  mutants  86.667 % (at least 85), 26 of 30 caught; 95 % (at least 70), 19 of 20 caught

Worst slack by unit pair (``flow/scripts/triage_paths.tcl``):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ns)
   * - warp_engine.cache
     - warp_engine.blend
     - -7.218
   * - warp_engine.cache
     - warp_engine.cache
     - -6.255
   * - warp_engine.blend
     - warp_engine.coord
     - -4.266
   * - warp_engine.coord
     - warp_engine.coord
     - -2.746
   * - warp_engine.blend
     - warp_engine.blend
     - -1.668
   * - edge_rx
     - edge_rx
     - -1.294
   * - view_tready
     - warp_engine.blend
     - -0.195
   * - axi_arready
     - warp_engine.cache
     - -0.153

Diagnosis: every unit but the warp engine and the edge receiver's pop loop now meets 7.30 ns at placement.
The edge receiver's loop from its registered source select to the frame start flags had read +0.535 ns
in its engineer's own placement and moved by 1.8 ns with this placement. The warp engine's tag check,
byte select and credit return still hold long chains of logic in one cycle. The estimated congestion
(16% of tiles over) is high for the routing that follows.

Utilization came to 52.9% against the 53% target, with the scan twins counted.

Not run: clock tree, routing, hold, DRC.
