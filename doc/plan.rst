=========================
Hakea-IPM block plan
=========================

Hakea-IPM takes the edge pixels of each camera frame, votes them into a Hough accumulator over two lane
bands, finds one line in each band, intersects the two lines into a vanishing point, filters pitch and roll
over frames, rebuilds the ground-plane homography and warps the luma frame from memory into a 512x256 top
view. It is one flat block, ``hakea_ipm``, on IHP SG13G2. The core clock runs at 137 MHz (7.30 ns) at the
slow corner (1.08 V, 125 C). The block has about 32,000 cells and eight SRAMs.

This document is the specification. The ports and registers, and what happens where requests meet, are in
:doc:`interface`. Integration notes are in :doc:`integration`. The design review table is in
:doc:`design_review`.

Data flow
=========

.. code-block:: text

   edge stream --> ipm_edge_rx --> ipm_vote_lane x LANES --> ipm_accum_bank x 4 --+
                                                                                   | scan
   AHB-Lite <--> ipm_ahb_regs <==(handshakes)==> ipm_frame_ctrl                    v
                                                   |                        ipm_peak_find
                                                   v                               |
                            ipm_pose_est <---------------------------------------- +
                                 | homography
                                 v
   AXI read <--> ipm_tile_cache <-- ipm_warp_coord          ipm_bilinear --> top view stream

Units
=====

Each unit is one module in one file.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - unit
     - clock
     - function
   * - ``ipm_edge_rx``
     - clk
     - port register and skid buffer, beat decode, region and band checks, coordinates about the principal point
   * - ``ipm_vote_lane``
     - clk
     - theta code of the lane, sine and cosine table, x cos theta + y sin theta, rho rounding, bank word address
   * - ``ipm_accum_bank``
     - clk
     - read-modify-write of one bank with write-back bypass, scan and clear
   * - ``ipm_peak_find``
     - clk
     - strongest bin per band during the scan, line intersection with its own multiplier and divider
   * - ``ipm_pose_est``
     - clk
     - pitch and roll filters and homography rebuild on one 18x18 multiply-accumulate, microcoded
   * - ``ipm_warp_coord``
     - clk
     - incremental projective coordinates and the pipelined 24-bit reciprocal
   * - ``ipm_tile_cache``
     - clk
     - tags, lookahead queue, miss logic, AXI read master, fill, four single-port banks
   * - ``ipm_bilinear``
     - clk
     - 2x2 byte select, bilinear blend, output queue and view stream
   * - ``ipm_frame_ctrl``
     - clk
     - line counter, frame sequence, configuration copies, core side of the crossings
   * - ``ipm_ahb_regs``
     - hclk
     - AHB-Lite slave, register map, commit and result handshakes, interrupt
   * - wrappers
     - both
     - ``ipm_sram_2p_256x32``, ``ipm_sram_1p_256x64``, ``ipm_clock_gate``, ``ipm_gated_register``,
       ``ipm_sync``, ``ipm_reset_sync``

The sizing parameter is ``THETA_LANES``, 2 or 4. Four lanes take one edge pixel per cycle. Two lanes each
serve two banks on alternate cycles, so the edge input takes one pixel every two cycles. Three lanes would
split four votes into two cycles, which gives the throughput of two lanes at the cost of three.

Size
----

The plan was about 32,000 logic cells at four lanes, and the block has 57,597 at two lanes (run
:doc:`../runs/synth_2`, buffers and ties left out, as in the estimates). The estimates were made before the
arithmetic and the crossings were settled, and the units that exceed them are the ones whose function grew
in the specification. Nothing is padded or cut to meet the figure. The locked cell limit is 64,000. The
register gates of release 1.2 take the hold multiplexers out, and sign-off counts 56,831 cells after
synthesis and 53,363 logic cells (run :doc:`../runs/signoff_11`).

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - unit
     - estimate
     - synthesized
     - what the cells serve
   * - ``ipm_edge_rx``
     - 300
     - 1,690
     - port register and skid buffer, region and band checks, coordinates about the principal point (200
       flops)
   * - ``ipm_vote_lane`` x 2
     - 2,200 each
     - 3,879 and 3,731
     - sine and cosine table, x cos theta + y sin theta and rho rounding, each lane serving two banks
   * - ``ipm_accum_bank`` x 4
     - 600 each
     - 708 each
     - read-modify-write with bypass, scan and clear
   * - ``ipm_peak_find``
     - 1,500
     - 3,723
     - running maxima of both bands, and the line intersection's sequential multiplier and divider
   * - ``ipm_pose_est``
     - 5,500
     - 4,645
     - the microcoded filters and homography on one 18 x 18 multiply-accumulate
   * - ``ipm_warp_coord``
     - 6,000
     - 15,692
     - an exact 24-bit reciprocal at one result per cycle and two 22 x 24 products, pipelined (1,804 flops)
   * - ``ipm_tile_cache``
     - 5,000 to 7,500
     - 12,521
     - tags, the lookahead queue of coordinates and the AXI master (2,872 flops)
   * - ``ipm_bilinear``
     - 900
     - 3,576
     - 2x2 byte select, the bilinear blend and the output queue (395 flops)
   * - ``ipm_frame_ctrl``
     - 600
     - 1,988
     - the sequencer, and three configuration copies of 422, 422 and 362 flops
   * - ``ipm_ahb_regs``
     - 2,000
     - 3,287
     - the bus slave, two configuration copies of 422 flops each, and the result staging (751 flops)
   * - top level and wrappers
     -
     - 29
     - reset synchronizers
   * - total
     - about 32,000
     - 57,597
     -

The frame control and the register file hold five copies of the configuration (``ipm_cfg_t``, 422 bits).
Each closes a hazard, so none is removed:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - copy
     - clock
     - hazard that it closes
   * - live registers
     - ``hclk``
     - software reads back what it wrote, and writes words one at a time
   * - committed copy
     - ``hclk``
     - a partial update, or a core reset in the middle of one, would send the core a mix of old and new
       words (review S6). Only a commit loads this copy, and only this copy crosses.
   * - shadow copy
     - ``clk``
     - the landing happens whenever the handshake completes, while frames start on their own timing, so
       the crossing needs a copy of its own that the qualified crossing can load
   * - vote copy
     - ``clk``
     - a landing in the middle of a frame would change the region, bands and thresholds of the votes in
       flight. The copy is loaded at a frame start.
   * - frame copy (``step_copy``, ``warp_copy``)
     - ``clk``
     - the sequencer runs steps 2 to 6 of a closed frame while the next frame votes with a newer vote copy.
       Only the fields that those steps read are kept (362 bits).

Area at placement
-----------------

Release 1.0 placed 2,080,818 um2 of cells and macros in the 3.746 mm2 notched core, 55.5% against the
specification's 53%. Reaching 53% means taking 0.096 mm2 out, and the 1.0 ns data slew limit of review
T8 costs more, so we planned on about 0.12 mm2. The table gives the area at placement by class
(``flow/area_table.py``) for release 1.0 (run :doc:`../runs/signoff_5`) and release 1.1 (run
:doc:`../runs/signoff_7`). Registers and logic are summed over the units here, and the run records give
them by unit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - class
     - 1.0, um2
     - 1.1, um2
     - change
   * - SRAMs
     - 757,789
     - 757,789
     - +0
   * - registers
     - 686,477
     - 686,477
     - +0
   * - logic
     - 386,531
     - 386,531
     - +0
   * - tie cells
     - 68,403
     - 9,486
     - -58,917
   * - repair buffers at placement
     - 56,381
     - 64,043
     - +7,662
   * - buffers and inverters
     - 34,354
     - 34,354
     - +0
   * - clock leaf buffers
     - 28,450
     - 28,450
     - +0
   * - clock gate clones
     - 27,729
     - 27,729
     - +0
   * - reset trees
     - 25,922
     - 7,593
     - -18,329
   * - clock gate enable trees
     - 4,269
     - 4,269
     - +0
   * - clock gates, balancing and pin buffers
     - 2,292
     - 2,292
     - +0
   * - port buffers
     - 1,838
     - 1,851
     - +13
   * - upsizing at placement
     - 383
     - 1,170
     - +787
   * - total
     - 2,080,818
     - 2,012,034
     - -68,784
   * - utilization of the notched core
     - 55.5%
     - 53.7%
     - -1.8 points

The table pointed at these causes, and each was fixed where it arose:

- Tie cells. The floorplan's tie repair gives every tied pin a cell of its own, 9,425 in all, nearly
  all on the reset pins of flops that have no reset and on the SRAMs' test pins. Pins tied to one value
  now share a cell, at most 8 pins within 150 um, which is the kit's fanout limit.
- Reset trees. Split from the root down, eight ways at every level, the trees ended with 1,099
  ``sg13g2_buf_8``, most of them driving 2 or 5 pins. They are now built from the pins up, 8 loads a
  buffer, with ``sg13g2_buf_2`` leaves. Recovery had 1.9 ns to spare in release 1.0.

Two further steps were tried and withdrawn:

- Gate clones for four leaves within 160 um saved 9,000 um2, but spread the registers beyond the tree's
  budget (Clock tree and timing).
- The reciprocal with two radix-4 steps a stage has 6 pipeline stages for 11 and 441 fewer flops, and
  placed the block at 52.9% (run :doc:`../runs/place_7`), bit-exact for every mantissa. Its stage puts
  the second step's carry chain behind the first and behind a digit selection, about 45 gates. It missed
  setup at every stage of the flow and after the routed ECO (run :doc:`../runs/signoff_6`), while the
  flow's repair strung chains of up to 47 buffers on it. A carry-save form gained 0.2 ns in a synthesis
  of the unit alone and did not close it either (run :doc:`../runs/place_8`).

A fourth step came after the release. A leaf buffer drives at most 8 clock pins within 120 um, and a
``sg13g2_buf_2`` does that with the same register spread at the tree stage as the ``sg13g2_buf_4`` before
it: 10,669 um2 less, 53.4% (run :doc:`../runs/place_9`). Routed and signed off (run
:doc:`../runs/signoff_9`), it also took 2.4 mW out of the clock network, for a worst register clock slew
of 120.9 ps at typical against 71.5 ps and a wider spread before the ECO. The flow now has it, but its
hand-off read-back failed by 0.6 ps, so release 1.1 keeps the ``sg13g2_buf_4`` leaves.

What the class table does not name (``flow/scripts/area_causes.tcl``, run :doc:`../runs/place_9`): 668
registers hold their value through a multiplexer in front of D, about 11,400 um2, and 349 of them are the
pose estimator's state, scratch and homography words, written one at a time behind the unit's clock gate.
A clock gate for each of its 20 words would take out about 5,000 um2 net. The scan enable reaches about
11,700 pins through 1,980 ``sg13g2_buf_1`` (14,400 um2) under the kit's fanout limit of 8.

