# Hakea-IPM

Hakea-IPM is the camera pitch estimator and ground-plane warp engine of a truck lane-keeping camera ASIC.
It votes the edge pixels of each 1920x1080 frame into a Hough accumulator over two lane bands, intersects
the two strongest lines into a vanishing point, filters pitch and roll over frames, rebuilds the
ground-plane homography and warps the luma frame from memory into a 512x256 top view. It is one flat
block, `hakea_ipm`, on IHP SG13G2 at 137 MHz (7.30 ns), with eight SRAMs. It comes in two builds: the
two-lane block, whose edge input takes one pixel every two cycles and which carries the release 1.3
change in metal, and the four-lane derivative, which takes one every cycle, on a larger outline. The
derivative is built from the base RTL without the release 1.3 change, so its ID reads 0x4950_4D01 and
STATUS[6] reads 0.

<img src="runs/signoff_16.png" width="560" alt="routed two-lane base of release 1.6, cells coloured by unit, the spare cells marked in 58 clusters, eight SRAMs and the pins">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst),
and the chip team's notes are [doc/integration.rst](doc/integration.rst).

## Status

Release 1.6 mends three more faults of the RTL that both builds share (review rows F8 to F10). A frame
that waits behind another is warped with its own warp fields, even when the next frame starts while it
waits. Every AXI error fill reaches AXI_ERROR with the next result, also after an earlier error of the same
warp was published, cleared or dropped by `hresetn`. Skips and held cycles not yet published survive
`rst_n` alone. Each fault has a test in the bench that fails on the RTL of 0081b81 and passes on the
mended RTL at two and four lanes. The seven mends of release 1.5 (rows F1 to F7) stand.

**The two-lane base and the four-lane derivative of commit c271fcc are signed off. The metal-only change
on the new base is not: it misses setup by 1.264 ns on one `hclk` path, three pins are over the slew
limit, and it routes 259 nets again against its goal of 250.** The derivative also misses two of the
plan's own budgets, which sign-off's limits do not hold: its clock tree's spread (0.319 ns against 0.3 ns) and
its idle power (28.9 mW against 28 mW). The RTL and flow files of c271fcc are those of every later commit.
Later commits change the bench, the change patch, documents, run records and the figures' record. Both
builds were laid out anew from an empty build folder on clean clones of c271fcc with 6 threads each, side
by side (runs [signoff_16](runs/signoff_16.rst), [change_6](runs/change_6.rst) and
[lanes4_3](runs/lanes4_3.rst)). Sign-off (`--record`), `--release` and the hand-off ran at 9aa566c:

- `SIGNOFF PASS hakea_ipm: 30 passed; not applicable: frozen, rebuilt, levels, faults` (`--release`)
- `SIGNOFF PASS hakea_ipm_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults` (`--release`)
- `SIGNOFF FAIL hakea_ipm_change (not signed off): 28 passed; failed: slack, electrical, goals; not
  applicable: rebuilt, levels, faults` (`--release`), on setup at slow (-1.264 ns), slew on three pins and
  `nets_rerouted: 259 (at most 250)`

`make handoff` ended `READ-BACK PASS` on the base, the changed database and the derivative, and wrote
their tables. The project's own checks pass: check-place with the floorplan check on the base and the
derivative, and the clock report and the scan shift and reset simulations on all three databases, except
the clock report on the derivative (see Open).

The figures below come from those runs.

