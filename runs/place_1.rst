====================================
place_1: first placement, first cut
====================================

The first run through detailed placement used the plan's first-cut outline (2400 x 1400 um, notch at
x >= 1560 and y >= 840) at two lanes, on the tree of commit 3db65c0 with ``THETA_LANES`` changed to 2.

What the tools said::

   [3_5_place_dp] Design area 2008019 um^2 61% utilization.
   tns max -9521.82
   wns max -7.04
   Startpoint: test_mode (input port clocked by clk)
   Endpoint: warp_engine.cache/slot_filled[30]$_DFFE_PN0P_ (recovery check against rising-edge clock clk)

Diagnosis:

- Utilization was 71.6% of the notched core (1.25 mm2 of cells after scan and repair, 0.758 mm2 of
  macros, 2.805 mm2 of core). The outline was drawn for 0.77 mm2 of cells.
- The flow's SDC left ``test_mode`` free, so the reset bypass mux put the ``test_mode`` pin on every
  reset pin, and recovery was timed from a port that is static in functional operation.
- With that held off, the worst groups were inside the warp engine: the tag check loop of the tile cache
  (-7.04 ns, check_tx through the 32:1 tag mux, compare, miss select and allocate back to the check
  register) and the 2x2 byte select of the blend (-5.9 ns).

Fixes that followed: the flow's functional SDC holds ``test_mode`` at 0 with a written reason, and the
floorplan script sizes the outline from the synthesized area (:doc:`place_2`). The warp engine's tag check
and byte select are being pipelined in the RTL.

Not run: clock tree, routing, hold, DRC.
