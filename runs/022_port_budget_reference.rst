022 Port budgets' reference register and small hold needs
==========================================================

Record 021 left two misses in sign-off: setup at SS on 81 pass-through input paths (-20.1 ps), which the ECO stage's own timing had read at +5.0 ps, and the port skew of one register (52.1 ps against 50).
This record finds why the flow's timing of the input paths disagreed with sign-off's, mends it and the ECO's choice of hold cell, and lays the block out again from the tree stage at the same RTL.

Reference register
------------------

The port budgets count from ``at_mean_arrival``, which names as ``-reference_pin`` the register whose clock arrival lies nearest the mean at the moment the SDC is read.
Sign-off reads the SPEF first and the SDC after it.
The tree-repair, global-route and ECO stages read the SDC straight after the database, before any parasitics, so the register was picked on a timing without wires, and each session picked another one.
Read on the tree-stage database of this RTL (placement estimate, ``pass_in_data[282]`` to ``u_pass_through.first_stage[282]_reg/D`` at SS):

.. list-table::
   :header-rows: 1

   * - session
     - reference register
     - setup slack
   * - SDC before the parasitics, slow corner alone
     - ``u_cadence_detector.region_d1[491]_reg``, late arrival 562.0 ps
     - -6.9 ps
   * - SDC before the parasitics, three corners (the ECO stage)
     - ``u_fetch_unpack.window_data[100]_reg``, 501.8 ps
     - +53.3 ps
   * - SDC after the parasitics, slow corner alone (as sign-off)
     - ``u_sad_array.block_partner[153]_reg``, 532.8 ps
     - +22.3 ps
   * - SDC after the parasitics, three corners
     - ``u_fetch_unpack.window_data[240]_reg``, 532.4 ps
     - +22.7 ps

With the SDC read after the parasitics, the three-corner session and the single corner agree within 0.4 ps.
Commit f7cb764 reads the SDC after ``estimate_parasitics`` in the tree-repair and global-route stages and after the extraction in the ECO stage.
On the same placed database, global route ended at +10.9 ps setup and -5.2 ps hold (record 021: -26.0 and +1.8 ps), and ``make grt-clock-slew`` passed at 44.0 ps.

Hold cells of the ECO
---------------------

The layout of commit f7cb764 (views in a93a2b2) was routed clean in 19 minutes; the ECO stage read -21.8 ps after routing and +14.4 ps after 103 threshold swaps on 18 paths, and planned hold cells at 180 endpoints.
Sign-off (``--record``) then failed setup at SS by 59.1 ps at three pass-through inputs, and nothing else but the stale port-skew row::

  OPEN  slack  fail setup/func/SS: -0.059136 ns (at least 0), pass_in_data[295] to u_pass_through.first_stage[295]_reg/D; 3 of 22820 endpoints miss
  FAIL  clocks fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row

