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

<img src="runs/signoff_19.png" width="560" alt="routed two-lane base of release 1.9, cells coloured by unit, the spare cells marked in 58 clusters, eight SRAMs and the pins">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst),
and the chip team's notes are [doc/integration.rst](doc/integration.rst).

## Status

Release 1.9 places an `sg13g2_antennanp` beside each SRAM input and beside each gate that an SRAM output
drives, before global routing (2,348 and 384 diodes on each build), and checks the final GDS with a strict
copy of the kit's antenna deck that reads the SRAMs' own metal and gates. On the base of release 1.8,
rebuilt up to its routed ECO, that check finds the gates of four SRAM inputs over the ratio of 200, the
worst at 232.4 on Metal3 on `warp_engine.cache/g_bank[2].bank/macro/A_ADDR[6]`. On the three databases of
this release it finds none. The bench now bounds the interrupt after a frame that the line counter alone
closes, which catches a line period one cycle long. The RTL and the change flow are those of release 1.8.

**The four-lane derivative is signed off at commit 5c84f9d.** One whole `make signoff-lanes4` and one
whole `make signoff` ran there on clean clones with 6 threads each, and every check in both passed,
the strict antenna check included. Commit 8bfaf3c adds only the bench check, and `signoff run --release`
ran at 8bfaf3c on the same databases. The two-lane block is not signed off at the targets, since its
utilization at placement is 54.0% against the requirements' 53% (pending row `utilization`), a figure
that neither sign-off's limits nor the floorplan check's tolerance of 3 points holds. What passed:

- the two-lane base (run [signoff_19](runs/signoff_19.rst)): `SIGNOFF PASS hakea_ipm: 29 passed`;
  check-place with the floorplan check, the clock report, the scan shift and reset simulations and the
  strict antenna check pass;
- the metal-only change on that base (the same run): `SIGNOFF PASS hakea_ipm_change: 30 passed`; the
  clock report, the scan shift and reset simulations and the strict antenna check pass;
- the four-lane derivative (run [lanes4_6](runs/lanes4_6.rst)): `SIGNOFF PASS hakea_ipm_lanes4: 29
  passed`; check-place with the floorplan check, the clock report, the scan shift and reset
  simulations and the strict antenna check pass.

In the same clones, `make handoff` ended `READ-BACK PASS` on the base, the changed database and the
derivative and wrote their tables, which the integration notes include for the changed database and the
derivative. `signoff run --release` at 8bfaf3c passed on the base (`30 passed`), the changed database
(`31 passed`) and the derivative (`30 passed`).

CI cannot show an antenna fault in the layout, since it builds the block only through global placement.
It runs the strict check on three drawn gates instead (`make ci-antenna`), and `make signoff` runs it on
each final GDS.

The figures below come from those runs at 5c84f9d.

