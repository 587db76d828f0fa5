# Hakea-IPM

Hakea-IPM is the camera pitch estimator and ground-plane warp engine of a truck lane-keeping camera ASIC.
It votes the edge pixels of each 1920x1080 frame into a Hough accumulator over two lane bands, intersects
the two strongest lines into a vanishing point, filters pitch and roll over frames, rebuilds the
ground-plane homography and warps the luma frame from memory into a 512x256 top view. It is one flat
block, `hakea_ipm`, on IHP SG13G2 at 137 MHz (7.30 ns), with eight SRAMs.

<img src="runs/signoff_12.png" width="560" alt="routed base of release 1.3, cells coloured by unit, the spare cells marked, eight SRAMs and the pins on the notched outline">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst),
and the chip team's notes are [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.3 is in progress and not released.** It is a base with spare cells and a revision field that
metal can change, and one functional change made on that base in metal only: STATUS[6] VOTE_SATURATED
and the revision 0x02 (plan, Spare cells and metal changes). Its run, [signoff_12](runs/signoff_12.rst)
for the base and [change_1](runs/change_1.rst) for the change, is one `make signoff` on a clean clone with
10 threads. It began at commit 97c425c, and the clone was brought to commit 69d16a5 before the run reached
the change, so it is not a whole run at one commit; the base's inputs are the same at both.

The change does not sign off. Its run [change_1](runs/change_1.rst) mapped the patched RTL onto 67 spare
cells with no cell added, removed, moved or resized, and sign-off's frozen, equivalence, gate simulation,
timing, crossings and clock checks pass on it. It fails on routing: the detailed router reworked 50,910
nets against the goal of 250, three rerouted nets break the antenna rule, and minimum-area and Metal2
markers appeared after a jumper repair that the flow has since dropped (`SIGNOFF FAIL hakea_ipm_change:
26 passed; failed: routing, antenna, drc, goals`).