The endpoint had been 4.4 ps under the ECO's hold margin of 5 ps, and the plan gave it an HB4xp67, which took 170.6 ps at SS behind the tree stage's own HB4xp67 (input slew 93 ps).
``hold_chain`` took the first, largest cell of its list whenever no cell fitted within the need.
Commit 0024b18 gives every ECO endpoint that needs 10 ps or less one BUFx2 (about 10 ps at FF), as the stage already did for endpoints that could not pay for a hold cell.
The port skew passed on this layout: the register of record 021's miss, the scan tail ``u_sad_array.g_lane[3].lane_woven_reg``, read 44.3 ps after the mean at SS on the ECO's extraction, against +23.8 ps on the global routes.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - flow
     - layout
     - sign-off ``--record``
   * - f7cb764 (views a93a2b2)
     - from the tree stage; ECO 103 swaps, 180 hold endpoints, an HB4xp67 on four pass-through inputs; ECO route clean in attempt 3 after DRT-1231 twice
     - ``SIGNOFF FAIL``, 27 passed: setup -59.1 ps (3 endpoints), stale port-skew row; hold +5.0 ps
   * - 0024b18
     - the ECO stage again on the routed database above; 180 BUFx2; ECO route clean in attempt 3 after DRT-1231 twice
     - in a clone without the lock, with the built views copied in: every check passes but the two stale pending rows; setup +14.3 ps, hold +5.0 ps
   * - aafb6ec (views 812cffb)
     - ``hold_chain`` takes whole HB4xp67 cells above 43 ps and then the smallest cell that covers the rest; from the tree stage: tree stage +12.5 / +1.7 ps (was -34.2 / -6.9), global route -8.1 / +2.2 ps, ECO 47 swaps and no hold cell
     - ``SIGNOFF FAIL``, 28 passed: one ``Corner_Spacing`` marker on M4 between ``net3900`` and ``net7379`` at (78.70, 130.45) um, which the detailed router had not reported; setup +6.7 ps, hold +5.1 ps, cell area 8,574 um2
   * - c6bf89a, a77c15f
     - aafb6ec reverted; the layout of 0024b18's flow with its views
     - below

Layout and sign-off
-------------------

The signed-off layout was built by ``make`` at commit 0024b18: synthesis to the clock tree from an empty build folder at 87678b7 (same stage inputs), the tree-repair stage onwards at f7cb764 and the ECO stage onwards at 0024b18.
Commit a77c15f has the same flow and the layout's views, and an empty pending list.

``signoff run --record`` at commit a77c15f on that build folder, with the specification's lock in place (runs/signoff_022.txt), ended::

  SIGNOFF PASS motion_estimator: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures (runs/signoff.csv): setup +14.3 ps at SS, hold +5.0 ps, cell area 8,750.5 um2, wire 581,700 um, power 62.9 mW (estimate), 44,127 cells counted by sign-off and 47,728 after synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - record 021
     - record 022
   * - setup at SS
     - -20.1 ps (81 endpoints)
     - +14.3 ps
   * - hold
     - +5.2 ps
     - +5.0 ps
   * - port skew
     - 52.1 ps at one register
     - within 50 ps
   * - cell area
     - 8,772.5 um2
     - 8,750.5 um2
   * - wire
     - 589,590 um
     - 581,700 um
   * - power
     - 63.0 mW
     - 62.9 mW

``signoff run --release`` on the same build folder at commit 9d79f4e ended ``SIGNOFF PASS motion_estimator: 30 passed``, the record compared in 15 of 15 figures (runs/signoff_022_release.txt).

The project's own checks pass on the layout (runs/own_checks_022.txt): scan shift 10,793 of 10,793 flops on 16 chains, ``core_clk`` register skew 56.1 ps at SS and 55.6 ps at FF, SRAM input leads 87.4 to 116.6 ps at SS and 47.5 to 66.7 ps at FF.

``make signoff`` in a fresh clone at commit ce7c972 (same flow), from an empty build folder with the lock beside it, ran 19:16 to 20:49 (runs/signoff_022_clean.txt).
Synthesis to the clock tree gave the same databases byte for byte, but ``optimize_mirroring`` at the end of the tree-repair stage did not (``DPL-0022 HPWL after 461090.6 u`` against ``461089.8 u``, the logs equal up to that line, the stage's stamp equal), and every later stage differed; the ECO planned one hold cell instead of 180.
Its sign-off ended ``SIGNOFF FAIL motion_estimator (not signed off): 28 passed; failed: rebuilt``: the committed Liberty views are those of the signed-off layout. Setup +12.3 ps, hold +9.2 ps, cell area 8,688.9 um2; every own check passed.

Open after this record: the tree-repair stage's mirroring is not reproducible from identical inputs; the change of ``hold_chain`` (aafb6ec) was reverted for want of a clean route, although its tree stage and global route were better; the marker that sign-off's route check found on its layout, and the router did not, was not worked on.
