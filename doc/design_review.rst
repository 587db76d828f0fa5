=====================
Design review table
=====================

The plan was reviewed against the requirements by working concrete cases through it. Each row gives the
failing case, its severity, the fix now in the specification and the test or run that covers it. Bench
runs are named by their plusargs (``test=NAME``). Every bench run named here exists and passes on the RTL
of the commit that the README's figures come from. R7, T1, T2 and T4 to T14 are covered by runs of the
flow or of the hand-off.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - End-of-frame work waited for the next frame's first beat. With a clear sky and the region starting at
       row 540, drain and scan held ``edge_tready`` low for about 265 cycles at full rate, and a frame with
       no beats got no close, interrupt or warp.
     - high
     - a line counter on a programmable line period closes the frame when the region ends, so the clear
       runs below the region and in blanking
     - ``test=frames``: clear-sky frame at full rate with ``edge_tready`` never low, a frame with no beats
       that still gives its interrupt and view, a misprogrammed region whose hold-off is counted
   * - R2
     - Vote A to bin 2m is written on the edge at which vote B, three beats later, reads word m for bin
       2m+1. Bin compares missed it and the 2P macro does not resolve it.
     - high
     - whole-word writes, word-address compares over the three pending writes, read enable dropped on a
       same-edge write, an assertion in the bank wrapper
     - ``test=same_bin`` at the chosen lane count; the Murphi model of the bank pipeline
   * - R3
     - A commit during frame n changed the band base that frame n's scan used, so its peak was read at the
       wrong theta code.
     - medium
     - a shadow copy, a vote copy loaded at frame start, and the frame's back-end fields carried with it
     - ``test=commit``: commits in mid-frame that change band bases and rho offsets, checked against the
       model with one configuration per frame; a commit at boot with no frames running
   * - R4
     - Toggle handshakes misfired when one side alone was reset: a fabric reset made a false commit, a core
       reset a false result and a spurious interrupt.
     - high
     - four-phase level handshakes that reset to idle, captures kept only while the sender's reset stayed
       clear, a configuration request after a core reset
     - ``test=reset_core``, ``test=reset_fabric``: each reset alone in mid-commit and mid-publish, no
       spurious interrupt, an AHB access and an edge beat in the first cycle after each reset ends
   * - R5
     - AXI reads were in flight across ``rst_n``, and their beats were taken as the next tile's data.
     - high
     - the read port drains its outstanding beats before it resets; handshake outputs from flops; an error
       response fills the tile with the border value and sets a status bit
     - ``test=reset_core`` with ``rst_n`` in mid-fill at 100 cycles of latency, then a correct frame;
       ``test=axi_error`` with SLVERR and DECERR
   * - R6
     - Near-parallel lines had no defined intersection.
     - medium
     - a programmable minimum determinant and a vanishing point window; outside them the frame has no
       measurement and the filters only predict
     - ``test=near_parallel``: both bands at one code, and codes one apart
   * - R7
     - SRAM input hold (1.02 ns at slow) had been read as setup and was not budgeted.
     - medium
     - SRAM clock pins taken ahead of the register leaves by about 0.8 ns, the rest repaired at both corners
     - routed hold at every corner at every timed SRAM input: in run signoff_2 the 508 such pins hold with at
       least 0.247 ns at fast, 0.389 ns at typical and 0.623 ns at slow, in both modes
   * - R8
     - Three lanes cost a lane for no throughput.
     - medium
     - ``THETA_LANES`` is 2 or 4
     - ``test=sustained_vote`` prints ``FIGURE theta_lanes`` and ``FIGURE edge_px_per_cycle``, held by the
       locked goal
   * - R9
     - The first frame start after reset warped a frame that was never received.
     - medium
     - after ``rst_n`` beats are dropped until the first ``edge_tuser``
     - ``test=reset_core``: reset in mid-frame, then exactly one interrupt and one view per received frame
   * - N1
     - Utilization read over the bounding rectangle gives 45.6% for the first cut.
     - not adopted
     - the target is over the notched core, which is the area that can hold cells; the project's floorplan
       check measures it
     - ``flow/check_floorplan.py`` in CI
   * - N2
     - The locked cell limit (64,000) read as the size bar.
     - not adopted
     - the planned size stays about 32,000 and is set by ``THETA_LANES`` at the first synthesis
     - the cell counts in the run table

Second review
=============

