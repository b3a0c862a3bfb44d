# motion_estimator

`motion_estimator` is the film-mode-aware field motion estimator of a 4K frame-rate-conversion SoC.
For every 8x4 block of an interlaced field it evaluates eight candidate vectors at `LANES` horizontal offsets each and sends the cheapest on a 64-bit AXI4-Stream output.
A cadence detector finds 2:2 and 3:2 film in 32 regions of each picture, and blocks of a locked region are matched as woven film frames.
The interpolator's 517-bit read-data bus crosses the block through two free-running register stages.
The block is hardened flat on ASAP7 at 1.0 GHz with nine SRAM macros and is delivered to the SoC top as a hard macro.

![routed layout](runs/layout_routed.png)

The picture shows the routed block of the closure pass (run record 016), with the standard cells coloured by unit, the SRAM macros outlined and named, and the supplies, fill and taps left out (`scripts/layout_image.py`).

| target | specification | measured | run |
|---|---|---|---|
| functional bench, twelve runs | pass | pass (the random back-pressure run `backpressure +seed=1` is bit-exact to the model) | sign-off `bench`, record 016 |
| coverage, lines and branches | 90% | pass | sign-off `coverage`, record 016 |
| mutants, all and control | 85% and 70% | 90% and 95% (27 of 30, 19 of 20); survivors 3, 19, 28 and 94 change no port (record 010) | sign-off `mutants`, record 016 |
| sustained throughput, 1,000 blocks | at most 45 cycles a block | 42.4 | bench `workload` |
| size | about 50,000 cells | 48,273 cells at `LANES` = 5 after synthesis (sign-off counts 44,069 against its ceiling of 100,000), 56,823 after scan, tree and repair | synthesis; sign-off `size`; `scripts/cell_census.tcl`, record 016 |
| outline | die at most 35,700 um2, core frozen at the RTL freeze | core 225.99 x 150.66 um, die 230.31 x 154.98 um (35,693 um2) | floorplan, sign-off `goals` |
| `core_clk` setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack at least 0 | +9.8 ps | sign-off `slack`, record 016 |
| hold at SS, TT and FF, 8 ps | slack at least 0 | +1.0 ps at FF (pass-through first stage), +18.4 ps at SS, +13.4 ps at TT | sign-off `slack`, record 016 |
| scan shift at 100 MHz | timed, every chain shifts | timing as in the hold row; all 16 chains shift, 10,792 of 10,792 flops | sign-off `slack` mode `shift`; `scripts/scan_shift.sh`, record 016 |
| clock skew, `core_clk` | at most 80 ps at SS and 60 ps at FF | 68.1 ps and 57.7 ps | `scripts/clock_report.tcl`, record 016 |
| SRAM input lead | 15 to 120 ps at SS, 40 to 120 ps at FF | open: vector memory 0 at 39.9 ps at FF; the other eight macros within (banks 4 and 5 at 47.8 and 56.8 ps) | `scripts/clock_report.tcl`, record 016 |
| slew, capacitance, port buffers | kit and SDC limits, a buffer at every port | pass at SS, TT and FF | sign-off `electrical`, record 016 |
| SLVT share | at most 25% of cells | 0% | `scripts/vt_share.py`, record 016 |
| static drop per rail | at most 2% | pass (estimate: assumed macro power) | sign-off `ir`, record 016 |
| power at the workload | reported | 62.8 mW (estimate: assumed macro power) | sign-off `power`, record 016 |
| signal layers | M1 to M7 | M2 to M7 routed, supplies to M9 | sign-off `routing`, record 016 |
| DRC and LVS | no class beyond a stock block's | pass on the whole run's draw, 77 of 384 windows; LVS pass | sign-off `drc` and `lvs`, record 016 |
| sign-off | SIGNOFF PASS | `SIGNOFF PASS` with `--record` (29 passed) and with `--release` (30 passed); the project's own clock report misses one bound (below) | runs/signoff_closure.txt |

