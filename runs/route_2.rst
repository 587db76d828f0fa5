==========================================
route_2: the leaf tree through global routing
==========================================

A pilot of the flow on the working copy that became commit 42d2c95, from synthesis to global routing,
on 8 threads, to judge the leaf tree in the flow before a whole run. Detailed routing was stopped after
a few minutes to free the machine for the whole run of 0ab87d9.

Tree stage
==========

The tree stage found the mean register arrival at 2.121 ns at slow with wires estimated from placement,
and put 557 hold buffers in, against 3,299 in run signoff_2. Before its repair, the stage found 85 setup
misses, every one at the enable of a gate clone:

::

   0* | ... |   -0.391 |  -84.2 |  -9.0 |  85 | ahb_regs/committed_copy/gate.gate_cell_group73/GATE
   2* | ... |   -0.242 |  -83.8 |  -6.3 |  85 | warp_engine.clock_gate.gate_cell_group576/GATE
  10* | ... |   -0.242 |  -83.8 |  -6.3 |  85 | warp_engine.clock_gate.gate_cell_group576/GATE

The placement repair had built the enables' fanout to the clones from ``sg13g2_buf_1`` stages of up to
0.9 ns each, and with ideal clocks it had repaired them to +0.006 ns, although each clone is clocked
about 0.4 ns ahead of its registers in the built tree. The tree stage's repair could not improve them.
Commit 115ff91 gives such an enable its own tree of ``sg13g2_buf_8`` and lets the placement repair see
the gates' lead.

Global routing
==============

::

   [INFO GRT-0019] Found 4384 clock nets.
   Total          2123143        595106           28.03%             0 /  0 /  0

No overflow, with clock nets on Metal3 to Metal5, in 14.5 minutes against 40 in run signoff_2. After the
stage's repair, setup was -0.032 ns on 2 endpoints and hold -0.046 ns on one.

The trunk net ``clknet_2_1_0_clk_tree`` drove 12 loads against the Liberty fanout limit of 8, because the
tree stage had moved all eight clock pins of the accumulator SRAMs onto it. Commit 0ab87d9 stops a pin
below a net that already drives 8 loads. Other nets read over the limit in OpenROAD only by counting
antenna diodes, which the sign-off command leaves out of fanout.

Not run: detailed routing, extraction and sign-off.
