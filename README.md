# Hakea-IPM

Hakea-IPM is the camera pitch estimator and ground-plane warp engine of a truck lane-keeping camera ASIC.
It votes the edge pixels of each 1920x1080 frame into a Hough accumulator over two lane bands, intersects
the two strongest lines into a vanishing point, filters pitch and roll over frames, rebuilds the
ground-plane homography and warps the luma frame from memory into a 512x256 top view. It is one flat
block, `hakea_ipm`, on IHP SG13G2 at 137 MHz (7.30 ns), with eight SRAMs.

<img src="runs/signoff_11.png" width="560" alt="routed hakea_ipm of release 1.2, cells coloured by unit, eight SRAMs and the pins on the notched outline">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

**Release 1.2 is signed off from one whole run at one commit. It takes the sustained warp from 78.5 mW
to 41.4 mW, and it misses the specification's 53% utilization.** A `make signoff` of commit 28f6034 on a
clean clone with 7 threads went from an empty build folder to its verdict in 1 hour 37 minutes and exited
0: `SIGNOFF PASS hakea_ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, with
check-place and the floorplan check at 53.9%, the clock report, and the scan shift and reset simulations
passing. `runs/signoff.csv` is written from its `--record`. `make handoff` on that database ended
`READ-BACK PASS` at all three corners, and `signoff run signoff/hakea_ipm.toml --release` on it ended
`SIGNOFF PASS hakea_ipm: 30 passed; not applicable: frozen, rebuilt, levels, faults` in 30 minutes (run [signoff_11](runs/signoff_11.rst)). The pending list `signoff/pending` holds the three
surviving mutants and the utilization miss, rows of the project's own.

Registers that load on a condition now have clock gates of their own, and the tile cache leaves out
SRAM reads of a word that a bank already holds (plan, Power). The repair margins of global routing are
set from measured gaps to sign-off's extraction (plan, Repair margins), and the ECO changed 3 nets.

The figures below are those of run [signoff_11](runs/signoff_11.rst) (commit 28f6034) unless the source
says otherwise. Those of release 1.1 are in [signoff_8](runs/signoff_8.rst), and of release 1.0 in
[signoff_5](runs/signoff_5.rst).

| target | required | measured | source |
|---|---|---|---|
| core clock at slow, routed | 7.30 ns, no negative slack | setup +0.337 ns (`warp_engine.cache/g_bank[2]` SRAM to `read_data[130]`), recovery +2.171 ns, every endpoint met in both modes | signoff_11 |
| setup before and after the ECO | reported | slow +0.337 / +0.337 ns, typical +1.808 / +1.808 ns, fast +2.521 / +2.521 ns; the estimate at global routing read +0.329 ns | signoff_11, `flow/margin_gaps.py` |
| hold at every corner, routed | no negative slack | +0.057 ns at fast, +0.163 ns at slow, +0.122 ns at typical, the same before the ECO | signoff_11 |
| shift mode, routed | no negative slack | setup +5.793 ns, hold +0.057 ns | signoff_11 |
| slew, capacitance, fanout, port buffers | Liberty limits, a buffer at each port | every item passes | signoff_11 |
| clock slew, port clock arrival | 150 ps at typical; 0.5 ns from the mean | every item passes | signoff_11 |
| clock tree on `clk` registers | the plan's budget: mean insertion at most 2.2 ns, 5th to 95th percentile at most 0.3 ns, at slow | 1.75 ns mean (1.42 to 1.96), 0.247 ns from 5th to 95th; SRAM clocks 1.46 ns mean | signoff_11, `flow/scripts/clock_report.tcl` |
| scan shift and reset simulations, routed | pass | every chain flushes; no control output unknown after reset | signoff_11 |
| equivalence, RTL match, gate simulation, structure, crossings | pass | pass | signoff_11 |
| routing, antenna | clean | no router marker, no antenna violation | signoff_11 |
| LVS | clean | pass, 11 of 11 items | signoff_11 |
| DRC | clean | the kit's main deck finds nothing; its extra rule decks are left out, as a release over 10,000 cells does | signoff_11 |
| static IR drop | at most 3% of the supply | 0.062% (0.746 mV) on the worst rail, fed over every TopMetal1 block pin (the chip's feed points are not known yet) | signoff_11 |
| power on the sustained warp | at most 70.6 mW, 10% under release 1.1, at the same period, corner and workload | **41.4 mW**: registers 7.9, clock network 27.9, SRAMs 2.6, logic 2.9 mW (78.5 mW in release 1.1) | signoff_11, `flow/power_table.py` |
| size | about 32,000 cells (requirements); the plan's Size section sets each unit against its estimate | 53,363 logic cells at `THETA_LANES` = 2 by sign-off's count, within the locked 64,000; 70,094 placed cells | signoff_11 |
| outline | 2760 x 1620 um with the 966 x 648 um notch; `die_area_um2` at most 4,471,200 | fixed in `flow/floorplan.py`; `die_area_um2` 4,471,200 | signoff_11 |
| utilization | 53% of the notched core (the floorplan check allows 3 points) | **53.9% at placement, missed** (53.7% in release 1.1); floorplan check passes | signoff_11 |
| sustained warp | at least 0.5 pixel per cycle | 0.747 (`FIGURE warp_px_per_cycle`) | signoff_11 |
| edge input at two lanes | one pixel per two cycles | 0.500 (`FIGURE edge_px_per_cycle`), `theta_lanes` 2 | signoff_11 |
| bench | every run passes, bit-exact on the locked expected data | 16 of 16 items pass | signoff_11 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (14, 21 and 90 survive, argued equivalent in the plan) | signoff_11 |
| coverage | 90% of lines and branches | 99.3% of lines, 97.9% of branches | signoff_11 |
| hand-off views | read back at every corner and in both modes | READ-BACK PASS: the Liberty model reads 0.4 to 1.0 ps less slack than the flat block on every boundary check under the SDC's derates, at every corner | `make handoff` in signoff_11 |
| whole `make signoff` | about 3 hours on 8 threads | 1 hour 37 minutes from an empty folder on 7 threads, beside another whole run on 7 | signoff_11 |
| CI | about 20 minutes | 5 minutes 23 seconds on a clean clone of 47f5224 | CI |

Closed: the specification, interface and review table; the reference model and its cases; the two Murphi
models; the RTL with its register clock gates; the testbench, its mutants and coverage; the constraints of
both modes; the fixed outline; the flow from synthesis through the routed ECO rounds with scan stitching,
port buffers, shared tie cells, the leaf clock tree with shared gate clones, reset trees, fitted wire
parasitics, repair margins from measured gaps and the checks of its own; the power target; the sign-off of
release 1.2 by one whole run at 28f6034; the hand-off views with their read-back (`make handoff`,
[doc/integration.rst](doc/integration.rst)) on that database.

Open:
- Utilization is 53.9% of the notched core at placement, against the specification's 53% (53.7% in
  release 1.1). The register gates take 38,900 um2 of hold multiplexers and enable logic out at synthesis,
  but their gates, gate clones, leaves and enable trees put 43,300 um2 back at placement, because a gated
  word's bits lie far apart along the selects that read them ([place_10](runs/place_10.rst)). Earlier
  attempts are in the plan's Area at placement section. The floorplan check, which allows 3 points,
  passes.
- The clock network is now 27.9 of the 41.4 mW: 1,829 gates and clones take the clock in every cycle,
  and the cache's share rose from 9.0 to 10.9 mW.
- The SRAM clocks lead the registers by 0.29 ns at the mean, not the 0.8 ns that the plan aims at (0.61 ns
  in release 1.1). With about 1,000 more sinks the tree builder makes a deeper trunk, and the SRAM taps
  are found on its leaf-level nets. Sign-off's timing of the SRAM paths passes.
- The same flow with `sg13g2_buf_2` leaves (commit 702df53, run [signoff_10](runs/signoff_10.rst)) would
  place at 53.5% and use 0.6 mW less, with the same routed spread, but it failed sign-off on one SRAM
  output pin at 64.75 fF against 64 fF after an ECO whose own last reading found no net over a limit. The
  ECO keeps no margin on load limits, and the disagreement was not traced.
- The kit's extra DRC rule decks are left out: on the GDS of run signoff_3 they had not finished within
  the sign-off command's 180-minute time-out.
- Mutants 14, 21 and 90 survive, argued equivalent in the plan (Verification), and stand in the pending
  list.
- The size is 53,363 logic cells against the requirements' about 32,000; the plan's Size section gives
  the cause unit by unit.
- No spacing of the chip's TopMetal2 feeds has been analysed for the block's drop.
- With the SDC's drivers added, the Liberty model reads more input hold slack than the flat block. The
  read-back reports that comparison and does not judge it, since the drivers then see the model's pin
  capacitance in place of the port wire (integration notes, Read-back). It reads up to 21.5 ps more there.
- The integration notes' clock pin, reference arrival and boundary slack tables are still release 1.1's;
  release 1.2's read-back passes, but those tables were not redone for its tree.
- The RTL instantiates `ipm_clock_gate` beside its registers' block in about 160 places; only the plainest
  use `ipm_gated_register`.

## Releases

| release | signed-off build | record | rebuild |
|---|---|---|---|
| 1.2 | commit 28f6034, one whole `make signoff`, `make handoff` and `--release` on its database | [signoff_11](runs/signoff_11.rst) | `git checkout 28f6034`, then `make signoff`, `make handoff` and `signoff run signoff/hakea_ipm.toml --release --out build/signoff/release` |
| 1.1 | commit 8ab385c, the same three steps | [signoff_8](runs/signoff_8.rst) | `git checkout 8ab385c`, then the same three commands |
| 1.0 | commit 3a32e1c | [signoff_5](runs/signoff_5.rst) | `git checkout 3a32e1c`, then `make signoff` and `signoff run signoff/hakea_ipm.toml --release --out build/signoff/release`; its views are those of `make handoff` at commit 65e61dc on that database |

Release 1.2 adds the register clock gates and the SRAM read skip to the RTL, repairs slew, setup and hold
at global routing with margins from measured gaps, keeps `sg13g2_buf_4` clock leaves, and draws the
hand-off model's first output segment from the pin's own capacitance. Commits after 28f6034 add documents,
run records and a corrected comment in `flow/config.mk`.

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
`flow/power_table.py` splits sign-off's power and activity by unit, `flow/scripts/margin_gaps.tcl` and
`flow/margin_gaps.py` compare a stage's estimate with sign-off's extraction,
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
