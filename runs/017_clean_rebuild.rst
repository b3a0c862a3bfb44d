017 Clean rebuild: SRAM lead steps, local hold chains
=====================================================

The closure pass (record 016) passed sign-off, but its database was built in pieces and the project's clock report found vector memory 0 leading its input registers by 39.9 ps at FF against 40.
This run rebuilt the block with one ``make signoff`` from an empty build folder in a fresh clone, after one fix in the tree stage, and a first attempt at it exposed a fault of the bulk hold repair that is fixed here as well.

SRAM lead steps
---------------

The tree stage adds delay buffers in front of an SRAM's clock pin until the macro leads its registers by about 110 ps at SS.
It counted 25 ps for each buffer, the delay of a BUFx4 behind a BUFx4, but since record 016 the SRAM's own clock buffer is a BUFx12f, and the first BUFx4 of a chain takes the pin over from it.
On the placed closure database, with the chains grown one buffer at a time (``flow/clock_balance.tcl`` of commit 63ab98e)::

  sram lead: u_vector_memory_0.u_ram 203.2 ps ahead of 74 registers (clock pin 284.7 ps)
  sram lead: u_vector_memory_0.u_ram 1 more delay buffers, 48.0 ps a buffer
  sram lead: u_vector_memory_0.u_ram 1 more delay buffers, 25.5 ps a buffer
  sram lead: u_vector_memory_0.u_ram 129.6 ps ahead of 74 registers (clock pin 358.3 ps)
  sram lead: u_vector_memory_0.u_ram 1 more delay buffers, 25.5 ps a buffer
  sram lead: u_vector_memory_0.u_ram 104.1 ps ahead of 74 registers (clock pin 383.8 ps)

The fixed step had put four buffers on each vector memory at once and overshot to 78.6 ps.
Each round now sizes a chain from the step that its previous round measured, rounded down, so a chain stops short of the target, and the first round adds one buffer to learn the step.
``scripts/clock_report.tcl`` on the tree database of this change reads the vector memories' input leads at 58.1 and 58.8 ps at FF, where the closure pass's tree gave leads of 43 to 57 ps and its routed database 39.9 ps on vector memory 0.

Shared hold chains
------------------

The first clean rebuild (commit 63ab98e) left global route at setup -196.9 ps, and its detailed route was stopped::

  2   26.7  621.2  373.8 1498.4 ^ hold_grt1_15814818/Y (HB4xp67_ASAP7_75t_R)
            626.7   34.8 1533.2 ^ u_fetch_unpack.window_data[763]_reg/D (SDFHx1_ASAP7_75t_L)
                            -196.9   slack (VIOLATED)

The bulk hold repair of ``flow/hold_delays.tcl`` lets up to four loads of one net share a chain, and places it at the first load's pin.
Here the second load, ``block_following[251]``, was far from the first, and the weak delay cell drove the wire between them at 621 ps of slew.
The repair checks a chain against the endpoint's setup slack from the cells' own delay, which does not see such a wire.
The closure pass had the same rule and was spared only by where its loads fell.
Loads now share a chain only within ``HOLD_SHARE_RADIUS`` (10 um) of the first load.
Global route also stops the flow when setup is more than ``GRT_SETUP_STOP`` (30 ps) short, so that no such database goes on to an hour of detailed routing.

.. list-table::
   :header-rows: 1

   * - global route
     - closure pass (record 016)
     - commit 63ab98e
     - commit b03c1ea
   * - round 0, hold chains
     - 953 cells in 844 chains
     - 912 cells in 809 chains
     - 959 cells in 856 chains
   * - round 0, after its route
     - setup -250.4 ps, hold -11.1 ps
     - setup -397.7 ps, hold -73.0 ps
     - setup -26.2 ps, hold -9.9 ps
   * - round 1, hold chains
     - 72 cells in 72 chains
     - 412 cells in 359 chains
     - 69 cells in 69 chains
   * - end of stage
     - setup +13.2 ps, hold -11.1 ps
     - setup -196.9 ps, hold -26.0 ps
     - setup +10.4 ps, hold -9.9 ps
   * - overflow
     - none
     - none
     - none

The clock tree and its repair gave the same slack in all three (setup +17.8 ps, hold -6.5 ps, with 4,337 delay cells in 2,870 chains and 191 hold buffers of ``repair_timing`` in the two clean rebuilds), since the new rule split no chain there.

Results
-------

``make signoff`` in a fresh clone at commit b03c1ea, from an empty build folder, with ``THREADS`` = 4 and the detailed route on 12 threads.
The flow took 1 h 56 min to the views (synthesis 3 min, global placement 10, the tree 6, its repair 4, global route 17, detailed route 61, the ECO stage, finishing and the GDS 4, the views 9).

