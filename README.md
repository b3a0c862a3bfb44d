# motion_estimator

`motion_estimator` is the film-mode-aware field motion estimator of a 4K frame-rate-conversion SoC.
For every 8x4 block of an interlaced field it evaluates eight candidate vectors at `LANES` horizontal offsets each and sends the cheapest on a 64-bit AXI4-Stream output.
A cadence detector finds 2:2 and 3:2 film in 32 regions of each picture, and blocks of a locked region are matched as woven film frames.
The interpolator's 517-bit read-data bus crosses the block through two free-running register stages.
The block is hardened flat on ASAP7 at 1.0 GHz with nine SRAM macros and is delivered to the SoC top as a hard macro.

![routed layout](runs/layout_routed.png)

The picture shows the routed block of the layout of run record 023 (`make signoff` from a clean checkout at commit da3798a), with the standard cells coloured by unit, the SRAM macros outlined and named, and the supplies, fill and taps left out (`scripts/layout_image.py`).

| target | specification | measured | run |
|---|---|---|---|
| functional bench, twelve runs of fifteen cases | pass | pass (the random back-pressure run `backpressure +seed=1` is bit-exact to the model) | sign-off `bench`, record 023 |
| coverage, lines and branches | 90% | pass | sign-off `coverage`, record 023 |
| mutants, all and control | 85% and 70% | pass; the survivors of record 017 (3, 19, 28) survive again as 3, 20 and 29 and change no port (record 010) | sign-off `mutants`, record 023 |
| sustained throughput, 1,000 blocks | at most 45 cycles a block | 42.4 | bench `workload` |
| size | about 50,000 cells | 47,728 cells at `LANES` = 5 after synthesis (sign-off counts 44,127 against its ceiling of 100,000) | synthesis; sign-off `size`, record 023 |
| outline | die at most 35,700 um2, core frozen at the RTL freeze | core 225.99 x 150.66 um, die 230.31 x 154.98 um (35,693 um2) | floorplan, sign-off `goals` |
| `core_clk` setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack at least 0 | +6.3 ps | sign-off `slack`, record 023 |
| hold at SS, TT and FF, 8 ps | slack at least 0 | +5.3 ps | sign-off `slack`, record 023 |
| scan shift at 100 MHz | timed, every chain shifts | timing as in the hold row; all 16 chains shift, 10,793 of 10,793 flops | sign-off `slack` mode `shift`; `scripts/scan_shift.sh`, record 023 |
| clock skew, `core_clk` | at most 80 ps at SS and 60 ps at FF | 56.1 ps and 55.6 ps; port registers within 50 ps of the mean at every corner | `scripts/clock_report.tcl`; sign-off `clocks`, record 023 |
| clock slew at TT | at most 60 ps | pass (at most 60 ps at TT) | sign-off `clocks`, record 023 |
| SRAM input lead | 15 to 120 ps at SS, 40 to 120 ps at FF | 87.4 to 116.6 ps at SS, 47.5 to 66.7 ps at FF | `scripts/clock_report.tcl`, record 023 |
| slew, capacitance, port buffers | kit and SDC limits, a buffer at every port | pass at SS, TT and FF | sign-off `electrical`, record 023 |
| SLVT share | at most 25% of cells | 0% | `scripts/vt_share.py`, record 023 |
| static drop per rail | at most 2% | pass (estimate: assumed macro power) | sign-off `ir`, record 023 |
| power at the workload | reported | 62.6 mW (estimate: assumed macro power) | sign-off `power`, record 023 |
| signal layers | M1 to M7 | M2 to M7 routed, supplies to M9 | sign-off `routing`, record 023 |
| DRC and LVS | no class beyond a stock block's | pass on the whole run's draw, 77 of 384 windows; LVS pass | sign-off `drc` and `lvs`, record 023 |
| sign-off | SIGNOFF PASS from `make signoff` in a clean checkout | `SIGNOFF PASS motion_estimator: 29 passed` (`--record`) from `make signoff` in a fresh clone at commit da3798a, empty build folder; own checks pass | runs/signoff_023.txt, runs/own_checks_023.txt, record 023 |

Figures that rest on the SRAM macros' typical-only timing views (all timing inside the block, which derates the macros by 10%) or on the assumed macro power (power, static drop, the supply current) are estimates.

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst), the pipeline is described in [doc/pipeline.rst](doc/pipeline.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst), and the integrator's reference is [doc/integration.rst](doc/integration.rst).

## Status

The block at the present RTL is **signed off**: `make signoff` in a fresh clone at commit da3798a, from an empty build folder and with the specification's lock beside the clone, built the layout and its views in 59 minutes, and its sign-off run ended `SIGNOFF PASS motion_estimator: 29 passed` (`--record`; runs/signoff_023.txt), with setup +6.3 ps at SS and hold +5.3 ps; every one of the project's own checks passed in the same run (runs/own_checks_023.txt), and make exited 0.
signoff/pending is empty.
`signoff run --release` on the same build folder at commit 4043964 ended `SIGNOFF PASS motion_estimator: 30 passed`, the record matching the committed figures in 15 of 15 (runs/signoff_023_release.txt).
CI passes at commit 4043964 (16 passed, 0 failed, 13 minutes, fresh clone, empty HOME).
The commits after da3798a change only this README and the run records, no stage input and no view.

