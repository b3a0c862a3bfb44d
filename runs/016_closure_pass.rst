016 Closure pass: slew margin, SRAM clock lead, hold ECO on the extracted routes
================================================================================

The release run (record 015) left three classes open at sign-off and two in the project's own checks: hold at FF on the pass-through's first stage, slew at SS on the crossing and at TT and FF on the clock gates' scan-enable pins, the lead of window banks 4 and 5 at FF, and the scan chains of the release database.
This pass rebuilt the block from an empty build folder and changed the flow at each cause.

Causes and fixes
----------------

Slew.
The global-route estimate had the crossing's wires within the limit (worst 233 ps in this pass's estimate), and the extracted wires of the release run came out up to 29% slower (413 ps against 320 ps).
The repair rounds of ``flow/global_route.tcl`` now work ``GRT_SLEW_MARGIN`` = 30% under the limit.
The clock gates' scan-enable pins broke the limit at TT and FF because the tree stage upsizes the gates after placement built the enable's buffer tree; the same repair now frees the scan enable from its case analysis, as placement does.

Banks 4 and 5.
Timing sessions of one corner each on the tree database, by a scratch script that is not part of the flow, showed field gate 2 behind two of the tree builder's delay buffers, which it shares with a fetch gate::

  u_window_bank_4.u_ram lead 33.3 clk 452.7                      (SS)
     u_window_bank_4_u_ram_clock BUFx4   in 381.9 out 451.7
     g_field_gate[2] ICGx8DC             in 346.9 out 373.0
     delaybuf_2_core_clk BUFx12f         in 319.6 out 342.0
     delaybuf_1_core_clk BUFx12f         in 298.2 out 319.0
     clkbuf_leaf_2_core_clk BUFx12f      in 271.1 out 296.8

The builder balanced the gate's short subtree in front of the gate, which delays the banks as much as the registers.
``flow/clock_balance.tcl`` now takes an SRAM's gate to the net ahead of such buffers, and the leaf balance delays the gate's registers instead; and each SRAM's own clock buffer is a BUFx12f, since the BUFx4 took about 80 ps at SS to drive a bank's pin.

Hold at FF on the pass-through's first stage.
The paths run from ``pass_in_*`` through the port buffer to the first stage in the west column, with the port budget's minimum of 0 against the mean clock arrival.
With 5% OCV on a 283 ps insertion at FF, a register clocked exactly at the mean already needs about 42 ps of data delay, and the first stage's leaves sit 14 to 28 ps after the mean in the estimate.
Before the chains (one-corner sessions, placement estimate): hold at FF -60.4 ps, setup at SS +265.8 ps; after the clock-tree stage's chains: hold at FF +22.5 ps, setup at SS +30.3 ps.
The window is therefore set at SS by setup, and the release run's routed leaves came out about 20 ps later at FF than estimated, which no margin before routing could pay for.
The ECO stage now repairs hold on the extracted routes: an endpoint under ``ECO_HOLD_MARGIN`` (5 ps) gets a chain of delay cells at its pin, as long as its setup slack at SS pays for it with ``ECO_HOLD_SETUP_RESERVE`` (15 ps) to spare; ``flow/eco_apply.tcl`` inserts the chains in the routed database, legalizes only the new cells, takes the old wires off the nets whose pins changed and routes them again incrementally.
The stage reads the pins' slacks instead of expanding hold paths; the abort in ``PathExpanded`` of record 014 came from reading a hold slack while paths handed out before were still in use, which the setup swaps now avoid by collecting every path's pins first.
Setup swaps also spare a cell whose output has less than 15 ps of hold slack.

Results
-------

(figures follow from the runs below)
The pass was built in this session's build folder by ``make``: synthesis to the clock-tree stage with the flow of commit bb612ac (unchanged there by the later commits except the tree), then the tree and its repair with commit 055f855 in a scratch folder of the same make targets, copied in, and global routing, detailed routing, the ECO stage, finishing and the views by ``make`` at commit 055f855.
An earlier pass with the release tree (pass A, commit 7b54a7e from global routing on) was stopped in detailed routing to free the machine, once the tree of 055f855 had passed the clock report.