.. list-table::
   :header-rows: 1

   * - stage
     - closure pass (record 016)
     - clean rebuild
   * - clock tree, ``scripts/clock_report.tcl`` at FF
     - input leads of 43 to 57 ps on all macros
     - 58.1 and 58.8 ps
   * - clock tree and hold repair (flow)
     - setup +17.8 ps, hold -6.5 ps
     - setup +17.8 ps, hold -6.5 ps
   * - global route (flow)
     - setup +13.2 ps, hold -11.1 ps, no overflow
     - setup +10.4 ps, hold -9.9 ps, no overflow
   * - detailed route
     - clean after 17 iterations, 58 minutes
     - clean after 17 iterations, 51.5 minutes of routing (peak 21.3 GB)
   * - ECO, extracted, three corners (flow)
     - setup -3.1 -> +9.8 ps with 42 swaps, hold -17.2 ps
     - setup -6.3 -> +11.1 ps with 25 swaps, hold -11.8 ps
   * - ECO hold plan
     - 4 endpoints under 5 ps, none with the setup slack for a chain
     - 1 endpoint under 5 ps (``u_control_registers.picture1[24]_reg/SI``), without the setup slack for a chain
   * - final database
     - 56,823 cells
     - 56,787 cells with the macros (5,556 hold, 2,237 clock, 3,774 buffers, 876 port buffers)

The ECO stage's plan was empty, so ``flow/eco_apply.tcl`` only swapped the 25 cells and the insertion path did not run.

Sign-off
--------

The first whole run, from ``make signoff`` itself, failed one check and was stopped once the rest of its quick checks had passed::

  FAIL  rebuilt      1 of 3 items passed, 2 s
        fail views/motion_estimator_ss.lib: 3836 entries differ from build/motion_estimator/views/motion_estimator_ss.lib

The committed views were still those of the closure pass.
The rebuild's views were committed (commit d1d9bb0, which changes no input of the flow) and the whole run was repeated on the same database with ``--record`` (``runs/signoff_clean.txt``)::

  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  slack        36 of 36 items passed, 419 s
  PASS  rtl          7 of 7 items passed
  figures: ... cell_area_um2=8643.4 wire_length_um=5.7556e+05 power_mw=62.842 period_ns=1 setup_slack_ns=0.016736 hold_slack_ns=0.008396 ...
  SIGNOFF PASS motion_estimator: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - closure pass (record 016)
     - clean rebuild
   * - setup slack, SS
     - +9.8 ps
     - +16.7 ps (``g_field[0].u_span_align.span[9]`` to ``u_sad_array.g_lane[3].u_lane.difference[8][2]``)
   * - hold slack
     - +1.0 ps at FF (pass-through first stage); +18.4 ps at SS, +13.4 ps at TT
     - +8.4 ps at FF (``u_cadence_detector.update_block2[3]`` to ``u_sad_array.g_lane[0].u_lane.pair_sum[1]``); +15.8 ps at SS, +16.5 ps at TT
   * - cell area
     - 8,646.0 um2
     - 8,643.4 um2
   * - wire length
     - 576,646 um
     - 575,560 um
   * - power at the workload
     - 62.8 mW
     - 62.8 mW
   * - verdict
     - ``SIGNOFF PASS``, database built in pieces
     - ``SIGNOFF PASS``, one ``make signoff`` from an empty folder

The pass-through's first stage is no longer among the ten worst hold paths at FF, which range from 8.4 to 14.6 ps.
The flow's ECO session and sign-off, side by side on the same database: setup at SS +11.1 ps against +16.7 ps, hold -11.8 ps against +8.4 ps (the flow's session times ``cfg_clk``'s phase window at 100 ps in every corner where sign-off takes 50 ps at FF, as in record 016).
``signoff run --release`` on the same database, with these figures and the empty pending list committed (commit 98813bb, ``runs/signoff_clean_release.txt``)::

  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS motion_estimator: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks
----------

``make own-checks``, run by ``make signoff`` on the final database (``runs/own_checks_clean.txt``): scan shift (10,792 of 10,792 flops on 16 chains), region utilization, clock report, cell census, SLVT share and its self-test, floorplan, four-state and ``LANES`` all pass.
The clock report reads a skew of 68.1 ps at SS and 57.7 ps at FF (limits 80 and 60), and input leads of 86.2 to 107.0 ps at SS and 47.6 to 58.2 ps at FF on all nine macros (vector memories 55.8 and 56.1 ps at FF), so the pending list's last row was removed.
``make views-check`` read back 39 of 39 items of the views and rejected the truncated abstract.

The four-state check's log of this run was cut: ``scripts/fourstate.sh`` copied the simulation's output to ``/dev/stderr``, which reopened the log file and wrote over it, so the log holds only the self-test's lines.
The check's verdict stands in the simulation's own log (``FOURSTATE PASS``, 0 unknown values in 10,075 samples), and the script now writes each simulation's output to a file and prints it; its whole log was seen in a run outside ``make signoff``.

Not done
--------

The ECO stage's hold insertion is still not seen to give a clean routed database (record 016).
A variant that, after a failed incremental route, takes every signal wire off and routes again from the global routes was tried on a copy of the closure pass's routed database with record 016's test plan, at 6 threads beside the sign-off runs; the router found the global routes for all nets and ended its first iteration with 25,196 violations, as the route stage does (25,129), and was stopped in its second iteration, about 80 minutes after it began, to free the machine for the release run and CI.
The same test alone on 12 threads, after the release run, came down to 35 violations in its 7th and 8th iterations, 55 minutes in, where the route stage of the same database had reached none, so the full re-route does not settle the four chains either, and the cause is more likely where the chains stand (at second-stage pins of the pass-through, under its bus) than the incremental mode.
It is not part of the flow.
