# Hakea-IPM

Hakea-IPM is the camera pitch estimator and ground-plane warp engine of a truck lane-keeping camera ASIC.
It votes the edge pixels of each 1920x1080 frame into a Hough accumulator over two lane bands, intersects
the two strongest lines into a vanishing point, filters pitch and roll over frames, rebuilds the
ground-plane homography and warps the luma frame from memory into a 512x256 top view. It is one flat
block, `hakea_ipm`, on IHP SG13G2 at 137 MHz (7.30 ns), with eight SRAMs.

<img src="runs/place_3.png" width="420" alt="placed hakea_ipm: notched outline, cache banks below, accumulator banks above">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

The figures below come from commit e71b540 (runs [place_3](runs/place_3.rst) and
[synth_1](runs/synth_1.rst)). The block has reached a placed trial netlist. It is **not signed off**: no
clock tree, routing or full `signoff run` has been made yet, and placed timing misses the clock.

| target | required | measured | source |
|---|---|---|---|
| core clock at slow, placed | 7.30 ns, WNS no worse than -0.37 ns | WNS -7.22 ns, TNS -4,027 ns (warp engine; edge receiver -1.29 ns) | place_3 |
| hold at fast, placed | no violation | setup at fast +1.06 ns; hold not repaired yet | place_3 |
| size | about 32,000 cells | 58,376 logic cells at `THETA_LANES` = 2 (65,499 and 72,069 at the first synthesis with two and four lanes) | place_3, synth_1 |
| utilization | 53% of the notched core | 52.9% (outline 2720 x 1600 um, sized from synthesis) | place_3 |
| sustained warp | at least 0.5 pixel per cycle | 0.734 (`FIGURE warp_px_per_cycle`) | bench |
| edge input at two lanes | one pixel per two cycles | 0.500 (`FIGURE edge_px_per_cycle`), `theta_lanes` 2 | bench |
| bench | every run passes | 11 of 11 runs pass, 4.3 s of simulation | `signoff --only bench` |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `signoff --only mutants` |
| constraints | sdc, constrained, exceptions | pass on the placed database | `signoff --early` |
| static IR drop, DRC, LVS, antenna, power | 3% per rail, clean | not run | |

Closed: the specification, interface and review table; the reference model and its cases; the two
Murphi models; the full RTL at full size; the testbench with its mutants; the constraints of both modes;
the flow through detailed placement with its floorplan, pin, power grid and scan-replacement scripts and
checks.

Open, each listed in [signoff/pending](signoff/pending): placed timing (the warp engine's tag check,
byte select and credit return, and the edge receiver's pop loop), the size against the plan, and the case
V1 of the review table. The outline follows the synthesized area until RTL freeze.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the
block off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, KLayout's Python module (`$PYTHON_EXE`) for the layout picture, Python 3.11, and the IHP SG13G2
kit in `$PDK_ROOT/ihp-sg13g2`. `make model` also needs the Debian package `rumur`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of CI: `signoff run --only lock,design,bench,mutants`, and in parallel the flow through detailed placement with `check-place` |
| `make place` | synthesis, the outline sized from it, floorplan, power grid and placement in `build/flow` |
| `make check-place` | constraints in both modes, macros and supplies, the floorplan and scan targets, and `signoff run --early` on the placed database |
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
| `flow/` | constraints, the flow configuration, floorplan and pin scripts, Tcl hooks and the floorplan check |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table and protocol models |
| `runs/` | the run table and the record of each run |
