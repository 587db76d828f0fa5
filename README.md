# Hakea-IPM

Hakea-IPM is the camera pitch estimator and ground-plane warp engine of a truck lane-keeping camera ASIC.
It votes the edge pixels of each 1920x1080 frame into a Hough accumulator over two lane bands, intersects
the two strongest lines into a vanishing point, filters pitch and roll over frames, rebuilds the
ground-plane homography and warps the luma frame from memory into a 512x256 top view. It is one flat
block, `hakea_ipm`, on IHP SG13G2 at 137 MHz (7.30 ns), with eight SRAMs.

<img src="runs/signoff_7.png" width="560" alt="routed hakea_ipm, cells coloured by unit, eight SRAMs and the pins on the notched outline">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

**Release 1.1 is signed off from one whole run at one commit, and it misses the specification's 53%
utilization.** A `make signoff` of commit 8ab385c on a clean clone with 8 threads went from an empty build
folder to its verdict in 1 hour 45 minutes and exited 0: `SIGNOFF PASS hakea_ipm: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`, with check-place and the floorplan check at 53.7%,
the clock report, and the scan shift and reset simulations passing. `runs/signoff.csv` from its
`--record` is the committed one. `make handoff` on that database ended `READ-BACK PASS` at all three
corners, and `signoff run signoff/hakea_ipm.toml --release` on it ended `SIGNOFF PASS hakea_ipm: 30 passed; not applicable: frozen, rebuilt, levels, faults` in 20
minutes (run
[signoff_8](runs/signoff_8.rst)). The pending list `signoff/pending` holds the three surviving mutants and
the utilization miss, rows of the project's own.

Main has moved on from the release by one flow setting: commit c1baca6 makes the clock leaves
`sg13g2_buf_2`. Its whole `make signoff` and the `--release` run on it also ended `SIGNOFF PASS`, at 53.4% utilization and 75.7 mW
against 78.5 mW, but `make handoff` on it ended `READ-BACK FAIL`: the model reads one output's hold 3.6 ps
below the flat block, past the read-back's 3 ps (run [signoff_9](runs/signoff_9.rst)). That database is
not released.

The figures below are those of run [signoff_8](runs/signoff_8.rst) (commit 8ab385c), which equal those of
run [signoff_7](runs/signoff_7.rst) on the same routed database, unless the source says otherwise. Those of
release 1.0 are in [signoff_5](runs/signoff_5.rst), and those of main's flow in [signoff_9](runs/signoff_9.rst).