These cases were found by reading the plan against the requirements. Each now has a rule in the
specification and a directed test.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The warp started at the region's close and, at 0.5 to 1 pixel per cycle, finished about 60 lines
       later, before the camera had written the rows nearest the truck. It read an older frame's luma there.
     - high
     - the warp of frame n starts only after the line counter reaches a programmable warp row, set past the
       frame writer's last row and latency
     - ``test=frames``: no read address is issued before the warp row
   * - S2
     - Tile slots were made invalid only after ``rst_n``, so with a reused luma base a later warp hit on the
       earlier frame's tiles and repeated its pixels.
     - high
     - all 32 slots are made invalid at the start of every warp, after the previous warp's last fill
     - ``test=multi_frame``: consecutive frames on one luma base with new content, checked against the model
   * - S3
     - The AXI port's only reset waited for a drain. At power-up an unknown outstanding count, or beats lost
       by a memory reset, left it waiting forever.
     - high
     - with ``rst_n`` and ``hresetn`` both asserted the port clears at once; with ``rst_n`` alone it drains,
       and the memory path must keep running
     - ``test=reset_core`` (both resets at power-up, then a warp), gate-level runs from random starts
   * - S4
     - A configuration write while the core was in reset stalled ``ahb_hreadyout`` for the whole core reset,
       and could deadlock a processor that releases ``rst_n`` over the same bus.
     - high
     - while the core's synchronized reset is asserted a commit completes on the fabric side at once; the
       core requests the configuration when it leaves reset
     - ``test=reset_core``: commit and configuration writes during a long core reset, with a bound on the
       wait
   * - S5
     - The line counter had no frame length. Without a wrap a frame with no beat was never closed. With a
       wrap, a late first beat carrying ``edge_tuser`` closed the frame that the wrap had just opened.
     - medium
     - a lines-per-frame register at which the counter wraps and starts a frame; in a frame opened by the
       wrap with no beat yet, ``edge_tuser`` only re-aligns the counter
     - ``test=frames``: a frame with no beat closed by the wrap, a late first beat that does not close its
       frame and votes with that frame's configuration although a commit landed before it
   * - S6
     - A core reset during a configuration update sent the core a mix of the old and the new registers.
     - medium
     - the fabric keeps a committed copy, loaded only by a commit, and sends only that copy
     - ``test=reset_core``: a core reset with an uncommitted partial update still runs on the last committed
       configuration

