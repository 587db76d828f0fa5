# Hakea-IPM

Hakea-IPM is the camera pitch estimator and ground-plane warp engine of a truck lane-keeping camera ASIC.
It votes the edge pixels of each 1920x1080 frame into a Hough accumulator over two lane bands, intersects
the two strongest lines into a vanishing point, filters pitch and roll over frames, rebuilds the
ground-plane homography and warps the luma frame from memory into a 512x256 top view. It is one flat
block, `hakea_ipm`, on IHP SG13G2 at 137 MHz (7.30 ns), with eight SRAMs.

<img src="runs/signoff_2.png" width="420" alt="routed hakea_ipm: notched outline, eight SRAMs in rows, fill over the core">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

One `make signoff` on a clean clone of commit 00e3655, with nothing copied in, rebuilt the block from an
empty build folder to GDS and reached the sign-off command's whole verdict in both modes
([signoff_2](runs/signoff_2.rst)): `SIGNOFF FAIL`, with slack, clocks and electrical open and their
figures listed. drc and record failed only on two pending rows that no longer covered a miss (DRC found
nothing, and `runs/signoff.csv` was written); those rows are gone. Commit 9b42227 then added the routed
ECO stage to `make signoff`, and the ECO and the whole sign-off run were run on a copy of signoff_2's
build folder ([signoff_3](runs/signoff_3.rst)). 9b42227 changes no input of the stages before it, so
signoff_3 is what `make signoff` builds at 9b42227, but it was not one whole run from a clean checkout.
The routed figures below come from signoff_3, with signoff_2's before the ECO beside them. The placed
figures come from [place_4](runs/place_4.rst) (c8fe798). The block is **not signed off**: every miss stands
in [signoff/pending](signoff/pending) with its figure.

| target | required | measured | source |
|---|---|---|---|
| core clock at slow, placed | 7.30 ns, WNS no worse than -0.37 ns | WNS -0.001 ns, TNS -0.001 ns | place_4 |
| core clock at slow, routed | 7.30 ns, no negative slack | setup -0.075 ns on one clock gate enable of the frame control; recovery +0.257 ns (before the ECO: setup -0.730 ns on 23 endpoints, recovery -0.392 ns on 30) | signoff_3 (signoff_2) |
| hold at every corner, routed | no negative slack | +0.004 ns at fast, +0.046 ns at slow, +0.055 ns at typical (before the ECO: -0.128 ns at fast on 75 endpoints) | signoff_3 (signoff_2) |
| shift mode, routed | no negative slack | hold +0.004 ns, setup +4.045 ns | signoff_3 |
| slew, capacitance, port buffers | Liberty limits, a buffer at each port | every item passes (before the ECO: 9 slew and 11 capacitance misses, SRAM read data up to 71.7 fF against 64 fF) | signoff_3 (signoff_2) |
| clock slew, port clock arrival | 150 ps at typical; 0.5 ns from the mean | 5 register clock pins up to 225.8 ps; 4 port registers up to 0.538 ns | signoff_3 |
| clock insertion and skew on `clk` | reported | 3.79 ns mean insertion, 1.21 ns of register skew; SRAM clocks 0.76 ns ahead | signoff_3 |
| scan shift and reset simulations, routed | pass | every chain flushes; no control output unknown after reset | signoff_2, signoff_3 |
| equivalence, RTL match, gate simulation, structure, crossings | pass | pass; gate simulation 24 of 24 runs | signoff_2, signoff_3 |
| routing, antenna | clean | no router marker, no antenna violation | signoff_2, signoff_3 |
| LVS | clean | pass, 11 of 11 items | signoff_2, signoff_3 |
| DRC | clean | the kit's main deck finds nothing; its extra rule decks are left out, as a release over 10,000 cells does | signoff_2, signoff_3 |
| static IR drop | at most 3% of the supply | 0.089% (1.07 mV), fed over every TopMetal1 block pin (the chip's feed points are not known yet) | signoff_2 |
| power on the sustained warp | reported | 93.1 mW at the typical corner over 160 us, 43.8 mW of it in the clock network | signoff_2 |
| size | about 32,000 cells | 57,462 logic cells at `THETA_LANES` = 2 (65,499 and 72,069 at the first synthesis with two and four lanes) | signoff_2, synth_1 |
| utilization | 53% of the notched core | 53.2% at placement, 58.5% after the tree, repair and routing (outline 2760 x 1620 um) | check-place, signoff_2 |
| sustained warp | at least 0.5 pixel per cycle | 0.747 (`FIGURE warp_px_per_cycle`) | signoff_2 |
| edge input at two lanes | one pixel per two cycles | 0.500 (`FIGURE edge_px_per_cycle`), `theta_lanes` 2 | signoff_2 |
| bench | every run passes | 16 of 16 items pass | signoff_2 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | signoff_2 |
| coverage | 90% of lines and branches | 99.3% of lines, 98.3% of branches | signoff_2 |
| scan chains | nine on `clk`, one on `hclk`, every flop | 9 x 1,012 to 1,013 and 1 x 1,682 flops; the shift simulation passes on the routed netlist | check-place, `tests/gate/scan_shift.py` |
| control outputs after reset | never unknown | none unknown in the four-state simulation of the routed netlist | `tests/gate/reset_x.py` |

Closed: the specification, interface and review table; the reference model and its cases; the two
Murphi models; the full RTL at full size, ready to freeze with the outline derived in the plan; the
testbench with its mutants and coverage; the constraints of both modes; the flow from synthesis to GDS
with scan stitching, port buffers, the early SRAM clocks and the checks of its own; one whole
`make signoff` from a clean checkout with its record in `runs/signoff.csv`.

Open (the misses stand in [signoff/pending](signoff/pending) with their figures):
- No whole `make signoff` from a clean checkout has run with the routed ECO stage yet.
- Routed setup: one clock gate enable of the frame control misses by 0.075 ns after the ECO. The gate sits
  high in the tree, 1.7 ns ahead of the register that launches its enable.
- The tree's 3.8 ns of insertion and 1.2 ns of register skew on `clk`, from the tree builder's balancing
  delay, registers hung on upper branches (clock slew up to 225.8 ps), and four port registers 0.538 ns
  from the mean arrival.
- The kit's extra DRC rule decks are not run (they had not ended after 95 minutes).
- The size against the plan (57,462 logic cells against about 32,000), and the review cases V1 and V2.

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
| `make eco` | one round of repair on the routed block against sign-off's parasitics, in the flow variant `eco`, with its own final database and GDS |
| `make signoff` | rebuilds the block from an empty `build/flow` to GDS and through the routed ECO, then runs check-place (with the floorplan check), the clock report, the scan shift and reset simulations on the routed database, and `signoff run --record` (hours) |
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
