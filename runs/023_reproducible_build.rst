023 A build that repeats
========================

Record 022's ``make signoff`` from an empty build folder at commit ce7c972 ended ``SIGNOFF FAIL`` on ``rebuilt`` alone: its layout was not the one whose views were committed, because the tree-repair stage gave another database from the same inputs.
This record finds the step that does not repeat, takes it out of the session in which it misbehaves, and builds the block again from a clean checkout.

The step that does not repeat
-----------------------------

The tree-repair stage (flow/cts_repair.tcl at ce7c972) was run four times from record 022's clean tree database (``5_1_tree.odb``, md5 7906fd96), three times at four threads and once at one, with a copy of the script that writes the database after each step.
Every database up to the one written just before ``optimize_mirroring`` was the same in all four runs; the mirroring gave four different results:

.. list-table::
   :header-rows: 1

   * - database written after
     - runs alike
   * - scan reorder, SDC read
     - 4 of 4 (f76f7261)
   * - setup repair, legalisation
     - 4 of 4 (06437a1f, 2682df30)
   * - hold delays, passes 1 and 2
     - 4 of 4 (5dbf5a7c, bcadf346)
   * - ``repair_timing -hold``, legalisation
     - 4 of 4 (aab0efee, 9ad6149b)
   * - ``optimize_mirroring``
     - none: HPWL 461,087.8, 461,088.6, 461,089.0 um at four threads (20,106 cells mirrored), 461,088.8 um at one thread (20,108); record 022's two builds had 461,089.8 and 461,090.6 um

``optimize_mirroring`` run in a new session on the database written just before it (9ad6149b), with nothing else done in that session, gave the same database in three of three runs (f7cab0db, 20,108 cells, 461,091.0 um).
The placement stage's mirroring, in the session that repaired and legalised the placement, had given the same database in every build (844bdef8); run in a new session on the legal database read back from disk, it gives that same database again (two runs), so the change below leaves synthesis to the tree as it was.
The global-route stage, run again from record 022's clean tree-repair database, gave the same database (d3163032).
The OpenROAD in use is a binary without sources, so what in the session's history the mirroring depends on was not traced further.

Change
------

Commit 665ddd2: flow/place.tcl and flow/cts_repair.tcl end with the legal database (``4_2_legal.odb``, ``5_2_repair.odb``); flow/place_mirror.tcl and flow/cts_mirror.tcl read it in a session of their own, run ``optimize_mirroring`` first, write the stage's database and then its reports.
The new tree-repair stage, run twice from the same tree database, wrote the same ``5_2_repair.odb`` (9ad6149b) and the same ``5_cts.odb`` (f7cab0db) both times; the new placement stage wrote ``4_place.odb`` 844bdef8.
The stage's reports are now read on the mirrored database with the SDC read after the parasitics (tree stage: setup -34.7 ps, hold -8.1 ps, against -34.2 and -6.9 ps in record 022's clean build, whose reports came before the mirroring).

Two builds side by side
-----------------------

Two fresh clones at commit 665ddd2 ran ``make gds views`` side by side from empty build folders (21:55 to 23:14, four threads a stage and twelve for the routes, both routes at once).
Every stage's database was the same in both, byte for byte, and the same as the single-stage runs above where those ran:

.. list-table::
   :header-rows: 1

   * - file
     - md5, both builds
   * - ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``, ``4_1_global.odb``
     - 34312672, 4cf7b27a, 65f8bbf8, a778d702
   * - ``4_2_legal.odb``, ``4_place.odb``
     - 14ee68e0, 844bdef8
   * - ``5_1_tree.odb``, ``5_2_repair.odb``, ``5_cts.odb``
     - 7906fd96, 9ad6149b, f7cab0db
   * - ``6_grt.odb``, ``7_route.odb``, ``7_eco.odb``, ``6_final.odb``
     - 42f20ef7, e9ab9052, ec3cba34, e13f19e1
   * - views: LEF, SS and FF Liberty, netlist
     - 54040902, bdf34172, f11eef09, e7422caf

