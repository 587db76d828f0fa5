# Hakea-IPM

Hakea-IPM is the camera pitch estimator and ground-plane warp engine of a truck lane-keeping camera ASIC.
It votes the edge pixels of each 1920x1080 frame into a Hough accumulator over two lane bands, intersects
the two strongest lines into a vanishing point, filters pitch and roll over frames, rebuilds the
ground-plane homography and warps the luma frame from memory into a 512x256 top view. It is one flat
block, `hakea_ipm`, on IHP SG13G2 at 137 MHz (7.30 ns), with eight SRAMs.

<img src="runs/signoff_4.png" width="560" alt="routed hakea_ipm, cells coloured by unit, eight SRAMs and the pins on the notched outline">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

**The block is not signed off.** A whole `make signoff` from a clean clone of 15c9821 ran 3 hours 55 minutes
and ended `SIGNOFF FAIL hakea_ipm (not signed off): 26 passed; failed: slack, electrical`, with setup at
slow -0.003 ns on one endpoint (`warp_engine.cache/read_near[10]` to `warp_engine.blend/select_step[0][16]`),
one ECO fanout buffer at 315.3 fF against 300 fF, and the floorplan check failing at 56.1% utilization.
`make handoff` on that database failed its read-back on the hold of `ahb_hreadyout`. Each miss stands in
`signoff/pending`. The earlier database of [signoff_4](runs/signoff_4.rst), which the release run passed,
was built by two commits (0ab87d9 to GDS, dfd823b for the ECO), and the rebuild shows that its margin was
chance, so it no longer counts as signed off.

Since then `ahb_hreadyout` comes from one flop, the setup pass after placement bounds the clock gates'
enable pins instead of shifting the gates' clocks, each clock gate clone drives the leaf buffers of a
neighbourhood, and each synchronized reset has a designed buffer tree ([place_5](runs/place_5.rst)). No whole
`make signoff` has been run on these changes.

The table below gives the figures of signoff_4, the last routed database, with the whole run of 15c9821
where it differs.

