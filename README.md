# Hakea-IPM

Hakea-IPM is the camera pitch estimator and ground-plane warp engine of a truck lane-keeping camera ASIC.
It votes the edge pixels of each 1920x1080 frame into a Hough accumulator over two lane bands, intersects
the two strongest lines into a vanishing point, filters pitch and roll over frames, rebuilds the
ground-plane homography and warps the luma frame from memory into a 512x256 top view. It is one flat
block, `hakea_ipm`, on IHP SG13G2 at 137 MHz (7.30 ns), with eight SRAMs. It comes in two builds of
the same RTL: the two-lane block of release 1.3, whose edge input takes one pixel every two cycles, and
the four-lane derivative of release 1.4, which takes one every cycle, on a larger outline.

<img src="runs/lanes4_1.png" width="560" alt="routed four-lane derivative of release 1.4 on its 2840 x 1670 um notched outline, cells coloured by unit, the spare cells marked, eight SRAMs and the pins">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst),
and the chip team's notes are [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.4 is the four-lane derivative of commit bfeeb33, and it is not signed off: its routed block
misses setup by 0.009 ns on one endpoint at the slow corner.** The derivative is the same RTL at
`THETA_LANES` = 4, chosen by its design description's define, so that the edge input takes one edge
pixel every cycle with four votes per pixel, on an outline of its own (plan, Four-lane derivative). One
whole `make signoff-lanes4` on a clean clone of bfeeb33 with 6 threads, from an empty build folder,
built it (run [lanes4_1](runs/lanes4_1.rst)). At the same commit, side by side, one whole `make signoff`
with 10 threads rebuilt the two-lane base and its metal-only change byte for byte (runs
[signoff_14](runs/signoff_14.rst) and [change_4](runs/change_4.rst)). Commits after bfeeb33 change
documents, run records, the area table's classes, the pending list and the change's recorded figures,
and no flow file, RTL or bench:

- Derivative: its sign-off (`signoff run signoff/hakea_ipm_lanes4.toml -j 6 --record`, inside the whole
  run) had passed 19 checks (lock, design, size, structure, bench, antenna, crossings, coverage,
  placement, grid, parasitics, electrical, corners, equiv, exceptions, constrained, clocks, sdc, lvs)
  and failed `slack` (`setup/func/slow_1p08V_125C: -0.009245 ns`, 1 of 24,908 endpoints) at 20:24, when
  these figures were committed; its macros, routing, power, ir, gatesim, mutants, rtl, drc and goals
  checks had not ended, so the run has no verdict line and its `--record` is not committed.
- `SIGNOFF PASS hakea_ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`
- `SIGNOFF PASS hakea_ipm_change: 30 passed; not applicable: rebuilt, levels, faults, record`

The derivative's check-place with the floorplan check at its outline, its clock report against the
plan's budget, and its scan shift and reset simulations on the routed database pass. Figures of the
derivative, run [lanes4_1](runs/lanes4_1.rst):