Found during verification and sign-off
======================================

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The counter's wrap opens a frame that gets no beat, and that frame closes at the region's end. An
       ``edge_tuser`` that arrived after that close, before the next wrap, still counted as the first beat of
       a wrap-opened frame, so it only re-aligned the counter. The camera frame it started got no votes, no
       result and no view, and the reference model did the same.
     - medium
     - ``edge_tuser`` only re-aligns the counter while the wrap-opened frame is still open and has had no
       beat; once that frame has closed it starts a frame as usual, in the specification, the model and the
       RTL
     - ``test=frames``: a late ``edge_tuser`` after an empty wrap-opened frame has closed, whose frame must
       publish its peak and view; the check fails on the earlier RTL
   * - V2
     - ``ahb_hreadyout`` was low while ``hresetn`` was asserted and until the third ``hclk`` edge after its
       release. The AMBA 3 AHB-Lite Protocol Specification has every slave drive HREADYOUT high during
       reset. Seen in the project's four-state reset simulation.
     - low
     - ``ahb_hreadyout`` is high while ``hresetn`` is low. An address phase on the first three edges after
       release is held in registers without reset and replayed on the fourth, with wait states in its data
       phase. ``hresetn`` is released on an ``hclk`` edge, as AHB-Lite has it, and the interface states the
       wait states of every transfer.
     - every bench run checks the level in reset and the wait states of every transfer; ``test=reset_fabric``
       makes a write and a read on the first edges after release. The checks fail on the earlier RTL.
   * - T1
     - The flow's default tree gave ``clk`` registers 3.28 to 4.49 ns of routed insertion and 1.21 ns of
       skew (run signoff_3). Clock power was 43.8 of 93.1 mW, 3,299 hold buffers went in at the tree stage,
       and five registers on upper branches saw 225.8 ps of clock slew.
     - high
     - a designed tree: every register hangs off a leaf buffer of at most 8 registers, gated groups behind
       their own gate clone, and the tree builder builds only the trunks from a pin buffer, with 500 um
       spacing and clock wires on Metal3 to Metal5 (plan, Clock tree and timing)
     - run :doc:`../runs/tree_1` at the tree stage; the routed figures in the README's run
   * - T2
     - The last setup miss of run signoff_3 was ``frame_ctrl/phase[0]`` to the enable of the gate of
       ``step_copy``, whose gate was clocked 1.7 ns ahead of the launching register, and the flow's repair
       could not buffer the path (RSZ-0075).
     - medium
     - each gate is cloned for its register groups and sits at the leaf level, so its enable sees nearly the
       registers' own clock
     - run :doc:`../runs/tree_1`; the routed figures in the README's run
   * - T3
     - ``ahb_hreadyout`` was a gate of four flops, against the plan's rule that AHB-Lite outputs are
       registered. Its early path from the reset synchronizer's first stage was missing from the Liberty
       model's single clock-to-output arc, which read 391.5 ps more hold slack than the flat block at slow.
     - medium
     - the port comes from one flop, set by ``hresetn`` (stored inverted, with one inverter to the port, as the kit has no set flop), that loads what ready and the held address phase
       will show after the edge, so it behaves as before cycle by cycle
     - the bench's V2 checks, unchanged (16 of 16 bench items pass); a bounded model check of 30 ``hclk``
       cycles against the former expression, which fails when the flop reads the wrong reset age
   * - T4
     - One clone of a clock gate for each leaf gave 1,668 clones and 1,958 leaf buffers, about 0.09 mm2,
       and the placed block 56.1% of the notched core against 53% within 3 points (run signoff_4). Clones
       shared by two leaves kept the floorplan check but spread ``clk`` registers over 0.341 ns against the
       plan's 0.3 ns at the tree stage, since the free registers sat one cell nearer the trunk and SRAM
       clock pins loaded the trunk's upper nets (run :doc:`../runs/place_6`).
     - medium
     - clones shared by up to two leaves within 120 um; a ``sg13g2_buf_1`` stage over the free leaves of a
       gated clock; SRAM clock pins behind one buffer at each tapped trunk net (plan, Clock tree and timing)
     - runs :doc:`../runs/place_5` and :doc:`../runs/place_6` at the tree stage; the floorplan check and the
       clock report inside the whole run :doc:`../runs/signoff_5`
   * - T5
     - ``core_reset.release_n`` reached the asynchronous resets through chains of ``sg13g2_buf_2`` and
       ``sg13g2_buf_1`` fanout buffers strung by placement repair, up to 517 fF and 1.64 ns of slew on one
       stage and 6.1 ns to the worst ``RESET_B``; recovery at slow was +0.19 ns (whole run of 15c9821).
     - medium
     - each synchronized reset gets a tree of ``sg13g2_buf_8`` after global placement, at most 8 loads a
       stage, each buffer at the centre of its loads
     - run :doc:`../runs/place_5` (arrivals and recovery at placement); recovery in run
       :doc:`../runs/signoff_5`
   * - T6
     - The setup pass after placement modelled each gate's lead with a clock latency on its clock pin, which
       also tightened every path into a gated register: 284 endpoints were left at -0.439 ns in that pass
       (run signoff_4), and the placed timing that the records showed was not the block's.
     - low
     - a ``set_max_delay`` of the period less the gate's lead on the enable pins alone, taken off after the
       pass
     - run :doc:`../runs/place_5`
   * - T7
     - The routed ECO repaired once, judging the buffers and nets that it added without wires
       (EST-0027). It read setup +0.041 ns where sign-off then found -0.003 ns, and left a fanout buffer
       at 315.3 fF against 300 fF (whole run of 15c9821).
     - high
     - the ECO runs in rounds, each on sign-off's extraction of the round before, with repair margins of
       0.05 ns, until setup and hold are at least 0.02 ns with no limit miss, or after three repairs
     - the whole run :doc:`../runs/signoff_5`
   * - T8
     - The worst path of the whole run of 15c9821 ran from the tile cache's ``read_near[10]`` through a
       chain of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` fanout buffers into x1 gates of the blend's select
       logic that drove 45 to 83 fF at 0.8 ns of slew, and missed setup by 0.003 ns. Placement repair
       leaves such gates, since the kit's limits allow far more slew and the path has 0.5 ns of slack with
       estimated wires.
     - medium
     - the flow's SDC holds every data net to 1.0 ns of slew from synthesis on, with no slew margin, while
       sign-off keeps the kit's limits. The path reads +0.521 ns before the routed ECO and +0.675 ns after
       it, and its slowest gate is a ``sg13g2_nor2_1`` at 69 fF and 0.90 ns (+0.279 ns and a
       ``sg13g2_nor4_1`` at 1.50 ns in release 1.0)
     - run :doc:`../runs/signoff_7` (triage with sign-off's slow parasitics)
   * - T9
     - The Liberty model was written with nominal delays, so its input checks read 68 to 253 ps more slack
       than the flat block under the SDC's 5% derate at slow (31 to 92 ps at fast), and the chip would
       have signed the boundary off against a model better than the block.
     - high
     - the check arcs are rewritten from the block's timing under the derates, each output gets an
       earliest-path arc, and the read-back requires the model never to read more slack than the flat
       block and at most 3 ps less (plan, Budgets; integration notes, Liberty model)
     - ``make handoff`` on the database of run :doc:`../runs/signoff_5`
   * - T10
     - The floorplan's tie repair gave every tied pin a tie cell of its own: 9,425 cells and 68,403 um2 at
       placement in release 1.0, 3.3% of the placed area, nearly all on the reset pins of flops without a
       reset and on the SRAMs' test pins. The reset trees, split eight ways from the root down, ended with
       1,099 ``sg13g2_buf_8`` of which 931 drove 2 or 5 pins.
     - medium
     - tied pins share a cell, at most 8 pins within 150 um; reset trees are built from the pins up, 8 loads
       a buffer, with ``sg13g2_buf_2`` leaves (plan, Area at placement)
     - the area table of run :doc:`../runs/signoff_7`; recovery and the floorplan check in the same run
   * - T11
     - The flow estimated wires with the platform's layer values. On the 1.0 block global routing read
       setup +0.003 ns and sign-off's extraction -0.578 ns, TNS -11.32 ns, and the routed ECO repaired 52
       endpoints and 8 nets. The platform's Metal5 capacitance is less than half the extracted value and
       its via resistance a tenth.
     - high
     - layer, via and wire values fitted to sign-off's extraction on the estimate's own lengths, and a
       0.05 ns setup margin at global routing (plan, Wire parasitics and Repair margins)
     - the estimate on the 1.0 database (-0.614 against -0.578 ns); global routing against sign-off's
       extraction before the ECO in run :doc:`../runs/signoff_7`
   * - T12
     - The reciprocal's 11 one-step stages hold 1,804 flops. Paired into stages of two steps, the divider
       was reviewed against the 11-stage RTL and floor(2^47/m): digit strings, last residual signs and
       reciprocals agree for all 2^23 mantissas, and the carry-lowered thresholds cannot wrap, since the
       estimate stays within -41 to 30 and the thresholds within -26 to 22. Cases worked by hand were
       m = 0 (saturating), 0x7FFFFF, 0x2AAAAA, 0x2033E1 and 0x7A5F54, and a 2x2 view with a row end and a
       credit gap. The paired stage, two carry chains behind a digit selection, then missed setup at every
       stage of the flow: -0.39 ns placed, -0.43 ns at global routing and -0.39 ns after the first ECO
       round, with chains of up to 47 rebuffer cells strung on it by repair.
     - medium
     - release 1.1 keeps the 11-stage divider, and the block misses the 53% utilization by the 28,000 um2
       of flops that the pairing would have saved (plan, Area at placement)
     - runs :doc:`../runs/place_7`, :doc:`../runs/place_8` and :doc:`../runs/signoff_6`
   * - T13
     - Gate clones shared by two leaves within 120 um took 899 clones and 27,729 um2 at placement in
       release 1.0. Clones for four leaves within 160 um saved 9,000 um2, but their registers were clocked
       about 0.12 ns after those of two-leaf clones, and the ``clk`` registers spread 0.311 ns at the tree
       stage against the plan's 0.3 ns.
     - low
     - clones stay shared by two leaves within 120 um (plan, Clock tree and timing)
     - run :doc:`../runs/place_8` at the tree stage; the clock report of run :doc:`../runs/signoff_7`
   * - T14
     - Every clock leaf was a ``sg13g2_buf_4`` for at most 8 clock pins within 120 um: 1,960 leaves and
       28,450 um2 at placement, and leaf buffers switching every cycle in the 29.4 mW clock network.
     - low
     - ``sg13g2_buf_2`` leaves on main after release 1.1 (plan, Clock tree and timing); release 1.1 keeps
       ``sg13g2_buf_4``, since the hand-off read-back of the routed block failed by 0.6 ps
     - run :doc:`../runs/place_9` at the tree stage; run :doc:`../runs/signoff_9` routed and signed off,
       53.4%, 27.0 mW in the clock network, worst register clock slew 120.9 ps at typical

Review of the register clock gates
==================================

The register clock gates of release 1.2 (plan, Power) were reviewed against the requirements and the plan
by working these cases through the RTL for every kind of gate: a word written in the cycle its gate opens
and on consecutive cycles; each enable across a warp start, a warp requested while busy, a core reset in
the middle of a warp, the AXI port's drain after a core reset alone, and the fabric and AXI port resets;
scan shift through a gated register; the cache's skipped SRAM reads after each reset, after a write to the
same bank and across a warp; and every reader of a register that now loads only with its valid flag.
Beside the locked bench, the new and the previous RTL were run side by side on every bench test and on
400 random warps for each of 7 seeds, with random homographies, memory latency, error beats, output stalls
and about 60 core resets, and no output differed in any cycle. No functional fault was found. The faults
found were in the plan's text:

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan said that every warp engine register loads on exactly the edges on which it loaded before.
       The blend stages, the cache's read and beat registers and the coordinate stages behind their loaded
       flags no longer load in reset or on edges that would reload their own value.
     - low
     - the plan now says that such a register holds the same value in every cycle in which anything reads
       it (Power)
     - the locked bench, bit-exact on every run
   * - G2
     - The plan said that every clock gate runs while its reset is asserted. About 130 register gates tie
       their reset input high and stay shut in reset when their load condition is low.
     - low
     - the rule now covers the unit and copy gates, and states that every flop behind a register gate that
       has a reset takes it asynchronously (Clocks, resets and crossings)
     - ``test=reset_core``, ``test=reset_short``, and the project's four-state reset simulation of the
       netlist
   * - G3
     - The plan said that every register that loads on a condition has a gate of its own. The cache's
       lookup, probe, check, prefetch and issue stages, some of the peak finder's divider flags and the
       coordinate counter still load through an enable.
     - low
     - the plan names the gated groups, and says that registers loading in most cycles of a warp keep an
       enable (Power)
     - none needed; the text only
   * - G4
     - The Test section's flop and chain counts (10,809 flops, chains of 1,012 or 1,013) were those of the
       RTL before the gates, which added 33 flops on ``clk`` (the coordinate stages' loaded flags and the
       cache's read-skip state) and one on ``hclk``.
     - low
     - recounted from the placed database: 10,848 flops, nine ``clk`` chains of 1,017 (Test)
     - the check-place scan target and the scan shift simulation of each whole run

Change request and spare plan
=============================

The change request of release 1.3 (STATUS[6] VOTE_SATURATED and the revision 0x02), the spare plan and
the change flow (plan, Spare cells and metal changes) were reviewed against the requirements and the plan
before the RTL patch was written, by working cases through the RTL, the flow scripts and the locked bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - ``saturated[h]`` is valid only while the bank's data stage holds a vote. After a vote the held
       selects and weight are recomputed against the word that moved on, so two votes that end a bin at
       exactly 65,535 read as a clip in the idle cycle after them. The request also left open whether
       reaching 65,535 exactly counts.
     - high
     - the bank's flag is set by ``data_vote & (saturated[0] | saturated[1])``, and a clip is a vote
       whose count plus weight exceeds 65,535 (interface, STATUS), as in the model
     - ``test=same_bin`` of the change's bench, which also plays ``vote_saturation``: its frame 1 brings a
       bin to exactly 65,535 and adds weight-0 votes, and must read 0; ``check_model.py``
   * - C2
     - The request did not say when a frame's flag is captured. Captured at the publish, a clip by frame
       n+1 during frame n's peak and pose steps would be published as frame n's; cleared at the close, the
       last votes of frame n, up to 9 cycles behind, would go to frame n+1.
     - high
     - the bank flags are taken into the frame flag and cleared on ``scan_start``, when every vote of
       frame n is written and none of frame n+1 has entered (plan, Frame sequence)
     - ``vote_saturation`` in the change's bench (a clipped frame, a clean one, then three frames in which
       banks 1, 0 and 2 in turn clip alone); a case in which frame n+1 clips during frame n's peak and
       pose steps is not in the bench yet
   * - C3
     - The hold rule for the new result bit was unstated, and sign-off's crossings check does not judge
       data stability.
     - medium
     - the bit comes from the frame flag through a new bit of the core's result copy, which holds from
       ``res_req`` to the acknowledge as the rest of the word does. The frame flag alone would also hold,
       since it changes only at the next ``scan_start``, but the copy keeps the word's one path
     - the change configuration's ``crossings`` (``frame_ctrl.result_copy.data_out`` already names the
       word); ``test=reset_core`` and ``test=reset_fabric`` of the change's bench
   * - C4
     - The locked bench checks ID against 0x4950_4D01 in every run, so it cannot run on the changed RTL,
       and a patched bench where the lock reads fails ``lock``.
     - high
     - the change's configuration names its own design description inside the patched copy
       (``build/change/design.json``), with the patched RTL, bench (``tb/change``), cases and model, while
       ``lock`` reads the checkout, whose ``tb/`` and ``tests/cases/`` stay the lock's
     - ``make ci-change`` in CI: ``lock``, ``design`` and ``bench`` of the change configuration
   * - C5
     - Rerouting as the routed ECO does removes and re-places fill and adds antenna diodes, which adds
       cells and changes the base layers.
     - high
     - the change flow never touches fill or adds a diode: it routes the touched nets with antenna
       jumpers at global routing, and routes a net that still breaks the rule again on Metal2 and Metal3
       only. Three rerouted nets broke the rule in run ``change_1`` and six in the trial ``change_2``,
       before that pass existed
     - the change configuration's ``frozen`` and ``antenna`` (run ``change_3``), and the flow's own
       checks that no cell is added, moved, turned or resized and that no held wire differs
   * - C6
     - The spare flops have no scan pin, and the floorplan check fails on any flop without one.
     - high
     - the floorplan check leaves out flops named ``spare_*`` and counts them apart; the change's new
       flops stay outside scan and are listed as a coverage loss (plan, Spare cells)
     - ``make ci-flow`` (check-place at global placement) on every commit
   * - C7
     - Most clock leaves and reset-tree nets already drive 8 pins, the Liberty fanout limit, and a new
       flop needs room on a leaf of its own clock or gate and on a net of its reset.
     - medium
     - the change flow joins each new flop to the leaf of its clock or gate whose driver is nearest and
       that has room under the limit, and each input to the nearest copy of its net with room, and stops
       if none has. A new flop takes the spare flop nearest to a driver of its clock's leaves, since a
       clock leaf cannot be repeated: in the trial ``change_2`` a flop 413 um from its leaf's driver broke
       the clock slew limit at typical
     - the change configuration's ``electrical`` and ``clocks``, and the mapping table's distance from
       each new flop to its leaf's driver
   * - C8
     - The new flops are spare instances, so the crossing of the new bit cannot be named by instance.
     - medium
     - each new flop's output net is named as the register in the changed netlist (for example
       ``frame_ctrl/result_copy.data_out[33]``), which the word's crossing entry already covers
     - the change configuration's ``crossings``
   * - C9
     - Nets paired by their values on random patterns fail where a net is 1 only when many inputs agree:
       the clip term needs 12 count bits at one and a carry, so at even odds it reads 0 and pairs with a
       constant. A field added beside MEASURED would also rename every result copy bit behind it.
     - high
     - the patterns come in blocks of four biases (0.5, 0.9, 0.97 and 0.1), constant nets are never
       paired, and every pairing stands only as far as sign-off's ``equiv`` against the resynthesized
       patch proves it. The new field is the result word's top bit, so no existing register is renamed.
       Registers that synthesis left unnamed pair up in order within their unit, and the flow stops on
       any other register of the base that the change lacks
     - the change configuration's ``equiv`` and ``rtl``; a run of the flow against the base's own
       synthesis, which finds no changed register
   * - C10
     - A tap adds wire and a pin to its base net. The clip terms lie in the vote loop, whose paths are
       among the block's tightest.
     - medium
     - the bank's first gate goes to the nearest cluster; the taps' cost is read from the change's
       sign-off timing
     - the change configuration's ``slack`` at every corner, and the change run record's timing before
       and after
   * - C11
     - The request's own nets cross the die: the four banks lie up to 880 um apart and the fabric copy is
       at the AHB registers, so some new nets are long.
     - medium
     - the bank flags are registered at each bank, so each long net has a whole cycle. The patch still
       spreads over clusters up to two pitches apart, so every connection of the change longer than one
       pitch gets the free spare buffer (or delay cell) that best halves it. Where none lies between the
       ends, the connection stays as it is (76 in run ``change_3``, up to 511 um)
     - the change configuration's ``electrical`` and ``slack``, and the flow's list of repeated and
       unrepeated connections
   * - C12
     - The pitch derivation used ``sg13g2_nand2_1``'s rising edge (4.3 kOhm) and twice the distance per
       net, and the grid does not reach the notch's inner corner.
     - low
     - the rule is now per net, on the slowest spare edge (9.1 kOhm), and allows 0.45 ns, which gives
       255 um; the corner by the notch, up to 360 um from a cluster, is stated as a weakness
     - the plan's derivation (Spare cells); no run measures the farthest point yet
   * - C13
     - The goal on rerouted nets had no number.
     - low
     - the plan gives the estimate with its derivation (Change flow), and the change configuration's
       goal is that figure. The flow now routes only the touched nets with every other wire held, and
       times the change on a copy, since the flow's extraction had re-encoded every wire (run
       ``change_2``)
     - the change configuration's ``goals`` (run ``change_3``), and the flow's check that every wire it
       did not route keeps its entries
   * - C14
     - The change starts from the base's final database as rebuilt by the same whole run, not from a
       committed fingerprint of the released base.
     - medium
     - a rebuild at one commit and thread count repeats exactly, so the change's start is the released
       base. The base's run record gives its final database's MD5 checksum (run ``signoff_13``), and the
       change's record the checksum of its start, but no check compares them
     - not covered: open in the README
   * - C15
     - The plan's spare table left out the cluster's high tie and gave 15 cells a cluster.
     - low
     - the table, counts and area are corrected (16 cells, 928 in all, 10,944 um2)
     - the base's run record (spares and their area)
   * - C16
     - The revision ties were checked only by count, so a bit read from both cells or from neither would
       pass.
     - low
     - ``check-place`` reads the revision from the ties' loads and fails unless each bit hangs on one cell
       and the value is 0x01; the change flow expects 0x02 in the same way
     - ``make check-place``; the change flow's apply step

Review of the four-lane derivative
==================================

The plan's section Four-lane derivative was reviewed against the requirements and the rest of the plan
before the derivative's first placement, by working its figures and the four-lane hazards through.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The outline was to be fixed at the first placement, with one correction allowed, while the
       requirements fix an outline at RTL freeze; the estimate scales classes, and the two-lane block's
       freeze estimate of 53.2% once landed at 55.5%.
     - high
     - the outline (2840 x 1670 um) is fixed before the first placement, at the derivative's RTL freeze,
       and held by a goal on ``die_area_um2``. One correction, from the first placement's own class
       table, stays allowed if that placement lands more than half a point off, and is recorded
     - the derivative's ``goals`` (``die_area_um2``) and ``make check-place LANES=4`` (53.0% within half
       a point)
   * - L2
     - The size table's rows did not add up to its totals (the other units read 16,259 for 14,259), and the
       237-cell margin under 64,000 is smaller than the 0.5% by which unchanged RTL synthesizes
       differently.
     - medium
     - the rows are corrected, and the plan states the margin as thin and leaves the verdict to sign-off's
       count
     - the derivative's ``size``
   * - L3
     - The spare grid on the new core has 77 points, 12 in the notch: 65 clusters, not about 62, and the
       corner under the notch's east end is about 320 um from a cluster.
     - medium
     - the area estimate takes 65 clusters (52.99%); the far corner is stated as the same weakness as the
       two-lane block's (C12)
     - the spare script's count in the derivative's run record
   * - L4
     - The voting estimate doubles an increment measured where about one vote in seven reaches a bank; at
       full rate every bank does a read-modify-write each cycle.
     - medium
     - the budgets are stated for the bench's workloads, and a frame whose every vote reaches a bank is
       named as drawing more
     - the derivative's voting configuration (``signoff/hakea_ipm_lanes4_vote.toml``)
   * - L5
     - The frame average read 35.0 mW; the terms give 36.1 mW.
     - medium
     - corrected, and the voting term named an upper bound
     - the plan's arithmetic
   * - L6
     - The locked goal of at least 0.99 edge pixels a cycle would pass about 50 held cycles in the
       bench's window, against "no back-pressure".
     - medium
     - the limit is locked; the plan gives the bench's count of held beats (none of 5,060) as the stricter
       reading
     - ``test=sustained_vote`` (its line of held beats)
   * - L7
     - At full rate a bin can be voted again two or three cycles later (A, B, A and A, B, C, A), which
       takes the older bypass slots; the two-lane block never produced it and no named case drives it.
     - medium
     - none in the RTL; the Murphi model of the bank's pipeline takes a vote or none on every clock, so
       these sequences are in its state space
     - ``make model`` (the accumulator bank's model: 5,080,321 states, no error); ``test=same_bin`` at
       four lanes, which revotes a word one, two and three cycles later in every bank
   * - L8
     - No four-lane voting or idle configuration was named, and at four lanes voting may outweigh the
       warp, so the voting budget and its drop would go unmeasured.
     - medium
     - ``signoff/hakea_ipm_lanes4_vote.toml`` and ``..._idle.toml`` are added, and the voting drop is read
       beside the warp's
     - those configurations' ``power`` and ``ir``
   * - L9
     - The clock budget of 2.2 ns is not the about 2 ns that Clock tree and timing derives.
     - medium
     - the plan names both: the clock report's 2.2 ns and the derivation's 2 ns, and expects about
       1.78 ns
     - ``flow/scripts/clock_report.tcl`` on the derivative
   * - L10
     - The lanes' 4% was said to be clocked in every warp and idle cycle, which the lanes' gates deny.
     - low
     - reworded; the factor of 1.04 on the whole power is named an upper bound
     - the derivative's ``power``
   * - L11
     - No pin counts or pitches were given for the larger zones.
     - low
     - a table of zones, pin counts, layers and pitches
     - ``make check-place LANES=4`` (pins in their zones)
   * - L12
     - "Scan and clear in the sky rows" conflicted with Frame sequence, which runs them below the region
       and in blanking.
     - low
     - one wording, tied to Frame sequence
     - ``test=frames``

Faults seen at the ports of the release 1.4 RTL
================================================

Seven faults of the RTL that the two-lane block and the derivative share were seen at the ports after
release 1.4. Each row's test fails on the RTL of release 1.4 and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A frame taken by the sequencer on the edge that ends the previous frame's wait, or during that
       warp's start cycle, reloaded the warp fields while the coordinate generator still took its
       configuration. The warp ran with the next frame's view size, gave wrong pixels and hung the engine.
     - high
     - such a frame loads its warp fields on the second edge after warp_start rose
     - ``test=commit``, case ``close_before_warp``: 23 frame pairs at LINE_PERIOD 65535 whose second close
       comes 90 to 540 cycles after the first, and one cycle apart around the first warp's start
   * - F2
     - A frame whose ``edge_tuser`` beat lay below the region was never opened, so it had no result,
       interrupt, filter step or view.
     - high
     - the frame opens and closes at that beat, once no other closed frame waits
     - ``test=frames``, case ``start_below_region``: frames started at rows 1001 and 1050
   * - F3
     - ``hresetn`` released on the instant that ``rst_n`` was asserted reset the memory port through a
       glitch of the OR of the two pins, with reads in flight. The late beats wrapped the outstanding
       count, and the port never read again.
     - high
     - each pin counts toward the port's reset only after two ``clk`` edges low (``ipm_reset_hold``); the
       count has a floor, and a beat that no burst owns is dropped
     - ``test=reset_fabric`` (the overlap, 32 bursts in flight, three exact frames after it);
       ``test=reset_core`` (both resets together with the memory running and late beats, and with the
       memory path reset too, each followed by three exact frames)
   * - F4
     - The port issued new addresses for two edges after ``rst_n`` was asserted, while its stop crossed
       a synchronizer.
     - medium
     - the core's reset level stops new addresses at once
     - ``test=reset_core``: ``rst_n`` at six points of the cycle after an address handshake; a monitor in
       every run fails a rise of ``axi_arvalid`` under ``rst_n``
   * - F5
     - HOLDOFF_COUNT and SKIP_COUNT went back after ``rst_n`` alone, and after ``hresetn`` alone came back
       with counts from before it, because they were core counters that each result carried whole.
     - medium
     - each result carries the events since the one before, and the fabric adds them, saturating
     - ``test=reset_core`` (270 held cycles and 3 skips, then ``rst_n`` alone); ``test=reset_fabric``
       (the same, then ``hresetn`` alone)
   * - F6
     - A core reset shorter than an ``hclk`` cycle during a result's capture could fall between two
       ``hclk`` samples, and the fabric published the core's cleared result.
     - medium
     - a flop on ``hclk`` that the core's reset sets, read by the synchronizer
     - ``test=reset_core``: a 1 ns pulse at 12 points across the crossing; every result lands whole or
       is withdrawn
   * - F7
     - An AXI error not yet published was lost on ``rst_n`` alone.
     - medium
     - the unpublished error is kept on the memory port's reset
     - ``test=reset_core``: every tile answers SLVERR, then ``rst_n`` alone; AXI_ERROR reads 1 at the next
       result

Faults seen at the ports of the release 1.5 RTL
================================================

Three faults of the shared RTL were seen at the ports after release 1.5. Each row's test fails on the RTL
of release 1.5 and passes on the mended RTL at both lane counts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F8
     - A frame taken from the pending slot on the edge that ended the previous job loaded its warp fields
       two edges later from the vote copy, which a frame started while it waited had reloaded by then.
       Its warp read the next frame's luma base, border and view size.
     - high
     - the vote copy holds from the edge that takes such a frame until the deferred load has taken its
       warp fields, and a frame start in that window reloads it once the load is done
     - ``test=commit``, pending tail: frame C starts while B waits behind A, at 2, 16 and 30 clk of
       latency; B's and C's views are checked whole against their own configurations
   * - F9
     - An error fill after the first one of a warp was not reported once that first error had been
       published, cleared or dropped by ``hresetn``, because the status took only the first error's edge.
     - medium
     - every error fill that lands sets the unpublished error
     - ``test=reset_core`` and ``test=reset_fabric``, error publish tails: a result, or ``hresetn``
       alone, during a warp whose every tile answers SLVERR; the result after the view reads AXI_ERROR 1
   * - F10
     - Skips and held cycles not yet published were lost at ``rst_n`` alone.
     - medium
     - both counts since the last result are kept on the memory port's reset
     - ``test=reset_core``, carry tails: pulses of 2, 10 and 40 clk after a skip, one during the warp,
       and two across a hold-off; the next result carries them