| target | required | measured | source |
|---|---|---|---|
| core clock at slow, placed | 7.30 ns, WNS no worse than -0.37 ns | WNS -0.012 ns with ideal clocks | signoff_4, check-place |
| core clock at slow, routed | 7.30 ns, no negative slack | setup +0.020 ns, recovery +0.616 ns, every endpoint met in both modes (before the ECO: setup -0.94 ns); **rebuilt whole from 15c9821: setup -0.003 ns on the tile cache's read into the blend, recovery +0.191 ns** | signoff_4, whole run of 15c9821 |
| hold at every corner, routed | no negative slack | +0.044 ns at fast, +0.196 ns at slow, +0.111 ns at typical; the worst are SRAM data inputs of the tile cache; +0.013 ns at fast rebuilt from 15c9821 | signoff_4, whole run of 15c9821 |
| shift mode, routed | no negative slack | setup +5.282 ns, hold +0.044 ns | signoff_4 |
| slew, capacitance, fanout, port buffers | Liberty limits, a buffer at each port | every item passes in signoff_4; **rebuilt from 15c9821, one ECO fanout buffer at 315.3 fF against 300 fF fails** | signoff_4, whole run of 15c9821 |
| clock slew, port clock arrival | 150 ps at typical; 0.5 ns from the mean | worst register clock slew 68.2 ps; port registers at most 0.316 ns (`clk`) and 0.214 ns (`hclk`) from the mean | signoff_4 |
| clock tree on `clk` registers | the plan's budget: mean insertion at most 2.2 ns, 5th to 95th percentile at most 0.3 ns, at slow | 1.70 ns mean (1.38 to 2.01), 0.29 ns from 5th to 95th; SRAM clocks 1.32 ns mean (before: 3.79 ns and 0.92 ns in signoff_3) | signoff_4, `flow/scripts/clock_report.tcl` |
| scan shift and reset simulations, routed | pass | every chain flushes; no control output unknown after reset | signoff_4 |
| equivalence, RTL match, gate simulation, structure, crossings | pass | pass; gate simulation 24 of 24 runs on the synthesized and the final netlist | signoff_4 |
| routing, antenna | clean | no router marker, no antenna violation | signoff_4 |
| LVS | clean | pass, 11 of 11 items (490,450 instances, 82,043 nets, 283 ports) | signoff_4 |
| DRC | clean | the kit's main deck finds nothing (590 rules, 1,953 s); its extra rule decks are left out, as a release over 10,000 cells does | signoff_4 |
| static IR drop | at most 3% of the supply | 0.054% (0.644 mV) on `VSS`, 0.050% on `VDD`, fed over every TopMetal1 block pin (the chip's feed points are not known yet) | signoff_4 |
| power on the sustained warp | reported | 88.7 mW at the typical corner over 160 us, 39.8 mW of it in the clock network (93.1 and 43.8 mW in signoff_2) | signoff_4 |
| size | about 32,000 cells (requirements); the plan's Size section now sets each unit against its estimate | 57,597 logic cells at `THETA_LANES` = 2 in synthesis; 57,597 logic cells in the routed netlist by sign-off's count; within the locked 64,000 | synth_2, signoff_4 |
| outline | 2760 x 1620 um with the 966 x 648 um notch; `die_area_um2` at most 4,471,200 | fixed in `flow/floorplan.py`; `die_area_um2` 4,471,200 | signoff_4 |
| utilization | 53% of the notched core, within 3 points | **56.1% at placement, the floorplan check fails** (the gate clones and leaf buffers of the tree add about 0.09 mm2); 55.5% with clones shared by two leaves, which pass the floorplan check but miss the clock budget at the tree stage (0.341 ns) | signoff_4, place_5 |
| sustained warp | at least 0.5 pixel per cycle | 0.747 (`FIGURE warp_px_per_cycle`) | signoff_4 |
| edge input at two lanes | one pixel per two cycles | 0.500 (`FIGURE edge_px_per_cycle`), `theta_lanes` 2 | signoff_4 |
| bench | every run passes | 16 of 16 items pass, with the new V1 and V2 checks | signoff_4 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (4, 14 and 21 survive, listed in the plan) | signoff_4 |
| coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | signoff_4 |
| scan chains | nine on `clk`, one on `hclk`, every flop | 9 x 1,012 to 1,013 and 1 x 1,694 flops; the shift simulation passes on the routed netlist | signoff_4 |
| control outputs after reset | never unknown | none unknown in the four-state simulation of the routed netlist | signoff_4 |
| CI | about 20 minutes | 11 minutes 12 seconds on a clean clone of dfd823b | CI |

Closed: the specification, interface and review table, with review cases V1 and V2 fixed in the
specification, model, RTL and bench; the reference model and its cases; the two Murphi models; the RTL;
the testbench, its mutants and coverage; the constraints of both modes; the fixed outline; the flow from
synthesis through the routed ECO with scan stitching, port buffers, the leaf clock tree and the checks of
its own; the hand-off views with their read-back (`make handoff`, [doc/integration.rst](doc/integration.rst)).

Open:
- No whole `make signoff` at one commit has passed. The routed figures above are from databases of
  0ab87d9/dfd823b and 15c9821, not of the current RTL and flow.
- Setup closes at almost no margin after the routed ECO (+0.020 ns in signoff_4, -0.003 ns when rebuilt),
  and the ECO judges its own second pass without wire parasitics (EST-0027). Margins derived from the
  measured spread and an ECO that extracts again after its repair are not in the flow yet.
- The worst path, the tile cache's read into the blend's select logic, has not been reworked.
- Utilization at placement and the clock tree with shared gate clones are measured at placement only
  ([place_5](runs/place_5.rst)); the clock report has not been run on a tree of them.
- The hand-off read-back has not been run on a database of the registered `ahb_hreadyout`. The Liberty
  model is written with nominal delays and reads up to 0.24 ns better than the flat block under the SDC's
  derate.
- A whole `make signoff` takes about 4 hours, most of it in the hold repair of global routing.
- The SRAM clocks lead the registers by 0.38 ns at the mean, not the 0.8 ns that the plan aims at.
- The kit's extra DRC rule decks are left out: on the GDS of run signoff_3 they had not finished within
  the sign-off command's 180-minute time-out.
- Mutants 4, 14 and 21 survive, listed in the plan (Verification).
- The size is 57,597 logic cells against the requirements' about 32,000; the plan's Size section gives
  the cause unit by unit.

## Release 1.0

Release 1.0 is withdrawn until a whole `make signoff` at one commit passes. The database of run
[signoff_4](runs/signoff_4.rst) (`make signoff` of 0ab87d9 to GDS, then the net rename and routed ECO of
dfd823b) passed `signoff run signoff/hakea_ipm.toml --release` at 8e40ea2, but the same flow rebuilt whole
from 15c9821 failed, and its hand-off read-back failed on `ahb_hreadyout`. No release tag stands.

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
