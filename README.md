# Hakea-IPM

Hakea-IPM is the camera pitch estimator and ground-plane warp engine of a truck lane-keeping camera ASIC.
It votes the edge pixels of each 1920x1080 frame into a Hough accumulator over two lane bands, intersects
the two strongest lines into a vanishing point, filters pitch and roll over frames, rebuilds the
ground-plane homography and warps the luma frame from memory into a 512x256 top view. It is one flat
block, `hakea_ipm`, on IHP SG13G2 at 137 MHz (7.30 ns), with eight SRAMs.

<img src="runs/route_1.png" width="420" alt="routed hakea_ipm: notched outline, cache banks below, accumulator banks above">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

The figures below come from commit c8fe798. The placed and routed figures come from one `make signoff`
on a clean clone of it (runs [place_4](runs/place_4.rst) and [signoff_1](runs/signoff_1.rst)), with the
sign-off configuration and SDC files of commits 0abd041 and 04e02e8 in place for its sign-off run. Where
that run had not reached a check when these figures were written, the figure comes from
[route_1](runs/route_1.rst), a working build of the same RTL taken to GDS and judged in full. Bench,
mutants and coverage come from the clean-clone CI run of commit 04e02e8. The block is **not signed
off**: every failing item stands in [signoff/pending](signoff/pending) with its figure.

| target | required | measured | source |
|---|---|---|---|
| core clock at slow, placed | 7.30 ns, WNS no worse than -0.37 ns | WNS -0.001 ns, TNS -0.001 ns | place_4 |
| core clock at slow, routed | 7.30 ns, no negative slack | setup -0.470 ns (20 endpoints: the tile cache's allocation check, the peak finder, a clock gate enable), recovery -0.385 ns (30 reset pins) | signoff_1 |
| hold at every corner, routed | no negative slack | -0.123 ns at fast (49 endpoints), -0.116 ns at slow (13), output hold -0.009 ns (6) | signoff_1 |
| shift mode, routed | no negative slack | the same hold misses as the functional mode | signoff_1 |
| slew, capacitance, port buffers | Liberty limits | 22 slew, 48 capacitance (SRAM read data over 64 fF) and 13 port buffer misses | signoff_1 |
| clock insertion and skew on `clk` | reported | 3.77 ns mean insertion, 1.32 ns of register skew; SRAM clocks 0.74 ns ahead | signoff_1 |
| scan shift and reset simulations, routed | pass | every chain flushes; no control output unknown after reset | signoff_1 |
| equivalence, RTL match, gate simulation, structure, crossings | pass | pass; gate simulation 24 of 24 runs | signoff_1 |
| routing, antenna | clean | no router marker, no antenna violation | signoff_1 |
| LVS | clean | passes in route_1; still running in signoff_1 when this was written | route_1 |
| DRC | clean | not known: the kit's deck had not finished after 95 minutes in route_1 and was still running in signoff_1 | |
| static IR drop | at most 3% of the supply | 0.07% on VDD, 0.08% on VSS, fed over every TopMetal1 block pin (the chip's feed points are not known yet) | signoff_1 |
| power on the sustained warp | reported | 93.1 mW at the typical corner over 160 us, 43.9 mW of it in the clock network | route_1 |
| size | about 32,000 cells | 57,463 logic cells at `THETA_LANES` = 2 (65,499 and 72,069 at the first synthesis with two and four lanes) | place_4, synth_1 |
| utilization | 53% of the notched core | 53.2% at placement, 57.5% after the tree, repair and routing (outline 2760 x 1620 um) | place_4, signoff_1 |
| sustained warp | at least 0.5 pixel per cycle | 0.747 (`FIGURE warp_px_per_cycle`) | bench |
| edge input at two lanes | one pixel per two cycles | 0.500 (`FIGURE edge_px_per_cycle`), `theta_lanes` 2 | bench |
| bench | every run passes | 12 of 12 runs pass | `signoff --only bench` |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | 99.3% of lines, 98.3% of branches | `signoff --only coverage` |
| scan chains | nine on `clk`, one on `hclk`, every flop | 9 x 1,012 to 1,013 and 1 x 1,682 flops; the shift simulation passes on the routed netlist | check-place, `tests/gate/scan_shift.py` |
| control outputs after reset | never unknown | none unknown in the four-state simulation of the synthesized, placed and routed netlists | `tests/gate/reset_x.py` |

Closed: the specification, interface and review table; the reference model and its cases; the two
Murphi models; the full RTL at full size, ready to freeze with the outline derived in the plan; the
testbench with its mutants and coverage; the constraints of both modes; the flow from synthesis to GDS
with scan stitching, the early SRAM clocks and the checks of its own.

Open (the misses stand in [signoff/pending](signoff/pending) with their figures):
- A whole `make signoff` from a clean checkout has not reached its verdict: the kit's DRC deck was still
  running in both routed runs when this landed, so DRC is not known.
- Routed timing: the tile cache's allocation check, the peak finder's operand stage and a clock gate
  enable of the frame control (the flow's timing repair does not work on clock gating checks), recovery
  on the core reset tree, and hold misses of up to 0.12 ns.
- The tree's 3.8 ns of insertion and 1.3 ns of register skew on `clk`, from the tree builder's balancing
  delay, and 3 register clock pins over the clock slew limit.
- SRAM read data nets over the macros' 64 fF output limit, slew misses in `ahb_regs`, and the scan ports
  without port buffers.
- The size against the plan (57,463 logic cells against about 32,000), the review cases V1 and V2, and
  `runs/signoff.csv`, which a whole `make signoff` writes.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the
block off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the layout picture, Python 3.11, and the IHP SG13G2
kit in `$PDK_ROOT/ihp-sg13g2`. `make model` also needs the Debian package `rumur`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of CI: `signoff run --only lock,design,bench,mutants,coverage`, and in parallel the flow through detailed placement with `check-place` |
| `make place` | synthesis, the outline sized from it, floorplan, power grid and placement in `build/flow` |
| `make check-place` | constraints in both modes, macros and supplies, the scan chains, the floorplan targets, and `signoff run --early` on the placed database |
| `make cts`, `make route`, `make gds` | the clock tree, routing with fill, and the final database and GDS |
| `make signoff` | rebuilds the block from an empty `build/flow` to GDS, then runs check-place (with the floorplan check), the clock report, the scan shift and reset simulations on the routed database, and `signoff run --record` (hours) |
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
