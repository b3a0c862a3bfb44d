018 ECO insertion: routes again from the nets in violation
============================================================

The ECO stage inserts hold delay chains on the routed database (``flow/eco_apply.tcl``), routes the touched nets again incrementally and stops the flow if the route ends with violations.
Its insertion path had never given a clean routed database (records 016 and 017), and the signed-off database did not need it.
This record finds why the incremental route did not finish on the test of record 016, changes the stage, tests it on two plans, and rebuilds and signs off the block with the changed flow.

Cause
-----

The test of record 016 put four delay chains at the pass-through's second-stage inputs ``u_pass_through.data_out[0..3]`` on a copy of the closure pass's routed database.
Its third route attempt ended with 39 violations, 34 of them shorts, and the router's last 22 iterations changed nothing and took no time (``reports/eco_route_drc.rpt`` of that test)::

  violation type: Short
        srcs: net:net5378 net:net5918
        bbox = (195.4410, 74.3680) - (195.5260, 74.4000) on Layer M6
  ...
       14  srcs: net:net5378 net:net5918
        6  srcs: net:_36840_ net:net5374
        5  srcs: net:net5301 net:net5376
        5  srcs: net:net5374 net:net5432

Read from that database, each short pairs a net that the ECO had routed again with an untouched one: ``net5374``, ``net5376`` and ``net5378`` run from placement buffers far to the left to the new cells ``eco_hold_1`` to ``eco_hold_3`` at x = 220 um, and ``net5918`` is the untouched input of ``data_out[259]``.
Taking the old wire off such a net puts an 80 um route back into the crowded pass-through channel, and the router kept the untouched neighbours' wires, so the new wires were left on top of them.
The full re-route variant of record 017, which takes every signal wire off, came nearer: its log, read after it was stopped, had come down to 3 violations by its 8th iteration, at a cost of an hour and 27 GB.

Test on the pass-through plan
-----------------------------

On that same database, the 13 nets that the violation report names (both sides of every short) lost their wires, and one more ``detailed_route`` on 8 threads took them from their global routes::

  [INFO DRT-0199]   Number of violations = 120.      (0th iteration)
  [INFO DRT-0199]   Number of violations = 4.
  ...
  [INFO DRT-0199]   Number of violations = 0.        (6th iteration)

It took 16.4 minutes, 9 of them in pin access, which every ``detailed_route`` on this database repeats however few nets it routes.

The change
----------

``flow/eco_apply.tcl`` now treats a route that ends with violations like one that stops on a pin without access point (DRT-1231): every signal net that the report names loses its wire and the route runs again, up to ``ECO_ROUTE_ATTEMPTS`` (4) routes in all, after which the stage stops the flow with the report's name.
Since commit 5b80409 every signal net whose global route guides come within ``ECO_RIP_MARGIN`` (1 um) of a violation loses its wire as well, each attempt keeps its own report (``eco_route_drc_N.rpt``), and a stage that stops writes its database as ``7_eco_failed.odb`` for reading.
A supply is never taken off, nor a cell; a clock net only where a violation names no signal net.
The report's net names keep the escaped brackets of flattened names (``bank_data_odd\[165\]``), as the database has them, so the report is read token by token and not as a Tcl list, which had dropped the escapes (the first version of the change, commit 17a99ef, stopped on that).
A DRT-1231 pin is looked up from the log's escaped name as well.

Test on a plan of 40 endpoints
------------------------------

The pass-through plan is one corner of the block.
A plan of the size that the ECO stage is meant for was taken from the clean rebuild's routed database: the ECO stage run with ``ECO_HOLD_MARGIN`` = 20 (in a scratch build folder, as a test) planned chains at 6,232 endpoints, far beyond an ECO, and its 40 endpoints of least hold slack in the flow's session (8.4 to 13.6 ps) were kept: 19 write-data inputs of window bank 3's SRAM, 12 window-write data registers, 4 SAD-array and lane registers, and five others, one HB4xp67 each.
``flow/eco_apply.tcl`` then ran on that plan on 8 threads, beside other runs.

.. list-table::
   :header-rows: 1

   * - route attempt
     - commit e1b04e4 (named nets)
     - commit 5b80409 (and every net within 1 um)
   * - 1
     - stopped at 0th iteration's 60%, DRT-1231 on ``u_fetch_unpack.block_current[146]_reg/SE``, an untouched pin; its net loses its wire
     - the same
   * - 2
     - 67, 20, 20, 19 violations, then 19 until the 30th iteration
     - the same
   * - 3
     - 22 nets named; 39 violations after the 0th iteration, then the same 19
     - 846 nets; 2,484, 247, 187, 37, 22, then the same 19
   * - 4
     - stopped by hand, as the third had repeated the second
     - stopped by hand

The violation reports of the second and third attempts are identical line for line.
Each route first spends 8 to 20 minutes in pin access and the 0th iteration over the whole die, whatever it has to route.
The same pin stopped the test of record 016 too, so the first attempt of every ECO route on these databases fails on it.