| target (derivative) | required | measured |
|---|---|---|
| lanes and edge rate | four lanes; at least 0.99 edge pixels a cycle; at least 0.5 warp pixels a cycle | `FIGURE theta_lanes 4`; 1.0000 (5,060 beats in 5,060 cycles, none held); 0.7474 |
| core clock at slow, routed | 7.30 ns, no negative slack | **-0.009 ns on 1 of 24,908 endpoints** (`warp_engine.coord/multiply_border`), missed; every other slack item passes |
| hold at every corner | no negative slack | +0.054 ns at the ECO's last round |
| clock tree on `clk` registers | mean insertion at most 2.2 ns, 5th to 95th percentile at most 0.3 ns | 1.782 ns mean (the plan expected about 1.78), 0.237 ns; 9,636 register pins |
| size | 64,000 cells at most | 63,763 cells after synthesis, 59,967 logic cells |
| outline | the 35% by 40% notched rectangle, fixed before the first placement | 2840 x 1670 um, notch 994 x 668 um; `die_area_um2` 4,742,800, held by a goal |
| utilization | 53.0% of the notched core within half a point | **52.9% at its first placement**, no correction; the floorplan check passes |
| routing | no overflow at global route; clean | no overflow on any layer; 0 router markers |
| spares | the plan's pitch | 58 clusters every 250 um (the grid's top row lies in the upper accumulator row's band) |
| power on the sustained warp, voting, idle, frame average | the plan's budgets of 45, 52, 28 and 40 mW | not measured: the sign-off run's power check and the voting and idle configurations had not run to an end |
| static IR drop | at most 3% | not measured (sign-off's `ir` had not ended) |
| DRC, LVS | clean | LVS 11 of 11; DRC not judged (sign-off's `drc` had not ended); the router left 0 markers |

Closed for the derivative: the plan's section and its review (rows L1 to L12); the lane selection by
define, with the two-lane netlist and database unchanged; the outline sized from the derivative's
synthesis and the two-lane block's placed classes, which the first placement met; the flow variant
`lanes4` in `build/lanes4`, with every difference in `flow/lanes4.mk`; `make signoff-lanes4`; `make
ci-lanes4` in CI; its voting and idle power configurations; its function checks (bench 16 of 16,
mutants 28 of 30, coverage 99.2% of lines), with mutant 109 argued equivalent.

Open for the derivative:
- Setup misses by 0.009 ns on `warp_engine.coord/multiply_border` (pending). The path from the
  divider's exponent runs through five wire repeaters and an `sg13g2_or4_2` that drives 151 fF of wire
  to the flop. Each ECO round's repair read +0.06 ns and lost most of it once rerouted (-0.130, -0.091,
  -0.077, -0.009 ns), and the flow stops after three repair rounds. A buffer beside the gate, or a
  further round, is the next step; neither was run, so the miss resisted one attempt, not three.
- The whole run's sign-off had not ended when the figures were committed (see above); no verdict line,
  no `--record` rows and no `make handoff LANES=4` or `--release` of the derivative. Its DRC,
  power, IR drop, gate simulation and mutants on the netlist are therefore not judged.
- Power over a frame at four lanes (`signoff/hakea_ipm_lanes4_vote.toml` and `..._idle.toml`) was not
  run, so the plan's budgets stand unmeasured, and the voting drop is not read.
- The integration notes' derivative section gives the outline and pins from the floorplan; its tables
  from `make handoff LANES=4` do not exist yet.
- The plan's voting estimate counts the bench's workload, in which about one vote in seven reaches a
  bank; a frame whose every vote reaches a bank draws more (review L4).
- The margin under the 64,000-cell ceiling is 237 cells (0.4%).

### Two-lane block (release 1.3)

Release 1.3 is the changed block of commit fab814c. It is a base with spare cells and a revision
field that metal can change, and one functional change made on that base in metal only: STATUS[6]
VOTE_SATURATED and the revision 0x02 (plan, Spare cells and metal changes). One whole `make signoff` on a
clean clone of fab814c with 10 threads, from an empty build folder, built the base (run
[signoff_13](runs/signoff_13.rst)) and the change on the base's final database (run
[change_3](runs/change_3.rst)), ran the project's own checks on both, and exited 0:

- `SIGNOFF PASS hakea_ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`
- `SIGNOFF PASS hakea_ipm_change: 30 passed; not applicable: rebuilt, levels, faults, record`

Check-place with the floorplan check, the clock report, and the scan shift and reset simulations pass on
the base, and the clock report and both simulations pass on the changed database. The change adds,
removes, moves and resizes no cell, keeps the base layers, placement, pins, outline and ports (`frozen`),
and routes 230 nets again against the goal of 250. `make handoff` ended `READ-BACK PASS` on both databases, and `--release` ended `SIGNOFF PASS hakea_ipm: 30 passed` and `SIGNOFF PASS hakea_ipm_change: 31 passed`. On the changed database the hand-off target then failed in its last step, because the tables' generator took the change's configuration name for the block's; the generator is corrected and its tables were written by hand with the same arguments (see Open). The base is byte for byte that of
run [signoff_12](runs/signoff_12.rst). At commit bfeeb33 of release 1.4 the whole `make signoff` rebuilt
both byte for byte (runs [signoff_14](runs/signoff_14.rst) and [change_4](runs/change_4.rst), MD5
55ab623b... and 5bd11687...), with `SIGNOFF PASS` for both; the change's gate simulation then ran the
stronger `vote_saturation` case, and the base's `make handoff` ended `READ-BACK PASS`.

The figures below are those of the changed block in run [change_3](runs/change_3.rst), with the base's
from run [signoff_13](runs/signoff_13.rst) where they differ.

