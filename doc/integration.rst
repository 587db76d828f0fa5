===================
Integration notes
===================

``hakea_ipm`` is one flat hard block of the camera chip. It is a 2760 x 1620 um rectangle with its
northeast corner notched out for the image signal processor's line buffers, and it holds eight SRAMs, one
supply pair on TopMetal1 and two asynchronous clocks. These notes give what the chip team needs beyond
the views themselves. The ports and registers are specified in :doc:`interface`. The figures in the
text come from the routed and repaired database of run :doc:`../runs/signoff_7` (release 1.1) and from
the views that ``make handoff`` wrote from it, except where release 1.2 (run :doc:`../runs/signoff_11`)
is named. The tables of clock pins, clock driver, reference arrivals, port budgets and boundary slack are
written by ``make handoff`` itself, from the database that it hands off:

.. include:: integration_tables.rst
   :start-after: .. SOURCE
   :end-before: .. CLOCK PINS

Views
=====

``make handoff`` writes the views into ``build/handoff`` from the flow variant ``eco``, which is the
database that sign-off judges, and from sign-off's own extraction. It then reads them back and fails on
any mismatch between them (see `Read-back`_).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - content
   * - ``hakea_ipm.gds``
     - final layout, top cell ``hakea_ipm``, SRAMs under their kit names, filler cells in every row
   * - ``hakea_ipm.lef``
     - abstract with the notched outline, pins, supply pins and obstructions
   * - ``hakea_ipm.v``
     - netlist for timing, without fill and supplies, with the antenna diodes that the parasitics name (2,802, of
       which 2,732 stand beside the SRAMs' pins and the gates that they drive)
   * - ``hakea_ipm_lvs.v``
     - netlist with ``VDD``, ``VSS`` and every physical cell, for chip-level LVS
   * - ``hakea_ipm_<corner>.lib``
     - timing model in the functional mode at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - ``hakea_ipm_<corner>.spef``
     - sign-off's extraction at the same three corners
   * - ``hakea_ipm_func.sdc``, ``hakea_ipm_shift.sdc``
     - constraints of the functional and the scan shift mode

The inputs are make variables, so that the views can be written from another build. ``HANDOFF_FLOW`` is
the flow's results (default ``build/flow/results/ihp-sg13g2/hakea_ipm/eco``), ``HANDOFF_SIGNOFF`` the
sign-off folder (default ``build/signoff/hakea_ipm``) and ``HANDOFF_OUT`` the output (default
``build/handoff``). ``HANDOFF_THREADS`` (4) sets the tools' threads and ``HANDOFF_TOLERANCE_PS`` the
read-back's tolerance (see `Read-back`_).

Once the read-back has passed, ``flow/handoff/tables.py`` writes the tables of these notes into
``tables.rst`` beside the views. It takes them from the read-back's own timing, the clock arcs of the
Liberty views and sign-off's report in ``HANDOFF_SIGNOFF``, and names the database, the run and the
sign-off verdict in its first lines. ``HANDOFF_RUN`` names the run, by default the checkout whose build
holds ``HANDOFF_FLOW``. A missing report or an unread line fails the target, and no file is left. The
copy in ``doc/`` is the one of the released database. ``make handoff-tables`` writes the tables again
from the last read-back that passed, without timing the views again.

Each SPEF scales its capacitance in its ``*C_UNIT`` header (1.12 pF at slow, 1 pF at typical, 0.88 pF at
fast), so a reader must honour that header. The GDS holds no metal or Activ density fill, so the chip's
fill must cover the block.

Outline and placement
=====================

The die is the polygon (0, 0), (2760, 0), (2760, 972), (1794, 972), (1794, 1620), (0, 1620) in um. The
notch is x >= 1794 um and y >= 972 um, 966 x 648 um. The core lies 10 to 14 um inside the die on every
edge, the notch's inner edges included. The abstract gives ``SIZE 2760 BY 1620`` and the die polygon on the
``OVERLAP`` layer, so the chip can place its own cells and blocks in the notch.

Every layer of the block, Metal1 to TopMetal1 and the cuts between them, is obstructed over the polygon
only, less each pin and its spacing. The notch is free on every layer, and TopVia2 and TopMetal2 are free
over the whole block. Signals inside the block use Metal1 to Metal5.

Pins
====

Every signal pin is a 0.2 x 0.72 um rectangle at the die edge. Positions are pin centres.

.. list-table::
   :header-rows: 1
   :widths: 22 10 28 40

   * - group
     - layer
     - place
     - order
   * - edge stream
     - Metal3
     - notch edge x = 1794 um, y from 1104.30 down to 975.78 um
     - ``edge_tvalid``, ``edge_tready``, ``edge_tuser``, ``edge_tlast``, ``edge_tdata[0]`` to ``[13]``
   * - edge stream
     - Metal2
     - notch edge y = 972 um, x from 1797.78 to 1926.30 um
     - ``edge_tdata[14]`` to ``[31]``
   * - frame memory, top view, core clock and reset, test
     - Metal2
     - south edge, x from 816.48 to 1368.00 um
     - ``view_t*``, ``axi_ar*``, ``clk``, ``rst_n``, ``axi_r*``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
   * - AHB-Lite, fabric clock and reset, interrupt
     - Metal3
     - west edge, y from 618.24 up to 978.18 um
     - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``,
       ``ahb_hready``, ``hclk``, ``hresetn``, ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``, ``irq``

The edge stream follows the upstream processor's pin order, which the pin script reads from
``flow/edge_pin_order.txt``, at a pitch of 7.56 um around the notch's inner corner. The south and west
groups are spread evenly over their span in the order shown, each group's bits in dictionary order, at
3.56 um and 4.09 um.

The abstract states the gate and diffusion area of the cells on each pin's net (``ANTENNAGATEAREA``,
``ANTENNADIFFAREA``), but not the area of the block's own wire to them. We therefore advise an antenna
diode on the chip side next to each input of the block.
Inside the block, each SRAM input and each gate that an SRAM drives has a diode beside it, and the
final GDS passes a strict copy of the kit's antenna deck that reads the SRAMs' own metal and gates (run
:doc:`../runs/signoff_19`).

