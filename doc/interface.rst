=========================
Hakea-IPM interface
=========================

The block has four interfaces on the core clock (edge stream in, frame memory read, top view out, test) and
one on the fabric clock (AHB-Lite control with the interrupt). Everything here is seen at the ports of
``hakea_ipm`` and is enough to verify the block from.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - port
     - dir
     - bits
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 7.30 ns
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assert
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 15.15 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     -
     - fabric reset, active low, asynchronous assert, released on an ``hclk`` rising edge
   * - ``edge_tdata``
     - in
     - 32
     - clk
     - column [10:0], row [21:11], gradient code [27:22], weight [31:28]
   * - ``edge_tvalid``
     - in
     - 1
     - clk
     - beat valid
   * - ``edge_tready``
     - out
     - 1
     - clk
     - beat accepted when high with ``edge_tvalid``; from a flop
   * - ``edge_tuser``
     - in
     - 1
     - clk
     - first beat of a frame
   * - ``edge_tlast``
     - in
     - 1
     - clk
     - last beat of a line; not used
   * - ``axi_arid``
     - out
     - 2
     - clk
     - always 0
   * - ``axi_araddr``
     - out
     - 32
     - clk
     - burst address, 32-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - clk
     - always 3 (4 beats)
   * - ``axi_arsize``
     - out
     - 3
     - clk
     - always 3 (8 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - clk
     - always 1 (INCR)
   * - ``axi_arvalid``
     - out
     - 1
     - clk
     - from a flop
   * - ``axi_arready``
     - in
     - 1
     - clk
     -
   * - ``axi_rid``
     - in
     - 2
     - clk
     - not used; every read has ID 0
   * - ``axi_rdata``
     - in
     - 64
     - clk
     - byte i is the pixel at the burst's column + 8 x beat + i
   * - ``axi_rresp``
     - in
     - 2
     - clk
     - OKAY, or SLVERR and DECERR, which fill the tile with the border value
   * - ``axi_rlast``
     - in
     - 1
     - clk
     - last beat of a burst
   * - ``axi_rvalid``
     - in
     - 1
     - clk
     -
   * - ``axi_rready``
     - out
     - 1
     - clk
     - from a flop
   * - ``view_tdata``
     - out
     - 8
     - clk
     - top view pixel
   * - ``view_tvalid``
     - out
     - 1
     - clk
     - from a flop
   * - ``view_tready``
     - in
     - 1
     - clk
     -
   * - ``view_tuser``
     - out
     - 1
     - clk
     - first pixel of a view
   * - ``view_tlast``
     - out
     - 1
     - clk
     - last pixel of a view row
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - from one flop, which ``hresetn`` sets, through one inverter (see below)
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - from flops
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - always OKAY
   * - ``irq``
     - out
     - 1
     - hclk
     - level, FRAME_DONE and IRQ_ENABLE, from a flop
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - resets come from the pins
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     -
     - scan chains 0 to 8 on ``clk``, chain 9 on ``hclk``

Edge stream
===========

A beat is accepted on a rising ``clk`` edge with ``edge_tvalid`` and ``edge_tready`` high. ``edge_tready``
is low while ``rst_n`` is asserted, until the accumulator clear and the first configuration transfer after
reset have finished, and while an in-region beat of a new frame waits for the previous frame's clear. With
two lanes the lanes take one voting beat every second cycle. The two-entry skid buffer absorbs a short
burst, so ``edge_tready`` goes low only once the buffer has filled, and then in every second cycle while
voting beats keep coming. Beats outside the region are taken at full rate. Beats before the first ``edge_tuser``
after reset are accepted and dropped.

Frame memory
============

A tile miss issues 8 bursts, one per tile row, in row order, each of 4 beats of 8 bytes at
LUMA_BASE + (8 ty + i) LUMA_STRIDE + 32 tx. Only tiles that the footprint of a pixel inside the frame touches
are read. The responses must return in order on ID 0. ``axi_rready`` is high whenever a burst is outstanding. No address is issued while ``rst_n`` is asserted, except that an address
handshake in progress is completed.

Top view
========

Each warp emits width x height pixels in raster order. ``view_tuser`` marks pixel (0, 0) and ``view_tlast``
the last pixel of each row. The stream holds its data while ``view_tready`` is low.

Registers
=========

Addresses are byte addresses on ``ahb_haddr``. Every access is a 32-bit word access, whatever
``ahb_hsize`` says. ``ahb_haddr[1:0]`` are ignored, so any access reads or writes the whole word. Unmapped addresses read 0 and ignore writes. Fields not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 50 18

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ID
     - RO
     - 0x4950_4D01
     -
   * - 0x004
     - CTRL
     - RW
     - [0] COMMIT: write 1 to commit; reads 1 while a configuration transfer is pending, including the
       one that the core asks for when it leaves reset; [1] IRQ_ENABLE
     - 0
   * - 0x008
     - STATUS
     - RO, W1C
     - [0] FRAME_DONE (W1C), [1] MEASURED, [2] LEFT_FOUND, [3] RIGHT_FOUND, [4] AXI_ERROR (W1C),
       [5] CORE_IN_RESET (RO)
     - 0
   * - 0x00C
     - FRAME_COUNT
     - RO
     - [15:0] results published since reset
     - 0
   * - 0x010
     - HOLDOFF_COUNT
     - RO
     - [15:0] cycles an in-region beat was held off, saturating, updated when a result lands
     - 0
   * - 0x014
     - SKIP_COUNT
     - RO
     - [15:0] warps skipped, saturating, updated when a result lands
     - 0
   * - 0x020
     - CAM_CENTER
     - RW
     - cx [10:0], cy [26:16], pixels
     - 960, 540
   * - 0x024
     - CAM_FOCAL
     - RW
     - f [11:0], pixels
     - 1000
   * - 0x028
     - CAM_INV_FOCAL
     - RW
     - [17:0] round(2^24 / f); f >= 129
     - 16777
   * - 0x02C
     - REGION
     - RW
     - row_top [10:0], row_bottom [26:16], inclusive
     - 540, 1000
   * - 0x030
     - LINE_PERIOD
     - RW
     - [15:0] core cycles per camera line, at least 2
     - 4000
   * - 0x034
     - FRAME_LINES
     - RW
     - lines per frame [10:0], blanking included; warp row [26:16]
     - 1125, 1081
   * - 0x038
     - BANDS
     - RW
     - split column [10:0], left theta base [21:16], right theta base [29:24]
     - 960, 8, 40
   * - 0x03C
     - RHO
     - RW
     - shift [2:0], left offset [13:4] and right offset [25:16] in bins, signed
     - 4, -32, -32
   * - 0x040
     - PEAK
     - RW
     - threshold [15:0], det_min [30:16]
     - 16, 2048
   * - 0x044
     - WINDOW
     - RW
     - win_x [10:0], win_y [26:16], pixels about the principal point
     - 1000, 500
   * - 0x048
     - GAIN_PITCH
     - RW
     - ka [15:0], kr [31:16], unsigned Q0.16
     - 16384, 4096
   * - 0x04C
     - GAIN_ROLL
     - RW
     - ka [15:0], kr [31:16]
     - 16384, 4096
   * - 0x050
     - GROUND_X
     - RW
     - sx [15:0], length per view column
     - 41
   * - 0x054
     - GROUND_X0
     - RW
     - x0 [17:0], signed, lateral position of view column 0
     - -10496
   * - 0x058
     - GROUND_Z
     - RW
     - sz [15:0], length per view row
     - 205
   * - 0x05C
     - GROUND_ZFAR
     - RW
     - zfar [15:0], forward distance of view row 0
     - 61440
   * - 0x060
     - GROUND_H
     - RW
     - h [15:0], camera height
     - 2560
   * - 0x064
     - VIEW_SIZE
     - RW
     - width [9:0] (1 to 512), height [24:16] (1 to 256)
     - 512, 256
   * - 0x068
     - LUMA_BASE
     - RW
     - [31:5], 32-byte aligned
     - 0
   * - 0x06C
     - LUMA_STRIDE
     - RW
     - [15:5], bytes per luma row
     - 2048
   * - 0x070
     - BORDER
     - RW
     - [7:0] value of border pixels and failed fills
     - 0
   * - 0x100
     - PITCH
     - RO
     - [17:0] filtered pitch, signed Q1.16 rad
     - 0
   * - 0x104
     - ROLL
     - RO
     - [17:0] filtered roll
     - 0
   * - 0x108
     - PITCH_RATE
     - RO
     - [17:0] pitch rate per frame
     - 0
   * - 0x10C
     - ROLL_RATE
     - RO
     - [17:0] roll rate per frame
     - 0
   * - 0x110
     - VANISH
     - RO
     - vx [15:0], vy [31:16], signed Q12.4 pixels about the principal point; 0 when not measured
     - 0
   * - 0x114
     - PEAK_LEFT
     - RO
     - count [15:0], theta code [21:16], rho bin [29:24] of the band's kept bin, found or not
     - 0
   * - 0x118
     - PEAK_RIGHT
     - RO
     - count [15:0], theta code [21:16], rho bin [29:24] of the band's kept bin, found or not
     - 0
   * - 0x120 to 0x140
     - H00 to H22
     - RO
     - homography, row-major, [23:0] signed, sign-extended to 32 bits
     - 0

Lengths (sx, x0, sz, zfar, h) share one unit that software chooses. The reset values use 1/1024 m. Signed
results are sign-extended to 32 bits on read.

Wait states
===========

Read data comes from a registered address, so a read has one wait state. A write has none, except a write
to CTRL or to a configuration register (0x020 to 0x070) that finds a configuration transfer pending, or
follows a write that committed one. Its data phase is extended until the handshake has ended. When the
handshake ends (CTRL.COMMIT falls) n ``hclk`` edges after the address phase, the write has n + 1 wait states.
The first transfers after ``hresetn`` wait longer, as described under Resets. Their edges are ``hclk`` rising
edges counted from the rise of ``hresetn``.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - address phase
     - write
     - read
   * - ordinary
     - 0
     - 1
   * - CTRL or configuration register, handshake pending
     - n + 1
     - 1
   * - on edge 1 after ``hresetn`` rises
     - 3
     - 4
   * - on edge 2
     - 2
     - 3
   * - on edge 3
     - 1
     - 2

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - votes to one bin on consecutive beats
     - every weight is added. The bypass takes the newest pending write of the word, so the count is exact
       at any input rate, and saturates at 65,535.
   * - votes to the two halves of one word, one to three beats apart
     - both counts are exact. Writes are whole words, and the bypass covers every write between a read and
       its own write.
   * - scan against votes
     - the scan starts after the closing frame's votes have drained, and no in-region beat of the next frame
       enters the lanes until the clear has finished. Beats outside the region are accepted and dropped
       during the scan.
   * - fill against read on one cache bank
     - the fill write takes the bank cycle and the read issues on a later cycle. Pixel order on the view
       stream is unchanged.
   * - slot replacement against a queued pixel
     - a slot is not replaced while a queued pixel still needs it; the miss waits for a free slot.
   * - commit against a frame start
     - a commit applies to the first frame that starts after it lands in the core shadow copy. When it lands
       on the same edge as a frame start, that frame keeps the earlier configuration.
   * - commit against a pending commit
     - a write to CTRL or to a configuration register waits with ``ahb_hreadyout`` low until the pending
       handshake completes, then takes effect.
   * - commit while the core is in reset
     - completes at once on the fabric side, with no wait. The core receives the committed copy when it
       leaves reset.
   * - publish against FRAME_DONE clear
     - a write of 1 to FRAME_DONE on the same edge as a new result landing leaves FRAME_DONE set.
   * - AXI beats across ``rst_n`` alone
     - outstanding beats are accepted and dropped. No beat of a read issued before the reset is written
       into the cache.
   * - AXI beats across ``rst_n`` and ``hresetn`` together
     - the port and its outstanding count clear on the second ``clk`` rising edge after both pins are
       low. A beat that arrives while no burst is outstanding is dropped, but one that arrives after the
       next address is taken as a beat of that burst, so the memory path must be reset with them or have
       no read in flight.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 25 37 38

   * - port or register
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - edge stream
     - ``edge_tready`` low; beats dropped after release until the first ``edge_tuser``
     - no effect
   * - AXI read
     - no new address from the assertion on; outstanding beats drained and dropped, then the port resets
     - no effect
   * - top view
     - ``view_tvalid`` low; the view in progress is abandoned
     - no effect
   * - AHB-Lite, ``irq``
     - no effect; CORE_IN_RESET reads 1, and a pending commit or publish is withdrawn
     - ``ahb_hreadyout`` high, ``ahb_hrdata`` 0, ``irq`` low
   * - configuration registers (live and committed)
     - kept
     - reset values
   * - core shadow copy
     - requested again from the committed copy after release
     - kept; a commit in progress is withdrawn
   * - result registers, STATUS, counts
     - kept; no result of a frame in progress is published
     - reset values
   * - filter state (pitch, roll, rates)
     - zero
     - kept
   * - accumulator
     - cleared after release, before ``edge_tready`` rises
     - kept
   * - tile cache
     - every slot invalid
     - kept

With ``test_mode`` low, each reset is asserted asynchronously and released through a two-flop synchronizer
on its own clock, so a domain leaves reset on the second rising edge of its clock after the pin rises.
``rst_n`` may rise at any time, and if it rises within the synchronizer's recovery window of an edge the core
can take one edge more. ``hresetn`` must rise on an ``hclk`` rising edge within the fabric ports' input
budget, as the AMBA 3 AHB-Lite Protocol Specification has it for HRESETn, so the edge counts below are exact.
On the core side, ``edge_tready`` rises only once the accumulator is clear. The frame memory port's own reset
needs both resets and is asserted on the second ``clk`` rising edge after both pins are low, so ``clk`` must
run for two edges in reset before ``axi_arvalid`` and ``axi_rready`` are defined.

Every output port comes from one flop through buffers only, or from a tie cell, with one exception. The kit
has no flop with an asynchronous set, so the flop behind ``ahb_hreadyout`` holds the inverted level, is cleared
by ``hresetn`` and drives the port through one inverter. ``make check-place`` checks this on the placed
netlist.

``ahb_hreadyout`` is high while ``hresetn`` is low, as the AMBA 3 AHB-Lite Protocol Specification asks of
every slave. A transfer whose address phase is taken while ``hresetn`` is low is
ignored, and its data phase ends on the next edge with ``ahb_hrdata`` at 0. An address phase taken on the
first, second or third ``hclk`` rising edge after ``hresetn`` rises is held, with ``ahb_hreadyout`` low, and
replayed on the fourth edge. It then completes as an ordinary transfer, with ``ahb_hwdata`` kept stable by the
master through the wait states. From the fourth edge on, address phases are taken as usual. No transfer
completes before the fifth edge, because the fabric side sees the core's reset level and the handshake levels
through synchronizers that leave reset with it.