| target | required | two-lane base and change | derivative |
|---|---|---|---|
| core clock at slow, routed | 7.30 ns, no negative slack | base +0.054 ns, change +0.054 ns | +0.105 ns |
| setup and hold at every corner | no negative slack | setup typical +1.737, fast +2.476 ns; hold fast +0.065, slow +0.131, typical +0.095 ns (the change within 5 ps of these) | setup +1.764, +2.493 ns; hold +0.058, +0.238, +0.127 ns |
| shift mode, routed | no negative slack | setup +5.755 ns, hold +0.065 ns | +5.872 ns, +0.058 ns |
| slew | within the Liberty limits | passes on both | passes |
| clock tree on `clk` registers | mean at most 2.2 ns, 5th to 95th percentile at most 0.3 ns | base 1.738 ns, 0.240 ns; change 1.738 ns, 0.241 ns | 1.770 ns, 0.225 ns |
| edge input | one edge pixel a cycle at four lanes without back-pressure, one every two cycles at two | 0.5001 pixels a cycle (`sustained_vote`) | 1.0000 (5,060 beats in 5,060 offered cycles, none held) |
| warp rate | at least 0.5 pixels a cycle on the sustained run | 0.7474 | 0.7474 |
| scan shift and reset simulations, routed | pass | pass on both databases; the memory port's outputs are judged from its reset edge (see Open) | pass |
| equivalence, RTL match, gate simulation, structure, crossings | pass | pass; the change's equivalence is against the resynthesized patched RTL | pass |
| routing, antenna, DRC, LVS | clean | 0 router markers, no antenna violation, the kit's main deck clean, LVS passes; the strict antenna check finds no gate over 200 on either GDS | sign-off's routing check, antenna, the main deck and LVS clean; the strict antenna check finds no gate over 200; the ECO's router ended on 518 violations of its own count (see Open) |
| static IR drop | at most 3% | 0.062% | 0.048% on the warp, 0.056% voting |
| power on the sustained warp | at most 70.6 mW; derivative's budget 45 mW | 42.1 mW (clock network 28.3) | 40.7 mW |
| power over a frame | derivative's budgets 52, 28 and 40 mW | voting 36.3 mW, idle 25.9 mW, 30.8 mW averaged, measured on the base of release 1.3 and not measured again | voting 44.2 mW, idle 25.3 mW, 33.7 mW averaged |
| metal-only change | no cell added, removed, moved or resized; at most 250 nets rerouted | no cell added, removed, moved or resized (`frozen`); 131 nets rerouted; 43 spares in use, 13 of them as repeaters | not applicable |
| size | about 32,000 cells (requirements), the derivative about 64,000 | 53,556 logic cells, 57,110 after synthesis | 60,363 logic cells, 64,199 after synthesis |
| outline and utilization | 53% of the notched core | 2760 x 1620 um; **54.0% at placement, missed** (pending); the diodes add 14,871 um2 after placement | 2840 x 1670 um; 53.0% at placement, with the same diodes after it |
| bench, mutants, coverage | every run; 26 of 30 and 14 of 20; 90% | 16 of 16; base 28 of 30 and 19 of 20, change 27 of 30 and 19 of 20; 99.65% of lines, 98.48% of branches | 16 of 16; 28 of 30 and 19 of 20; 99.65% of lines, 98.43% of branches |
| CI | about 20 minutes | 7 minutes 9 seconds on a clean clone of 991b5fa with an empty HOME (rc 0), with nothing else running; 10 minutes 19 seconds at 8bfaf3c beside three `--release` and three hand-off runs | |

Closed: the specification, interface and review table; the reference model and its cases; the RTL with
the ten mends and their tests; the testbench, its mutants and coverage; the constraints of both modes;
the fixed outlines; the flow from synthesis through the routed ECO with scan, port buffers, shared ties,
the leaf clock tree, reset trees, fitted wires, repair margins, derated SRAM output limits, spare
clusters, revision ties and the SRAMs' antenna diodes, with the strict antenna check on the GDS; the change flow with its rectified next states and its setup, hold and slew
stages, and its patch on the mended RTL; the derivative's flow variant, its ECO with the clock tree's
mend, and its power windows; the hand-off of each database with its generated tables.

Open:
- Utilization is 54.0% of the notched core at placement with the spares, against the specification's 53%
  (pending row `utilization`). The derivative's is 53.0%. The floorplan check, which allows 3 points,
  passes on both. The macro diodes, placed after that figure is taken, add 14,871 um2 (0.4 points) to
  each build.
- The change flow times its touched pins on the flow's own extraction, which reads long spare wires
  lighter than sign-off's. On a trial with the earlier mapping of the patch it found no setup miss where
  sign-off found -0.657 ns. Sign-off's slack is the judge; timing the change on sign-off's parasitics was
  not built. The setup repair can only use free spares, and a connection with no free spare buffer
  between its ends stays as it is: 27 connections of this change, up to 309 um.
- The change's eight new flops are outside the scan chains (8 of 10,862 registers).
- Mutant 8 of the draw, the peak finder's clock gate closed during reset, survives in the change's
  configuration and is set aside in the base's. The plan (Verification at four lanes) argues it
  equivalent at the ports; the pending list does not hold it.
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
- The derivative's routed ECO met DRT-1231 (an SRAM pin without an access point) once in its first round,
  on a net that the repair had not touched, and routed on after releasing it; the retry stops the flow
  at a fourth. After that release the router's last passes stayed at 518 violations of its own count
  (1,546 in run lanes4_5). Sign-off's routing check, the kit's main deck and LVS find none on the
  database written after it; why the router's count stands was not found.