Supply and power grid
=====================

``VDD`` and ``VSS`` are the block's only supply pins. Each is a set of vertical TopMetal1 stripes, 2.2 um
wide at 37.8 um pitch, with the two nets 18.9 um apart: 72 ``VDD`` stripes and 73 ``VSS`` stripes, the
first one (``VSS``) at x = 22.58 um. They run from y = 11.1 um to 1606.7 um, and to 970.4 um east of the
notch's edge. Inside, the Metal1 rails connect straight up to the stripes, Metal5 straps 2.2 um wide at
75.6 um pitch tie the stripes together, and Metal5 straps 1.2 um wide at 20 um pitch cross the SRAMs'
Metal4 supply pins. The SRAMs' ``VDDARRAY!`` is tied to ``VDD`` inside the block. The chip joins its
TopMetal2 straps to the TopMetal1 pins with TopVia2.

Run :doc:`../runs/signoff_11` (release 1.2) reads a static drop of 0.062% (0.75 mV) on the worst rail at 41.4 mW, typical corner, on the sustained warp workload. That analysis holds every TopMetal1
stripe at the supply over its whole length, so it assumes a feed with no drop along the stripes. No
spacing of TopMetal2 feeds has been analysed yet. The 3% limit per rail covers the chip's grid and the
block together, because their drops add, and the chip's share is what the block leaves once the real feed
spacing has been analysed.

Clocks and resets
=================

The block has two clocks, ``clk`` with its reset ``rst_n`` and ``hclk`` with ``hresetn``, which are
asynchronous to each other. Each clock pin drives only the tree's root buffer, a ``sg13g2_buf_16`` next
to the pin.

.. include:: integration_tables.rst
   :start-after: .. CLOCK PINS
   :end-before: .. CLOCK DRIVER