| target | required | measured | source |
|---|---|---|---|
| core clock at slow, routed | 7.30 ns, no negative slack | setup +0.240 ns (the cache's SRAM read), every endpoint met in both modes | change_3 |
| setup and hold at every corner | no negative slack | setup slow +0.240, typical +1.752, fast +2.502 ns; hold fast +0.055, slow +0.185, typical +0.115 ns (base: +1.753, +2.503; +0.182, +0.114) | change_3, signoff_13 |
| shift mode, routed | no negative slack | setup +5.861 ns, hold +0.055 ns (base +5.892) | change_3 |
| slew, capacitance, fanout, port buffers | Liberty limits, a buffer at each port | every item passes; the SRAM outputs are held to 80% of their limit from placement on | change_3 |
| clock tree on `clk` registers | mean insertion at most 2.2 ns, 5th to 95th percentile at most 0.3 ns, at slow | 1.745 ns mean, 0.270 ns from 5th to 95th, `sg13g2_buf_2` leaves (base 1.738 ns); SRAM clocks 1.436 ns mean | change_3, `flow/scripts/clock_report.tcl` |
| scan shift and reset simulations, routed | pass | every chain flushes; no control output unknown after reset, on both databases | signoff_13, change_3 |
| equivalence, RTL match, gate simulation, structure, crossings | pass | pass; the change's equivalence is against the resynthesized patched RTL | change_3 |
| routing, antenna, LVS | clean | no router marker, no antenna violation, LVS 11 of 11 | change_3 |
| DRC | clean | the kit's main deck; its extra rule decks are left out, as a release over 10,000 cells does | change_3 |
| static IR drop | at most 3% of the supply | 0.088% on the worst rail, fed over every TopMetal1 block pin | change_3 |
| power on the sustained warp | at most 70.6 mW | **41.3 mW**: clock network 27.5, registers 8.2, logic 2.9, SRAMs 2.6 mW | change_3 |
| power over a frame | reported only | full-rate voting 36.3 mW, idle 25.9 mW, 30.8 mW averaged over a frame at the reset configuration, on the base's database | signoff_12, plan, Power over a frame |
| spares | the plan's count and pitch | 58 clusters every 250 um, 696 spare cells and 232 ties, 10,944 um2 (0.29 points); the change uses 89 (67 for its gates and flops, 22 as repeaters) | signoff_13, change_3 |
| metal-only change | no cell added, removed, moved or resized; base layers kept; rerouted nets within the plan's estimate | 0 cells added, removed, moved or resized, base layers unchanged (`frozen`); 230 nets rerouted (goal at most 250); Metal2 to Metal5 and their vias changed | change_3 |
| size | about 32,000 cells (requirements) | 53,437 logic cells by sign-off's count, within the locked 64,000; 71,169 placed cells | change_3 |
| outline | 2760 x 1620 um with the 966 x 648 um notch | fixed in `flow/floorplan.py`; `die_area_um2` 4,471,200 | change_3 |
| utilization | 53% of the notched core (the floorplan check allows 3 points) | **53.8% at placement with the spares, missed** (53.9% in release 1.2) | signoff_13 |
| bench, mutants, coverage | every run; 26 of 30 and 14 of 20; 90% | base 16 of 16, 28 of 30 and 19 of 20; change 16 of 16, 26 of 30 and 19 of 20 (27 of 30 with the later case); 99.3% of lines, 97.9% of branches | signoff_13, change_3 |
| whole run | one `make signoff` at one commit | fab814c, 3 hours 31 minutes, exit 0 | signoff_13 |
| CI | about 20 minutes | 13 minutes 43 seconds on a clean clone of 2d4fe1f with an empty HOME (rc 0), beside two layout runs; it now runs the derivative's bench too | CI |

Closed: the specification, interface and review table, with the change request's review; the reference
model and its cases; the RTL; the testbench, its mutants and coverage; the constraints of both modes; the
fixed outline; the flow from synthesis through the routed ECO with scan, port buffers, shared ties, the
leaf clock tree, reset trees, fitted wires, repair margins, derated SRAM output limits, spare clusters and
revision ties; the change flow (`make change`: the patched copy, the mapping onto spares, the metal-only
edits, spare repeaters, routing of the touched nets with every other wire held, hold repair with spare
delay cells) and the change's own sign-off configuration; the hand-off of both databases with its
generated tables.

Open:
- Utilization is 53.8% of the notched core at placement with the spares (0.29 points of them), against
  the specification's 53%. The register gates take 38,900 um2 of logic out, but their gates, clones,
  leaves and enable trees put 43,300 um2 back ([place_10](runs/place_10.rst)). The floorplan check,
  which allows 3 points, passes.
- `make handoff` of the changed database failed in its tables step at fab814c, after `READ-BACK PASS`.
  `flow/handoff/tables.py` is corrected; at bfeeb33 `make handoff` of the changed
  database was running when these figures were committed and had not reached its read-back, so a whole
  `make handoff` of it with the corrected generator has still not completed.
- The change's eight new flops are outside the scan chains, a loss of test coverage (8 of 10,859
  registers).