Release 1.2 gives every register that loads on a condition a clock gate of its own (Power). Synthesis
then has 38,900 um2 less logic, since the hold multiplexers go, but the gates, their clones, leaves and
enable trees put 43,300 um2 back at placement, and the block places at 53.5% with ``sg13g2_buf_2`` leaves
and 53.9% with ``sg13g2_buf_4`` (run :doc:`../runs/place_10`). The clones are many because a gated word's
bits lie far apart along the selects that read them.

Release 1.1 places at 53.7% of the notched core, against 53%. The tie cells and reset trees took
77,000 um2 out, and the 1.0 ns data slew limit with the fitted wires put 8,800 um2 of repair buffers and
upsizing back. The lookahead queue of the tile cache is already a circular buffer with a write enable per
entry, so it offered no saving of that kind. About 6,000 ``sg13g2_buf_1`` fanout buffers stay, because the
kit limits every output to 8 loads and the wide selects of the cache and the coordinates need them.

Power
=====

Power is judged on the sustained warp, the bench's workload that runs the warp engine flat out at the
signed-off period (0.75 view pixels per cycle), at the typical corner with extracted wires. Release 1.1
used 78.5 mW there (run :doc:`../runs/signoff_8`). ``flow/power_table.py`` splits sign-off's power of
every instance by unit and group, and reads sign-off's activity of every register and clock gate:

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 12 12 14 14

   * - unit
     - registers, mW
     - clock network, mW
     - logic, mW
     - SRAMs, mW
     - cycles Q changes
     - registers clocked unchanged, mW
   * - warp engine, cache
     - 15.15
     - 8.96
     - 1.00
     - 12.26
     - 0.018
     - 14.81
   * - warp engine, coordinates
     - 9.43
     - 5.77
     - 1.05
     -
     - 0.019
     - 9.15
   * - warp engine, blend
     - 2.27
     - 1.15
     - 0.80
     -
     - 0.088
     - 2.00
   * - vote array
     - 4.83
     - 3.09
     - 0.00
     - 0.00
     - 0
     - 4.83
   * - edge receiver
     - 1.18
     - 0.59
     - 0.00
     -
     - 0
     - 1.18
   * - frame sequencer
     - 0.67
     - 1.94
     - 0.01
     -
     - 0.002
     - 0.64
   * - AHB registers
     - 0.28
     - 1.91
     - 0.00
     -
     - 0
     - 0.28
   * - pose estimator, peak finder, resets and top
     - 0.10
     - 0.73
     - 0.08
     -
     - 0
     - 0.09
   * - clock root
     -
     - 5.22
     -
     -
     -
     -
   * - total
     - 33.90
     - 29.37
     - 2.94
     - 12.26
     - 0.011
     - 32.97

The power of a register is nearly all its clock pin's, whether its value changes or not, and the
registers' values change in about 1% of cycles. The warp engine's gate is open in every cycle of a warp,
and the edge receiver and the accumulator banks have no gate, so the registers of the warp engine, the
banks and the receiver take their clock in every cycle. Each cache bank is enabled in 44% of cycles, and
a read costs about 50 pJ. Only 19% of those accesses do work (480 writes and about 1,330 reads of a new
word out of about 9,700 per bank, counted on the RTL): the rest read the word that the bank's output
already holds, since the macro's output keeps its last read word until the next read.

The waste is therefore:

- registers clocked with an unchanged value: 33.0 mW,
- the leaves and gate clones below them, in proportion: about 23 mW of the 24.1 mW that the units'
  clock networks use,
- SRAM reads of a word already held: 81% of 12.26 mW, about 10.0 mW.

That is about 66 mW, far more than the 7.9 mW that a 10% cut needs, so the target stays at 70.6 mW on the
sustained warp at the same period, corner and workload.

The registers of the following groups have clock gates of their own for their load conditions, each an
``ipm_clock_gate`` on the unit's free clock with the scan enable as its test enable. Registers that load
in most cycles of a warp, such as the cache's lookup, probe and issue stages, keep a load enable.

- Words written one at a time. The lookahead queue's 28 entries, the cache's 32 slots and its fill
  queue, the blend's 16 output entries, the pose estimator's 20 result words and the peak finder's
  result and arithmetic registers each get a gate opened by their write enable.
- Pipeline stages. In the warp engine each stage loads only with its valid flag, or, where a stage
  repeats the same value (the reciprocal and the row values), only when a stage before it loaded. The
  divider then runs in 0.6% of cycles.
- Idle units. The accumulator banks, the edge receiver and the frame sequencer's counters load only
  with a vote, a scan, a beat or a step.
- SRAM reads. A read of the word that a bank last read, with no write to the bank since, is left out,
  and the read register keeps its word.

Release 1.2 uses 41.4 mW on the sustained warp (run :doc:`../runs/signoff_11`), against the target of
70.6 mW:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - group
     - release 1.1, mW
     - release 1.2, mW
     - change
   * - registers
     - 33.90
     - 7.91
     - -25.99
   * - clock network
     - 29.37
     - 27.93
     - -1.44
   * - SRAMs
     - 12.26
     - 2.63
     - -9.63
   * - logic
     - 2.94
     - 2.92
     - -0.02
   * - total
     - 78.47
     - 41.39
     - -37.08

Each cache bank is now enabled in 8.3% of cycles, all of them writes and reads of a new word, and the
registers' clocks run in 10% of cycles. The clock network barely fell: the gates and their 1,597 clones
take the clock in every cycle, and they now outweigh the leaves and registers that they stop. What is left
is the clock root and trunk (4.7 mW), the gates and clones of the warp engine (the cache's part of the
clock network rose from 9.0 to 10.9 mW), and the warp engine's registers that load with a valid pixel.

Inside the warp engine a gate's enable is the unit gate's open condition and the register's own load
condition. A register there holds the same value as before in every cycle in which anything reads it: it
no longer loads where it would take the value that it already holds, or where its readers ignore it
until their valid flag is set. No gate sits behind another gate, so the clock tree builds every new gate
as it builds the units' gates (Clock tree and timing).

Power over a frame
------------------

The sustained warp is the busiest phase, but a frame spends most of its time voting or waiting. We take
sign-off's power of the same routed base over two more windows of the bench: ``test=sustained_vote``
from 7.5 to 80 us, where the edge input takes one beat every two cycles and both lanes vote, and its last
7 us, with no beat, vote, memory access or warp. At the reset configuration a frame is 1,125 lines of
4,000 cycles. Rows 540 to 1,000 vote (461 lines, 41.0% of the frame), the warp of 512 x 256 pixels at
0.747 pixels a cycle takes 175,465 cycles (3.9%) from the warp row on, and the rest (55.1%) is neither.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - phase
     - power
     - configuration
   * - sustained warp
     - 41.3 mW
     - ``signoff/hakea_ipm.toml``
   * - full-rate voting
     - 36.3 mW
     - ``signoff/hakea_ipm_vote.toml``
   * - idle
     - 25.9 mW
     - ``signoff/hakea_ipm_idle.toml``
   * - frame average
     - 30.8 mW
     - 0.410 x 36.3 + 0.039 x 41.3 + 0.551 x 25.9

The figures are those of the base of release 1.3, typical corner, extracted wires. The voting window is
an upper bound for a frame, because a real frame's edge pixels are sparser than one every two cycles,
and in the bench's case only 2,851 of its 19,864 votes reach a bank. The idle figure is nearly all clock
network, which no gate stops. These figures are reported only; the specification sets no target on them.

Arithmetic
==========

Every result below is bit-exact to the reference model in ``model/``. The operator ``>>>`` is an arithmetic
shift (floor). ``sat18`` and ``sat24`` saturate to signed 18 and 24 bits.

Vote path
---------

An edge beat carries column c, row r, gradient code g (theta = g * pi / 64) and weight w. We use
x = c - cx and y = r - cy. The tables hold C[k] = round(16384 cos(k pi / 64)) and
S[k] = round(16384 sin(k pi / 64)) for k = 0 to 63, as signed 16-bit Q1.14 values.

A pixel votes only while its frame is open and row_top <= r <= row_bottom. Its band is 1 when
c >= split, else 0. It votes for the four codes g-1, g, g+1 and g+2. Lane l takes the code k with
k mod 4 = l. A vote is dropped when k lies outside 0 to 63, when idx = k - base[band] lies outside 0 to 15,
or when the bin lies outside 0 to 63::

   acc = x * C[k] + y * S[k]
   rr  = (acc + 2^(13 + shift)) >>> (14 + shift)
   bin = rr - off[band]

The rounding is half up. Bank k mod 4 holds the vote at word {band, idx[3:2], bin[5:1]}, half bin[0]. Half 0
is bits 15:0 of the word and half 1 is bits 31:16. A count is 16-bit unsigned, adds w and saturates at
65,535. The two bands give 2 x 16 x 64 = 2,048 bins in 4 x 256 words.

Peak and intersection
---------------------

The scan reads word addresses 0 to 255, and within one address banks 0 to 3, half 0 before half 1. Bin
(bank b, word a, half h) belongs to band a[7], with idx = {a[6:5], (b - base) mod 4}, k = base + idx and
bin = {a[4:0], h}. Each band keeps its largest count. A later bin replaces the kept one only if its count is
strictly greater, so ties go to the first bin in scan order. A band is found when its count reaches the
threshold.

The line of a band has rho_c = (bin + off) << shift. With kL, kR the two codes::

   det = (C[kL] * S[kR] - S[kL] * C[kR]) >>> 14
   nx  = rho_L * S[kR] - rho_R * S[kL]
   ny  = rho_R * C[kL] - rho_L * C[kR]
   vx  = trunc(16 nx / det),  vy = trunc(16 ny / det)

The quotients are truncated toward zero and saturated to signed 16 bits, so the vanishing point is in
Q12.4 pixels about the principal point. A frame is measured when both bands are found, |det| >= det_min and
|vx| <= 16 win_x and |vy| <= 16 win_y. Otherwise it has no measurement, the filters only predict and the
published vanishing point is zero. Near-parallel lines give a small determinant and are caught by det_min.
A kept bin whose code passes 63 counts 0 and reads code k - 64. A zero determinant gives quotients
saturated to the numerator's sign, so the frame is not measured.

Pose estimator
--------------

Angles are signed 18-bit Q1.16 radians. T(a) = a >>> 16. Every product is 18 x 18 bits into a 40-bit
accumulator, and every operand is saturated to 18 bits before use. The measurements are::

   mp = sat18((-(vy * inv_f)) >>> 12)
   mr = sat18((kL + kR - 64) * 1608)

Here inv_f = round(2^24 / f) comes from a register, and 1608 is pi / 128 in Q.16. The pitch measurement
follows from the vanishing point's height, and the roll measurement from the mean angle of the two lane
lines, which is 90 degrees with no roll. Each axis has an angle A and a rate R with steady-state gains ka
and kr (unsigned Q0.16), computed by software from the noise figures::

   Ap = sat18(A + R)
   measured:     e = sat18(m - Ap),  A = sat18(T((Ap << 16) + ka * e)),  R = sat18(T((R << 16) + kr * e))
   not measured: A = Ap