The GDS differed in its timestamps alone (the library's and 178 cells' header records) and the SPEF in its ``*DATE`` line.
Commit da3fa4d writes the GDS without timestamps and the SPEF with ``*DATE "not recorded"``; with it, ``make gds views`` in both build folders redid the finishing stage onwards and gave the same GDS (884d79c8), the same SPEF (644b2faa) and the same files throughout the views folder, the LEF and Liberty views as before.
The SDCs of each mode and corner and the physical netlist were the same in both builds too.

The layout
----------

Stage figures of that build (flow reports, slow and fast corners on the estimates):

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - tree repair (after mirroring)
     - -34.7 ps
     - -8.1 ps
   * - global route
     - +11.6 ps
     - -2.9 ps
   * - detailed route (ECO's extraction)
     - -4.1 ps
     - -3.3 ps
   * - ECO: 6 threshold swaps, 12 BUFx2 hold cells
     - +7.1 ps
     - planned
   * - ECO route
     - clean in the first attempt, no DRT-1231
     -

Its views (Liberty at SS and FF; the LEF is unchanged) are committed at d575935, with signoff/pending empty.
``signoff run`` (without ``--record``) on that build folder at commit da3798a, with the lock beside the checkout, ended ``SIGNOFF PASS motion_estimator: 30 passed`` (23:21 to 23:38): setup +6.3 ps at SS (``pass_in_data[455]`` to ``u_pass_through.first_stage[455]_reg/D``), hold +5.3 ps at FF, cell area 8,706.8 um2, wire 572,090 um, power 62.6 mW (estimate).

make signoff from a clean checkout
----------------------------------

``make signoff SIGNOFF_OUT=...`` in a fresh clone at commit da3798a (flow of da3fa4d, views of d575935, the README alone changed since), with an empty build folder and the specification's lock beside the clone, ran from 23:20:54 to 00:39:28: the flow to the views in 59 minutes (detailed route 19 minutes on 12 threads, ECO route clean in its first attempt), the sign-off run in 15 and the own checks in 4.
Every stage's database and every view came out byte for byte as in the two builds above (third build).
The sign-off run inside it (runs/signoff_023.txt) ended::

  SIGNOFF PASS motion_estimator: 29 passed; not applicable: frozen, antenna, levels, faults, record

and ``make own-checks`` passed every check (runs/own_checks_023.txt); make exited 0.
Figures (runs/signoff.csv, written by that run):

.. list-table::
   :header-rows: 1

   * - figure
     - record 022 (built stage by stage)
     - record 023 (make signoff, clean checkout)
   * - setup at SS
     - +14.3 ps
     - +6.3 ps, ``pass_in_data[455]`` to ``u_pass_through.first_stage[455]_reg/D``
   * - hold
     - +5.0 ps
     - +5.3 ps at FF (+5.7 SS, +8.1 TT)
   * - cell area
     - 8,750.5 um2
     - 8,706.8 um2
   * - wire
     - 581,700 um
     - 572,090 um
   * - power (estimate)
     - 62.9 mW
     - 62.6 mW
   * - ECO
     - 180 BUFx2, route clean in attempt 3
     - 6 swaps, 12 BUFx2, route clean in attempt 1
   * - ``core_clk`` register skew, SS / FF
     - 56.1 / 55.6 ps
     - 56.1 / 55.6 ps (the tree stage is the same)
   * - SRAM input leads, SS / FF
     - 87.4-116.6 / 47.5-66.7 ps
     - 87.4-116.6 / 47.5-66.7 ps

Setup at SS is 8 ps less than on record 022's layout, which came from another mirroring of the same repaired placement; it is met.

``signoff run --release`` on the same build folder, in that clone updated to commit 4043964 (README and run records only), ended ``SIGNOFF PASS motion_estimator: 30 passed``, the record compared in 15 of 15 figures (runs/signoff_023_release.txt).
CI (``.ci/run`` in a fresh clone at commit 4043964 with an empty HOME) ended 16 passed, 0 failed, in 13 minutes, beside the release run.

Open after this record: why ``optimize_mirroring`` depends on the session's history (the binary has no sources); the hold-chain overshoot and the DRT-1231 stops of earlier records, which this record did not work on.