The 19 violations: twelve shorts (M2 to M5), four end-of-line spacings between ``bank_data_odd[165]`` and ``net10422`` on M2, three end-of-line keep-outs between a window-write register and ``window_data[581]``, and one short between the supply and ``net14649``, a net of a new delay cell, on M3.
Ten of them lie at x = 123.4 to 123.7 um, y = 118.4 to 124.4 um, 4 um left of window bank 3's pin edge (x = 127.7 um, write-data pins from y = 108 to 145 um), and involve its write-data nets (``bank_data_odd[165]`` drives ``wd_in[37]``, ``bank_data_odd[175]`` ``wd_in[47]``): the test's chains for those inputs were inserted at the pins and legalized into the channel on their left, among the tree stage's hold cells (``hold_cts1_*``), whose nets (``window_data[432]``, ``net10422``) are the other side of several of the violations.
Routing 846 nets again around them changed none of the 19, so the neighbours' wires are not what holds them; what the attempts share are the new cells' places, the pin access that the router computes from them, and the global routes of the touched nets, which are not computed again between attempts.

Rebuild
-------

``make signoff`` in a fresh clone at commit e1b04e4 (the change above, before the rip-up margin), from an empty build folder, with ``THREADS`` = 4 and the detailed route on 12 threads, 01:20 to 03:10 for the flow (1 h 50 min to the views; detailed route 52.4 minutes of routing, clean after 17 iterations, peak 21.3 GB).
Every stage gave the figures of record 017: global route setup +10.4 ps and hold -9.9 ps without overflow; the ECO stage's session setup -6.3 to +11.1 ps with 25 swaps and hold -11.8 ps, and a hold plan of one endpoint without the setup slack for a chain, so the insertion path did not run.
The final database ``6_final.odb`` is byte for byte the one of record 017; the GDS differs in its header's date, and two of the written SDC views in the order of their derate lines.

The sign-off run inside ``make signoff`` found no specification lock beside the fresh clone (``N/A lock``), so it was stopped after its first checks, and ``make`` went on to the project's own checks, which all pass (``runs/own_checks_018.txt``: scan shift 10,792 of 10,792 flops on 16 chains, clock skew 68.1 and 57.7 ps, the same macro leads as record 017, four-state 0 unknown values in 10,075 samples, ``LANES`` 5, 9 and 13).
With the lock placed beside the clone, the same command, ``signoff run signoff/motion_estimator.toml -D build=build/motion_estimator --out build/signoff_record --record``, was run on the same database (``runs/signoff_018.txt``, 37 minutes)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  ...
  figures: ... cell_area_um2=8643.4 wire_length_um=5.7556e+05 power_mw=62.842 period_ns=1 setup_slack_ns=0.016736 hold_slack_ns=0.008396 ...
  SIGNOFF PASS motion_estimator: 29 passed; not applicable: frozen, antenna, levels, faults, record

The recorded figures equal those committed in ``runs/signoff.csv``, which the run left unchanged.

The rip-up margin (commit 5b80409) changes the ECO stage's inputs again.
In the same clone, brought to commit 5b80409, ``make gds views`` ran the ECO stage, finishing, the GDS and the views again from the routed database of the rebuild (the earlier stages' inputs are unchanged, so ``make`` kept them); the plan was the same single endpoint without the setup slack for a chain, the stage swapped the same 25 cells, ``6_final.odb`` came out byte for byte the same, and ``signoff run --only rebuilt`` passed on its views (3 of 3).

Release run
-----------

``signoff run --release`` in the same clone at commit 5b80409, on the database rebuilt there from the ECO stage, with the figures and the empty pending list committed (``runs/signoff_018_release.txt``, 42 minutes)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS motion_estimator: 30 passed; not applicable: frozen, antenna, levels, faults

Not done
--------

The ECO stage's hold insertion still does not give a clean routed database on the 40-endpoint plan, and that path stays open.
Taking wires off does not reach the 19 violations; the next attempt has to change what the attempts share: the new cells' places or the touched nets' global routes.

One such attempt was run as a test outside the flow: a copy of ``flow/eco_apply.tcl`` of commit 5b80409 that gives each new cell one free site on either side in legalization (``set_placement_padding -instances``), on the same 40-endpoint plan.
Its first route stopped on the same pin (DRT-1231), and its second ended with 30 violations (90 after the 0th iteration), 23 of them on one column at x = 123.4 to 123.7 um, y = 118.4 to 125.4 um, beside window bank 3's write-data pins as before; the third was stopped for want of time, and the padding is not in the flow.
What holds that column was not found: it is not the macro's keep-out, whose edge is at x = 125.7 um (``MACRO_HALO`` = 2).
The 19 write-data chains of window bank 3 are the likeliest cause, so the next test should take them out of the plan, or place them where the data come from, away from the macro's pin edge.