| target | required | two-lane base and change | derivative |
|---|---|---|---|
| core clock at slow, routed | 7.30 ns, no negative slack | base +0.208 ns; **change -1.264 ns on one `hclk` path, missed** | +0.150 ns |
| setup and hold at every corner | no negative slack | setup typical +1.833, fast +2.535 ns; hold fast +0.059, slow +0.187, typical +0.113 ns (the change within 1 ps of these, except setup at slow) | setup +1.814, +2.527 ns; hold +0.048, +0.165, +0.112 ns |
| shift mode, routed | no negative slack | setup +5.713 ns, hold +0.059 ns | +5.893 ns, +0.048 ns |
| slew | within the Liberty limits | base passes; **change: 3 pins over, worst 3.21 ns against 2.507 ns, missed** | passes |
| clock tree on `clk` registers | mean at most 2.2 ns, 5th to 95th percentile at most 0.3 ns | base 1.770 ns, 0.271 ns; change 1.777 ns, 0.270 ns | **1.784 ns, 0.319 ns, missed** |
| edge input | one edge pixel a cycle at four lanes without back-pressure, one every two cycles at two | 0.5001 pixels a cycle (`sustained_vote`) | 1.0000 (5,060 beats in 5,060 offered cycles, none held) |
| warp rate | at least 0.5 pixels a cycle on the sustained run | 0.7474 | 0.7474 |
| scan shift and reset simulations, routed | pass | pass on both databases; the memory port's outputs are judged from its reset edge (see Open) | pass |
| equivalence, RTL match, gate simulation, structure, crossings | pass | pass; the change's equivalence is against the resynthesized patched RTL | pass |
| routing, antenna, DRC, LVS | clean | 0 router markers, no antenna violation, the kit's main deck clean, LVS passes | the same |
| static IR drop | at most 3% | 0.104% | 0.069% on the warp, 0.069% voting |
| power on the sustained warp | at most 70.6 mW; derivative's budget 45 mW | 43.2 mW (clock network 29.2) | 44.2 mW |
| power over a frame | derivative's budgets 52, 28 and 40 mW | voting 36.3 mW, idle 25.9 mW, 30.8 mW averaged, measured on the base of release 1.3 and not measured again | voting 47.8 mW, **idle 28.9 mW, missed**, 37.2 mW averaged |
| metal-only change | no cell added, removed, moved or resized; at most 250 nets rerouted | no cell added, removed, moved or resized (`frozen`); **259 nets rerouted, missed**; 104 spares in use, 38 of them as repeaters | not applicable |
| size | about 32,000 cells (requirements), the derivative about 64,000 | 53,728 logic cells, 57,298 after synthesis | 60,465 logic cells, 64,283 after synthesis |
| outline and utilization | 53% of the notched core | 2760 x 1620 um; **54.2% at placement, missed** (pending, which names 54.0%) | 2840 x 1670 um; **53.2%, missed** |
| bench, mutants, coverage | every run; 26 of 30 and 14 of 20; 90% | 16 of 16; 28 of 30 and 19 of 20; 99.65% of lines, 98.49% of branches | 16 of 16; 27 of 30 and 19 of 20; 99.65% of lines, 98.44% of branches |
| CI | about 20 minutes | 6 minutes 47 seconds on a clean clone of fa144d6 with an empty HOME (rc 0), with nothing else running; 18 minutes 13 seconds at 0614a4d beside three sign-off and three hand-off runs | |

Closed: the specification, interface and review table; the reference model and its cases; the RTL with
the ten mends and their tests; the testbench, its mutants and coverage; the constraints of both modes;
the fixed outlines; the flow from synthesis through the routed ECO with scan, port buffers, shared ties,
the leaf clock tree, reset trees, fitted wires, repair margins, derated SRAM output limits, spare
clusters and revision ties; the change flow and its patch on the mended RTL; the derivative's flow
variant and its power windows; the hand-off of each database with its generated tables.

Open:
- The metal-only change misses setup at slow by 1.264 ns on `ahb_regs/address[2]` to
  `ahb_regs/ahb_hrdata[6]`, its read of STATUS[6]. The path runs through 13 spare cells in clusters from
  column 4 to column 0, two of them delay cells used as repeaters, and the change flow repairs hold only.
  Three pins on the same part of the change are over the slew limit (worst `spare_1_1_10/A`, 3.21 ns
  against 2.507 ns). The change as placed on the base of release 1.5 met both.
- The metal-only change routes 259 nets again against the plan's 250: 38 spare repeaters, and 15 held
  nets that the router released to clear its last markers. The pending row still names the 264 nets of
  run change_5, because the pending list is locked. No released net is a clock net, so the change's clock
  tree now meets the plan's spread (0.270 ns).