The pin load and the insertion, from the pin to the earliest and the latest sink at the rising edge,
are those of the Liberty views (the pin's capacitance and its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs). The insertion is nominal, as the model's clock-to-output delays are. The
earliest sinks on ``clk`` are the SRAM clock pins, which are clocked early on purpose. In release 1.2
sign-off's clock report puts them 1.33 to 1.71 ns after the pin at slow, against a mean register arrival
of 1.75 ns. The chip's tree must allow for the block's insertion when it balances the block against its
neighbours, since the port budgets count from the block's registers.

The views assume an ideal edge at ``clk`` and ``hclk``, because the chip's clock tree drives them.
Sign-off times the block with the SDC's driver at the clock pins, ``sg13g2_buf_2``, which gave 74 ps of
transition at ``clk`` and 75 ps at ``hclk`` at slow into the root buffer in run
:doc:`../runs/signoff_7`. The table gives sign-off's worst slack in the functional mode with that driver,
and the read-back's worst slack of the flat netlist with the same parasitics and the hand-off SDC, which
has an ideal edge at the clock pins:

.. include:: integration_tables.rst
   :start-after: .. CLOCK DRIVER
   :end-before: .. REFERENCE ARRIVALS

The difference is what the weak driver costs. Sign-off's columns time the block with ``sg13g2_buf_2`` at
the clock pins, so where they show positive slack a clock driver as weak as that is enough. In run
:doc:`../runs/signoff_7` the two differed by 9 ps at most, all of it on an input path at typical.

Both resets may be asserted asynchronously, alone or together, and each is released through a two-flop
synchronizer on its own clock. ``rst_n`` may rise at any time. ``hresetn`` must rise on an ``hclk``
rising edge, within the fabric ports' input budget, as AHB-Lite has it. The two may be released in either
order, because the core asks for the configuration again when it leaves reset. We release ``hresetn``
first, then ``rst_n``, and software commits its configuration before the first ``edge_tuser``.

The frame memory port is reset only by both resets together, once each has been low for two ``clk`` edges.
An overlap shorter than one ``clk`` period, as when one reset is released at the instant the other is
asserted, never resets the port, and an overlap longer than three ``clk`` periods always does. With a
read in flight, both resets together must overlap for more than three ``clk`` periods, with the memory
path reset with them, or for less than one, with the memory path running as under ``rst_n`` alone. No gap is
needed between releasing one reset and asserting the other. At power-up ``clk`` must therefore run for two
edges with both resets asserted before ``axi_arvalid`` and ``axi_rready`` are defined.
:doc:`interface` (Resets, Wait states) gives what each reset alone does to every port and the wait states
after release.

While ``rst_n`` alone is asserted the frame memory path must keep running, because the block drains the
reads it has in flight. When the chip resets the memory path, it asserts ``hresetn`` with ``rst_n``. With
``test_mode`` high the resets come straight from the pins.

Port budgets
============

Port delays count from the clock arrival at one register of the block's tree, the one nearest the mean
register arrival at the slow corner. The SDC names that register's clock pin with ``-reference_pin``, so
the budgets hold at every corner when the block is timed flat. The chip meets them when its neighbours'
registers are balanced with the block's.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 20 10 12

   * - ports
     - input max, min (ns)
     - output max, min (ns)
     - driver assumed
     - load
     - clock
   * - ``edge_*``
     - 2.6, 0.1
     - 2.6, 0.0
     - ``sg13g2_buf_4``
     - 10 fF
     - ``clk``
   * - ``axi_*``
     - 3.65, 0.1
     - 3.65, 0.0
     - ``sg13g2_buf_2``
     - 20 fF
     - ``clk``
   * - ``view_*``
     - 3.3, 0.1
     - 3.3, 0.0
     - ``sg13g2_buf_2``
     - 20 fF
     - ``clk``
   * - ``ahb_*``, ``irq``
     - 7.6, 0.1
     - 7.6, 0.0
     - ``sg13g2_buf_2``
     - 20 fF
     - ``hclk``
   * - ``rst_n``, ``hresetn``, ``scan_*``, ``test_mode``
     - 2.6, 0.1
     - 2.6, 0.0
     - ``sg13g2_buf_2``
     - 20 fF
     - own clock or chain
   * - every port, shift mode
     - 10, 0.1
     - 10, 0.0
     - ``sg13g2_buf_2``
     - 20 fF
     - 40 ns clocks

The SDC names one reference pin for each clock. Its arrival turns the budgets into numbers at the
block's clock pins, for timing through the Liberty model. An input's maximum delay adds the late arrival
and its minimum the early one, and an output's delays subtract them. The arrivals are those of the
read-back's flat timing, with an ideal edge at the clock pin and the SDC's 5% derate:

.. include:: integration_tables.rst
   :start-after: .. REFERENCE ARRIVALS
   :end-before: .. PORT BUDGETS

The budgets of the first table then read as follows at the clock pins, maximum and minimum
delay, each row a group of ports with the same budget:

.. include:: integration_tables.rst
   :start-after: .. PORT BUDGETS
   :end-before: .. BOUNDARY SLACK

With these budgets, the worst boundary slack of the flat block (netlist, SPEF and the hand-off SDC with
its drivers and loads), each port against its own clock, is:

.. include:: integration_tables.rst
   :start-after: .. BOUNDARY SLACK
   :end-before: .. END

The assumed drivers meet every budget with these loads wherever the table shows positive slack. A
weaker driver on the chip side must be timed against the pin capacitance that the model states.

Clock crossings
===============

Every path between ``clk`` and ``hclk`` is bounded by ``set_max_delay 7.30 -ignore_clock_latency`` in both
directions and has no hold check, in both modes. The crossings inside the block are handshakes through
two-flop synchronizers and need nothing else from the chip. One crossing starts at a port. ``hresetn``,
timed against ``hclk``, also counts toward the frame memory port's reset through two flops on ``clk``, which
it clears as it rises, and the SDC bounds that path at one ``clk`` period, the port's own budget included.

Test
====

Every flop is scanned, in ten chains that do not mix clocks: chains 0 to 8 on ``clk`` and chain 9 on
``hclk``, each from ``scan_in[n]`` to ``scan_out[n]``. The plan (Test) gives their lengths, of which the
``hclk`` chain is the longest and sets the shift length. Hold in the shift mode passes (+0.054 ns
at fast in run :doc:`../runs/signoff_7`), so no chain needs a lockup latch. ``scan_en``
selects the scan inputs and opens every clock gate. ``test_mode`` bypasses the reset synchronizers, so
that the resets come from the pins.

The shift mode holds ``scan_en``, ``test_mode``, ``rst_n`` and ``hresetn`` at 1 and runs both clocks at
40 ns (25 MHz), timed together, with 10 ns of budget each way. The functional mode holds ``scan_en`` and
``test_mode`` at 0. The chip must time the shift mode flat, because the Liberty model covers only the
functional mode.

SRAMs
=====

The eight SRAMs are the kit's ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (accumulator banks) and
``RM_IHPSG13_1P_256x64_c2_bm_bist`` (tile cache banks), four of each. The GDS holds their layout under
these names, so a chip that merges the kit's own copies gets the same cells. No SRAM pin reaches a port of
the block, so the chip's memory test cannot reach them. The wrappers tie them as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - pins
     - tied to
     - reason
   * - ``*_BIST_EN``, ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``, ``*_BIST_ADDR``,
       ``*_BIST_DIN``, ``*_BIST_BM``
     - 0
     - BIST multiplexer off, functional pins in use
   * - ``A_DLY``, ``B_DLY``
     - 1
     - the kit's recommended value
   * - ``A_BM``, ``B_BM``
     - all ones
     - whole-word writes
   * - 2P ``A_WEN``, ``A_DIN``, ``B_REN``
     - 0
     - port A only reads and port B only writes
   * - 1P ``A_REN``
     - inverse of ``A_WEN``
     - a write never passes its data to the output

Liberty model
=============

The model is one cell, ``hakea_ipm``, written by OpenROAD's ``write_timing_model`` from the routed
database and sign-off's parasitics, one corner per session, in the functional mode, and completed from
timing in the same session. It holds setup and hold checks from every data input to its clock,
clock-to-output delays as tables of the load on the output net, the clock tree paths above and the
capacitance of each pin. An output pin's capacitance stands for the block's port wire and is part of the
load that the tables count. Each data input was characterized at the transition that its assumed driver
gives, without the driver's delay, and each output without load, so that the chip's own drivers and
loads count once. Its checks are single values, so a driver much slower than the assumed one is not
modelled.

On-chip variation inside the block is carried as follows:

- The setup and hold checks are the block's own timing under the SDC's derates of 5% on cell and net
  delays, setup with late data and an early clock and hold the other way round. The chip's derates do not
  reach check arcs, so the block's variation counts once.
- Each output has two clock-to-output arcs, one from the latest path and one from the earliest. The
  second is marked ``min_delay_arc`` and is the shorter at every load, so a timer takes it for hold only.
  It also carries ``sdf_cond : "early"``, which has no meaning for SDF and only keeps OpenSTA from merging
  the two arcs. Both arcs are nominal, because the chip's derates reach them as cell delays. The chip
  must therefore time the model with derates of at least 5% early and late on cell delays.

``write_timing_model`` cannot write these arcs itself. It sets the SDC's ``set_timing_derate`` aside while
it writes (its model is the same with the derates and without them), it writes one arc per output from
the latest path, and its output tables fall short of the netlist's delay at the same load by an amount
that grows with the load. The hand-off therefore times the boundary again in the same session. Every data
input is launched from an ideal edge of each clock in turn, as the model counts its arcs, and every output
is loaded at each table index and midway between, with the SPEF read again for each load. The checks
measured without derates must equal the model's own within 1 ps, or the target fails, and the derated
ones replace them. The output tables are moved to the safe side by the largest miss of straight-line
interpolation at the midway loads and by a further 0.5 ps, because the cells' own tables bend between the
measured loads.

It leaves out:

- the shift mode, and ``scan_en`` and ``test_mode``, which the functional mode holds at 0
- the crossing bound from ``hresetn`` to ``clk``, which a Liberty arc cannot express
- the inputs that the block does not read and the outputs that it ties (the allowances of the sign-off
  configuration), which have no arcs
- supply pins, power and leakage

Read-back
=========

``make handoff`` reads every view back and fails on any mismatch:

- The LEF and the timing netlist are read into OpenROAD and linked. Every port has a pin of the same name,
  direction and use, with the shapes and antenna areas of the database. The overlap polygon equals the die
  polygon, and each obstruction layer covers the polygon less the pins and their spacing, and nothing
  outside it.
- The GDS has the single top cell ``hakea_ipm`` over the die's extent, places every instance of the
  database and holds both SRAMs' layouts. The LVS netlist has the same instances and the supply ports.
- Both SDC files read in plain ``sta`` with the netlist and hold no helper procedure or variable.
- At each corner the netlist, SPEF and functional SDC are timed in ``sta``, and every SPEF name must be
  found in the netlist. The SPEF is read after the SDC, because a load that is set after a timing update
  is timed with stale parasitics. The Liberty model is timed in a wrapper with the same SDC, its reference
  pins replaced by their arrivals. Both keep the SDC's derates and put each data input at its driver's
  transition without the driver. On every boundary check (input setup and hold, output setup and hold,
  for each port and clock) the model must read no more slack than the netlist and at most 3 ps less. A
  check that is timed on one side only, or a kind of check with no pair at a corner, is a failure.

The model must never read better than the netlist, because the chip signs off against it. The check
arcs are the block's own figures raised by 0.5 ps and rounded up by at most 0.01 ps, and the output tables
carry the same 0.5 ps and the interpolation margin of the `Liberty model`_. Without the raise on the check
arcs, the model of run :doc:`../runs/signoff_7` read one AHB input's setup 0.1 ps better than the netlist
at slow, and the read-back failed. On the flow's ``gcd`` example for this kit, routed and
timed the same way, the model reads 0.0 to 0.1 ps less slack than the netlist on input checks and 0.4 to
0.7 ps less on output checks, at all three corners. The tolerance leaves room for the block's heavier
port wires, whose loads can fall in the next table interval, where the interpolation margin reaches
0.85 ps. With the SDC's drivers added the difference is reported and not judged, because each driver then
sees the model's pin capacitance in place of the port wire.

The views of release 1.2 (run :doc:`../runs/signoff_11`) pass the read-back at every corner: the model
reads 0.4 to 1.0 ps less slack than the netlist on every boundary check, since an output table's first
segment now starts at the pin's own capacitance. With the SDC's drivers added it reads up to 23.4 ps less
input setup slack and up to 21.5 ps more input hold slack, so the chip should time its input hold with
21.5 ps in hand.

The views of run :doc:`../runs/signoff_7` pass the read-back at every corner: the model reads 0.4 to
0.6 ps less slack than the netlist on input checks and 0.3 to 2.8 ps less on output checks. With the SDC's
drivers added, the model reads up to 14.4 ps less setup slack and up to 12.0 ps more hold slack on
inputs than the netlist, so the chip should time its input hold with that 12.0 ps in hand. The views of
release 1.0 (run :doc:`../runs/signoff_5`) read 0.0 to 1.2 ps less, and up to 16.4 ps more input hold
slack with the drivers. The views of the earlier run
:doc:`../runs/signoff_4` were written before the checks took the derates, and under the derates their
input checks read 68 to 253 ps more slack than the netlist at slow and 31 to 92 ps at fast. Their hold of
``ahb_hreadyout`` against ``hclk`` read 391.5 ps more slack than the netlist at slow, because the port was
then a gate of the ready flop and the reset synchronizer's first stage; it now comes from one flop.

Four-lane derivative
====================

The derivative ``hakea_ipm`` at four lanes (plan, Four-lane derivative) is the base RTL, top module and
ports at ``THETA_LANES`` = 4, on an outline of its own. Its edge input takes one edge pixel every cycle
and never holds ``edge_tready`` low for pacing; at two lanes it takes one every second cycle. Clocks,
modes, corners, port budgets, the SRAMs and the pin edges are the two-lane block's. The derivative is built
from the base RTL without the release 1.3 change, so its ID reads 0x4950_4D01 and STATUS[6] reads 0.
``make signoff-lanes4`` builds it and ``make handoff LANES=4`` writes its views into
``build/lanes4/handoff`` under the same file names, from the flow variant ``lanes4_eco`` and the
sign-off folder ``build/signoff/hakea_ipm_lanes4``.

- Outline. The die is the polygon (0, 0), (2840, 0), (2840, 1002), (1846, 1002), (1846, 1670),
  (0, 1670) in um: a 2840 x 1670 um rectangle with the northeast 994 x 668 um notched out, the notch at
  x >= 1846 um and y >= 1002 um. The abstract gives ``SIZE 2840 BY 1670``, and the core lies 10 to 14 um
  inside the die as in the two-lane block.
- SRAMs. Cache banks 0 to 3 at (20.16, 18.90), (1419.84, 18.90), (20.16, 502.74) and
  (1419.84, 502.74); accumulator banks 0 to 3 at (20.16, 1020.60), (923.04, 1020.60), (20.16, 1512.00)
  and (923.04, 1512.00), with the two-lane block's orientations.
- Pins, in the two-lane block's order and layers (positions are pin centres):

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - group
     - layer
     - place
   * - edge stream, ``edge_tvalid`` to ``edge_tdata[13]``
     - Metal3
     - notch edge x = 1846 um, y from 1134.30 down to 1005.78 um
   * - edge stream, ``edge_tdata[14]`` to ``[31]``
     - Metal2
     - notch edge y = 1002 um, x from 1849.78 to 1978.30 um
   * - frame memory, top view, core clock and reset, test
     - Metal2
     - south edge, x from 816.48 to 1407.84 um, 156 pins
   * - AHB-Lite, fabric clock and reset, interrupt
     - Metal3
     - west edge, y from 633.78 up to 1008.42 um, 89 pins

- Supply. ``VDD`` and ``VSS`` on TopMetal1 stripes as in the two-lane block, over the larger outline.
- What else differs. The derivative has 425 more flops, all in the vote lanes, so its scan chains are
  longer; its cell count and power are in its run record.

``make handoff LANES=4`` wrote the derivative's tables, which follow in the order of the two-lane block's.
The sign-off report behind them passed (run :doc:`../runs/lanes4_6`), and the derivative is signed off.

.. include:: integration_tables_lanes4.rst
   :start-after: .. SOURCE
   :end-before: .. END

Open items
==========

The pending list in ``signoff/`` holds the project's open misses. Three items are open on the hand-off
itself:

- The two-lane block is not signed off at the targets. One whole ``make signoff`` passed every check on
  the changed database whose tables these notes hold (run :doc:`../runs/signoff_19`), but the base's
  utilization at placement is 54.0% against 53%.
- No spacing of the chip's TopMetal2 feeds has been analysed for the block's drop.
- ``write_timing_model`` carries neither the SDC's derates nor an earliest path, and its output tables
  read short of the netlist, so the hand-off rewrites those arcs from its own timing (see `Liberty
  model`_). On the ``gcd`` example the tool's nominal checks read 23 to 39 ps more slack than the netlist
  under the derates at slow and 10 to 16 ps at fast, its outputs' hold up to 1.9 ns more for want of the
  earliest path, and its output tables 0.6 ps short at 23 fF and up to 15 ps short at 0.3 pF.
