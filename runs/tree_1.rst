=====================================
tree_1: a clock tree built from leaves
=====================================

The routed block of run signoff_3 had 3.28 to 4.49 ns of insertion on ``clk`` registers and 1.21 ns of
skew. Clock power was 43.8 of 93.1 mW, five registers saw 225.8 ps of clock slew, and the last setup miss
was the enable of a frame control gate that the tree clocked 1.7 ns ahead of its launching register.

We built trees on the placed database of run signoff_2 (the RTL of commit 00e3655) in a scratch session:
the tree builder, then legalisation, with wires estimated from placement and figures at slow. Only the
tree changed between the rows, so the rows compare trees on one placement. Clock slew is the worst
register clock pin at typical, where sign-off's limit is 150 ps.

Cause
=====

The default builder makes one tree under each clock gate and one for the free registers, and balances
them at the root. The warp engine's gate alone had 5,072 registers across the die, so its tree was deep,
and the builder put a chain of delay buffers ahead of the free registers' tree to match it:

::

   2  0.206  0.604  0.384  0.384 ^ clk (in)
   1  0.021  0.059  0.293  0.678 ^ delaybuf_116_clk/X (sg13g2_buf_16)
   1  0.021  0.031  0.119  0.797 ^ delaybuf_117_clk/X (sg13g2_buf_16)
   ...                              (19 more delay buffers)
   1  0.019  0.029  0.103  2.844 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)
   2  0.045  0.038  0.108  2.952 ^ clkbuf_0_clk_regs/X (sg13g2_buf_16)

Each gate sat at the root of its own tree, so its enable saw the clock a whole tree's depth ahead of the
registers that launch it. The clock pin drove 206 fF of trunk wire itself, with 0.60 ns of slew.

Trees
=====

.. list-table::
   :header-rows: 1
   :widths: 34 24 10 12 10 10

   * - tree
     - insertion min / mean / max (ns)
     - 5th to 95th (ns)
     - trunk cells
     - gates
     - clock slew
   * - default, 100 um spacing (before)
     - 3.79 / 4.16 / 4.63
     - 0.63
     - 3,469
     - 33
     - 231 ps, 9 pins over
   * - default, 300 um spacing
     - 3.17 / 3.62 / 4.06
     - 0.62
     - 3,215
     - 33
     - not measured
   * - gates cloned per 32 registers, a tree under each, 300 um
     - 2.50 / 2.74 / 2.90
     - 0.22
     - 3,383
     - 441
     - 148 ps
   * - the same, and a pin buffer
     - 2.24 / 2.55 / 2.88
     - 0.32
     - 3,422
     - 445
     - 149 ps
   * - gates at the leaves driving up to 8 registers, 80 um groups, 500 um
     - 1.75 / 2.07 / 2.28
     - 0.27
     - 1,372
     - 2,263
     - 197 ps, 4,534 pins over
   * - leaf buffers of up to 16 registers, 500 um
     - 1.67 / 2.07 / 2.26
     - 0.26
     - 801
     - 1,122
     - 130 ps
   * - leaf buffers of up to 8 registers within 120 um, 500 um (chosen)
     - 1.79 / 2.13 / 2.33
     - 0.24
     - 1,160
     - 1,648
     - 71 ps

A gate that drives its registers itself is too weak: the ``sg13g2_slgcp_1`` reaches 150 ps at typical
near 33 fF, and eight registers with their wire load it with about 42 fF. Leaves of 16 registers break the
kit's Liberty fanout limit of 8. The chosen tree puts a ``sg13g2_buf_4`` under each gate clone and in
front of each group of free registers, so that every register is one leaf buffer from the trunk and every
gate drives one buffer input. The tree builder then builds only the trunks (``-clk_nets``), and balances
leaves whose delays differ by one gate at most.

The free registers' delay chain is gone, and the clock pin drives only its buffer, locked on the row site
beside the pin:

::

   1  0.020  0.076  0.049  0.049 ^ clk (in)
   1  0.177  0.059  0.151  0.200 ^ clk_pin_buffer/X (sg13g2_buf_16)
   2  0.175  0.090  0.489  0.689 ^ clkbuf_0_clk_tree/X (sg13g2_buf_16)

Before, with the default tree (colours span 3.79 to 4.63 ns): the west half, behind the free registers'
delay chain, arrives late, and the warp engine's gated registers early.

.. image:: tree_1_before.png
   :width: 640

After, with the leaf tree (colours span 1.79 to 2.33 ns; squares are the gate clones):

.. image:: tree_1_after.png
   :width: 640

The enable slack of the gates reads negative at this point in every row with clones, because the clones
share an enable net that only the placement repair buffers. The flow clones the gates after global
placement, ahead of that repair. How the tree holds after routing is judged in the routed runs.

Not checked here: hold, the SRAM clock move of the tree stage, and routed or extracted figures.