Figures that rest on the SRAM macros' typical-only timing views (all timing inside the block, which derates the macros by 10%) or on the assumed macro power (power, static drop, the supply current) are estimates.

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst), the pipeline is described in [doc/pipeline.rst](doc/pipeline.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst), and the integrator's reference is [doc/integration.rst](doc/integration.rst).

## Status

The block is **signed off** on the database of the closure pass (run record 016): the whole `signoff run --record` ended `SIGNOFF PASS motion_estimator: 29 passed; not applicable: frozen, antenna, levels, faults, record`, and `signoff run --release` on the same database ended `SIGNOFF PASS motion_estimator: 30 passed` (runs/signoff_closure.txt, runs/signoff.csv).
That database was built by `make` in one build folder: synthesis to placement with the flow of commit bb612ac, whose scripts for those stages are unchanged since; the clock tree and its repair with commit 055f855, in a scratch folder of the same targets and copied in; global and detailed routing, the ECO stage, finishing and the views with commit 055f855.
It is not yet the result of a single `make signoff` from an empty build folder at the closing commit, which rebuilds all of it (about three hours).
The views in `views/` come from this pass, and the configuration and pending list of commit e2bda73 judged it.

What is closed: the RTL (frozen at commit 191c2ea, with one later change of the output word's reserved bits, commit d49974b), the reference model and the testbench with twelve runs; the flow from RTL to a routed GDS with the frozen outline, port buffers, scan, a leaf-balanced clock tree with the SRAMs clocked ahead of their registers, hold repair before routing, electrical repair with a slew margin on the global routes, global routing without overflow, detailed routing without violations and a threshold-swap ECO; the hand-off views, each read back by its consumer (39 of 39); every check of sign-off; and of the project's own checks scan shift (all 16 chains, 10,792 flops), region utilization, cell census, SLVT share, floorplan, four-state and `LANES` runs.

What is open:

- the project's own checks do not all pass: the clock report finds vector memory 0 leading its input registers by 39.9 ps at FF against the plan's 40 ps, because the tree stage's SRAM lead rounds overshoot with the stronger SRAM clock buffers of this pass; sign-off's hold on those inputs passes, as they carry delay cells (row `clock_report:macro_lead` of `signoff/pending`, record 016);
- the ECO stage's hold-delay insertion, which routes the touched nets again on the routed database, has not been seen to finish: on a copy of this pass's database the router took every net through track assignment again and stopped with DRT-1231 on scan-enable pins of untouched nets, and with the retry that takes those nets' wires off, the third attempt ended after 76.5 minutes with 39 routing violations, on which the stage now stops (record 016); this pass needed no insertion, so the release database does not depend on it;
- the hold margin at FF on the pass-through's first stage is 1.0 ps at sign-off, set by setup at SS on the same paths (record 016).

Against the release run of record 015: setup at SS +7.5 to +9.8 ps, hold -9.4 ps at FF to +1.0 ps, slew misses 171 to none, the scan chains whole, banks 4 and 5 leading by 48 and 57 ps at FF instead of 19 and 20.
The figures of the table come from record 016 unless the row names another.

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
From an empty build folder CI took 21.5 minutes at commit 9996699 (16 passed, 0 failed), against 31 minutes with the steps in sequence.

`make place` runs the flow to the placed database in `build/motion_estimator/`, and `make` continues through the clock tree, global and detailed routing, the ECO stage and finishing to the GDS (about two hours, with the detailed route on 12 threads).
The ECO stage times the extracted routes in the slow, typical and fast corners, swaps RVT cells on failing setup paths to their LVT twins where the cell keeps 15 ps of hold slack, and plans delay chains for hold endpoints under 5 ps that their setup slack can pay for; `flow/eco_apply.tcl` applies both to the routed database.
`make views` writes the hand-off views into `build/motion_estimator/views/`, and `make views-check` reads each back with the tool that consumes it.
`make signoff` rebuilds from an empty build folder with the views, runs the whole `signoff run` with `--record`, and then every one of the project's own checks on the final database (scan shift, region utilization, clock report at SS and FF, cell census, SLVT share, floorplan, four-state and `LANES` runs).
`build/` may be a link to a folder outside the checkout.