- The macro diodes go in before global routing, and repairs after them can buffer a net between a macro
  and its diode. On the base, 19 SRAM read data nets were buffered by the global route's repair, so the
  gate that the SRAM drives there has no diode beside it; on the derivative 26 such nets and 3 SRAM
  inputs. The strict antenna check passes on every one of them.
- The strict antenna check holds every gate to the ratio of 200 and takes 20 to 26 minutes a GDS on two
  threads. It names the instance under a flagged gate, and inside an SRAM only the nearest input pin.
- The bench's bound on the interrupt after a frame that the line counter alone closes (528 clk and 7
  hclk cycles, plus the bench's tolerance) is met with 7 to 9 cycles to spare, so it catches a line
  period one cycle long only because `test=frames` runs 72 to 137 lines without a beat before such a
  close. Only `test=frames` arms the bound, and no test bounds the end-of-frame work from below.
- The derivative's clock mend was drawn from the latency map of its own layout, and the two-lane ECO does
  not run it. One last-level buffer, `clkbuf_7_9`, still drives four loads round the end of a tile cache
  bank, since its fifth load, that SRAM's clock tap, keeps it on the far side.
- The spare grid does not reach the notch's inner corner: a point there is up to 360 um from a cluster.
- The kit's extra DRC rule decks are left out; mutants 15, 22 and 90 survive, argued equivalent in the
  plan (Verification); the two-lane size is 53,556 logic cells against about 32,000; no TopMetal2 feed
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

## Releases

