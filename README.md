# motion_estimator

`motion_estimator` is the film-mode-aware field motion estimator of a 4K frame-rate-conversion SoC.
For every 8x4 block of an interlaced field it evaluates eight candidate vectors at `LANES` horizontal offsets each and sends the cheapest on a 64-bit AXI4-Stream output.
A cadence detector finds 2:2 and 3:2 film in 32 regions of each picture, and blocks of a locked region are matched as woven film frames.
The interpolator's 517-bit read-data bus crosses the block through two free-running register stages.
The block is hardened flat on ASAP7 at 1.0 GHz with nine SRAM macros and is delivered to the SoC top as a hard macro.

![routed layout](runs/layout_routed.png)

The picture shows the routed block of the release run, with the standard cells coloured by unit, the SRAM macros outlined and named, and the supplies, fill and taps left out (`scripts/layout_image.py`).

| target | specification | measured | run |
|---|---|---|---|
| functional bench, twelve runs | pass | pass (the random back-pressure run `backpressure +seed=1` is bit-exact to the model) | sign-off `bench`, release run |
| coverage, lines and branches | 90% | pass | sign-off `coverage`, release run |
| mutants, all and control | 85% and 70% | 90% and 95% (27 of 30, 19 of 20); survivors 3, 19, 28 and 94 change no port (record 010) | sign-off `mutants`, release run |
| sustained throughput, 1,000 blocks | at most 45 cycles a block | 42.4 | bench `workload` |
| size | about 50,000 cells | 48,273 cells at `LANES` = 5 after synthesis (sign-off counts 44,069 against its ceiling of 100,000), 56,734 after scan, tree and repair | synthesis; sign-off `size`; `scripts/cell_census.tcl` |
| outline | die at most 35,700 um2, core frozen at the RTL freeze | core 225.99 x 150.66 um, die 230.31 x 154.98 um (35,693 um2) | floorplan, sign-off `goals` |
| `core_clk` setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack at least 0 | +7.5 ps | sign-off `slack`, release run |
| hold at SS, TT and FF, 8 ps | slack at least 0 | open: -9.4 ps at FF on 63 pass-through inputs; met at SS and TT | sign-off `slack`, release run |
| scan shift at 100 MHz | timed, every chain shifts | timing as in the hold row; open: 2,038 flops off their chains in the release database (fixed in the flow, record 015) | sign-off `slack` mode `shift`; `scripts/scan_shift.sh` |
| clock skew, `core_clk` | at most 80 ps at SS and 60 ps at FF | 68.1 ps and 57.7 ps | `scripts/clock_report.tcl`, release run |
| SRAM input lead | 15 to 120 ps at SS, 40 to 120 ps at FF | open: banks 4 and 5 at 19 to 20 ps at FF; the other macros within | `scripts/clock_report.tcl`, release run |
| slew, capacitance, port buffers | kit and SDC limits, a buffer at every port | open: 171 slew misses at SS (worst 413 ps), 23 to 24 at TT and FF; capacitance and port buffers pass | sign-off `electrical`, release run |
| SLVT share | at most 25% of cells | 0% | `scripts/vt_share.py` |
| static drop per rail | at most 2% | pass (estimate: assumed macro power) | sign-off `ir`, release run |
| power at the workload | reported | 62.5 mW (estimate: assumed macro power) | sign-off `power`, release run |
| signal layers | M1 to M7 | M2 to M7 routed, supplies to M9 | sign-off `routing`, release run |
| DRC and LVS | no class beyond a stock block's | pass on the whole run's draw and on two more (`--seed 2` and `3`), 77 of 384 windows each; LVS pass | sign-off `drc` and `lvs`, release run |
| sign-off | SIGNOFF PASS | `SIGNOFF OPEN` with `--record` (open: slack, electrical); `SIGNOFF FAIL` with `--release` | runs/signoff_release.txt |

Figures that rest on the SRAM macros' typical-only timing views (all timing inside the block, which derates the macros by 10%) or on the assumed macro power (power, static drop, the supply current) are estimates.

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst), the pipeline is described in [doc/pipeline.rst](doc/pipeline.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst), and the integrator's reference is [doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off**.
Release 1.0 is the routed database of the release run (run record 015): `make signoff` from an empty build folder at commit 98cfe56 through detailed routing, then the ECO stage, finishing and the views of commit b3d7e8c, judged with the sign-off configuration of commit bb3b06f, which differs from b3d7e8c only in the pending list.
The scan fix of commit a829375 and the committed views came after that run.
Its whole `signoff run --record` ended `SIGNOFF OPEN` (26 passed; open: slack and electrical, both rows of the pending list; not applicable: frozen, antenna, rebuilt, levels, faults, record), and `signoff run --release` on the same database ended `SIGNOFF FAIL` (27 passed; the release bars admit no open item, so slack and electrical fail there) (runs/signoff_release.txt, runs/signoff.csv).

What is closed: the RTL (frozen at commit 191c2ea, with one later change of the output word's reserved bits, commit d49974b), the reference model and the testbench with twelve runs; the flow from RTL to a routed GDS with the frozen outline, port buffers, scan, a leaf-balanced clock tree, hold repair before routing, global routing without overflow, detailed routing without violations and a threshold-swap ECO; the hand-off views, each read back by its consumer, with the abstract and both Liberty models committed in `views/`; and of sign-off's checks lock, size, design, structure, crossings, equiv, rtl, placement, grid, parasitics, corners, coverage, bench, lvs, power, routing, ir, macros, exceptions, clocks, constrained, sdc, gatesim, drc, mutants and goals, with rebuilt passing on the committed views in a run of its own.

What is open, each a row of `signoff/pending` with its figure and cause:

- hold at FF misses by 9.4 ps on 63 of the pass-through's first-stage registers, whose leaf is clocked about 50 ps after the fast corner's mean, which the flow's two-corner hold repair did not see (records 014 and 015);
- 171 pins break the 320 ps slew limit at SS on the extracted wires of the pass-through crossing and its first-stage scan inputs, and 23 to 24 clock-gate scan-enable pins at TT and FF; global routing's estimate had them within the limit, and the ECO stage changes no wire (record 015);
- the project's clock report finds window banks 4 and 5 leading their input registers by 19 to 20 ps at FF against 40 ps, because their gate's own clock input arrives late, so their inputs carry delay cells (record 013);
- the project's scan check finds 2,038 of the release database's 10,792 scan flops on no chain, because the reorder after the tree left a scan output on a flop in the middle of its chain where placement repair had buffered that wire; the flow is fixed (commit a829375), and at the clock-tree stage all 16 chains shift, but the fix has not been carried through routing.

The setup target at SS is met after the ECO stage's 87 threshold swaps, the capacitance and port-buffer rows of the first pass are closed, and the rtl check passes (records 012 and 014).
Hold cells after the tree fell from 12,220 to 4,883 and the `core_clk` skew from 120 to 68 ps at SS (record 013).
The figures of the table come from the release run of record 015 unless the row names another.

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
`make views` writes the hand-off views into `build/motion_estimator/views/`, and `make views-check` reads each back with the tool that consumes it.
`make signoff` rebuilds from an empty build folder with the views, runs the whole `signoff run` with `--record`, and then every one of the project's own checks on the final database (scan shift, region utilization, clock report at SS and FF, cell census, SLVT share, floorplan, four-state and `LANES` runs).
`build/` may be a link to a folder outside the checkout.
