=====================================================
route_1: first routed block and full sign-off run
=====================================================

The first run to GDS was made on a working tree with the RTL of commit c8fe798 and the flow of commit
830a20b (scan stitching, SRAM clock tap-up, scan enable false in the flow), 8 threads. Its database was
then judged by a full ``signoff run`` with the sign-off configuration of c8fe798, and the constraint and
configuration faults that run showed were fixed in commit 0abd041 and checked again on the same layout.

.. image:: route_1.png
   :width: 480

What the tools said::

   [4_1_cts] register clock arrival: mean 4.174 ns over 9115 pins
   [4_1_cts] SRAM clocks 4.55 to 4.74 ns before the tap-up, 3.36 to 3.56 ns after
   [4_1_cts] repair_timing: final WNS -0.990 ns, 2 endpoints (scan_in[9] to the first flop of chain 9)
   [4_1_cts] hold repair: 1,185 buffers
   [5_1_grt] Metal2 49.24%, Metal3 49.47%, Metal4 12.91%, Metal5 16.77%, overflow 0
   [5_1_grt] RSZ-0046 Found 238 endpoints with hold violations; after repair WNS (hold) +0.051 ns
   [5_1_grt] GRT-0012 Found 145 antenna violations ... 0 antenna violations
   [5_2_route] violations by iteration 9527, 3035, 2392, 30, 2, 1, 1, 0; 19 diodes, then 190, 19, 9, 0
   [5_2_route] Total wire length = 4131647 um, vias 523041
   [6_report] flow SDC: wns max -0.54, tns max -1.60

Clock report (``flow/scripts/clock_report.tcl`` on the final database with its SPEF, slow corner):

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - pins
     - insertion min / mean / max (ns)
     - skew (ns)
   * - ``clk``
     - registers
     - 9,115
     - 3.329 / 3.838 / 4.649
     - 1.320
   * - ``clk``
     - SRAMs
     - 12
     - 3.003 / 3.089 / 3.159
     - 0.157
   * - ``hclk``
     - registers
     - 1,682
     - 1.885 / 2.051 / 2.207
     - 0.322

The full sign-off run (configuration of c8fe798):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage, mutants, equiv, rtl, gatesim, crossings, placement, macros,
       grid, routing, antenna, parasitics, corners, sdc, lvs
     - pass (mutants 27 of 30 and 20 of 20; gatesim 24 of 24; routing with no marker; LVS 11 of 11)
   * - structure
     - fail: the allowances for the unstitched scan ports matched nothing
   * - exceptions
     - fail: the scan enable's false path matched no path in either mode
   * - constrained
     - fail: the scan data ports, timed against both clocks, made unbounded crossings
   * - power, ir
     - error: the power window named the figures with their ``bench_`` prefix. After the fix: 93.1 mW at
       the typical corner over the 160 us of the sustained warp (43.9 mW in the clock network, 12.3 mW in
       the SRAMs), and a static drop of 0.086% on VDD and 0.069% on VSS. The grid is fed over every
       TopMetal1 block pin, which shows little, since the chip's feed points are not known yet.
   * - slack
     - fail, see below
   * - electrical
     - fail: 18 pins over the slew limit (worst 3.12 ns in ``ahb_regs``), 40 SRAM read data pins over their
       64 fF limit (worst 102.8 fF on ``warp_engine.cache`` bank 1), 11 scan ports with no port buffer
   * - clocks
     - fail: 2 register clock pins at 191 ps of slew at the typical corner (limit 150 ps)
   * - drc
     - not finished: the kit's deck had run for more than 95 minutes when this record was written

Worst paths of the ``slack`` check::

   setup/func/slow     -0.858 ns  frame_ctrl/row[0] to frame_ctrl/warp_copy.gate.gate_cell/GATE; 24 endpoints
   recovery/func/slow  -0.235 ns  core_reset.release_n to warp_engine.coord/xy_row_step/RESET_B; 6 endpoints
   hold/func/fast      -0.084 ns  vote_array.g_lane[0].lane/vote_weight[2] to g_bank[2].bank/issue_weight[2]; 15 endpoints
   hold/func/slow      -0.072 ns  warp_engine.cache/stop_sync.meta to core_reset.meta/SCD; 5 endpoints
   output_hold/fast    -0.006 ns  warp_engine.blend/view_tdata[7] to view_tdata[7]; 5 endpoints
   hold/shift/slow     -2.133 ns  ahb_regs/committed_copy to frame_ctrl/shadow_copy/D; 438 endpoints
   removal/shift/slow  -0.774 ns  hresetn to axi_reset.meta/RESET_B; 2 endpoints

Diagnosis and fixes:

- The shift mode timed the functional inputs between the two clocks for hold, although no chain mixes
  clocks, and the reset pins' removal, although the tester holds them. The shift SDC now bounds the
  crossings by one shift period with no hold relation and holds both resets at 1. On the same layout the
  shift mode then kept only the hold misses that the functional mode has too.
- The flow's own scan exceptions moved to ``flow/constraints/flow.sdc``, which sources ``func.sdc``, so the
  sign-off modes no longer carry an exception that matches nothing. Each scan port is now timed against
  its own chain's clock. Crossings, exceptions and structure then passed on the same layout, and power
  ran.
- The clock gate enables of the frame control's configuration copies miss by up to 0.86 ns. The gates
  sit high in the tree (their clock arrives about 1.6 ns before the launching registers'), and the flow's
  timing repair does not work on clock gating checks, so it never saw them. Not fixed yet.
- The tree builder balanced the SRAMs and clock gates against the registers with about 2 ns of delay
  buffers at the root of the register tree, which gives 3.8 ns of insertion and 1.3 ns of skew. An
  experiment with ``-no_insertion_delay`` on the placed database gave 2.3 ns of skew, so it was dropped.
- The SRAM read data nets exceed the macros' 64 fF output limit, which ``repair_design`` does not repair
  on macro pins. The scan ports have no port buffer because the chains are stitched after the flow buffers
  the ports. Not fixed yet.

Not run here: the project's scan shift and reset simulations on this database (they ran on the placed
one), and ``--record``.