The base signs off: `SIGNOFF PASS hakea_ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, with check-place and the floorplan check at
53.8% (spares included), the clock report, and the scan shift and reset simulations passing. Release 1.2
(commit 28f6034, run [signoff_11](runs/signoff_11.rst)) stays the released block until 1.3 has its whole
run at one commit, its hand-off on the changed database and `--release` on both configurations.

The figures below are those of the base in run [signoff_12](runs/signoff_12.rst), unless the source says
otherwise.

| target | required | measured | source |
|---|---|---|---|
| core clock at slow, routed | 7.30 ns, no negative slack | setup +0.240 ns (the cache's SRAM read), every endpoint met in both modes | signoff_12 |
| setup and hold at every corner | no negative slack | setup slow +0.240, typical +1.753, fast +2.503 ns; hold fast +0.055, slow +0.182, typical +0.114 ns; the routed ECO found nothing to repair | signoff_12 |
| shift mode, routed | no negative slack | setup +5.892 ns, hold +0.055 ns | signoff_12 |
| slew, capacitance, fanout, port buffers | Liberty limits, a buffer at each port | every item passes; the SRAM outputs are held to 80% of their limit from placement on | signoff_12 |
| clock tree on `clk` registers | mean insertion at most 2.2 ns, 5th to 95th percentile at most 0.3 ns, at slow | 1.738 ns mean, 0.270 ns from 5th to 95th, `sg13g2_buf_2` leaves; SRAM clocks 1.428 ns mean | signoff_12, `flow/scripts/clock_report.tcl` |
| scan shift and reset simulations, routed | pass | every chain flushes; no control output unknown after reset | signoff_12 |
| equivalence, RTL match, gate simulation, structure, crossings | pass | pass | signoff_12 |
| routing, antenna, LVS | clean | no router marker, no antenna violation, LVS 11 of 11 | signoff_12 |
| DRC | clean | the kit's main deck; its extra rule decks are left out, as a release over 10,000 cells does | signoff_12 |
| static IR drop | at most 3% of the supply | 0.089% on the worst rail, fed over every TopMetal1 block pin | signoff_12 |
| power on the sustained warp | at most 70.6 mW | **41.3 mW**: clock network 27.5, registers 8.3, logic 2.9, SRAMs 2.6 mW | signoff_12 |
| power over a frame | reported only | full-rate voting 36.3 mW, idle 25.9 mW, 30.8 mW averaged over a frame at the reset configuration | plan, Power over a frame |
| spares | the plan's count and pitch | 58 clusters every 250 um, 696 spare cells and 232 ties, 10,944 um2 (0.29 points) | signoff_12 |
| size | about 32,000 cells (requirements) | 53,411 logic cells by sign-off's count, within the locked 64,000; 71,169 placed cells | signoff_12 |
| outline | 2760 x 1620 um with the 966 x 648 um notch | fixed in `flow/floorplan.py`; `die_area_um2` 4,471,200 | signoff_12 |
| utilization | 53% of the notched core (the floorplan check allows 3 points) | **53.8% at placement with the spares, missed** (53.9% in release 1.2) | signoff_12 |
| bench, mutants, coverage | every run; 26 of 30 and 14 of 20; 90% | 16 of 16; 27 of 30 and 19 of 20; 99.3% of lines, 97.9% of branches | signoff_12 |
| metal-only change | no cell added, removed, moved or resized; base layers kept | 0 cells added, removed, moved or resized, base layers unchanged (`frozen` passes); 50,910 nets rerouted against the goal of 250, 3 antenna nets, routing and DRC markers | change_1 |
| whole run | one `make signoff` at one commit | not at one commit (see above) | signoff_12 |
| CI | about 20 minutes | 7 minutes 6 seconds on a clean clone of f924baf (rc 0) | CI |

Closed: the specification, interface and review table, with the change request's review; the reference
model and its cases; the RTL; the testbench, its mutants and coverage; the constraints of both modes; the
fixed outline; the flow from synthesis through the routed ECO with scan, port buffers, shared ties, the
leaf clock tree, reset trees, fitted wires, repair margins, derated SRAM output limits, spare clusters and
revision ties; the change flow (`make change`: the patched copy, the mapping onto spares, the metal-only
edits, routing, hold repair with spare delay cells) and the change's own sign-off configuration; the
hand-off's generated tables.

Open:
- The change's routing: the detailed router reworks the whole block when the touched nets are routed
  again, so 50,910 nets changed against the goal of 250. Holding the other wires (as special nets in a
  scratch session from the DEF, with the routed nets spliced back) is not in the flow yet.
- Three nets that the change rerouted break the antenna rule; a diode would be a new cell, and the spare
  clusters hold none.
- The change's routing and DRC markers after jumper repair; the flow no longer runs it, and no change has
  been routed and judged since.
- Release 1.3 has no whole `make signoff` at one commit yet, no hand-off of the changed database, and no
  `--release` of the change's configuration. The base's hand-off ended `READ-BACK PASS` and wrote the
  integration notes' tables (`doc/integration_tables.rst`), and the base's `--release` ended `SIGNOFF
  PASS hakea_ipm: 30 passed`.
- Utilization is 53.8% of the notched core at placement with the spares (0.29 points of them), against
  the specification's 53%. The register gates take 38,900 um2 of logic out, but their gates, clones,
  leaves and enable trees put 43,300 um2 back ([place_10](runs/place_10.rst)). The floorplan check,
  which allows 3 points, passes.
- The spare grid does not reach the notch's inner corner: a point there is up to 360 um from a cluster.
- The change's eight new flops are outside the scan chains, a loss of test coverage.
- The clock network is 27.5 of the 41.3 mW; the SRAM clocks lead the registers by 0.31 ns at the mean, not
  the plan's 0.8 ns.
- The kit's extra DRC rule decks are left out; mutants 14, 21 and 90 survive, argued equivalent in the plan
  (Verification); the size is 53,411 logic cells against about 32,000; no TopMetal2 feed spacing has been
  analysed.
- With the SDC's drivers added, the Liberty model reads more input hold slack than the flat block, which
  the read-back reports and does not judge.
- The RTL instantiates `ipm_clock_gate` beside its registers' block in about 160 places; only the plainest
  use `ipm_gated_register`.

## Releases

| release | signed-off build | record | rebuild |
|---|---|---|---|
| 1.3 | not released: base and change built by one `make signoff` that began at 97c425c and ended at 69d16a5 | [signoff_12](runs/signoff_12.rst), [change_1](runs/change_1.rst) | `git checkout` the release commit, then `make signoff` (base and change), `make handoff` for each database and `signoff run signoff/hakea_ipm.toml --release` and `signoff run signoff/hakea_ipm_change.toml --release` |
| 1.2 | commit 28f6034, one whole `make signoff`, `make handoff` and `--release` on its database | [signoff_11](runs/signoff_11.rst) | `git checkout 28f6034`, then `make signoff`, `make handoff` and `signoff run signoff/hakea_ipm.toml --release --out build/signoff/release` |
| 1.1 | commit 8ab385c, the same three steps | [signoff_8](runs/signoff_8.rst) | `git checkout 8ab385c`, then the same three commands |
| 1.0 | commit 3a32e1c | [signoff_5](runs/signoff_5.rst) | `git checkout 3a32e1c`, then `make signoff` and `signoff run signoff/hakea_ipm.toml --release --out build/signoff/release`; its views are those of `make handoff` at commit 65e61dc on that database |

Release 1.3 adds to the base the spare clusters, the revision's tie cells, the derated SRAM output
limits and `sg13g2_buf_2` clock leaves, and brings the change flow, the change's patch and its sign-off
configuration. Release 1.2 adds the register clock gates and the SRAM read skip to the RTL, repairs slew, setup and hold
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
| `make ci` | the test command of CI: `signoff run --only lock,design,bench,mutants,coverage`, the change's `--only lock,design,bench`, and in parallel the flow through global placement with `check-place` on that database |
| `make global-place`, `make place` | synthesis, the fixed outline, floorplan, power grid, and global or whole placement in `build/flow`; the clock leaves are hung after global placement |
| `make check-place` | constraints in both modes, macros and supplies, the scan chains, the floorplan targets, and `signoff run --early` on the placed database (`CHECK_STAGE=3_3_place_gp` for the globally placed one) |
| `make cts`, `make route`, `make gds` | the clock tree, routing with fill, and the final database and GDS |
| `make eco` | up to three rounds of repair on the routed block, each against sign-off's extraction of the round before, in the flow variant `eco`, with its own final database and GDS |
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