.. list-table::
   :header-rows: 1

   * - stage
     - release run (record 015)
     - this pass
   * - synthesis
     - 48,273 cells
     - 48,273 cells
   * - placement (ideal clocks)
     - setup +51.2 ps
     - setup +51.2 ps
   * - clock tree, ``scripts/clock_report.tcl``
     - FAIL: banks 4 and 5 lead by 19 to 20 ps at FF
     - PASS on the tree: leads 43 to 57 ps at FF, skew 45.1 ps at FF
   * - clock tree and hold repair (flow)
     - setup +11.4 ps, hold -6.6 ps, 4,883 hold cells
     - setup +17.8 ps, hold -6.5 ps, 4,561 hold cells
   * - global route, two repair rounds (flow)
     - setup +10.6 ps, hold -6.4 ps, no overflow
     - setup +13.2 ps, hold -11.1 ps (``scan_out[5]`` against ``cfg_clk`` with the flow's 100 ps phase window at FF; sign-off takes 50 ps), no overflow, worst slew 233 ps in the estimate
   * - detailed route
     - clean after 23 iterations, 70 minutes
     - clean after 17 iterations, 58 minutes on 12 threads
   * - ECO, extracted, three corners (flow)
     - setup -33.5 -> +7.5 ps with 87 swaps, hold -16.3 ps
     - setup -3.1 -> +9.8 ps with 42 swaps, hold -17.2 ps; worst slew 297.5 ps
   * - ECO hold plan
     - (none)
     - 4 endpoints under 5 ps, all short of setup slack for a chain, so none inserted
   * - final database
     - 56,734 cells without fill and taps
     - 56,823 cells without fill and taps (5,586 hold, 2,239 clock, 3,778 buffers, 876 port buffers)

The ECO stage's hold plan reads the flow's three-corner session, whose port budgets refer to one register for all corners, and found the four worst first-stage inputs under 5 ps but without the setup slack for a chain.
One-corner sessions on the same extracted routes, which choose the reference register as sign-off does, read the first stage at hold +12.7 ps at FF and setup +6.3 ps at SS (worst of 517 each), so the stage's inputs are within both at once; sign-off agrees (below).
The insertion and incremental routing of ``flow/eco_apply.tcl`` therefore did not run on this database.
It was tried once on a copy of this pass's routed database with a test plan of four chains of one or two delay cells on pass-through second-stage inputs (4 threads), and failed::

  [INFO DRT-0184] Done with 252478 vertical wires in 9 frboxes and 193424 horizontal wires in 6 frboxes.
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 30% with 7 violations.
  [ERROR DRT-1231] Pin u_cadence_detector.lock_phase\[0\]\[14\]_reg/SE does not have access point
  Error: eco_apply.tcl, 79 DRT-1231

The detailed router took every net through track assignment again, not only the eight touched ones, and stopped after 28 minutes on a pin of a net that the ECO had not touched.
``flow/eco_apply.tcl`` now reads the router's log for such pins, takes the wire off each one's net and routes again, at most three times.
In the second test of the same plan (6 threads) the first two attempts stopped on scan-enable pins of untouched nets (``net7325``, ``net7424``); the third ran all 30 iterations and ended with 39 violations (the first ``Lef58CutSpacingTable`` on V4 between ``_36840_`` and ``net5374``), 76.5 minutes after the stage began::

  eco: net7325 routed again, its pin u_cadence_detector.lock_phase\[0\]\[14\]_reg/SE had no access point
  eco: net7424 routed again, its pin u_fetch_unpack.block_current\[146\]_reg/SE had no access point
  [INFO DRT-0199]   Number of violations = 39.
  eco: 5 hold delay cells on 4 endpoints, 11 nets routed again

That run wrote its database regardless; the stage now counts the router's remaining violations and stops the flow on any.
The path stays in the flow as a known miss: it is used only when the plan is not empty, and it has not yet given a clean routed database.

Sign-off
--------

The whole ``signoff run --record`` on this pass's database, with the pending list of commit e2bda73 (``runs/signoff_closure.txt``, ``runs/signoff.csv``)::

  PASS  electrical   13 of 13 items passed, 453 s
  PASS  slack        36 of 36 items passed, 463 s
  PASS  rtl          7 of 7 items passed, 3155 s
  figures: ... cell_area_um2=8646 wire_length_um=5.7665e+05 power_mw=62.841 period_ns=1 setup_slack_ns=0.009813 hold_slack_ns=0.000981 ...
  SIGNOFF PASS motion_estimator: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run --release`` on the same database, beside it, with the sign-off figures of that run committed (commit c32e4df)::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS motion_estimator: 30 passed; not applicable: frozen, antenna, levels, faults

Before these runs, ``signoff run --only slack,electrical,clocks`` on the same database found nothing under the hold and slew rows of the pending list, which were then removed with the scan row.

.. list-table::
   :header-rows: 1

   * - figure
     - release run (record 015)
     - this pass
   * - setup slack, SS
     - +7.5 ps
     - +9.8 ps (``u_fetch_unpack.entry_read_reg`` to ``block_previous[112]``)
   * - hold slack
     - -9.4 ps at FF on 63 pass-through inputs
     - +1.0 ps at FF (``pass_in_data[448]`` to ``u_pass_through.first_stage[448]_reg/D``); +18.4 ps at SS, +13.4 ps at TT
   * - slew misses
     - 171 at SS (worst 413 ps), 23 to 24 at TT and FF
     - none
   * - cell area
     - 8,602.4 um2
     - 8,646.0 um2
   * - wire length
     - 579,015 um
     - 576,646 um
   * - power at the workload
     - 62.5 mW
     - 62.8 mW
   * - verdict
     - ``SIGNOFF OPEN`` (slack, electrical)
     - ``SIGNOFF PASS``

The flow's ECO session and sign-off side by side, on the same database: setup at SS +9.8 ps in both (the same endpoint); hold -17.2 ps in the flow against +1.0 ps at sign-off. The flow's session times ``cfg_clk``'s phase window at 100 ps in all three corners where sign-off takes 50 ps at FF, and refers its port budgets to one register for all corners; at global route its worst hold endpoint was ``scan_out[5]`` against ``cfg_clk`` for the first reason, and the ECO session's worst hold path was not read.

The hold margin on the pass-through's first stage is 1 ps at sign-off, where the flow's one-corner reading of its own extraction gave 12.7 ps; the stage's window is set by setup at SS on the same paths (+6.3 ps in that reading), so the first stage has about 20 ps between its two limits and no more.

Own checks
----------

``make own-checks`` on the final database (``runs/own_checks_closure.txt``): scan shift (10,792 of 10,792 flops on 16 chains), region utilization, cell census, SLVT share and its self-test, floorplan, four-state and ``LANES`` pass; the clock report fails on one bound.
Its skew is 68.1 ps at SS and 57.7 ps at FF (limits 80 and 60).
Banks 4 and 5 now lead their input registers by 47.8 and 56.8 ps at FF, but vector memory 0 leads by 39.9 ps against 40: the tree stage's SRAM lead rounds take 25 ps for each added buffer, which with the BUFx12f now ahead of the chain overshot the vector memories to 78.6 ps at SS on the tree against the 110 ps aimed at, and routing took another 10 ps.
Sign-off's hold on the vector memories' inputs passes (their inputs carry delay cells).
This is the second attempt at the macro leads (the first was the gate upsizing of record 013); the next is to measure the step from the first buffer added, and it stays a row of the pending list.
``make views-check`` read back all 39 items of the views and rejected the truncated abstract.