`make` repeats: three builds from empty build folders (two side by side at commits 665ddd2 and da3fa4d, and the one inside `make signoff`) gave the same file at every stage from the synthesised netlist to the final database, GDS and hand-off views (record 023).
The committed views (`views/`) are those files.

What is closed: the RTL (frozen at commit 191c2ea, with one later change of the output word's reserved bits, commit d49974b, and the three mends of record 020, commits 4ffa181, 2fcb508 and 2341dc9), the reference model and the testbench with twelve runs of fifteen cases; the flow from RTL to a routed GDS with the frozen outline, port buffers, scan, a leaf-balanced clock tree with the SRAMs clocked ahead of their registers, hold repair before routing, electrical repair with a slew margin on the global routes, global routing without overflow, detailed routing without violations and a threshold-swap and hold ECO; the hand-off views; sign-off from a clean checkout; and every one of the project's own checks.

`make eco-test` applies a committed plan of 120 hold chains (`tests/cases/eco_hold_120.tcl`, written by `make eco-test-plan`) to a copy of the routed database with the ECO stage's own scripts, and fails unless a route attempt ends clean. Its plan names endpoints of the netlist of commit 15d6311 and runs at that commit (record 019: clean in the second attempt); it is outside the build and CI, and it was not written again or run on the present netlist.

What is open:

- the hold chains before routing overshoot: below the smallest cell's 18 ps, `hold_chain` in `flow/hold_delays.tcl` takes the largest, an HB4xp67 (43 ps at FF, 120 to 171 ps at SS). A change that takes the smallest cell that covers the need (commit aafb6ec) gave a better tree stage and global route, but its layout had one `Corner_Spacing` marker on M4 in sign-off's route check that the detailed router had not reported; it was reverted and the marker was not worked on (record 022).
- a detailed route on a routed database can stop on DRT-1231 at an untouched scan-enable pin (seen on the ECO routes of records 016 to 022; the ECO route of record 023 was clean in its first attempt); the ECO stage then takes the named net's wire off and routes again, in a new process, up to `ECO_ROUTE_ATTEMPTS` times. The cause of the missing access point was not found.
- the ECO test databases were not put through sign-off: the router's count of 0 violations is the only check of their routes. The signed-off layout's own ECO routes (12 hold cells) are checked by its sign-off.
- why `optimize_mirroring` depends on what the session did before it was not traced: the OpenROAD in use is a binary without sources. The flow runs it first in a session of its own, where it repeated in every run (record 023).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file (`rtl/files.f` gives the order) |
| `macros/` | simulation models of the three SRAM macros |
| `model/` | bit-exact Python reference model, synthetic video and the case generator |
| `tests/cases/` | test cases written by `model/generate_cases.py`, and inputs of the project's own checks |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of the `func` and `shift` modes and their common part |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the flow settings |
| `scripts/` | the project's own checks, the view read-back, the layout picture and the CI driver |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | the LEF abstract and the SS and FF Liberty models of the release, generated by `make views` |
| `runs/` | the table of runs, run records, report excerpts and the layout picture |
| `doc/` | specification, pipeline, design review and integration notes |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout with its Python module, Verilator, Icarus Verilog, Python 3 with numpy and pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off.
Only a `signoff run` that ends in `SIGNOFF PASS` is signed off.

## Building and testing

The test command, which CI runs on every landing, is

```sh
make ci
```

It runs sign-off's function checks (lock, design, bench, coverage, mutants), the model's unit tests, the four-state simulation, the simulation at `LANES` 5, 9 and 13, the flow through placement with the floorplan and scan check, the SLVT share, and `signoff run --early` on the placed database.
Each of the project's own checks is also run once on a bad input, where it must fail.
The steps run side by side: the flow through placement runs on 12 threads while sign-off's function checks, the model's tests and the four-state and `LANES` simulations run beside it, and the checks on the placed database start when the flow ends.
Each step prints its line when it ends, so the order of the lines varies from run to run, and its log is `build/ci/NAME.log`.
From an empty build folder CI took 13 minutes at commit 4043964 (16 passed, 0 failed; record 023), against 31 minutes with the steps in sequence at an earlier commit.

`make place` runs the flow to the placed database in `build/motion_estimator/`, and `make` continues through the clock tree, global and detailed routing, the ECO stage and finishing to the GDS (59 minutes with the views in record 023, the detailed route on 12 threads).
The ECO stage times the extracted routes in the slow, typical and fast corners, swaps RVT cells on failing setup paths to their LVT twins where the cell keeps 15 ps of hold slack, and plans delay chains for hold endpoints under 5 ps that their setup slack can pay for; `flow/eco_apply.tcl` applies both to the routed database, and `flow/eco_route.sh` routes the touched nets, each attempt in a process of its own, at most `ECO_ROUTE_ATTEMPTS` (4) times, taking the wires off the nets that the last attempt named; with no attempt clean the flow stops.
`make views` writes the hand-off views into `build/motion_estimator/views/`, and `make views-check` reads each back with the tool that consumes it.
`make signoff` rebuilds from an empty build folder with the views, runs the whole `signoff run` with `--record`, and then every one of the project's own checks on the final database (scan shift, region utilization, clock report at SS and FF, cell census, SLVT share, floorplan, four-state and `LANES` runs).
`build/` may be a link to a folder outside the checkout.