| release | build and sign-off | record | rebuild |
|---|---|---|---|
| 1.9 | commit 5c84f9d, one whole `make signoff` (base and change) and one whole `make signoff-lanes4`, every check passing, the strict antenna check included, then `make handoff` on the three databases; `--release` of the three configurations at 8bfaf3c, which adds only the bench's check; the derivative signed off, the two-lane block not at the targets (utilization 54.0% against 53%) | [signoff_19](runs/signoff_19.rst), [lanes4_6](runs/lanes4_6.rst) | `git checkout 8bfaf3c`, then `make signoff NUM_CORES=6` and `make signoff-lanes4 NUM_CORES=6` (the records give each database's MD5 checksum), `make handoff`, `make handoff LANES=4`, the change's hand-off as for 1.8, and `--release` of the three configurations |
| 1.8 | commit 1b5a9b6, one whole `make signoff` (base and change) and one whole `make signoff-lanes4`, every check passing, then `make handoff` on the three databases and `--release` of the three configurations; the derivative signed off, the two-lane block not at the targets (utilization 54.0% against 53%) | [signoff_18](runs/signoff_18.rst), [lanes4_5](runs/lanes4_5.rst) | `git checkout 1b5a9b6`, then `make signoff NUM_CORES=6` and `make signoff-lanes4 NUM_CORES=6` (the records give each database's MD5 checksum), `make handoff`, `make handoff LANES=4`, `make handoff HANDOFF_FLOW=build/flow/results/ihp-sg13g2/hakea_ipm/change HANDOFF_SIGNOFF=build/signoff/hakea_ipm_change HANDOFF_OUT=build/handoff_change HANDOFF_RUN=<checkout>`, and `--release` of the three configurations |
| 1.7 | the RTL of commit ca624c1, both builds laid out anew with 6 threads each; the base's sign-off (`--record`) at fb0a912 and `--release` and hand-off at 1c59091; the change built at fb0a912, its sign-off and `--release` at b2b799a; the derivative's routed ECO at 1c59091 and its sign-off, `--release` and hand-off at b2b799a; none signed off in the requirements' sense (no whole `make signoff` at one commit); the derivative misses its clock spread | [signoff_17](runs/signoff_17.rst), [change_7](runs/change_7.rst), [lanes4_4](runs/lanes4_4.rst) | `git checkout b2b799a`, then `make signoff NUM_CORES=6` and `make signoff-lanes4 NUM_CORES=6` (the records give each database's MD5 checksum), `make handoff`, `make handoff LANES=4`, the change's hand-off as for 1.3 with `HANDOFF_RUN` set to the checkout, and `--release` of the three configurations |
| 1.6 | the RTL of commit c271fcc, both builds laid out anew with 6 threads each; sign-off (`--record`), `--release` and the hand-off at 9aa566c, whose RTL and flow files are c271fcc's; sign-off passed on the base and the derivative, not on the change (setup -1.264 ns, slew, 259 nets rerouted against 250) | [signoff_16](runs/signoff_16.rst), [change_6](runs/change_6.rst), [lanes4_3](runs/lanes4_3.rst) | `git checkout 9aa566c`, then `make signoff NUM_CORES=6` and `make signoff-lanes4 NUM_CORES=6` (the records give each database's MD5 checksum), `make handoff`, `make handoff LANES=4`, the change's hand-off as for 1.3 with `HANDOFF_RUN` set to the checkout, and `--release` of the three configurations |
| 1.5 | the mended RTL of commit e3f1e20, both builds laid out anew with 6 threads each; sign-off at 150a14d, hand-off and `--release` at 224ac5a, whose RTL and flow files are e3f1e20's; sign-off passed on the base and the derivative, not on the change (264 nets rerouted against 250) | [signoff_15](runs/signoff_15.rst), [change_5](runs/change_5.rst), [lanes4_2](runs/lanes4_2.rst) | `git checkout 224ac5a`, then `make signoff NUM_CORES=6` and `make signoff-lanes4 NUM_CORES=6` (the records give each database's MD5 checksum), `make handoff`, `make handoff LANES=4`, the change's hand-off as for 1.3 with `HANDOFF_RUN` set to the checkout, and `--release` of the three configurations |
| 1.4 | commit bfeeb33, one whole `make signoff-lanes4` of the derivative (**not signed off**: setup -0.009 ns on one endpoint) beside one whole `make signoff` of the two-lane base and change (SIGNOFF PASS for both, byte for byte those of 1.3); the derivative's hand-off and `--release` not run | [lanes4_1](runs/lanes4_1.rst), [signoff_14](runs/signoff_14.rst), [change_4](runs/change_4.rst) | `git checkout bfeeb33`, then `make signoff-lanes4`, `make handoff LANES=4` and `signoff run signoff/hakea_ipm_lanes4.toml --release --out build/signoff/release_lanes4`; the two-lane block and change as for 1.3 |
| 1.3 | commit fab814c, one whole `make signoff` (base and change), `make handoff` on both databases and `--release` of both configurations | [signoff_13](runs/signoff_13.rst), [change_3](runs/change_3.rst) | `git checkout fab814c`, then `make signoff`, `make handoff`, `make handoff HANDOFF_FLOW=build/flow/results/ihp-sg13g2/hakea_ipm/change HANDOFF_SIGNOFF=build/signoff/hakea_ipm_change HANDOFF_OUT=build/handoff_change`, `signoff run signoff/hakea_ipm.toml --release --out build/signoff/release` and `signoff run signoff/hakea_ipm_change.toml --release --out build/signoff/release_change`; the changed database's tables step needs `flow/handoff/tables.py` of commit 1c985a0 |
| 1.2 | commit 28f6034, one whole `make signoff`, `make handoff` and `--release` on its database | [signoff_11](runs/signoff_11.rst) | `git checkout 28f6034`, then `make signoff`, `make handoff` and `signoff run signoff/hakea_ipm.toml --release --out build/signoff/release` |
| 1.1 | commit 8ab385c, the same three steps | [signoff_8](runs/signoff_8.rst) | `git checkout 8ab385c`, then the same three commands |
| 1.0 | commit 3a32e1c | [signoff_5](runs/signoff_5.rst) | `git checkout 3a32e1c`, then `make signoff` and `signoff run signoff/hakea_ipm.toml --release --out build/signoff/release`; its views are those of `make handoff` at commit 65e61dc on that database |

