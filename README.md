# Hakea-IPM

Hakea-IPM is the camera pitch estimator and ground-plane warp engine of a truck lane-keeping camera ASIC.
It votes the edge pixels of each 1920x1080 frame into a Hough accumulator over two lane bands, intersects
the two strongest lines into a vanishing point, filters pitch and roll over frames, rebuilds the
ground-plane homography and warps the luma frame from memory into a 512x256 top view. It is one flat
block, `hakea_ipm`, on IHP SG13G2 at 137 MHz (7.30 ns), with eight SRAMs.

<img src="runs/signoff_5.png" width="560" alt="routed hakea_ipm, cells coloured by unit, eight SRAMs and the pins on the notched outline">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

**The block is signed off.** A whole `make signoff` from a clean clone of commit 3a32e1c, with 8 threads,
ran 1 hour 41 minutes, exited 0 and ended `SIGNOFF PASS hakea_ipm: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`. Its check-place (with the floorplan check at 55.5%), clock report, scan
shift and reset simulations all passed ([signoff_5](runs/signoff_5.rst)). `make handoff` on that database
ended `READ-BACK PASS` at all three corners, and `signoff run signoff/hakea_ipm.toml --release` on it ended `SIGNOFF PASS hakea_ipm: 30 passed`. The pending
list `signoff/pending` is empty.

The figures below are those of run [signoff_5](runs/signoff_5.rst), the whole `make signoff` of commit
3a32e1c, unless the source says otherwise.

| target | required | measured | source |
|---|---|---|---|
| core clock at slow, placed | 7.30 ns, WNS no worse than -0.37 ns | WNS -0.062 ns with ideal clocks | signoff_5, check-place |
| core clock at slow, routed | 7.30 ns, no negative slack | setup +0.031 ns (`warp_engine.coord/product_x_generate[0]` to `sum_x[17]`), recovery +1.914 ns, every endpoint met in both modes (before the ECO: setup -0.578 ns) | signoff_5 |
| hold at every corner, routed | no negative slack | +0.055 ns at fast, +0.116 ns at slow, +0.094 ns at typical; the worst are SRAM address inputs of the tile cache | signoff_5 |
| shift mode, routed | no negative slack | setup +5.259 ns, hold +0.055 ns | signoff_5 |
| slew, capacitance, fanout, port buffers | Liberty limits, a buffer at each port | every item passes | signoff_5 |
| clock slew, port clock arrival | 150 ps at typical; 0.5 ns from the mean | worst register clock slew 72.0 ps; port registers at most 0.217 ns from the mean | signoff_5 |
| clock tree on `clk` registers | the plan's budget: mean insertion at most 2.2 ns, 5th to 95th percentile at most 0.3 ns, at slow | 1.72 ns mean (1.47 to 1.97), 0.242 ns from 5th to 95th; SRAM clocks 1.12 ns mean | signoff_5, `flow/scripts/clock_report.tcl` |
| scan shift and reset simulations, routed | pass | every chain flushes; no control output unknown after reset | signoff_5 |
| equivalence, RTL match, gate simulation, structure, crossings | pass | pass | signoff_5 |
| routing, antenna | clean | no router marker, no antenna violation | signoff_5 |
| LVS | clean | pass, 11 of 11 items | signoff_5 |
| DRC | clean | the kit's main deck finds nothing; its extra rule decks are left out, as a release over 10,000 cells does | signoff_5 |
| static IR drop | at most 3% of the supply | 0.064% (0.771 mV) on `VDD`, 0.042% (0.505 mV) on `VSS`, fed over every TopMetal1 block pin (the chip's feed points are not known yet) | signoff_5 |
| power on the sustained warp | reported | 78.5 mW at the typical corner over 160 us, 29.5 mW of it in the clock network (88.7 and 39.8 mW in signoff_4) | signoff_5 |
| size | about 32,000 cells (requirements); the plan's Size section sets each unit against its estimate | 57,526 logic cells at `THETA_LANES` = 2 by sign-off's count, within the locked 64,000; 79,972 placed cells | signoff_5 |
| outline | 2760 x 1620 um with the 966 x 648 um notch; `die_area_um2` at most 4,471,200 | fixed in `flow/floorplan.py`; `die_area_um2` 4,471,200 | signoff_5 |
| utilization | 53% of the notched core, within 3 points | 55.5% at placement, floorplan check passes (899 gate clones shared by two leaves, against 1,668 and 56.1% in signoff_4) | signoff_5 |
| sustained warp | at least 0.5 pixel per cycle | 0.747 (`FIGURE warp_px_per_cycle`) | signoff_5 |
| edge input at two lanes | one pixel per two cycles | 0.500 (`FIGURE edge_px_per_cycle`), `theta_lanes` 2 | signoff_5 |
| bench | every run passes | 16 of 16 items pass | signoff_5 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (4, 14 and 21 survive, argued equivalent in the plan) | signoff_5 |
| coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | signoff_5 |
| hand-off views | read back at every corner and in both modes | READ-BACK PASS: the Liberty model reads 0.0 to 1.2 ps less slack than the flat block on every boundary check under the SDC's derates, at every corner | `make handoff` on the database of signoff_5 |
| whole `make signoff` | about 3 hours on 8 threads | 1 hour 25 minutes (first run of signoff_5) | signoff_5 |
| CI | about 20 minutes | 5 minutes 15 seconds on a clean clone of 65e61dc | CI |

Closed: the specification, interface and review table; the reference model and its cases; the two Murphi
models; the RTL; the testbench, its mutants and coverage; the constraints of both modes; the fixed outline;
the flow from synthesis through the routed ECO rounds with scan stitching, port buffers, the leaf clock
tree with shared gate clones, reset trees and the checks of its own; the sign-off of the block at 3a32e1c;
the hand-off views with their read-back under the SDC's derates (`make handoff`,
[doc/integration.rst](doc/integration.rst)).