Sine and cosine of a filtered angle a use a short series, which holds to 3e-6 over the +/-0.2 rad that a
truck camera sees::

   a2 = sat18(T(a * a)),  a3 = sat18(T(a2 * a)),  a4 = sat18(T(a2 * a2))
   s  = sat18(T((a << 16) - a3 * 10923))
   c  = sat18(T((65536 << 16) - a2 * 32768 + a4 * 2731))

The homography maps a view pixel (u, v, 1) to the image as H = K Rr Rp G, where G places the view on the
ground (G = [[sx, 0, x0], [0, 0, h], [0, -sz, zfar]]), Rp and Rr rotate by pitch and roll, and K holds the
focal length and principal point::

   m00 = sx   m01 = 0                 m02 = x0
   m10 = 0    m11 = sat18(T(sp sz))   m12 = sat18(T(cp h - sp zfar))
   m20 = 0    m21 = sat18(T(-cp sz))  m22 = sat18(T(sp h + cp zfar))
   n0j = sat18(T(cr m0j - sr m1j)),  n1j = sat18(T(sr m0j + cr m1j)),  n2j = m2j
   h0j = sat24((f n0j + cx n2j) >>> 5),  h1j = sat24((f n1j + cy n2j) >>> 5),  h2j = sat24(n2j)

Rows 0 and 1 are scaled by 2^-5 against row 2 so that they fit 24 bits. The warp puts the factor back.

Warp
----

The view is width x height pixels (512 x 256 after reset) in raster order. For view pixel (u, v)::

   X = h00 u + h01 v + h02,   Y = h10 u + h11 v + h12,   W = h20 u + h21 v + h22

These are exact 36-bit values, stepped by a column per pixel and by a row at each row start. A pixel is a
border pixel when W <= 0. Otherwise W is normalized and its reciprocal truncated to 24 bits::

   e  = floor(log2 W),  sh = e - 23,  m = W normalized by sh to [2^23, 2^24)
   r  = min(floor(2^47 / m), 2^24 - 1)
   Xs = X >>> (sh + 8),  Ys = Y >>> (sh + 8)      (a left shift when sh + 8 < 0)
   x  = (Xs * r) >>> 28, y = (Ys * r) >>> 28      (Q.6 pixels)

The pixel is also a border pixel when Xs or Ys leaves the signed 24-bit range, or when its 2x2 footprint
leaves the 1920 x 1080 frame (xi = x >>> 6 outside 0 to 1918, or yi = y >>> 6 outside 0 to 1078). With
fx = x mod 64 and fy = y mod 64 the blend is::

   p = ((p00 (64 - fx) + p01 fx) (64 - fy) + (p10 (64 - fx) + p11 fx) fy + 2048) >> 12

where p00 is the luma at (xi, yi), p01 at (xi + 1, yi), p10 at (xi, yi + 1) and p11 at (xi + 1, yi + 1). A
border pixel takes the BORDER register. The truncation of X and Y to Xs and Ys costs at most 1/16 of the
last fraction bit.

Vote pipeline
=============

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - stage
   * - E0
     - beat registered at the port
   * - E1
     - fields decoded, region and band checked, x and y about the principal point
   * - E2
     - theta code of the lane, table lookup
   * - E3
     - four partial products of 12 x 8 bits (each table value split at bit 8)
   * - E4
     - carry-save sum of the partial products and the rounding constant
   * - E5
     - rho shift, range check, word address registered; drives bank port A
   * - E6
     - bank samples the read address
   * - E7
     - read data registered at the bank pins
   * - E8
     - word compare, bypass select, saturating add, write data registered
   * - E9
     - port B writes the word

A pixel on the port reaches its bins at E9, inside the limit of 10 cycles. With two lanes each lane sends
the pixel's second vote one cycle later, which lands at E10, still inside the limit. The read at E6 misses the writes
of the three votes before it on that bank, which land at E7, E8 and on the same edge as the read. The bypass
compares the word address against those three pending writes, newest first, and takes the pending word in
place of the read data. The compares are made a cycle early and registered, because the addresses are known
one stage ahead. Port A's read enable is dropped when the same word is written on the same edge, so the macro
never sees a read and a write of one address together. Writes are whole words with the bit mask tied high,
because two votes to the two halves of one word three cycles apart would otherwise read a word in the cycle
it is written. A simulation assertion in the bank wrapper checks the read-enable rule.

The loop that sets the clock runs from the write data register through the bypass mux, the half select and
the 16-bit saturating add back to the write data register.

Frame sequence
==============

The stream carries edge pixels only, so a frame can begin with no beat in its sky rows, or have no beat at
all. ``ipm_frame_ctrl`` keeps a line counter that steps on a programmable line period (core cycles per
camera line) and wraps at a programmable number of lines per frame, blanking included. The wrap starts a
frame. An accepted ``edge_tuser`` sets the counter to the beat's row. Every accepted beat re-aligns the
counter to its row field. It does so once every beat accepted before it has left the skid buffer, so a beat
accepted behind a held one re-aligns the counter only when the held beat is taken. A re-align to another
row, or by ``edge_tuser``, restarts the line period, so a counter set to row r on cycle t passes row r + k on
cycle t + (k + 1) x line period.

Frame n closes at the first of these events:

- an accepted beat with a row below the vote region,
- the line counter passing the region's last row,
- the start of a new frame, by the counter's wrap or by ``edge_tuser``.

A frame whose ``edge_tuser`` beat lies below the region opens and closes at that beat with no votes, so it
is not measured and its filters predict. Its close goes to the sequencer once no other closed frame waits.

While a frame opened by the counter's wrap is still open and no beat has been accepted in it,
``edge_tuser`` only re-aligns the counter, and its beat becomes that frame's first beat. Once that frame has
closed, ``edge_tuser`` starts a new frame as usual. An ``edge_tuser`` accepted on the cycle in which the
counter would pass the region's last row still finds the frame open, because its re-align takes the place of
the counter's step. The frame does not close on that cycle, and the beat joins it.

The close starts the end-of-frame work, which runs in the rows below the region and in vertical blanking:

1. Drain the vote pipeline (at most 9 cycles).
2. Scan all four banks in parallel (256 reads), clearing each word behind the read. The peak finder sees
   8 bins a cycle.
3. Intersect the two lines into the vanishing point, or decide that the frame has no measurement.
4. Run both filters, then rebuild the homography.
5. Publish the results to the fabric domain and raise the interrupt.
6. Warp frame n from its luma base address.

Steps 1 to 5 take at most 528 clk cycles from the cycle in which the sequencer takes the frame, plus 7 hclk
cycles for the publish's handshake, which is under one camera line (about 4,000 cycles at 1080p30). The warp
of frame n starts only when steps 1 to 5 are done and the line counter has reached the programmable warp
row of frame n, or frame n's counter frame has ended. Software sets the warp row past the last row that the frame writer
stores, plus its write latency, so the warp never reads luma that the camera has not written. Before the warp
starts, all 32 tile slots are made invalid, after the previous warp's last fill has completed. A warp that
is still running when the next one is due finishes first, and the frame that it skips is counted.

The region must end at least one line before the next frame's region starts, counting blanking lines, so
the clear always ends before the next in-region beat. Beats outside the region are accepted and dropped at
any time. An in-region beat of a new frame that arrives before the clear ends, which only a misprogrammed
line period or region can cause, is held off with ``edge_tready`` low, and each held cycle is counted.
If its frame closes while it waits, what becomes of the beat and of that frame's result is free.
A frame that closes while another closed frame waits for the sequencer, which only the same misprogramming
can cause, is dropped: it gives no result, interrupt or view, and is not counted as skipped.
After ``rst_n``, beats are dropped until the first ``edge_tuser``, so no partial frame is processed or
warped.

Configuration follows the frame. A commit lands in a core shadow copy. At each frame start a vote copy is
loaded from the shadow, and at the frame's close the fields that steps 2 to 6 use are taken from that same
vote copy and carried with the frame. A commit therefore applies to the first frame that starts after it
lands, through that frame's warp. When a frame starts while a closed frame waits for the sequencer, or in
the cycle in which the sequencer takes a frame whose warp fields load on a later edge or in the next, its
vote copy is loaded once the taken frame's fields have been copied.

Warp engine and tile cache
==========================

The cache holds 8 KB in four 256 x 64 banks. A word is 8 horizontal pixels. The bank of a pixel is
{y[0], x[3]}, so a 2x2 footprint touches each bank at most once and reads in one cycle. A tile is 32 pixels
by 8 rows (32 words, 8 per bank), and the cache holds 32 tiles. Within a bank the word address is
{slot, y[2:1], x[4]}.

The tag check runs ahead of the bank read through a lookahead queue, so misses are requested while earlier
hits still read. A footprint can touch up to four tiles. A missing tile takes 8 AXI bursts of 4 beats
(INCR, 64-bit, 32-byte aligned, one per tile row, never across 4 KB) on one ID, so the responses return in
order. Fill writes take a bank cycle from reads. A slot is not replaced while a queued pixel still needs it.
An error response (SLVERR or DECERR) fills the tile with the border value and sets a status bit. Every
error fill that lands sets AXI_ERROR with the next result, also when the warp spans several results. The output
queue gives credits back to the issue stage, so ``view_tready`` never stalls the pipeline combinationally.

The queue depth and the replacement policy are sized on the sustained run (a 128 x 128 patch at 100 cycles
of memory latency) to give at least 0.5 pixels per cycle, and we aim at 0.6.

Memories
========

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - accumulator banks 0 to 3
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - port A reads, port B writes
   * - tile cache banks 0 to 3
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - read or fill each cycle

Signal pins are on Metal2 along one long edge. Supply pins are Metal4 stripes, and the macros block Metal1
to Metal4, so only Metal5 crosses them. At the slow corner the read data appears 5.15 to 5.4 ns after the
clock. After 0.22 ns of uncertainty and a 5% derate that leaves about 1.3 ns for the wire and the setup of
the read data register, so that register sits at the pins and nothing else is in its cycle. The inputs have
negative setup and a large hold (about 1.02 ns on data and 0.89 ns on address at slow, 0.38 and 0.36 ns at
fast), against about 0.42 and 0.19 ns of clock-to-output from a flop at the pins. We take the SRAM clock
pins from the clock tree ahead of the register leaves by about 0.8 ns at slow. That meets most of the hold
and gives the read path the same time back. The rest is repaired at both corners, budgeted as one delay
cell per driven input (about 500 inputs). The wrappers tie the bit masks high, the BIST inputs off, and
A_DLY and B_DLY to 1.