- The derivative's clock tree reads 0.319 ns from the 5th to the 95th percentile against the plan's
  0.3 ns (`flow/scripts/clock_report.tcl` fails on it); the latest leaves hang from the frame
  sequencer's wide copies and from gates in the vote array and the pose estimator. Its idle window
  reads 28.9 mW against the plan's 28 mW, 0.9 mW above run lanes4_2, most of it in the clock network
  (27.8 mW). Sign-off's clock, timing and power checks pass. The tree was not rebuilt.
- Utilization is 54.2% of the notched core at placement with the spares, against the specification's 53%
  (pending, whose row names the 54.0% of run signoff_15), and the derivative's is 53.2%. The floorplan
  check, which allows 3 points, passes on both.
- Mutant 9 of the derivative's draw, the peak finder's clock gate closed during reset, survives. The plan
  (Verification at four lanes) argues it equivalent at the ports; the locked pending list does not hold it.
- The memory port is reset only once both resets have been low for two `clk` edges, so at power-up its
  outputs are unknown until `clk` has run two edges in reset. The interface and the integration notes
  say so, the reset simulation judges `axi_arvalid` and `axi_rready` from that edge, and the bench's
  memory takes and judges addresses only once it has seen them at their reset values.
- Leaving test mode after `clk` has run with `test_mode` high resets the memory port once, because the
  flops of `ipm_reset_hold` are free in test mode and shift in ones. At a scan exit no read is in flight,
  so nothing is lost, but the port's reset sees a short pulse.
- In the test of a short core reset during a result's capture, every one of the 12 pulsed points was
  withdrawn, so a result that lands whole across such a pulse is not exercised. The test of a frame closed
  before the previous warp's start reaches delays from 90 clk on, not from 60, because the commit between
  the two frames takes about 61 cycles to land.
- The bench's hold-off checks allow two cycles per hold-off sequence, since a pulse that cuts a hold-off
  short leaves the block's count two cycles past the stream's. No test has a fabric reset with only
  earlier errors, after which the next result must read AXI_ERROR 0. The pending tail closes frame B at
  three fixed delays after A; B taken on the cycle of A's warp start is covered only by the
  close_before_warp pairs.
- The change's eight new flops are outside the scan chains (8 of 10,941 registers). 91 connections of the
  change longer than one cluster pitch stay unrepeated, up to 537 um, because no free spare buffer or
  delay cell lies between their ends.
- The spare grid does not reach the notch's inner corner: a point there is up to 360 um from a cluster.
- The kit's extra DRC rule decks are left out; mutants 15, 22 and 90 survive, argued equivalent in the
  plan (Verification); the two-lane size is 53,728 logic cells against about 32,000; no TopMetal2 feed
  spacing has been analysed.
- With the SDC's drivers added, the Liberty model reads more input hold slack than the flat block, which
  the read-back reports and does not judge.
- The derivative's voting estimate counts the bench's workload, in which about one vote in seven reaches
  a bank (review L4).
- No run reaches the saturation of HOLDOFF_COUNT or SKIP_COUNT at 0xFFFF, where the fabric adds each
  result's counts (one branch of the coverage that is not reached).
- The RTL instantiates `ipm_clock_gate` beside its registers' block in about 160 places; only the plainest
  use `ipm_gated_register`. `duplicates` pairs the bench's error tail with its error publish tail (six
  lines that set every tile to SLVERR and keep the next view), and `ipm_reset_hold`'s flop with
  `ipm_ahb_regs`' reset_age by shape.
- No build was made by one whole `make signoff` or `make signoff-lanes4` at one commit: the layouts came
  from `make eco` and `make change` and the project's checks run one by one at c271fcc, and the sign-off
  from 9aa566c with the same RTL and flow files.

## Releases