| target | required | measured | source |
|---|---|---|---|
| core clock at slow, placed | 7.30 ns, WNS no worse than -0.37 ns | WNS -0.012 ns with ideal clocks | signoff_7, check-place |
| core clock at slow, routed | 7.30 ns, no negative slack | setup +0.105 ns (`warp_engine.coord/recode_x[3]` to `product_x_generate[3]`), recovery +3.197 ns, every endpoint met in both modes | signoff_8 |
| setup before and after the ECO | reported | slow -0.206 / +0.105 ns, typical +1.769 / +1.772 ns, fast +2.528 / +2.531 ns; global routing reported +0.062 ns | signoff_7, signoff_8 |
| hold at every corner, routed | no negative slack | +0.054 ns at fast, +0.135 ns at slow, +0.094 ns at typical (before the ECO -0.057, +0.127, +0.037 ns) | signoff_8 |
| shift mode, routed | no negative slack | setup +5.854 ns, hold +0.054 ns | signoff_8 |
| slew, capacitance, fanout, port buffers | Liberty limits, a buffer at each port | every item passes | signoff_8 |
| blend path of review T8 | its gates sized at placement | +0.521 ns before the ECO and +0.675 ns after, no gate on it above 1.0 ns of slew (+0.279 ns and 1.50 ns in release 1.0) | signoff_7, OpenSTA |
| clock slew, port clock arrival | 150 ps at typical; 0.5 ns from the mean | worst register clock slew 71.5 ps; port registers at most 0.242 ns from the mean | signoff_8 |
| clock tree on `clk` registers | the plan's budget: mean insertion at most 2.2 ns, 5th to 95th percentile at most 0.3 ns, at slow | 1.73 ns mean (1.47 to 2.16), 0.257 ns from 5th to 95th; SRAM clocks 1.12 ns mean | signoff_8, `flow/scripts/clock_report.tcl` |
| scan shift and reset simulations, routed | pass | every chain flushes; no control output unknown after reset | signoff_8 |
| equivalence, RTL match, gate simulation, structure, crossings | pass | pass | signoff_8 |
| routing, antenna | clean | no router marker, no antenna violation | signoff_8 |
| LVS | clean | pass, 11 of 11 items | signoff_8 |
| DRC | clean | the kit's main deck finds nothing; its extra rule decks are left out, as a release over 10,000 cells does | signoff_8 |
| static IR drop | at most 3% of the supply | 0.069% (0.825 mV) on the worst rail, fed over every TopMetal1 block pin (the chip's feed points are not known yet) | signoff_8 |
| power on the sustained warp | reported | 78.5 mW at the typical corner over 160 us: registers 33.9, clock network 29.4, SRAMs 12.3, logic 2.9 mW (the same as release 1.0); 75.7 mW on main's flow, clock network 27.0 mW | signoff_8, signoff_9 |
| size | about 32,000 cells (requirements); the plan's Size section sets each unit against its estimate | 57,526 logic cells at `THETA_LANES` = 2 by sign-off's count, within the locked 64,000; 71,973 placed cells (79,972 in release 1.0) | signoff_8 |
| outline | 2760 x 1620 um with the 966 x 648 um notch; `die_area_um2` at most 4,471,200 | fixed in `flow/floorplan.py`; `die_area_um2` 4,471,200 | signoff_8 |
| utilization | 53% of the notched core (the floorplan check allows 3 points) | **53.7% at placement, missed** (55.5% in release 1.0; 53.4% on main's flow); floorplan check passes | signoff_8, signoff_9 |
| sustained warp | at least 0.5 pixel per cycle | 0.747 (`FIGURE warp_px_per_cycle`) | signoff_8 |
| edge input at two lanes | one pixel per two cycles | 0.500 (`FIGURE edge_px_per_cycle`), `theta_lanes` 2 | signoff_8 |
| bench | every run passes | 16 of 16 items pass | signoff_8 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (4, 14 and 21 survive, argued equivalent in the plan) | signoff_8 |
| coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | signoff_8 |
| hand-off views | read back at every corner and in both modes | READ-BACK PASS: the Liberty model reads 0.3 to 2.8 ps less slack than the flat block on every boundary check under the SDC's derates, at every corner | `make handoff` in signoff_8 |
| whole `make signoff` | about 3 hours on 8 threads | 1 hour 45 minutes from an empty folder, 45 minutes of it to GDS, the last hour beside another run | signoff_8 |
| CI | about 20 minutes | 4 minutes 38 seconds on a clean clone of 8ab385c | CI |

Closed: the specification, interface and review table; the reference model and its cases; the two Murphi
models; the RTL; the testbench, its mutants and coverage; the constraints of both modes; the fixed outline;
the flow from synthesis through the routed ECO rounds with scan stitching, port buffers, shared tie cells,
the leaf clock tree with shared gate clones, reset trees, wire parasitics fitted to sign-off's extraction
and the checks of its own; the sign-off of release 1.1 by one whole run at 8ab385c; the hand-off views
with their read-back (`make handoff`, [doc/integration.rst](doc/integration.rst)) on that database.

Open:
- Utilization is 53.7% of the notched core at placement in release 1.1, against the specification's 53%
  (55.5% in release 1.0). Shared tie cells and reset trees built from the pins up took 77,000 um2 out. A
  divider of two radix-4 steps a stage placed the block at 52.9% but could not be closed
  ([signoff_6](runs/signoff_6.rst), [place_8](runs/place_8.rst)); gate clones for four leaves saved 9,000
  um2 but spread the registers over 0.340 ns routed; `sg13g2_buf_2` clock leaves reach 53.4% on main
  ([place_9](runs/place_9.rst), [signoff_9](runs/signoff_9.rst)). The floorplan check, which allows 3
  points, passes. The plan's Area at placement section gives the table by class and what is left: 668
  registers with a hold multiplexer, half of them in the pose estimator, and the scan enable's fanout tree.
- Main's flow (c1baca6) signs off, but its hand-off read-back fails: the Liberty model reads the output
  hold of `axi_araddr[22]` at slow 3.6 ps below the flat block, against the read-back's 3 ps. The
  model's early output tables are moved down by the largest interpolation miss between load indices, and
  this port's measured delay bends between two of them; this was not traced further.
- The wire model's target is missed. The fitted wires brought the estimate at global routing within
  0.044 ns of sign-off's extraction in run [signoff_6](runs/signoff_6.rst), but in release 1.1 global
  routing reported +0.062 ns and the extraction -0.206 ns, 0.27 ns apart against the 0.1 ns aimed at
  (0.53 ns on main's flow). The effective Metal2 capacitance of the fit reads long Metal2 nets about 40%
  light. The ECO then repaired 24 endpoints and 84 nets with 99 cells, against 52 endpoints and 8 nets in
  release 1.0.
- Power did not fall in release 1.1, since it keeps every register and the clock tree of 1.0; main's
  lighter leaves take 2.8 mW out.
- The SRAM clocks lead the registers by 0.61 ns at the mean, not the 0.8 ns that the plan aims at.
- The kit's extra DRC rule decks are left out: on the GDS of run signoff_3 they had not finished within
  the sign-off command's 180-minute time-out.
- Mutants 4, 14 and 21 survive, argued equivalent in the plan (Verification), and stand in the pending list.
- The size is 57,526 logic cells against the requirements' about 32,000; the plan's Size section gives
  the cause unit by unit.
- No spacing of the chip's TopMetal2 feeds has been analysed for the block's drop.
- With the SDC's drivers added, the Liberty model reads more input hold slack than the flat block. The
  read-back reports that comparison and does not judge it, since the drivers then see the model's pin
  capacitance in place of the port wire (integration notes, Read-back). It reads up to 12.0 ps more there.

## Releases

| release | signed-off build | record | rebuild |
|---|---|---|---|
| 1.1 | commit 8ab385c, one whole `make signoff`, `make handoff` and `--release` on its database | [signoff_8](runs/signoff_8.rst) | `git checkout 8ab385c`, then `make signoff`, `make handoff` and `signoff run signoff/hakea_ipm.toml --release --out build/signoff/release` |
| 1.0 | commit 3a32e1c | [signoff_5](runs/signoff_5.rst) | `git checkout 3a32e1c`, then `make signoff` and `signoff run signoff/hakea_ipm.toml --release --out build/signoff/release`; its views are those of `make handoff` at commit 65e61dc on that database |

Release 1.1 keeps the RTL of 1.0 and changes the flow: tied pins share tie cells, the reset trees are
built from the pins up, the wires are estimated with values fitted to sign-off's extraction of 1.0, the
flow's SDC holds data nets to 1.0 ns of slew (review T8), global routing repairs setup with a 0.05 ns
margin, the ECO names a pin that it cannot map to a net, and the Liberty model's check arcs carry a 0.5 ps
guard. Commits after 8ab385c change the clock leaves (c1baca6) and add `flow/scripts/area_causes.tcl`, documents
and run records.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the
block off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, OpenSTA (`sta`) for the hand-off read-back, KLayout's Python module
(`$PYTHON_EXE`) for the layout pictures and the hand-off views, Python 3.11, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. `make model` also needs the Debian package `rumur`.

Scripts of the project's own: `flow/triage.py` groups a sign-off run's violating paths by class and unit,
`flow/scripts/clock_report.tcl` judges the tree against the plan's budget, `flow/cell_table.py` counts
each unit's cells from synthesis, `flow/area_table.py` gives the cell area at placement by class, `flow/scripts/area_causes.tcl` counts
the registers with a hold multiplexer and the fanout trees by root,
`flow/fit_layer_rc.py` fits the flow's wire parasitics to sign-off's extraction and writes
`flow/scripts/layer_rc.tcl`, and `flow/layout_picture.py` draws the routed block or its clock tree.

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