An SRAM's abstract gives each pin's gate area and its Metal2, but not all of the macro's own wire between
the pin and its gates, and a driver inside a macro protects the gates that it drives only from the layer
that joins them. The flow therefore places an ``sg13g2_antennanp`` beside each SRAM input and beside each
gate that an SRAM output drives, after the clock tree and before global routing, and the legalizer takes
each one to the first free site past the macro's halo. The two-lane block has 2,348 such inputs, 1,840 of
them tied, and 384 such gates. The flow's own antenna repair and sign-off's antenna check see the macros
only through their abstracts, so the final GDS is also checked with a strict copy of the kit's antenna deck
(``tests/gate/antenna_strict.py``, part of ``make signoff``). It reads the macros' own metal and gates,
counts a layer's metal only where no diffusion joins the gate up to that layer, and holds every gate to the
technology's ratio of 200.

Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reset
     - domain
   * - ``clk``
     - 7.30 ns
     - ``rst_n``
     - everything but the register file
   * - ``hclk``
     - 15.15 ns, asynchronous to ``clk``
     - ``hresetn``
     - ``ipm_ahb_regs`` and ``irq``

Both resets are asserted asynchronously and released synchronously by ``ipm_reset_sync``. ``rst_n`` may
rise at any time. ``hresetn`` rises on an ``hclk`` edge, as AHB-Lite has it for HRESETn, and is timed
against ``hclk``, so the flop that drives ``ahb_hreadyout`` is set by ``hresetn`` itself, holding the port
high in reset, and the bus side can stall a transfer that arrives in the first cycles after release (see the
interface). Every output port comes from one flop through buffers only, or is a constant. There
are no generated or divided clocks. Clock gates (``ipm_clock_gate``, around ``sg13g2_slgcp_1``) stop the pose
estimator, the peak finder, the warp engine and each vote lane when idle. The configuration and result
copies on both clocks load through clock gates of their own in place of per-flop load enables, which
roughly halves their cell count. Every unit gate and copy gate also runs while its reset is asserted, so
that each flop behind it sees the reset. The register gates of the Power section may stay shut in reset,
because every flop behind them that has a reset takes it asynchronously.

The fabric side keeps two copies of the configuration. Software writes the live registers and then sets the
commit bit, which loads the committed copy. Only the committed copy crosses to the core, so a core reset in
the middle of an update still delivers the last committed configuration. The request crosses to ``clk`` as
a four-phase level handshake: a level request through a two-flop synchronizer, the core copies the committed
copy (held stable, a qualified crossing) into its shadow copy, and a level acknowledge returns. A write to a
configuration register while a commit is pending waits with ``ahb_hreadyout`` low for the few cycles of the
handshake. While the core is in reset, as seen through a synchronized copy of its reset level, a commit
completes on the fabric side at once and never stalls the bus. The core asks for the configuration again
when it leaves reset.

Results cross the other way by the same handshake, and the fabric side raises ``irq`` when they land. Both
levels reset to idle, so a reset on either side can only withdraw a request. Each domain's reset is sent to
the other as a synchronized level, and a receiver keeps a capture only if the sender's reset level stayed
clear through it. A core reset shorter than an ``hclk`` cycle sets a flop on the fabric side, which the
synchronizer then reads, so that no capture misses it. Each result carries the held cycles and the skipped
warps since the result before, and the fabric side adds them into HOLDOFF_COUNT and SKIP_COUNT. A core reset
therefore never takes the counts back, and after a fabric reset they count only what follows it. An AXI
error, and the held cycles and skips since the last result, wait for the next result in flops on the memory
port's reset, so a core reset alone keeps them. After ``rst_n`` the core clears the accumulator before
``edge_tready`` rises, and every tile slot is invalid.

The AXI read port must not forget reads in flight. When ``rst_n`` alone is asserted, the tile cache stops
issuing at once, completes an address handshake in progress, accepts and drops the outstanding beats, and
only then resets its fill state. The memory path must keep running in that case. When ``rst_n`` and
``hresetn`` are both asserted, as at power-up, the port and its outstanding count are cleared on the
second ``clk`` rising edge after both pins are low, so an unknown count can never wait for beats that will not come. ``ipm_reset_hold`` counts a
pin toward that reset only once it has been low for two ``clk`` edges, and drops it as the pin rises, so a
reset released as the other is asserted never clears the port with reads in flight. The count never goes
below zero, and a beat that arrives while no burst is outstanding is dropped. The handshake outputs of every port come from flops.

Every path between the clocks is bounded by a ``set_max_delay`` of one ``clk`` period with no hold check.
AHB-Lite outputs are registered, because a combinational path from an AHB input to an AHB output would need
7.6 + 7.6 ns of a 15.15 ns period.

Test
====

Every flop is scanned: 10,848 flops at the current RTL, 9,153 on ``clk`` and 1,695 on ``hclk``. Flops are
swapped for their scan twins at the floorplan, and the chains are stitched after global placement onto the
RTL's scan ports (``scan_in`` and ``scan_out`` are 10 bits wide). Chains do not mix clocks, so there are
nine chains on ``clk`` of 1,017 flops and one chain on ``hclk`` of 1,695 flops, which sets the
shift length. Each clock's flops are ordered in a serpentine of 40 um bands and cut into equal chains. No
chain ends on a synchronizer's first stage. Clock gates take their test enable from ``scan_en``.
``test_mode`` bypasses the reset synchronizers so that the resets come from the pins. The ``shift`` mode
holds ``scan_en`` and ``test_mode`` at 1 by case analysis, with both clocks at 40 ns.

The flow's own constraints are the ``func`` mode with ``scan_en`` left free, so that the shift paths get
hold repair too. The scan enable is static in both modes, so its paths are false in the flow, and the
setup of the scan data ports belongs to the ``shift`` mode.

Clock tree and timing
=====================

The tree is built in two parts. After global placement a script (``flow/scripts/clock_leaves.tcl``) hangs
every register off a leaf. The flow's tree builder then builds only the trunks from the clock pins down
to those leaves.

- Leaves. The registers of each clock are cut into groups of at most 8 within 120 um (half-perimeter), by
  halving the longer side. Each group gets a ``sg13g2_buf_4`` at its centre in release 1.2. A
  ``sg13g2_buf_2`` places 10,669 um2 less (run :doc:`../runs/place_9`). With the register gates both read
  0.3 ns at the tree stage (run :doc:`../runs/place_10`), and ``sg13g2_buf_4`` was kept because the
  earlier routed ``sg13g2_buf_2`` tree had spread wider than its tree stage. Routed, both read about
  0.25 ns (runs :doc:`../runs/signoff_10` and :doc:`../runs/signoff_11`).
- Register gates. Every register gate of the Power section is treated as a unit gate: its registers get
  leaves and the leaves get clones. With 232 gates the tree stage has 2,951 gated leaves and 1,597
  clones, against 33 gates, 1,695 leaves and 899 clones before. A word whose bits the placer spreads along
  a wide select, such as a lookahead queue entry, gets many small leaves and more than 8 clones, and so an
  enable tree of its own.
- Gate clones. The leaf buffers of a gated clock are cut the same way into neighbourhoods of at most 2
  within 120 um, and each neighbourhood gets a clone of the gate at its centre. No gate sits high on the
  trunk, and an enable sees the clock of its own registers less one gate delay. An SRAM behind a gate gets
  a clone of its own at its clock pin. One clone per leaf took 1,668 clones and 0.09 mm2, which put the
  placed block 3 points over its utilization (run signoff_4). The span follows from the clone's drive:
  a ``sg13g2_slgcp_1`` has the drive of a ``sg13g2_buf_1``, and two leaf inputs and 120 um of wire load it
  with about 25 fF, which brings its delay from 0.15 to 0.19 ns at slow. Eight leaves within 240 um loaded
  it so that the spread doubled (run :doc:`../runs/place_5`). Four leaves within 160 um saved 9,000 um2
  of clones, but their registers were clocked about 0.12 ns after those of two-leaf clones, and the
  spread reached 0.311 ns at the tree stage against 0.272 ns (run :doc:`../runs/place_8`).
- Balancing. Where a clock has gated leaves, its free leaf buffers get a ``sg13g2_buf_1`` stage, grouped
  as the clones group theirs, so that every register sits two cells below the trunk and the stage's delay
  is within about 40 ps of the clone's at slow. Without it the free registers were clocked 0.17 ns ahead
  of the gated ones and set the 5th percentile (run :doc:`../runs/place_6`).
- Fanout. The kit's Liberty limits every output to 8 loads, so a leaf drives at most 8 registers, a gate
  drives one leaf buffer, and the tree builder clusters at most 8 leaves within 60 um.
- Root and trunk. Each clock pin drives a ``sg13g2_buf_16`` locked on the row site nearest to it, and the
  trunks are the nets ``clk_tree`` and ``hclk_tree`` behind those buffers (``CTS_ARGS``, ``-clk_nets``).
  The ``clk`` pin is on the south edge at x = 1033 um, so the trunk first climbs to the centre of the
  leaves, and the tree builder's H-tree spreads from there.
- Buffer spacing. The flow estimates clock wires at 2.22 ohm and 0.172 fF per um (Wire parasitics). A
  500 um segment then has 1.11 kohm and 86 fF, an Elmore delay of about 48 ps, against about 200 ps for a
  ``sg13g2_buf_16`` driving it at slow, so the trunk buffers stand 500 um apart. Closer spacing only adds
  stages.
- Layers. Clock nets are routed on Metal3 to Metal5 (``set_routing_layers -clock``), off the crowded
  Metal2.
- SRAM clocks. The SRAMs are sinks of the trunk, or hang behind their own gate clone. After the tree is
  built, each SRAM clock pin, or its gate, is moved up its branch to the last net that the clock reaches
  at least 0.8 ns before the mean register arrival at slow, as the SRAM timing above asks. The pins moved
  onto one trunk net hang behind one ``sg13g2_buf_8`` beside that net's driver. Hung on the net directly,
  their pins and long wires slowed every register below it and added 32 ps to the spread.

The budget follows from the 5% on-chip variation that sign-off applies to launch and capture paths alike.
Every nanosecond of clock path that two registers do not share costs about 0.1 ns of setup and of hold
slack. We aim to lose no more than 0.2 ns, about 3% of the 7.30 ns period, which allows about 2 ns of
insertion on ``clk`` registers. Skew is held to about 0.3 ns between the 5th and 95th percentile of
register arrivals, and the ports to within 0.5 ns of the mean arrival, which sign-off checks. At the tree
stage each tree is judged on these figures before routing. The project's clock report
(``flow/scripts/clock_report.tcl``) gives insertion and skew at the register leaves and at the SRAM clock
pins apart, since the SRAMs are early on purpose.

