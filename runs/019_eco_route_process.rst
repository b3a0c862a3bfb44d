019 ECO insertion: one process per route attempt
================================================

Record 018 left the ECO stage's hold-delay insertion without a clean routed database on a realistic plan: on 40 chains from the clean rebuild's routed database, the second and third route attempts ended with the same 19 violations whatever nets had lost their wires.
This record finds the cause, changes the stage (commit cbea1d1), tests it on plans of 40 and 120 chains, and rebuilds and signs off the block with the changed flow.

Every test below ran on a copy of the routed database of record 018's rebuild (``7_route.odb``, byte for byte that of record 017) in a scratch build folder, on 7 or 8 threads, two runs side by side.

Cause
-----

Three tests read the router's own counts.

1. Nothing changed: the routed database read in a fresh session, incremental global route started and ended with no change, and ``detailed_route`` with the flow's settings (a probe script outside the flow).
   Pin access took 8.2 minutes, and the 0th iteration stopped at 70% with ``[ERROR DRT-1231] Pin u_fetch_unpack.block_current\[146\]_reg/SE does not have access point``, with no violation counted.
   So that error does not come from the ECO's new cells: every new ``detailed_route`` on this routed database stops on that untouched scan-enable pin, as the first attempt did in records 016 and 018.

2. Same session after the error: ``flow/eco_apply.tcl`` of commit 5b80409 on the 21 endpoints of the 40-endpoint plan that are not SRAM write-data pins.
   The first route counted 9 violations before it stopped on the same pin; the second, in the same session with that pin's net ``net7424`` off, counted 9 violations already at 10% of its 0th iteration, went to 56, 14, 18 and back to 9, and kept 9 for 18 iterations; the third, after 632 nets had lost their wires, again counted 9 at 10% of its 0th iteration before its own 2,169, and was stopped.
   Record 018's runs show the same: the first route had counted 19 when it stopped, the second began with 19 at 10% and ended with the same 19 in an identical report, and the third too, after 22 or 846 nets had lost their wires.
   A route that follows a stopped route in the same session starts from the stopped route's violations and never clears them.

3. Fresh session: a copy of ``flow/eco_apply.tcl`` (outside the flow) that takes ``net7424``'s wire off before its first route, on the whole 40-endpoint plan of record 018 with its 19 write-data chains at window bank 3.
   Its only route ended clean::

     [INFO DRT-0199]   Number of violations = 48.     (0th iteration)
     [INFO DRT-0199]   Number of violations = 1.
     [INFO DRT-0199]   Number of violations = 1.
     [INFO DRT-0199]   Number of violations = 0.      (3rd iteration)

   15.6 minutes of routing after 7.5 minutes of pin access.

So the 19 violations of record 018, and the column beside window bank 3 that they named, were left over from the stopped first route, and neither the new cells' places nor the write-data chains held them.
Record 018's conclusion that the next test should take the write-data chains out of the plan, or give the new cells room, does not stand.

The change
----------

Commit cbea1d1 splits the stage.
``flow/eco_apply.tcl`` swaps the cells, inserts the chains, legalizes the new cells, takes the wires off the touched nets, ends the incremental global route and writes ``7_eco_placed.odb``; with no chains it writes ``7_eco.odb`` as before.
``flow/eco_route.sh`` then runs ``flow/eco_route.tcl`` once per attempt, each in an openroad process of its own, at most ``ECO_ROUTE_ATTEMPTS`` (4) times.
From the second attempt on, the nets that the last attempt names lose their wires first (the net of a DRT-1231 pin, or the signal nets of the violation report and every signal net whose global route comes within ``ECO_RIP_MARGIN`` of a violation, as in record 018), and the database is written again before the route, so that an attempt that stops keeps them off for the next.
The first clean attempt writes ``7_eco.odb``; if none is clean the stage stops the flow and keeps the last database as ``7_eco_failed.odb``.
Each attempt has its log (``logs/7_eco_route_N.log``) and violation report (``reports/eco_route_drc_N.rpt``).

Tests of the stage
------------------

``flow/eco_apply.tcl`` and ``flow/eco_route.sh`` of commit cbea1d1, run by a script in a scratch build folder on the stage's plan files (``flow/eco.tcl`` was not run, since the plans are the test's), two runs side by side on 8 and 7 threads:

.. list-table::
   :header-rows: 1

   * - plan
     - attempt 1
     - attempt 2
     - time
   * - 40 endpoints of record 018 (19 write-data inputs of window bank 3)
     - stopped on DRT-1231 at ``block_current[146]_reg/SE``, 19 min
     - ``net7424`` off; 48, 1, 1, 0 violations; clean, 35 min
     - 54 min
   * - 120 endpoints of least hold slack (8.4 to 14.6 ps) in the plan of ``ECO_HOLD_MARGIN`` = 20, 24 of them write-data inputs of window bank 3
     - the same, 21 min
     - ``net7424`` off; 92, 4, 4, 1, 1, 0 violations; clean, 38.5 min
     - 60 min