Open:
- The blend's select path from the tile cache (review T8) is closed by the routed ECO, not at its cause:
  it reads +0.279 ns through a `sg13g2_nor4_1` at 56 fF and 1.50 ns of slew. A slew limit of 1.5 ns in
  the flow's SDC sizes that gate at placement ([place_6](runs/place_6.rst)) but has not been routed.
- The SRAM clocks lead the registers by 0.60 ns at the mean, not the 0.8 ns that the plan aims at.
- The kit's extra DRC rule decks are left out: on the GDS of run signoff_3 they had not finished within
  the sign-off command's 180-minute time-out.
- Mutants 4, 14 and 21 survive, argued equivalent in the plan (Verification).
- The size is 57,526 logic cells against the requirements' about 32,000; the plan's Size section gives
  the cause unit by unit.
- No spacing of the chip's TopMetal2 feeds has been analysed for the block's drop.
- With the SDC's drivers added, the Liberty model reads up to 16.4 ps more input hold slack than the flat
  block. The read-back reports that comparison and does not judge it, since the drivers then see the
  model's pin capacitance in place of the port wire (integration notes, Read-back).

## Release 1.0

Release 1.0 is the block as the whole `make signoff` of commit 3a32e1c built it (run
[signoff_5](runs/signoff_5.rst)). `signoff run signoff/hakea_ipm.toml --release` on that database, in
the same clone, ended `SIGNOFF PASS hakea_ipm: 30 passed; not applicable: frozen, rebuilt, levels,
faults` in 19 minutes on 8 threads; the kit's extra DRC rule decks are left out, as a release of over
10,000 cells does. The views for chip integration are those of `make handoff` on the same database, at
65e61dc, which changes only the hand-off's output measurement. The tag `v1.0` marks the commit that
records the release; the commits after 3a32e1c up to it change documents, run records, the pending list
and the hand-off scripts, and no RTL, constraint or flow file.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the
block off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, OpenSTA (`sta`) for the hand-off read-back, KLayout's Python module
(`$PYTHON_EXE`) for the layout pictures and the hand-off views, Python 3.11, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. `make model` also needs the Debian package `rumur`.

Scripts of the project's own: `flow/triage.py` groups a sign-off run's violating paths by class and unit,
`flow/scripts/clock_report.tcl` judges the tree against the plan's budget, `flow/cell_table.py` counts
each unit's cells from synthesis, and `flow/layout_picture.py` draws the routed block or its clock tree.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of CI: `signoff run --only lock,design,bench,mutants,coverage`, and in parallel the flow through global placement with `check-place` on that database (about 12 minutes) |
| `make global-place`, `make place` | synthesis, the fixed outline, floorplan, power grid, and global or whole placement in `build/flow`; the clock leaves are hung after global placement |
| `make check-place` | constraints in both modes, macros and supplies, the scan chains, the floorplan targets, and `signoff run --early` on the placed database (`CHECK_STAGE=3_3_place_gp` for the globally placed one) |
| `make cts`, `make route`, `make gds` | the clock tree, routing with fill, and the final database and GDS |
| `make eco` | up to three rounds of repair on the routed block, each against sign-off's extraction of the round before, in the flow variant `eco`, with its own final database and GDS |
| `make signoff` | rebuilds the block from an empty `build/flow` to GDS and through the routed ECO, then runs check-place (with the floorplan check), the clock report, the scan shift and reset simulations on the routed database, and `signoff run --record` (about 1 hour 30 minutes on 8 threads) |
| `make handoff` | after `make signoff`, writes the views for chip integration to `build/handoff/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of both modes) and reads each back, failing on a mismatch |
| `make cases` | rewrites `tests/cases/` from the reference model |
| `make check-model` | the reference model's own self-test |
| `make model` | the two Murphi protocol models (outside CI) |

`build/` holds every output and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model, the case generator, the throughput estimate and the Murphi models |
| `tests/cases/` | expected data written by `model/gen_cases.py` |
| `tests/gate/` | the gate-level scan shift and reset simulations, and the clock gate models they need |
| `flow/` | constraints, the flow configuration, floorplan and pin scripts, Tcl hooks and the floorplan check |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table and protocol models |
| `runs/` | the run table and the record of each run |