On the placed database of run signoff_2, the flow's default tree (100 um spacing, one tree under each
gate) gave 3.79 to 4.63 ns of insertion, 4.16 ns at the mean, with 3,215 tree cells. The leaf tree gives
1.79 to 2.33 ns, 2.13 ns at the mean and 0.24 ns between the 5th and 95th percentile, with 1,160 trunk
cells and no register clock over 75 ps of slew at typical (run :doc:`../runs/tree_1`). Routed and
extracted in run :doc:`../runs/signoff_4`, ``clk`` registers see 1.38 to 2.01 ns, 1.70 ns at the mean and
0.29 ns between the 5th and 95th percentile, and the SRAM clocks 1.32 ns at the mean. That is 0.38 ns
ahead of the registers, not the 0.8 ns aimed at: the fanout limit stops some SRAM pins a level lower, and
the trunk's upper levels are short. Sign-off's timing of the SRAM paths passes with that lead.

With shared gate clones, the balancing stage and the SRAM taps, the tree stage of run
:doc:`../runs/place_6` gives ``clk`` registers 1.86 to 2.37 ns, 2.14 ns at the mean and 0.246 ns between
the 5th and 95th percentile with placement parasitics, against 0.341 ns with shared clones alone. The
SRAM clocks are 1.55 ns at the mean there, 0.59 ns ahead of the registers. Routed and extracted in run
:doc:`../runs/signoff_5`, ``clk`` registers see 1.47 to 1.97 ns, 1.72 ns at the mean and 0.242 ns between
the 5th and 95th percentile, and the SRAM clocks 1.12 ns at the mean, 0.60 ns ahead. With the fitted
wires and shared tie cells of run :doc:`../runs/signoff_7`, they see 1.47 to 2.16 ns, 1.73 ns at the mean
and 0.257 ns between the 5th and 95th percentile, and the SRAM clocks 1.12 ns, 0.61 ns ahead. With the
register gates of release 1.2 (run :doc:`../runs/signoff_11`) they see 1.42 to 1.96 ns, 1.75 ns at the
mean and 0.247 ns between the 5th and 95th percentile, and the SRAM clocks 1.46 ns, only 0.29 ns ahead:
with about 1,000 more sinks the trunk is a level deeper, and the SRAM taps are found on its leaf-level
nets.

Hold is repaired at the slow and the fast corner with a margin of 0.1 ns at the tree stage, and again at
global routing with 0.08 ns (Repair margins). With 0.05 ns and the default tree's 1.2 ns of skew, run
signoff_1 still missed hold by 0.123 ns at fast after routing. What routing takes of the margin is
repaired by the routed ECO against the extracted wires.

The flow repairs timing with estimated wires up to global routing, and the routed block reads worse once it
is extracted: in run signoff_4 setup went from +0.008 ns at global routing to -0.94 ns at sign-off's
extraction. A last stage therefore repairs the routed block against the sign-off command's own slow and
fast parasitics (``flow/scripts/eco.tcl``, ``make eco``), in rounds. Each round reads sign-off's
extraction of the round before, so its cells and wires are judged as sign-off will judge them. A round
whose figures give every endpoint at least 0.02 ns of setup and hold slack, with no net over a limit, ends
the loop; otherwise it repairs and the next round extracts again, up to three repairs. In a round, each
signal net over a load or slew limit gets a strong buffer beside its driver, so that the buffer drives the
extracted wire, and setup and then hold are repaired with margins of 0.05 ns. The new nets have no wires
while the round repairs, which is why the next round judges them. In the whole run of 15c9821 a single
round read +0.041 ns on its own figures where sign-off then found -0.003 ns; the 0.05 ns margin covers
that gap, and the 0.02 ns target the difference between rebuilds of one commit (+0.020 ns in run signoff_4
against -0.003 ns). Only new and resized cells move, and only the nets whose pins changed are routed
again, with antenna repair as in the flow's routing stage. The final report and the GDS are then made
from the last round's database. In run :doc:`../runs/signoff_5` the first round found setup -0.578 ns,
hold -0.011 ns and 8 nets over a limit, and the second read +0.031 ns and +0.055 ns with none, as sign-off
then did.

Wire parasitics
---------------

Until release 1.0 the flow estimated wires with the platform's layer values, while sign-off extracts the
routed block with the kit's rules. On the 1.0 database the estimate after global routing read setup
+0.003 ns where sign-off's extraction read -0.578 ns, so every stage before the ECO repaired against wires
that were too light. The platform's Metal5 capacitance is 0.086 fF per um against 0.189 extracted, and its
via resistance 2 ohm a cut against 20. Its metal resistance is three times too high, which hides part of
the via error.

We therefore fit the estimate's values to sign-off's slow extraction of the 1.0 block
(``flow/fit_layer_rc.py`` writes ``flow/scripts/layer_rc.tcl``). The lengths come from the estimate itself,
not from the routed wires. The estimate is run once for every metal and via layer, with that layer at a
unit value and every other at almost nothing, so the parasitics it writes hold each net's length on that
layer or its via count. Each net's extracted capacitance and resistance are then fitted by non-negative
least squares on these lengths, over about 73,000 nets. A net is left out if it drives a macro, if the ECO
changed it, or if its pins differ between the fitted stage and the extracted block.

Global routing draws short nets longer than the router does, nearly all of the excess on Metal2 (1.36 m
against 0.97 m routed, while Metal3 to Metal5 agree within 3%). The estimate has no per-net term that
could absorb this, so the fit chooses where the error goes. Every net is weighted by its extracted value to
the power -0.4, because a gate is sized to its load and the delay error of a stage follows the relative
error of that load. The exponent was set from the setup slack at global routing: 0.3 reads -0.699 ns,
0.4 reads -0.614 ns and 0.5 reads -0.516 ns, against -0.578 ns extracted. The Metal2 resistance also
covers the estimate's pin stubs, and Via1 what is left of the pin access, so both are effective values.
The placement values (``set_wire_rc``) come from the Steiner lengths of the placed signal nets and of the
tree's clock nets. Their resistance is fitted without weights, so that long nets set it, because most of
the via resistance sits on short nets. The fast corner differs from the slow one only in capacitance scale
(0.88 against 1.12).

.. list-table:: Slow corner values (C in fF/um, R in ohm/um, vias in ohm a cut)
   :header-rows: 1

   * - layer
     - platform C
     - platform R
     - fitted to routed lengths, C
     - R
     - fitted to the estimate, C
     - R
   * - Metal2
     - 0.169
     - 2.54
     - 0.162
     - 0.440
     - 0.099
     - 0.649
   * - Metal3
     - 0.183
     - 1.54
     - 0.181
     - 0.441
     - 0.178
     - 0.516
   * - Metal4
     - 0.166
     - 0.63
     - 0.162
     - 0.432
     - 0.173
     - 0.475
   * - Metal5
     - 0.086
     - 0.68
     - 0.189
     - 0.440
     - 0.178
     - 0.444
   * - Via1 to Via4
     -
     - 2.0
     -
     - 20.0 to 20.1
     -
     - 11.1, 18.3, 19.0, 20.4
   * - signal wire
     - 0.173
     - 2.07
     - 0.176
     - 0.439
     - 0.181
     - 1.49
   * - clock wire
     - 0.145
     - 2.49
     - 0.177
     - 0.439
     - 0.172
     - 2.22

With the fitted values the estimate after global routing reads -0.614 ns of worst setup slack on the 1.0
block against -0.578 ns extracted, where values fitted to the routed lengths read -1.043 ns. Its total is
-3.0 ns against -11.0 ns extracted, so most near-critical paths extract somewhat worse than they are
estimated. The per-net error cannot be removed with per-layer values. At placement the fitted values cost
830 um2 against the platform's on the netlist of run :doc:`../runs/place_7`.

Repair margins
--------------

Each stage repairs to a margin that covers what the later wires take from it. The margins are set from
the gaps between each stage's own estimate and sign-off's extraction of the routed block before its ECO,
endpoint by endpoint and net by net (``flow/scripts/margin_gaps.tcl`` on each database, compared by
``flow/margin_gaps.py``). On the routed block of run :doc:`../runs/signoff_9` they were:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - gap to the extraction
     - median
     - 99th percentile
     - largest
   * - global routing, setup (54 endpoints under 0.3 ns)
     - 0.70 ns
     - 0.93 ns
     - 0.93 ns
   * - global routing, hold at fast (135 endpoints under 0.1 ns)
     - 0.02 ns
     - 0.08 ns
     - 0.08 ns
   * - tree stage, hold at fast (the same endpoints)
     - 0.10 ns
     - 0.24 ns
     - 0.24 ns
   * - global routing, driver slew over 0.3 ns
     - +3%
     - +36%
     - +57%
   * - global routing, net load over 20 fF
     - +2%
     - +36%
     - +62%

The setup gaps over 0.7 ns all end in the edge receiver, behind nets that global routing estimated at
0.68 to 1.0 ns of slew and the extraction put at up to 1.31 ns (an ``sg13g2_inv_1`` driving 132 fF). The
91 nets over the 1.0 ns data slew limit after extraction are all of that kind, and they are most of the
80 to 94 nets that the ECO had to buffer in runs signoff_8 and signoff_9. Elsewhere the setup gap is 0.09
to 0.37 ns. Hold at the tree stage is estimated with placement wires and before global routing's setup
repair, and covering its 0.24 ns there would have sent about 12,000 endpoints to repair, against 76 under
0.08 ns at global routing.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - stage
     - margin
     - basis
   * - placement, setup
     - 0
     - clocks are ideal and the gate enables are bounded by the clone's lead. The tree stage and global
       routing repair what the built tree and the routes add.
   * - placement, slew and load
     - 0 and 30%
     - the wires are not known yet, and global routing repairs again with its routes
   * - tree, hold
     - 0.1 ns
     - kept, since global routing now repairs hold with its closer estimate
   * - global routing, slew
     - 30%
     - the extraction reads up to 36% more slew on 99% of drivers: 1/1.36 is 0.74
   * - global routing, load
     - 30%
     - the same 36% on loads
   * - global routing, setup
     - 0.35 ns
     - the largest gap on endpoints not behind an under-driven net (0.37 ns), which the slew margin
       removes
   * - global routing, hold
     - 0.08 ns
     - the largest hold gap from global routing to the extraction
   * - routed ECO, setup and hold
     - 0.05 ns, ending at 0.02 ns
     - one round read 0.044 ns better than sign-off's extraction of its result (whole run of 15c9821), and
       two rebuilds of one commit differ by about 0.02 ns

Global routing's hold repair took most of the 75 minutes of that stage in run signoff_4, when the tree's
skew left hundreds of endpoints to it. With the leaf tree and 0.1 ns at the tree stage it has about 80.
On release 1.2 (run :doc:`../runs/signoff_11`) the estimate at global routing read setup +0.329 ns and
the extraction +0.337 ns, hold at fast was within 0.053 ns of the extraction on 99% of the endpoints
within 0.1 ns of failing, and the ECO buffered 3 nets, against 94 nets and 51 hold endpoints in run
:doc:`../runs/signoff_9`. Global routing added 6,850 um2 of cells, against 2,400 um2 with the old
margins in run signoff_9, so the margins cost about 4,500 um2 after placement, where the utilization is
not measured.

