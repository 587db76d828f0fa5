=========================================================
signoff_3: routed ECO on signoff_2's database, flow of 9b42227
=========================================================

A working run, not a whole ``make signoff``. A copy of the build folder of :doc:`signoff_2` (commit
00e3655) was brought to commit 9b42227. That commit adds the routed ECO stage and changes no input of
the stages up to GDS, so those stages were not run again. The ECO recipe of ``make eco`` then ran on the
copy, with 8 threads:

- ``signoff run --only parasitics`` on the routed block;
- ``flow/scripts/eco.tcl`` in the flow variant ``eco``;
- the flow's final report and GDS.

The project's clock report, both gate-level simulations and the whole ``signoff run`` followed, without
``--record``. The ECO stage took about 47 minutes on a machine shared with other runs.

.. image:: signoff_3.png
   :width: 420
   :alt: routed hakea_ipm after the ECO, notched outline, eight SRAMs in rows, fill over the core

What the tools said::

   [eco] before, sign-off parasitics: setup WNS -0.73 ns, TNS -16.48 ns; hold WNS -0.13 ns
   [eco] 15 nets over a load or slew limit buffered at their drivers
   [eco] repair_timing: 53 setup endpoints, 6 cells resized, final WNS +0.031 ns;
         117 hold endpoints, 108 buffers, final WNS +0.030 ns
   [eco] after repair, new nets without wires: setup WNS 0.03 ns, TNS 0.00, hold WNS 0.03 ns
   [eco] 123 cells added, 271 nets routed again
   [eco] violations by iteration 1050, 433, 409, 4, 0; then 185, 8, 4, 0 after one antenna round;
         antenna check 0 nets
   clock report: clk registers 3.278 / 3.788 / 4.492 ns, skew 1.214 ns; SRAMs 3.031 ns mean;
                 hclk registers 2.062 ns mean, skew 0.320 ns
   scan_shift.py on the ECO's 6_final: SCAN SHIFT PASS
   reset_x.py on the ECO's 6_final: RESET X PASS

Worst slack of each kind from the sign-off run (ns)::

   func  slow  setup -0.075  recovery +0.257  hold +0.046  removal +0.382
   func  typ   setup +1.610  recovery +2.206  hold +0.055
   func  fast  setup +2.369  recovery +3.110  hold +0.004  removal +0.155
   shift slow  setup +4.045  hold +0.093;  typ hold +0.055;  fast hold +0.004

The sign-off run ended ``SIGNOFF FAIL hakea_ipm (not signed off): 26 passed; failed: electrical, record;
open: slack, clocks``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, structure, equiv, crossings, coverage, placement, antenna, parasitics,
       grid, corners, power, macros, gatesim, constrained, exceptions, sdc, ir, routing, mutants, rtl
     - pass
   * - slack (open)
     - one endpoint: setup -0.075 ns at slow, ``frame_ctrl/phase[0]`` to the enable of the clock gate
       ``frame_ctrl/step_copy``; recovery, hold and removal pass at every corner in both modes
   * - electrical
     - every slew, capacitance, fanout and port buffer item passes; the check fails only because the
       pending row of :doc:`signoff_2` no longer covers a miss
   * - clocks (open)
     - as in :doc:`signoff_2`: 5 register clock pins up to 225.8 ps of slew at typical, 4 port registers up
       to 0.538 ns from the mean arrival against 0.5 ns
   * - drc, lvs
     - pass: the kit's main deck finds nothing (2,239 s; extra rule decks not run), LVS 11 of 11 items
   * - record
     - fails on ``setup_slack_ns``: -0.075 ns against the -0.730 ns that :doc:`signoff_2` recorded in
       ``runs/signoff.csv``. This run did not use ``--record``, so the file keeps signoff_2's figures.

Worst path::

   setup/func/slow  -0.075 ns  frame_ctrl/phase[0]/Q (arrives 5.04 ns) through the frame control's phase
                    decode and the enable buffer to frame_ctrl/step_copy.gate.gate_cell/GATE, whose
                    clock arrives at 2.88 ns, 1.7 ns before that of the register that launches the
                    enable (4.58 ns)

Diagnosis: repair against sign-off's own parasitics closes what the flow's estimates left. It fixes
setup, recovery and hold, and the load and slew misses. The one path left ends on a clock gate enable.
The gate sits high in the tree, so its enable has 1.7 ns less than a register-to-register path.
``repair_timing`` could not rebuffer that path (RSZ-0075 on the frame control's phase decode). The
clock misses are the tree's and are unchanged.