Before and after, on the 40-endpoint plan:

.. list-table::
   :header-rows: 1

   * - stage of commit
     - routes
     - result
   * - 5b80409 (record 018), attempts in one session
     - DRT-1231; 19 violations; the same 19 after 846 nets off; stopped
     - no routed database
   * - cbea1d1, one process per attempt
     - DRT-1231; clean in the 3rd iteration of the second
     - ``7_eco.odb``, 0 violations, 54 min

Both wrote ``7_eco.odb`` after ``check_placement``, with 40 and 120 new cells, none failing legalization.
The first attempt's DRT-1231 costs about 20 minutes on every ECO route of this block; the stage is bounded at four attempts of 20 to 40 minutes each.
A probe script (outside the flow) timed the 40 endpoints on the 40-chain test's routed database before and after the stage, on extracted routes in the slow, typical and fast corners with the ``func`` constraints: worst hold slack at them went from 8.4 to 53.7 ps, and their worst setup slack from 190.1 to 75.3 ps (the database after also has the stage's 25 threshold swaps).
The probe did not read the whole design's slack, the 120-chain database was not timed, and neither test database went through the sign-off's DRC and LVS: the router's count of 0 violations is the only check of their routes.

``make eco-test`` repeats the second test: it copies the routed database and the stage's swaps into ``build/motion_estimator/eco_test/`` and runs the two scripts on ``tests/cases/eco_hold_120.tcl``, which ``scripts/eco_test_plan.sh`` (``make eco-test-plan``) writes from ``flow/eco.tcl`` at ``ECO_HOLD_MARGIN`` = 20; run on record 018's routed database with the flow's settings, the script gave the committed plan byte for byte.
The target was not run through ``make`` in this record; its two commands were, by a script: on the 120-endpoint plan as above, and with ``ECO_ROUTE_ATTEMPTS`` = 1, a run that must fail, which stopped on the first attempt's DRT-1231, kept ``7_eco_failed.odb`` and exited 1.

Rebuild and sign-off
--------------------

``make signoff`` ran in a fresh clone at commit 5b2fe7a (the flow of commit cbea1d1; later commits changed no stage input) from an empty build folder on a replaced machine, with the specification's lock beside the clone.
The flow took 1 h 47 min to the views (synthesis 11:40, views 13:27): global route without overflow at +10.4 ps setup and -9.9 ps hold on estimated wires, detailed route clean after 17 iterations in 44.7 minutes on 12 threads, and the ECO stage swapped 25 cells on 4 paths and found no hold endpoint for a chain (``eco: no hold chains, nothing to route``), so ``flow/eco_route.sh`` was not reached on this database.
The three hand-off views under ``views/`` came out byte for byte as committed, and every figure below equals record 017's.

The sign-off run inside it (``--record``, about 40 minutes) ended::

  SIGNOFF PASS motion_estimator: 29 passed; not applicable: frozen, antenna, levels, faults, record

with figures equal to the committed runs/signoff.csv (setup +16.7 ps at SS, hold +8.4 ps, cell area 8,643.4 um2, wire 575,560 um, power 62.8 mW; runs/signoff_019.txt).
``make own-checks`` then passed every check on the final database (scan shift, regions, clock report at SS and FF, cell census, SLVT share and its self-test, floorplan, four-state and ``LANES`` runs); each key line of record 018's excerpt was found unchanged in the new logs (runs/own_checks_019.txt).
CI (``.ci/run`` with an empty HOME) passed at commit 5b2fe7a from a fresh clone, 16 passed and 0 failed in 20 minutes, beside the rebuild.

``signoff run --release`` on the same database in the same clone (commit 5b2fe7a, whose runs/signoff.csv holds the same figures) ended ``SIGNOFF PASS motion_estimator: 30 passed; not applicable: frozen, antenna, levels, faults``, its record check comparing 15 of 15 items (runs/signoff_019_release.txt).

``make eco-test ROUTE_THREADS=8`` then ran through ``make`` in the same clone on the rebuilt routed database, beside the release run, and exited 0 in 46.3 minutes: attempt 1 stopped on DRT-1231 at ``block_current[146]_reg/SE`` after 21 minutes, and attempt 2, with ``net7424``'s wire off, routed clean with 92, 4, 4, 1, 1 and 0 violations, as in the scripted test above.
Its database was not timed and not put through sign-off.