The block is flat, so the sign-off command's timing of ``hakea_ipm`` is the flat timing. There is no
separate timing view of a partition to check against it.

Floorplan
=========

The outline is a rectangle with its northeast corner notched out, 35% of the width by 40% of the height,
for the image signal processor's line buffers. It was sized from the synthesized area at RTL freeze and is
now fixed in the floorplan script (``flow/floorplan.py``). The floorplan check holds the placed design to
it.

The RTL froze at the tree of commit c8fe798 (run :doc:`../runs/place_4`). Its synthesis gave
1,746,222 um2, of which 0.758 mm2 are the macros, so the standard cells took 0.988 mm2. Swapping each of
the 10,797 flops for its scan twin and 5% for repair bring that to 1.202 mm2 at placement. At 53%
utilization the notched core must hold (1.202 + 0.758) / 0.53 = 3.70 mm2. With the notch at 35% of the
width and 40% of the height and the core 10 um inside the die, the smallest outline that does so, at the
first cut's aspect ratio (2400 x 1400 um) and on a 20 um step, is:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - width
     - 2760 um
   * - height
     - 1620 um
   * - notch
     - 966 x 648 um, at x >= 1794 um and y >= 972 um
   * - notched area
     - 2760 x 1620 - 966 x 648 = 3,845,232 um2
   * - bounding rectangle (``die_area_um2``)
     - 2760 x 1620 = 4,471,200 um2
   * - notched core
     - 3.746 mm2, of which 53.2% was taken at placement (run place_4)

The sign-off command's ``die_area_um2`` is the bounding rectangle, and the specification's limit on it is
4,471,200 um2. Its ``utilisation_pct`` is likewise taken over the rectangular core (50.2% in run
signoff_2), while the floorplan check takes the notched core. A netlist that grows or shrinks now moves
the utilization, not the outline, and the floorplan script stops if the expected utilization passes 58%.

.. list-table::
   :header-rows: 1

   * - macro
     - lower-left (um)
     - orientation
     - pins face
   * - cache bank 0, 1
     - (20.16, 18.90), (1380.00, 18.90)
     - MX
     - north
   * - cache bank 2, 3
     - (20.16, 487.62), (1380.00, 487.62)
     - R0
     - south
   * - accumulator bank 0, 1
     - (20.16, 990.36), (897.12, 990.36)
     - MX
     - north
   * - accumulator bank 2, 3
     - (20.16, 1462.86), (897.12, 1462.86)
     - R0
     - south

- Each quad of macros faces one logic channel. The accumulator channel (y 1127 to 1463) holds the vote
  lanes and the bank logic, and its east end meets the edge pins on the notch's inner edges. The cache
  channel (y 138 to 488) holds the bank read registers, the byte select and the blend.
- The band between the quads (y 606 to 990) holds the peak finder, the pose estimator and the frame
  control. The AHB registers sit at its west end, by their pins.
- The region east of the cache banks and under the notch holds the coordinate generator and the reciprocal.
- AXI, top view, ``clk``, ``rst_n`` and the scan pins are on the south edge between the lower cache banks
  (x 815 to 1370). AHB-Lite, ``hclk``, ``hresetn`` and ``irq`` are on the west edge (y 616 to 980).
- The edge pins follow the upstream processor's pin order, which is kept in one file that the pin script
  reads.
- Power: Metal1 followpins and TopMetal1 stripes for the cells, Metal5 stripes across every macro's Metal4
  supply pins, and TopMetal1 as the block's supply pins. TopMetal2 is left to the chip. Signals use Metal1
  to Metal5.

The macro positions are derived from the outline by a Python script, and the pins are placed by a script
that finds ports by query.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - budget
     - value
     - basis
   * - setup at slow
     - 7.30 ns less 0.22 ns uncertainty and a 5% derate
     - specification
   * - hold at slow and fast
     - 50 ps uncertainty, 5% derate
     - specification
   * - SRAM input hold
     - 1.02 ns (slow), 0.38 ns (fast)
     - kit Liberty; met by early SRAM clocks and delay cells
   * - crossing bound
     - 7.30 ns
     - one ``clk`` period
   * - port budgets (func)
     - edge 2.6 ns, AXI 3.65 ns, view 3.3 ns, AHB-Lite and ``irq`` 7.6 ns, others 2.6 ns; 0.1 ns minimum input
     - specification
   * - port budgets (shift)
     - 10 ns of 40 ns
     - specification
   * - static IR drop
     - 3% per rail, all of it the block's, since the block is flat
     - specification
   * - cells
     - about 32,000 planned; 57,597 logic cells at ``THETA_LANES`` = 2 (see Size); the locked limit is 64,000
     - requirements, synthesis
   * - utilization
     - 53% of the notched core
     - specification
   * - sustained warp
     - at least 0.5 pixel per cycle
     - specification
   * - edge input
     - one pixel per cycle at four lanes, one per two cycles at two
     - specification

The block is flat, so the sign-off timing is the flat timing.

The hand-off read-back times the Liberty model and the flat netlist with the SDC's derates at every
corner. On every boundary check the model must read no more slack than the netlist and at most 3 ps less,
which covers the 0.5 ps guard of every arc and the output tables' interpolation margin with room for the block's heavier
port wires.

Spare cells and metal changes
=============================

A change after tape-out is made in the metal masks only. The base therefore carries spare cells in
clusters over the standard-cell area and a revision field that metal can change, and a functional change
is mapped onto them by a scripted flow of its own (``make change``), on the base's final database.

Spare cells
-----------

Each cluster holds what the change flow maps a gate onto, once the patched RTL's new logic has been
mapped onto these functions alone:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - any two-input function with the inverters
   * - ``sg13g2_inv_1``
     - 2
     - inversions, and an output of either sense
   * - ``sg13g2_a21o_1``
     - 1
     - AND-OR, such as a set term on a sticky flag
   * - ``sg13g2_xor2_1``
     - 1
     - compares and parity
   * - ``sg13g2_mux2_1``
     - 1
     - a select, or a hold path
   * - ``sg13g2_buf_2``
     - 1
     - a long new wire
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold repair after a change
   * - ``sg13g2_dfrbpq_1``
     - 1
     - a new register, with reset
   * - ``sg13g2_tielo``
     - 3
     - ties for the inputs, at most 8 pins each
   * - ``sg13g2_tiehi``
     - 1
     - the flop's reset pin, and a constant 1 for a change

A change moves a gate from where its logic lies to the nearest cluster, so each net that a
reconnection makes spans at most the Manhattan distance from a point to its nearest cluster, which on a
square grid of pitch P is P. We allow such a net 0.45 ns at the slow corner on the slowest edge of a spare
gate. ``sg13g2_nor2_1`` and ``sg13g2_xor2_1`` rise with about 9.1 kOhm there (``sg13g2_nand2_1`` with 4.3
rising and 6.8 falling), so the net may carry 0.45 ns / 9.1 kOhm = 49 fF, which is a 2.8 fF pin and 255
um at the fitted 0.181 fF/um (Wire parasitics). The pitch is 250 um. The grid gives 66 points, of which 8
fall in the notch, so the base has 58 clusters of 16 cells: 928 cells and 10,944 um2, 0.29 points of the
notched core's utilization. A grid point inside a macro's halo moves up or down its column to the nearest
free row. The grid does not reach the core's edges everywhere: the last row lies at y = 1385 um, so a
point by the notch's inner corner is up to 360 um from its nearest cluster, and a net there can take about
0.6 ns on ``sg13g2_nor2_1``.

A typical change of this kind is a status flag or a mode bit, a few flops and tens of gates. The change
request of release 1.3 (below) mapped once by hand needs a registered clip flag beside each of the four
accumulator banks, a frame flag, a bit in each of the three result copies on the way to the fabric clock,
and about 25 gates, which the clusters within one pitch of each unit hold with room for a second change
of the same size. Flops are the scarce cell: there is one a cluster, so 58 in all, and between one and
four within 250 um of any point. Spare flops are ``sg13g2_dfrbpq_1`` without scan, with D tied low, the
reset pin high and the clock on leaves of ``clk`` (the tree builder places them with the registers, and the gates stay
``dont_touch``). A change's new flops are therefore outside the scan chains, and each one is listed as a
loss of test coverage.

Revision
--------

