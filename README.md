# motion_estimator

`motion_estimator` is the film-mode-aware field motion estimator of a 4K frame-rate-conversion SoC.
For every 8x4 block of an interlaced field it evaluates eight candidate vectors at `LANES` horizontal offsets each and sends the cheapest on a 64-bit AXI4-Stream output.
A cadence detector finds 2:2 and 3:2 film in 32 regions of each picture, and blocks of a locked region are matched as woven film frames.
The interpolator's 517-bit read-data bus crosses the block through two free-running register stages.
The block is hardened flat on ASAP7 at 1.0 GHz with nine SRAM macros.

![routed layout](runs/layout_routed.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst), the pipeline is described in [doc/pipeline.rst](doc/pipeline.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**.
The whole `signoff run --record` on the routed database (flow of commit d057fbe, finished without an ECO round) ended `SIGNOFF FAIL` (failed: rtl, electrical; open: slack); every failing item is now a row of `signoff/pending`, and runs/009_first_signoff.rst gives each cause.

What is closed: the RTL, the reference model and the testbench at full size; the flow from RTL to a routed GDS with scan, the planned clock tree, hold repair, global routing without overflow and detailed routing without violations; and of sign-off's checks routing, drc, lvs, ir, power, grid, clocks, corners, parasitics, sdc, constrained, exceptions, crossings, equiv, structure, placement, macros, gatesim, design, bench, coverage, mutants, size and lock.
RTL freeze is declared at commit 191c2ea (doc/plan.rst, section RTL freeze).
The block is flat, so sign-off's own timing is its flat timing.

What is open: setup at SS misses by 12.8 ps on 7 endpoints and hold by 33.3 ps on one scan input (14.5 ps on 64 endpoints at FF); 463 pins break the 320 ps slew limit and 70 ports reach logic without a buffer; and the rtl check cannot pair 127 registers of the cadence detector and the SAD array with the RTL, because synthesis renames array flops by word.
The committed flow already places delay chains at their load pins and has an ECO stage that buffers the ports and repairs the extracted timing, but its first round was stopped in its incremental global route, so `ECO_ROUNDS` is 0 and neither fix is in the signed database yet.
`signoff/pending` also keeps one row of the project's own: the locked limits plan 100,000 cells where the requirements estimate about 50,000, so the size check is looser than the requirements.

Figures below come from the whole sign-off run of runs/009 (routed database of commit d057fbe) unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| functional bench, nine runs | pass | pass | sign-off `bench` |
| coverage, lines and branches | 90% | pass | sign-off `coverage` (99.9% and 98.6% at commit 6b4963a) |
| mutants, all and control | 85% and 70% | pass | sign-off `mutants` (86.7% and 90% at commit 6b4963a) |
| sustained throughput, 1,000 blocks | at most 45 cycles a block | 42.40 | bench `workload` |
| size | about 50,000 cells | 48,366 cells at `LANES` = 5 (sign-off counts 47,739), 63,406 after scan, tree and repair | synthesis, runs/000; sign-off `size`; final netlist |
| outline | rectangle 1.5:1, long side west-east, 53% start | core 225.99 x 150.66 um from 6,658.1 um2 of cells and 11,387.5 um2 of macros, 61% at the end | floorplan, doc/plan.rst |
| `core_clk` setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack at least 0 | open: -12.8 ps on 7 endpoints | sign-off `slack` |
| hold at SS, TT and FF, 8 ps | slack at least 0 | open: -33.3 ps at SS on one endpoint, -14.5 ps at FF on 64 | sign-off `slack` |
| scan shift at 100 MHz | setup and hold met | hold as in the row above, at every corner | sign-off `slack`, mode `shift` |
| clock tree | built, port registers near the mean | pass | sign-off `clocks` |
| slew, capacitance, port buffers | kit and SDC limits | open: 463 slew and 15 load misses, 70 bare ports | sign-off `electrical` |
| SLVT share | at most 25% of cells | 0% | `scripts/vt_share.py` |
| static drop per rail | at most 2% | pass | sign-off `ir` |
| signal layers | M1 to M7 | M2 to M7 routed, supplies to M9 | sign-off `routing` |
| DRC and LVS | no class beyond a stock block's | pass | sign-off `drc` and `lvs` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, misses pending | runs/signoff_route.txt |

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

`make place` runs the flow to the placed database in `build/motion_estimator/`, and `make` continues through the clock tree, global and detailed routing, the ECO stage and finishing to the GDS (about two hours on 12 threads).
`make signoff` rebuilds from an empty build folder, runs the whole `signoff run` with `--record`, and then the project's own checks on the final database (scan shift, region utilization, clock report at SS and FF, SLVT share, floorplan, four-state and `LANES` runs).
`build/` may be a link to a folder outside the checkout.