- 76 connections of the change longer than one cluster pitch stay unrepeated, up to 511 um, because no
  free spare buffer or delay cell lies between their ends; sign-off's slew and timing pass on them. The
  flow's final report reads 1.38 ns on two of those spare pins against its 1.0 ns limit: the limit is the
  flow's own repair margin (review T8), which sign-off's mode constraints do not set, so sign-off judges
  the kit's 2.51 ns. On sign-off's slow extraction `change_net48` (253 um between its clusters, routed
  694 um with every other wire held, about 100 fF) reads 1.52 ns, and 19 pins are over 1.0 ns. The
  change meets the Liberty limits but not the margin that the rest of the block holds (plan, Change
  flow); why the router took the long way was not settled.
- The spare grid does not reach the notch's inner corner: a point there is up to 360 um from a cluster.
- The change starts from the base's final database as the same run rebuilt it. The records give both
  databases' MD5 checksums, but no check compares the start with a committed fingerprint.
- The clock network is 27.5 of the 41.3 mW; the SRAM clocks lead the registers by 0.31 ns at the mean, not
  the plan's 0.8 ns.
- The kit's extra DRC rule decks are left out; mutants 8, 14, 21 and 90 survive, argued
  equivalent in the plan (Verification); the size is 53,437 logic cells against about 32,000; no
  TopMetal2 feed spacing has been analysed.
- With the SDC's drivers added, the Liberty model reads more input hold slack than the flat block, which
  the read-back reports and does not judge.
- The RTL instantiates `ipm_clock_gate` beside its registers' block in about 160 places; only the plainest
  use `ipm_gated_register`.

## Releases

| release | signed-off build | record | rebuild |
|---|---|---|---|
| 1.4 | commit bfeeb33, one whole `make signoff-lanes4` of the derivative (**not signed off**: setup -0.009 ns on one endpoint) beside one whole `make signoff` of the two-lane base and change (SIGNOFF PASS for both, byte for byte those of 1.3); the derivative's hand-off and `--release` not run | [lanes4_1](runs/lanes4_1.rst), [signoff_14](runs/signoff_14.rst), [change_4](runs/change_4.rst) | `git checkout bfeeb33`, then `make signoff-lanes4`, `make handoff LANES=4` and `signoff run signoff/hakea_ipm_lanes4.toml --release --out build/signoff/release_lanes4`; the two-lane block and change as for 1.3 |
| 1.3 | commit fab814c, one whole `make signoff` (base and change), `make handoff` on both databases and `--release` of both configurations | [signoff_13](runs/signoff_13.rst), [change_3](runs/change_3.rst) | `git checkout fab814c`, then `make signoff`, `make handoff`, `make handoff HANDOFF_FLOW=build/flow/results/ihp-sg13g2/hakea_ipm/change HANDOFF_SIGNOFF=build/signoff/hakea_ipm_change HANDOFF_OUT=build/handoff_change`, `signoff run signoff/hakea_ipm.toml --release --out build/signoff/release` and `signoff run signoff/hakea_ipm_change.toml --release --out build/signoff/release_change`; the changed database's tables step needs `flow/handoff/tables.py` of commit 1c985a0 |
| 1.2 | commit 28f6034, one whole `make signoff`, `make handoff` and `--release` on its database | [signoff_11](runs/signoff_11.rst) | `git checkout 28f6034`, then `make signoff`, `make handoff` and `signoff run signoff/hakea_ipm.toml --release --out build/signoff/release` |
| 1.1 | commit 8ab385c, the same three steps | [signoff_8](runs/signoff_8.rst) | `git checkout 8ab385c`, then the same three commands |
| 1.0 | commit 3a32e1c | [signoff_5](runs/signoff_5.rst) | `git checkout 3a32e1c`, then `make signoff` and `signoff run signoff/hakea_ipm.toml --release --out build/signoff/release`; its views are those of `make handoff` at commit 65e61dc on that database |

