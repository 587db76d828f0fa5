===================
Integration notes
===================

These notes are for placing ``hakea_ipm`` in the camera chip. The ports and registers are in
:doc:`interface`.

Placement and pins
==================

The block is a rectangle with its northeast corner notched out for the image signal processor's line
buffers. The edge stream pins lie on the notch's inner edges in the upstream processor's pin order, so the
edge detector's outputs reach them with short, straight wires. The edge stream budget of 2.6 ns each way
assumes that neighbour sits against the notch. AXI, top view, ``clk``, ``rst_n`` and scan pins are on the
south edge, and AHB-Lite, ``hclk``, ``hresetn`` and ``irq`` on the west edge.

Signals use Metal1 to Metal5. The supply pins are TopMetal1 stripes, and TopMetal2 is free for the chip's
grid. The block's static IR drop budget of 3% per rail is measured from its TopMetal1 pins, so the chip's
grid above must add its own share on top.

Clocks and resets
=================

- ``clk`` (137 MHz) and ``hclk`` (66 MHz) are asynchronous. All crossings inside the block are handshakes
  through two-flop synchronizers and need nothing from the chip's constraints beyond the block's SDC.
- ``rst_n`` and ``hresetn`` may be asserted asynchronously and are released inside the block on their own
  clocks. Either may be asserted alone.
- While ``rst_n`` alone is asserted the frame memory path must keep running, because the block drains the
  reads it has in flight before its read port resets. When the chip also resets the memory path, it must
  assert ``hresetn`` with ``rst_n``, which clears the read port at once. The converse holds too: with both
  resets asserted the memory path must be reset as well, or have no read of this block in flight, because
  a late beat would be taken as the first beat of the next burst.
- ``test_mode`` makes both resets come straight from the pins for scan.

Software sequence
=================

1. Release ``hresetn``, then ``rst_n`` (either order works).
2. Write the configuration registers, then write CTRL with COMMIT set and, if wanted, IRQ_ENABLE.
3. Start the edge stream. The first ``edge_tuser`` starts the first frame.
4. On each interrupt read the results and clear FRAME_DONE. Write the next frame's LUMA_BASE and commit
   before that frame's first line if the frame buffers rotate.

Program LINE_PERIOD and FRAME_LINES from the sensor's timing, and set the warp row past the last luma row
that the frame writer stores plus its write latency. The region must end at least one line before the next
frame's region starts. HOLDOFF_COUNT and SKIP_COUNT stay at zero when these rules are kept.

Test
====

Scan has ten chains, nine on ``clk`` and one on ``hclk``. ``scan_en`` also drives the clock gates' test
enable. In shift mode both clocks run at 25 MHz with 10 ns of port budget each way.

Views
=====

The hand-off holds the GDS, the LEF abstract, Liberty views at the slow and fast corners, the final
netlist, SPEF at both corners, the SDC of each mode, this specification, the reference model and the
testbench. ``make views`` rebuilds them from the routed database.