ID[7:0] is the revision, 0x01 in the base. Each bit has a ``sg13g2_tiehi`` and a ``sg13g2_tielo`` of its
own in the RTL, and the bit's loads hang on the cell of its value. The flow keeps all 16 cells
(``dont_touch`` ahead of the floorplan's dead-logic sweep and tie repair) and places each pair at the
centre of the read logic that the bit drives, so metal alone can move any bit to the other cell.

Change flow
-----------

The change is a patch in ``eco/`` to the RTL, the reference model, the specification, the generated cases
and the bench. ``make change`` applies it to a copy of the checkout, so that the files of the base stay as
they are, and then:

1. synthesizes the patched RTL with the base's synthesis script, as the flow variant ``change``;
2. simulates the patched netlist and the base's final netlist side by side on random register, SRAM and
   port values, and matches every net of the patched netlist to the base nets of the same signature;
3. takes as changed each register or output whose next state has no match. Where a changed register's
   new next state is its base D input combined by OR, AND or XOR with one net of the change, or with its
   complement, and that net's cone is smaller than the whole, the base's logic up to the old D input
   stays and the patch is that cone and one gate. Otherwise it walks back from the register until every
   input is a matched net, a new register or a port. Either way the patch is only the logic that the base
   lacks;
4. maps the patch onto the spare functions (ABC with only those cells), and each gate onto the nearest
   free spare of its function;
5. reconnects the spares, joins each new flop's clock to the nearest leaf of its clock or gate with room
   under the fanout limit and its reset to the nearest net of its reset, and moves the revision bits;
6. repeats each connection that the change makes and that is longer than one pitch with the free spare
   buffer (or, where none is left near enough, the free spare delay cell) that best halves it, as long
   as no part is left longer than three quarters of the whole, longest first;
7. routes only the touched nets: a scratch session reads the changed design from DEF, turns every other
   wire into fixed special wiring, routes globally with antenna jumpers and then in detail, and the new
   wires are spliced into the changed database op by op. A held net that a marker of the detailed router
   names beside a routed one is released and routed too, in up to three passes, and a routed net that
   still breaks the antenna rule is routed again on Metal2 and Metal3 only, so that each of its wires
   joins the driver as it is drawn;
8. times every pin of the touched nets on the flow's extraction at every corner of the flow. A net with a
   pin under 0.05 ns of setup, or over the flow's slew limit, is repaired once, in up to two rounds: a
   spare delay cell that repeats a connection gives way to the nearest free spare buffer within half a
   pitch, or to a plain wire where none is left, and any other driver gets the spare buffer that best
   halves its longest connection, if that is over half a pitch. The repaired nets are routed the same way;
9. gives a new register's data input that misses hold by 0.05 ns the nearest free spare delay cell, routed
   the same way;
10. times the touched pins again, lists each one that misses setup or hold at any corner or is over the
    slew limit in ``6_0_change_timing.rpt``, checks that no cell was added, removed, moved or resized and
    that the revision reads 0x02, and writes the database and the GDS.

Signatures are taken over 65,536 patterns in four blocks of different odds (0.5, 0.9, 0.97 and 0.1 for
each register, SRAM output and input), so that a term that needs many inputs at one, such as the clip
term, still differs from a constant. Constant nets are never paired, registers that synthesis left
unnamed are paired in order within their unit, and a register of the base that the change lacks stops
the flow. Every pairing that the patch uses is simulated again on patterns of a new seed, and a pair that
then differs stops the flow (at 4,096 patterns this stopped it on three false pairs). The pairing is a
search, not a proof: sign-off's equivalence against the resynthesized patched RTL is the proof. Fill is never touched, and no antenna diode is added. The change's new flops are plain
spare flops outside the scan chains, so each one is a loss of test coverage: for this request, eight.

With the rectified read of STATUS[6], the request takes 30 spares on the base of release 1.7 (8 flops and
22 gates) and 13 spare repeaters, and sign-off counts 133 nets routed again (run ``change_7``): the nets of
the spares' pins, the base nets that are tapped or extended, the clusters' tie nets, the spare flops' old
clock leaves, the revision ties, the changed register's old input, and the held nets that the router's
markers release. The goal allows 250. The flow holds every wire that it does not route, times the change
on a copy, and fails if a held wire differs from the base's, since a detailed route of the whole block
reworked 50,910 nets (run ``change_1``).

The flow's timing of the changed database lists no touched pin under 0 ns of setup or hold, or over its
1.0 ns data slew limit (run ``change_7``). 27 connections longer than one pitch stay unrepeated, up to
309 um, where no free spare buffer or delay cell lies between their ends. The 1.0 ns limit is the flow's
own repair margin (review T8), set only in the flow's constraints; the mode constraints that sign-off
reads keep the kit's 2.51 ns. The flow's extraction is not sign-off's, so sign-off's slack is the judge.

Timing repair after the change may use only spare buffers and delay cells. The change signs off with a
configuration of its own that includes the same locked limits. Its ``[frozen]`` table starts from the
base's final database and keeps the base layers, placement, pins, pin order, outline and ports, and its
goals are no cell added, removed, moved or resized and at most 250 rerouted nets. Its equivalence
compares with the resynthesized patched RTL.

Four-lane derivative
====================

The block ships at ``THETA_LANES`` = 2, which came nearest the planned size at the first synthesis. The
derivative is the base RTL at ``THETA_LANES`` = 4: its edge input takes one edge pixel every cycle, with
four votes per pixel, on an outline of its own. The derivative is built from the base RTL without the
release 1.3 change, so its ID reads 0x4950_4D01 and STATUS[6] reads 0. Clocks, modes, corners, port names and budgets, memories,
pin edges, the bench and its cases are the two-lane block's.

Lane selection
--------------

The top's ``THETA_LANES`` takes the define ``IPM_THETA_LANES`` where one is given, and 2 where none is.
The derivative's design description (``design_lanes4.json``) defines it as 4, and so does its flow
variant (``flow/lanes4.mk``), so the bench runs unchanged and overrides no parameter. The two-lane design
description defines nothing, and its RTL, netlist and database are those of release 1.3. The derivative
has its own sign-off configuration, ``signoff/hakea_ipm_lanes4.toml``, with its own locked limits: the
same clocks and budgets, a ceiling of 64,000 cells, and goals of four lanes, at least 0.99 edge pixels
and 0.5 warp pixels a cycle.

Size at four lanes
------------------

The flow's synthesis of the derivative (``flow/cell_table.py``, buffers and ties left out) against the
two-lane block's at the same commit:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - unit
     - two lanes
     - four lanes
     - what differs
   * - ``ipm_vote_lane``
     - 7,571 (2 lanes)
     - 14,236 (4 lanes)
     - each lane serves one bank, without the bank select and the second cycle's registers
   * - ``ipm_edge_rx``
     - 1,568
     - 1,602
     - no pacing; the skid buffer's paths differ
   * - ``ipm_pose_est``, ``ipm_warp_coord``, ``ipm_tile_cache``
     - 30,013
     - 29,867
     - the same RTL; synthesis differs by 0.5%
   * - all other units
     - 14,259
     - 14,262
     - the same RTL
   * - logic cells
     - 53,411
     - 59,967
     - +6,556
   * - flops
     - 10,851
     - 11,276
     - +425, all in the lanes

With buffers and ties, synthesis counts 63,763 cells, 237 under the locked ceiling of 64,000, a margin
of 0.4%, which is less than the 0.5% by which the same RTL of the three unchanged units synthesizes
differently beside two or four lanes. The margin is therefore thin, and sign-off's cell count of the
derivative's netlist, not this table, decides it. The first synthesis of the block counted 6,570 more
logic cells at four lanes than at two, and today's netlist counts 6,556 more.

Outline
-------

The outline keeps the two-lane block's shape: a rectangle with the northeast 35% of its width by 40% of
its height notched out, the core 10 um inside the die. Its size follows from the derivative's synthesis
and from the area that the two-lane block added between synthesis and placement, class by class
(``flow/area_table.py`` on run signoff_13, the placed database of release 1.3):

.. list-table::
   :header-rows: 1
   :widths: 40 16 20 16

   * - class at placement
     - two lanes, um2
     - scaled by
     - four lanes, um2
   * - SRAMs
     - 757,789
     - 1
     - 757,789
   * - registers, clock gates, gate clones and enable trees, clock leaves and balancing, tie cells,
       reset trees
     - 801,145
     - flop area at synthesis, 552,398 / 531,577
     - 832,525
   * - logic, buffers and inverters, repair buffers and upsizing at placement
     - 442,022
     - other cell area at synthesis, 480,478 / 419,972
     - 505,706
   * - port and clock pin buffers
     - 1,949
     - 1
     - 1,949
   * - spare clusters
     - 10,944 (58 clusters)
     - the spare grid on the outline, 65 clusters
     - 12,263
   * - total
     - 2,013,849
     -
     - 2,110,232
   * - notched core at 53%
     - 3.746 mm2 (53.8%)
     -
     - 3.982 mm2

The spare clusters are counted in the area table's class of repair buffers at global placement, since they
are placed there; the table above takes them out of it. The outline was first chosen with the spares
scaled by core area (11,635 um2, a core of 3.980 mm2): on a 20 um step in width and a 10 um step in
height, at the two-lane block's aspect ratio, the nearest is 2840 x 1670 um. The spare grid on that
outline has 77 points at 250 um, of which 12 fall in the notch, so 65 clusters; with them the estimate
is 2,110,232 um2 in 3.982 mm2, 52.99%.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - width
     - 2840 um
   * - height
     - 1670 um
   * - notch
     - 994 x 668 um, at x >= 1846 um and y >= 1002 um
   * - bounding rectangle (``die_area_um2``)
     - 2840 x 1670 = 4,742,800 um2, held by a goal in the derivative's configuration
   * - notched core
     - 3.982 mm2, with 53.0% expected at placement

The floorplan check holds the derivative's placement to 53.0% within half a point (the two-lane block's
check allows 3 points). The derivative's RTL is frozen with the two-lane block's, and its outline is
fixed here, before its first placement, and held by the goal on ``die_area_um2``. The estimate scales
measured classes, but a class that grows faster than its scale (repair buffers, where the lanes' paths
are tighter) can move the placement by a point. If the first placement lands more than half a point off,
the outline is corrected once, from that placement's own class table, and the correction is recorded;
once routing has started it is not corrected.

Floorplan
---------

The floorplan script derives the same arrangement from the larger outline, and the pin script places the
same pins in the zones that it derives:

.. list-table::
   :header-rows: 1

   * - macro
     - lower-left (um)
     - orientation
   * - cache bank 0, 1
     - (20.16, 18.90), (1419.84, 18.90)
     - MX
   * - cache bank 2, 3
     - (20.16, 502.74), (1419.84, 502.74)
     - R0
   * - accumulator bank 0, 1
     - (20.16, 1020.60), (923.04, 1020.60)
     - MX
   * - accumulator bank 2, 3
     - (20.16, 1512.00), (923.04, 1512.00)
     - R0

- The accumulator channel (y 1158 to 1512) holds the four vote lanes, each lane beside the bank that it
  alone feeds, and the bank logic. Its east end meets the edge pins on the notch's inner edges.
- The pins are those of the two-lane block, spread evenly over zones that are wider here:

.. list-table::
   :header-rows: 1

   * - zone
     - pins
     - layer
     - span
     - pitch
   * - south, between the lower cache banks
     - 156 (AXI, view, ``clk``, ``rst_n``, scan, ``test_mode``)
     - Metal2
     - x 815 to 1410 um
     - 3.82 um (3.56 um at two lanes)
   * - west, between the quads
     - 89 (AHB-Lite, ``hclk``, ``hresetn``, ``irq``)
     - Metal3
     - y 632 to 1011 um
     - 4.26 um (4.09 um at two lanes)
   * - notch, inner edges
     - 36 (edge stream)
     - Metal3 west-facing, Metal2 south-facing
     - centred on the inner corner (1846, 1002)
     - 7.56 um, two rows
- The power grid, the macro grid, the tap cells and the notch's routing blockages follow from the outline
  as in the two-lane block.

Spares, clock tree and power
----------------------------

- Spare cells. The pitch stays 250 um, since it is set by what a reconnection adds to a one-drive gate,
  not by the outline. The grid on the larger core has 77 points at 250 um; 12 fall in the notch and 7
  on the top row, which lies in the upper accumulator row's band at this height, so the spare script
  places 58 clusters, as in the two-lane block, whose grid has no such row. As in the two-lane block, the core's corner
  under the notch's east end lies beyond one pitch from any cluster (about 320 um), which stays a
  weakness (review C12).
- Clock tree. The project's clock report holds each block to a mean clk register insertion of 2.2 ns and
  a 5th to 95th percentile spread of 0.3 ns at slow; the derivation in Clock tree and timing allows about
  2 ns. The die grows by 3% in each direction, which lengthens the trunk by under 90 um, about 0.03 ns at
  a trunk buffer's pitch of 500 um. The two-lane block reads a mean of 1.74 ns and a spread of 0.27 ns
  (run signoff_13), so we expect about 1.78 ns, inside both.