Release 1.3 adds to the base the spare clusters, the revision's tie cells, the derated SRAM output
limits and `sg13g2_buf_2` clock leaves, and brings the change flow, the change's patch and its sign-off
configuration. The block delivered as 1.3 is the changed database (`build/handoff_change/`); the base's
views (`build/handoff/`) are those of the production base that a later metal change would start from.
Release 1.2 adds the register clock gates and the SRAM read skip to the RTL, repairs slew, setup and hold
at global routing with margins from measured gaps, keeps `sg13g2_buf_4` clock leaves, and draws the
hand-off model's first output segment from the pin's own capacitance. Commits after 28f6034 add documents,
run records and a corrected comment in `flow/config.mk`.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the
block off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, OpenSTA (`sta`) for the hand-off read-back, KLayout's Python module
(`$PYTHON_EXE`) for the layout pictures and the hand-off views, Python 3.11, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. The change flow also needs `git` and `patch`. `make model` also needs the Debian
package `rumur`.

Scripts of the project's own: `flow/triage.py` groups a sign-off run's violating paths by class and unit,
`flow/scripts/clock_report.tcl` judges the tree against the plan's budget, `flow/cell_table.py` counts
each unit's cells from synthesis, `flow/area_table.py` gives the cell area at placement by class, `flow/scripts/area_causes.tcl` counts
the registers with a hold multiplexer and the fanout trees by root,
`flow/power_table.py` splits sign-off's power and activity by unit, `flow/scripts/margin_gaps.tcl` and
`flow/margin_gaps.py` compare a stage's estimate with sign-off's extraction,
`flow/fit_layer_rc.py` fits the flow's wire parasitics to sign-off's extraction and writes
`flow/scripts/layer_rc.tcl`, `flow/layout_picture.py` draws the routed block, its clock tree, or its
spares and changed nets, `flow/change/patch.py` maps a functional change onto the spare cells, `flow/change/route.tcl` and `flow/change/route_held.tcl` route a change's touched nets with every other wire held, `flow/change/wires_check.tcl` checks the wire splice on the base's database, and
`flow/handoff/tables.py` writes the integration notes' tables.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of CI: `signoff run --only lock,design,bench,mutants,coverage`, the change's and the derivative's `--only lock,design,bench`, and in parallel the flow through global placement with `check-place` on that database |
| `make global-place`, `make place` | synthesis, the fixed outline, floorplan, power grid, and global or whole placement in `build/flow`; the clock leaves are hung after global placement |
| `make check-place` | constraints in both modes, macros and supplies, the scan chains, the floorplan targets, and `signoff run --early` on the placed database (`CHECK_STAGE=3_3_place_gp` for the globally placed one) |
| `make cts`, `make route`, `make gds` | the clock tree, routing with fill, and the final database and GDS |
| `make eco` | up to three rounds of repair on the routed block, each against sign-off's extraction of the round before, in the flow variant `eco`, with its own final database and GDS |
| `make signoff-lanes4` | the same for the four-lane derivative in `build/lanes4` (flow variants `lanes4` and `lanes4_eco`), with `signoff run signoff/hakea_ipm_lanes4.toml --record`; every other target takes `LANES=4` for the derivative, `make handoff LANES=4` writing `build/lanes4/handoff/` |
| `make ci-lanes4` | the derivative's `--only lock,design,bench` (part of `make ci`) |
| `make signoff` | rebuilds the block from an empty `build/flow` to GDS and through the routed ECO, runs check-place (with the floorplan check), the clock report, the scan shift and reset simulations and `signoff run --record`, then builds the change (`make change`) and runs the same checks and `signoff run signoff/hakea_ipm_change.toml --record` on it |
| `make handoff` | after `make signoff`, writes the views for chip integration to `build/handoff/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of both modes), reads each back, failing on a mismatch, and writes the integration notes' tables (`tables.rst`); for the change, `make handoff HANDOFF_FLOW=build/flow/results/ihp-sg13g2/hakea_ipm/change HANDOFF_SIGNOFF=build/signoff/hakea_ipm_change HANDOFF_OUT=build/handoff_change` |
| `make change` | after the base's routed ECO, applies `eco/change.patch` to a copy of the checkout in `build/change/tree`, synthesizes it, maps it onto the base's spare cells in metal only, repeats its long connections with spare buffers and routes only the touched nets with every other wire held, in the flow variant `change` |
| `make ci-change` | applies the patch and runs the change's configuration with `--only lock,design,bench` (part of `make ci`) |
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
| `eco/` | the change of release 1.3 as a patch: RTL, model, specification, the change's cases and bench |
| `tests/gate/` | the gate-level scan shift and reset simulations, and the clock gate models they need |
| `flow/` | constraints, the flow configuration, floorplan and pin scripts, Tcl hooks and the floorplan check |
| `signoff/` | the sign-off configurations (the block, the change, the voting and idle power windows), their common part, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table and protocol models |
| `runs/` | the run table and the record of each run |
