# motion_estimator

`motion_estimator` is the film-mode-aware field motion estimator of a 4K frame-rate-conversion SoC.
For every 8x4 block of an interlaced field it evaluates eight candidate vectors at `LANES` horizontal offsets each and sends the cheapest on a 64-bit AXI4-Stream output.
A cadence detector finds 2:2 and 3:2 film in 32 regions of each picture, and blocks of a locked region are matched as woven film frames.
The interpolator's 517-bit read-data bus crosses the block through two free-running register stages.
The block is hardened flat on ASAP7 at 1.0 GHz with nine SRAM macros.

![placed layout](runs/layout_placed.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst), the pipeline is described in [doc/pipeline.rst](doc/pipeline.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**.
What is closed: the RTL, the reference model and the testbench are complete at full size, and sign-off's function checks pass (lock, design, bench, coverage, mutants).
The flow runs from synthesis through placement in CI with the floorplan, scan, region utilization, scan shift and early sign-off checks, and placed timing at SS with ideal clocks is within 25 ps of the period.
Of the layout checks that could run on the global-route database, placement, macros, grid, crossings, equivalence, structure and gate-level simulation pass (runs/signoff_partial.txt).

What is open: hold is not repaired after the clock tree (-184 ps at FF), setup fell to -303 ps at SS after the incremental reroute of global routing, and detailed routing was stopped with 7,121 violations in its second pass (runs/005_detailed_route.rst).
So there is no routed database, no GDS and no whole `signoff run` yet, and the routed-layout checks (routing, antenna, drc, lvs, power, ir, parasitics, slack, clocks, electrical) have not run.
RTL freeze is not declared.
`signoff/pending` lists each known miss with its figure.
It also keeps one row of the project's own: the locked limits plan 100,000 cells where the requirements estimate about 50,000, so the size check is looser than the requirements.
Figures below come from the CI run of commit 6b4963a (`make ci`, 16 passed, 0 failed) unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| functional bench, nine runs | pass | pass | `signoff --only bench` |
| coverage, lines and branches | 90% | 99.9% and 98.6% | `signoff --only coverage` |
| mutants, all and control | 85% and 70% | 86.7% (26 of 30) and 90% (18 of 20) | `signoff --only mutants` |
| sustained throughput, 1,000 blocks | at most 45 cycles a block | 42.40 | bench `workload` |
| size | about 50,000 cells | 48,366 cells at `LANES` = 5 | synthesis, runs/000_first_synthesis.rst |
| outline | rectangle 1.5:1, long side west-east, 53% start | core 226.0 x 150.7 um, 53% start, 56% placed | floorplan and placement |
| `core_clk` setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack at least 0 | -24.6 ps placed with ideal clocks at commit 3148907 (five lane registers; +37.8 ps at 6b4963a with narrower M5 straps) | placement |
| setup after global route | slack at least 0 | open: -303 ps, -17.1 ns TNS at SS | runs/004_global_route.rst |
| hold at SS and FF, 8 ps | slack at least 0 | open: -184 ps at FF after global route, hold not repaired | runs/003_hold_repair.rst |
| global-route overflow | none | 0 and 27.7% usage with M5 straps of 0.12 um; the congestion estimate at commit 3148907 shows 31 overflowed edges | runs/004_global_route.rst |
| SLVT share | at most 25% of cells | 0% | `scripts/vt_share.py` |
| static drop per rail | at most 2% | 1.92% (VDD) and 1.85% (VSS) scaled to 75 mW from the placed design's 30 mW; an estimate before routing, with M5 straps of 0.312 um at 2.7 um (commit 3148907) | `flow/ir_estimate.tcl` |
| signal layers | M1 to M7 | set for routing; detailed route not finished | runs/005_detailed_route.rst |
| sign-off | SIGNOFF PASS | not run whole yet | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file (`rtl/files.f` gives the order) |
| `macros/` | simulation models of the three SRAM macros |
| `model/` | bit-exact Python reference model, synthetic video and the case generator |
| `tests/cases/` | test cases written by `model/generate_cases.py`, and inputs of the project's own checks |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the flow settings |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs, run records, report excerpts and the layout picture |
| `doc/` | specification, pipeline, design review and integration notes |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3 with numpy and pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off.
Only a `signoff run` that ends in `SIGNOFF PASS` is signed off.

## Building and testing

The test command, which CI runs on every landing, is

```sh
make ci
```

It runs sign-off's function checks (lock, design, bench, coverage, mutants), the model's unit tests, the four-state simulation, the simulation at `LANES` 5, 9 and 13, the flow through placement with the floorplan and scan check, the SLVT share, and `signoff run --early` on the placed database.
Each of the project's own checks is also run once on a bad input, where it must fail.

`make place` runs the flow to the placed database in `build/motion_estimator/`, and `make` continues through the clock tree, routing and finishing to the GDS (not yet completed on this design, see Status).
`make signoff` rebuilds from an empty build folder and runs the whole `signoff run`.
`build/` may be a link to a folder outside the checkout.