- Power. The two-lane block uses 41.3 mW on the sustained warp, 36.3 mW voting at one beat every two
  cycles and 25.9 mW idle (Power over a frame). The lanes add 4% of registers and about 4% of the clock
  network. Their registers sit behind the lanes' clock gates, so only the gates and clones above them
  take the clock in a warp or idle cycle; scaling the whole power by 1.04 is an upper bound. At one beat a
  cycle the lanes and banks vote twice as often, so the voting phase's increment over idle (10.4 mW)
  doubles. That increment comes from the bench's ``sustained_vote`` case, in which about one vote in seven
  reaches a bank; a frame whose votes all reach the banks does a read-modify-write in every bank every
  cycle and uses more. The budgets are for the bench's workloads, each measured by a sign-off
  configuration of its own (``signoff/hakea_ipm_lanes4.toml``, ``..._vote.toml``, ``..._idle.toml``), at
  the typical corner with extracted wires:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - phase
     - budget
     - estimate
   * - sustained warp
     - 45 mW
     - 41.3 x 1.04 = 43.0 mW; the specification's target is 70.6 mW
   * - full-rate voting, one beat a cycle
     - 52 mW
     - 25.9 x 1.04 + 2 x 10.4 = 47.7 mW
   * - idle
     - 28 mW
     - 25.9 x 1.04 = 26.9 mW
   * - frame average
     - 40 mW
     - 0.410 x 47.7 + 0.039 x 43.0 + 0.551 x 26.9 = 36.1 mW, at the same line timing

The derivative's routed ECO mends its clock tree in its first round, on sign-off's extraction of the
routed block:

- It removes the tree builder's dummy loads (``clkload*``), which drew 3.0 mW of the idle window in run
  ``lanes4_4`` and left the clk registers' arrivals as they were.
- A tree buffer that an SRAM separates from every one of its loads moves to their centre. An SRAM blocks
  Metal1 to Metal4, and the grid's Metal5 straps cross it every 10 um, so a clock wire between its long
  sides runs round one end. In run ``lanes4_4`` the builder had legalized ``clkbuf_4_1_0`` south of a tile cache
  bank with its eight loads north of it, and the detour made the 687 registers below 0.225 ns late.
- A sink that the builder hung on the H-tree's last level, one tree buffer above the rest, gets a
  ``sg13g2_buf_4`` ahead of it where its registers arrive more than 0.1 ns before the mean.

The mend took the 5th to 95th percentile of the clk registers' arrivals from 0.334 ns (run ``lanes4_4``)
to 0.234 ns (run ``lanes4_5``). With the SRAMs' antenna diodes it reads 0.225 ns (run ``lanes4_6``).

The frame average keeps the line timing of Power over a frame: the voting rows take the same 41% of the
frame, since a line lasts 4,000 cycles whatever the edge rate. Voting at one beat in every cycle of those
rows is an upper bound, since a line of edge pixels is sparser. The static IR drop budget stays 3%;
sign-off judges it on the sustained warp, and the voting configuration's drop is read beside it, since at
four lanes voting may draw more than the warp.

What differs at four lanes
--------------------------

- The vote lane's single-bank branch. Each lane serves bank ``LANE`` alone in every cycle, so the lane has
  no bank select and no second cycle; the two-lane block never builds this branch.
- The edge input never paces. ``pace_hold`` is constant 0, so the skid buffer takes a beat in every cycle
  in which the input offers one. The bench's ``sustained_vote`` reads one edge pixel a cycle: 5,060 beats
  accepted in 5,060 offered cycles, none held. The locked goal of at least 0.99 would pass a few held
  cycles; the bench's count of held beats is the stricter reading.
- Every bank does a read-modify-write in every cycle of a full-rate frame, so the write-back bypass is
  taken for back-to-back votes into one bin and for a bin voted again two or three cycles later (A, B, A
  and A, B, C, A), which the two-lane block never produces. At one beat a cycle the bench's ``same_bin``
  case gives every bank such revotes at all three distances (2,273 to 3,604 at distance 1, 127 to 223
  at distance 2 and 63 to 209 at distance 3 per bank in its first frame, counted on the case), and the
  reference model's pipeline check finds that taking out any one bypass slot changes that case's peaks.
  The Murphi model of the bank's pipeline (:doc:`protocol_models`) takes a vote or none on every clock,
  so every such sequence over its words and halves is in its state space, and its invariant that every
  increment lands holds (5,080,321 states, no error, every cover hit).
- The scan and clear are the banks' own: every bank runs the same scan over its 256 words, whatever
  feeds it, in the rows below the region and in vertical blanking, which end before the next frame's
  region starts, so the next frame's sky rows are free of it (Frame sequence). The lane count changes
  neither the scan's order nor its length, and the scan's 256 reads fit the same rows.

Verification at four lanes
--------------------------

The derivative's sign-off configuration runs the bench and cases on the four-lane RTL; every case is
valid at both lane counts. In run :doc:`../runs/lanes4_4` the bench reads four lanes, its sustained vote
run takes a beat in every offered cycle with none held, and the sustained warp gives 0.7474 pixels a
cycle. Coverage reaches 1,988 of 1,995 lines and 691 of 702 branches. The points that no run reaches are
the two-lane block's (handshakes, the frame sequencer's pending frame, the pose estimator's wide overflow
and the warp's W step) and the saturation of the fabric's counts. The vote lane's single-bank branch and
the edge input's pacing term are plain assignments with no coverage point, and no mutant is drawn in
them; the bench's bit-exact results and the lane and edge-rate figures judge them.

In run :doc:`../runs/lanes4_4` the mutants catch 28 of 30 with one proved equivalent and two set aside,
and 19 of 20 in control logic. Numbers 15, 22 and 90 survive as in the two-lane block, in the tile cache
and the coordinate generator, which the lane count does not reach, and their arguments under Verification
stand. The command sets number 9 aside in this draw; it survived in run :doc:`../runs/lanes4_3`, and the
same mutation is number 8 of the two-lane draws:

- 9, the peak finder's clock gate closed during reset (``'!rst_n'`` stuck at 0 in ``ipm_clock_gate``,
  instance ``peak_find.clock_gate``). The gate then opens only with ``finder_active``, which is 0 in
  reset, so the finder's flops that have no reset are not clocked while ``rst_n`` is low. Every flop
  behind the gate that has a reset takes it asynchronously, and the register gates below it take
  ``unit_open``, which keeps its own ``!rst_n`` term. A flop without a reset keeps its value through the
  reset, but it is read only on or after a step that writes it: the bank and pair stages are qualified by
  their valid flags, which have a reset, ``wide_stage_trig``, ``wide_stage``, ``serial_stage`` and
  ``product_subtract`` are loaded on every open edge and read by the multiply steps that follow, and
  ``determinant_ok``, the divider's sign flags and the window flags are loaded by the steps that precede
  their reads in the same frame's sequence. A frame's work holds ``finder_active`` high from its first scan
  word to its last step, so every such write lands before its read. Only the values held between frames
  differ.
Number 7, the skid buffer's entry 0 never written, survived until the hold-off tail's held frame voted. At
four lanes only a hold-off fills the skid buffer, so that frame's beats all vote at one pixel, and the
frame is sent again unheld, with the same peaks required.

Flow
----

The flow variant ``lanes4`` builds the derivative in ``build/lanes4``, beside the two-lane block's build
folder, with ``make ... LANES=4``; its routed ECO is the variant ``lanes4_eco``. Every setting that
differs stands in ``flow/lanes4.mk``: the define, the outline and the floorplan check's tolerance. All
else, the macro slots, pin zones, power grid, tap cells, spare grid and revision ties included, follows
from the outline through the floorplan script. ``make signoff-lanes4`` builds the derivative from an
empty build folder, runs the project's own checks on it and records its sign-off.

Verification
============

The Python reference model in ``model/`` is bit-exact and writes the bench's expected data into
``tests/cases/`` with its generator. The self-checking testbench in ``tb/`` is written from this
specification and runs on the RTL and on the netlists. Its sustained warp run measures the warp throughput
and gives the activity for power. The tile cache's miss and fill protocol and the accumulator's
read-modify-write pipeline are model-checked in Murphi (:doc:`protocol_models`).

The command's own analysis sets mutants 8 and 19 aside (9 and 19 at four lanes), as changes that reach
only a RAM's idle pins or unused reads, or a clock gate's test pin. In the change's configuration number 8,
the peak finder's clock gate closed during reset, stays a survivor instead; the argument under
Verification at four lanes holds for it, and the pending list does not hold it. Three of the sign-off
command's 50 drawn mutants survive every bench run, and the change's configuration and the derivative's
draw the same three. Each of them is equivalent at the ports, so no bench run can kill it, and all three
stay listed:

- 15, a cache bank read enabled during its writes (``'~write'`` stuck at 1 in ``ipm_sram_1p_256x64``, bank
  2). With both enables high the macro writes the word and also passes it to its read data. The bank's
  contents are unchanged, and only its read data differs, from a fill write until the bank's next read. A
  pixel fires in cycle c+1 only if no fill beat counted in cycle c writes a bank that it needs
  (``issue_ok_next``), and both reach the bank pins in cycle c+2. A bank that a pixel needs is therefore
  read, never written, on the edge before its read register loads. A write also clears the bank's record
  of a held word, so the read after it is never left out. The blend takes bytes from the banks of
  column c only when x[3] = c or x[2:0] = 7, which is exactly when the issue stage reads that column
  (``prefetch_needed``), and a border pixel takes the border value whatever the data. A word that a write
  passed to the read data meets only zero byte selects, or a blend stage whose valid flag is low.
- 22, the tile cache's prefetch register reloaded while it is empty (``'!prefetch_valid_next'`` stuck at 0
  in ``take_prefetch``). Under the mutant an empty prefetch register stops loading while the issue register
  holds a stalled pixel A. Its last load is on the edge on which A moved from prefetch into issue, when the
  issue pointer already points at the next entry B, so it differs only if B is written into the queue after
  that edge. The coordinate generator issues on every cycle in which it holds a credit. A credit returns a
  cycle after a prefetch load, the generator issues a cycle later, and the coordinate is in the queue 20
  cycles after its issue, 22 cycles after the load. If the generator issues B on the cycle after A, B
  enters the queue a cycle after A, long before A is checked. If it stops after A, all 28 credits are out,
  so the 27 entries ahead of A have not yet been loaded into prefetch. B is then in the queue 22 cycles
  after the first of those loads, and A is loaded at least 27 cycles after it and moves into issue a cycle
  later still, so B has been in the queue for at least six cycles. When B is the first pixel of the next
  warp, the issue register is empty, because a warp starts only once the last pixel of the one before has
  left, and the register loads. The generator's timing depends only on the prefetch loads, so no input
  sequence changes this. ``test=axi_error`` reaches the term 38 times, and the next coordinate has then
  stood in the queue for at least 135 cycles.
- 90, the divider's third stage gate held open (``warp_engine.coord.g_divide[2].stage_gate.enable`` stuck
  at 1). The stage then loads on every edge of a warp, not only after the stage before it loaded. The
  stage before it changes only on an edge on which it loads, and its loaded flag is set after every such
  edge, so in any other cycle the stage's inputs are the values that it took on its last load, and a load
  takes the same value again. Only the power changes.

