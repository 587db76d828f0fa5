=============================================================
place_5: enable bound, shared gate clones, reset trees
=============================================================

Three changes to placement and the tree were judged at detailed placement and at the tree stage, with the
RTL of the registered ``ahb_hreadyout`` (7488366) and 8 threads, in one working build. No routing ran.

- The setup pass after placement bounds the paths into the clock gates' enable pins by the gates' 0.4 ns
  lead (``set_max_delay`` of the clock period less the lead, taken off after the pass), in place of a
  latency on the gates' clock pins, which had also tightened every path into a gated register.
- Each clone of a clock gate drives the leaf buffers of a neighbourhood instead of one.
- Each synchronized reset gets a tree of ``sg13g2_buf_8`` at the centre of its loads, at most 8 loads a
  stage, built after global placement like the enable trees.

What the tools said::

   [3_3_place_gp] clock gates: 33, clones added: 899, gated leaf buffers: 1695
   [3_3_place_gp] core_reset.sync_rst_n: 2345 reset pins behind reset_tree1
   [3_3_place_gp] fab_rst_n: 882 reset pins behind reset_tree2
   [check-place] utilization 0.555 of the notched core ... FLOORPLAN PASS
   [check-place] func.sdc slow: setup WNS -0.066 ns, TNS -0.241 ns
   [clock_report, 4_cts, placement parasitics]
   CLOCK clk  registers pins   9115  insertion min 1.708 mean 2.163 max 2.471 ns  5th to 95th 0.341 ns
   CLOCK FAIL: 5th to 95th percentile 0.341 ns is over the budget of 0.3 ns

.. list-table::
   :header-rows: 1

   * - figure
     - enable bound only
     - clones of up to 8 leaves within 240 um
     - clones of up to 2 leaves within 120 um (committed)
   * - gate clones
     - 1,668 (as signoff_4)
     - 395
     - 899
   * - utilization at placement
     - 0.561, floorplan check fails
     - 0.551
     - 0.555
   * - placed slow setup WNS, check-place
     - -0.011 ns (signoff_4: -0.012 ns, 284 endpoints at -0.439 ns inside the setup pass)
     - +0.015 ns
     - -0.066 ns
   * - ``clk`` insertion at the tree stage, min / mean / max
     - not run (tree_1: 1.79 / 2.13 / 2.33 ns)
     - 1.70 / 2.32 / 2.67 ns
     - 1.71 / 2.16 / 2.47 ns
   * - ``clk`` 5th to 95th percentile, budget 0.3 ns
     - not run (tree_1: 0.24 ns)
     - 0.626 ns, fails
     - 0.341 ns, fails

A clone that drives several leaf buffers loads its ``sg13g2_slgcp_1`` with their inputs and the wire
between them, and the tree builder, which sees only the clone's clock pin, does not balance that delay.
Eight leaves over 240 um doubled the spread. Two leaves over 120 um keep the floorplan check but still
miss the budget by 41 ps at the tree stage. Neither was routed, so clock and total power are not measured.

Reset trees, recovery at slow with ideal clocks and placement parasitics, over the 3,278 reset pins
that the synchronizers drive:

.. list-table::
   :header-rows: 1

   * - figure
     - fanout buffers from placement repair
     - reset trees (8-leaf build)
   * - arrival, min / 5th / 95th / max
     - 0.98 / 2.76 / 4.83 / 5.65 ns
     - 1.07 / 2.56 / 3.21 / 3.81 ns
   * - worst recovery slack
     - +1.07 ns
     - +3.26 ns

Not run: routing, extraction, hold, power and the clock report on a routed tree. The clock budget fails
on the committed setting, and the gate clones stay open.