| release | signed-off build | record | rebuild |
|---|---|---|---|
| 1.6 | the RTL of commit c271fcc, both builds laid out anew with 6 threads each; sign-off (`--record`), `--release` and the hand-off at 9aa566c, whose RTL and flow files are c271fcc's; the base and the derivative signed off, the change **not** (setup -1.264 ns, slew, 259 nets rerouted against 250) | [signoff_16](runs/signoff_16.rst), [change_6](runs/change_6.rst), [lanes4_3](runs/lanes4_3.rst) | `git checkout 9aa566c`, then `make signoff NUM_CORES=6` and `make signoff-lanes4 NUM_CORES=6` (the records give each database's MD5 checksum), `make handoff`, `make handoff LANES=4`, the change's hand-off as for 1.3 with `HANDOFF_RUN` set to the checkout, and `--release` of the three configurations |
| 1.5 | the mended RTL of commit e3f1e20, both builds laid out anew with 6 threads each; sign-off at 150a14d, hand-off and `--release` at 224ac5a, whose RTL and flow files are e3f1e20's; the base and the derivative signed off, the change **not** (264 nets rerouted against 250) | [signoff_15](runs/signoff_15.rst), [change_5](runs/change_5.rst), [lanes4_2](runs/lanes4_2.rst) | `git checkout 224ac5a`, then `make signoff NUM_CORES=6` and `make signoff-lanes4 NUM_CORES=6` (the records give each database's MD5 checksum), `make handoff`, `make handoff LANES=4`, the change's hand-off as for 1.3 with `HANDOFF_RUN` set to the checkout, and `--release` of the three configurations |
| 1.4 | commit bfeeb33, one whole `make signoff-lanes4` of the derivative (**not signed off**: setup -0.009 ns on one endpoint) beside one whole `make signoff` of the two-lane base and change (SIGNOFF PASS for both, byte for byte those of 1.3); the derivative's hand-off and `--release` not run | [lanes4_1](runs/lanes4_1.rst), [signoff_14](runs/signoff_14.rst), [change_4](runs/change_4.rst) | `git checkout bfeeb33`, then `make signoff-lanes4`, `make handoff LANES=4` and `signoff run signoff/hakea_ipm_lanes4.toml --release --out build/signoff/release_lanes4`; the two-lane block and change as for 1.3 |
| 1.3 | commit fab814c, one whole `make signoff` (base and change), `make handoff` on both databases and `--release` of both configurations | [signoff_13](runs/signoff_13.rst), [change_3](runs/change_3.rst) | `git checkout fab814c`, then `make signoff`, `make handoff`, `make handoff HANDOFF_FLOW=build/flow/results/ihp-sg13g2/hakea_ipm/change HANDOFF_SIGNOFF=build/signoff/hakea_ipm_change HANDOFF_OUT=build/handoff_change`, `signoff run signoff/hakea_ipm.toml --release --out build/signoff/release` and `signoff run signoff/hakea_ipm_change.toml --release --out build/signoff/release_change`; the changed database's tables step needs `flow/handoff/tables.py` of commit 1c985a0 |
| 1.2 | commit 28f6034, one whole `make signoff`, `make handoff` and `--release` on its database | [signoff_11](runs/signoff_11.rst) | `git checkout 28f6034`, then `make signoff`, `make handoff` and `signoff run signoff/hakea_ipm.toml --release --out build/signoff/release` |
| 1.1 | commit 8ab385c, the same three steps | [signoff_8](runs/signoff_8.rst) | `git checkout 8ab385c`, then the same three commands |
| 1.0 | commit 3a32e1c | [signoff_5](runs/signoff_5.rst) | `git checkout 3a32e1c`, then `make signoff` and `signoff run signoff/hakea_ipm.toml --release --out build/signoff/release`; its views are those of `make handoff` at commit 65e61dc on that database |

Release 1.6 mends the RTL that both builds share again (review rows F8 to F10), adds the bench's tails for
them, and has the bench's memory judge the read port only once its outputs are defined at power-up.
Release 1.5 mends the RTL that both builds share (review rows F1 to F7), adds `ipm_reset_hold`, and lets
the derivative's routed ECO repair in up to five rounds. Release 1.3 adds to the base the spare clusters, the revision's tie cells, the derated SRAM output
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
| `make eco` | up to three rounds of repair on the routed block (five for the derivative), each against sign-off's extraction of the round before, in the flow variant `eco`, with its own final database and GDS |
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