Release 1.9 places antenna diodes at the SRAMs' inputs and at the gates that they drive, checks each final GDS with a strict antenna deck, and bounds the interrupt after a close by the line counter in the bench.
Release 1.8 mends the derivative's clock tree in its routed ECO and builds both configurations in one whole run each at one commit.
Release 1.7 mends review row F8 without a second warp copy, maps the change with rectified next states and times and repairs its touched pins, retries the routed ECO's detailed route on DRT-1231, and removes the derivative's dummy clock loads in its routed ECO.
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
(`$PYTHON_EXE`) for the layout pictures and the hand-off views, KLayout (`klayout`) for the strict antenna check, Python 3.11, and the IHP SG13G2 kit in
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
`flow/handoff/tables.py` writes the integration notes' tables, and `tests/gate/antenna_strict.py` runs the
strict copy of the kit's antenna deck on a GDS.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of CI: `signoff run --only lock,design,bench,mutants,coverage`, the change's and the derivative's `--only lock,design,bench`, the strict antenna check's drawn cases, and in parallel the flow through global placement with `check-place` on that database |
| `make global-place`, `make place` | synthesis, the fixed outline, floorplan, power grid, and global or whole placement in `build/flow`; the clock leaves are hung after global placement |
| `make check-place` | constraints in both modes, macros and supplies, the scan chains, the floorplan targets, and `signoff run --early` on the placed database (`CHECK_STAGE=3_3_place_gp` for the globally placed one) |
| `make cts`, `make route`, `make gds` | the clock tree, routing with fill, and the final database and GDS |
| `make eco` | up to three rounds of repair on the routed block (five for the derivative), each against sign-off's extraction of the round before, in the flow variant `eco`, with its own final database and GDS; the derivative's first round also mends the clock tree (`flow/scripts/eco_clock.tcl`): it removes the tree builder's dummy loads, moves a tree buffer that an SRAM separates from all of its loads, and buffers the early sinks that hang one level short |
| `make signoff-lanes4` | the same for the four-lane derivative in `build/lanes4` (flow variants `lanes4` and `lanes4_eco`), with `signoff run signoff/hakea_ipm_lanes4.toml --record`; every other target takes `LANES=4` for the derivative, `make handoff LANES=4` writing `build/lanes4/handoff/` |
| `make ci-lanes4` | the derivative's `--only lock,design,bench` (part of `make ci`) |
| `make signoff` | rebuilds the block from an empty `build/flow` to GDS and through the routed ECO, runs check-place (with the floorplan check), the clock report, the scan shift and reset simulations, the strict antenna check on the GDS and `signoff run --record`, then builds the change (`make change`) and runs the same checks and `signoff run signoff/hakea_ipm_change.toml --record` on it |
| `make handoff` | after `make signoff`, writes the views for chip integration to `build/handoff/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of both modes), reads each back, failing on a mismatch, and writes the integration notes' tables (`tables.rst`); for the change, `make handoff HANDOFF_FLOW=build/flow/results/ihp-sg13g2/hakea_ipm/change HANDOFF_SIGNOFF=build/signoff/hakea_ipm_change HANDOFF_OUT=build/handoff_change` |
| `make change` | after the base's routed ECO, applies `eco/change.patch` to a copy of the checkout in `build/change/tree`, synthesizes it, keeps the base's logic where a changed next state is the old one combined with one net, maps the rest onto the base's spare cells in metal only, repeats its long connections with spare buffers, routes only the touched nets with every other wire held, and times every touched pin for setup, hold and slew at every corner, repairing with spares, in the flow variant `change` |
| `make ci-antenna` | draws three gates, bare, with a diode joined by Metal1 and with one joined only by Metal3, and runs the strict antenna check on them, which must flag the first and the last (part of `make ci`) |
| `make antenna` | the strict antenna check on `ANTENNA_GDS` (the routed ECO's GDS by default), writing `build/gate/antenna/` |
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
| `tests/gate/` | the gate-level scan shift and reset simulations, the clock gate models they need, and the strict antenna check with its drawn cases |
| `flow/` | constraints, the flow configuration, floorplan and pin scripts, Tcl hooks and the floorplan check |
| `signoff/` | the sign-off configurations (the block, the change, the voting and idle power windows), their common part, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table and protocol models |
| `runs/` | the run table and the record of each run |
