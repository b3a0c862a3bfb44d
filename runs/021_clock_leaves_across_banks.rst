021 Clock leaves across the window banks
========================================

Record 020 left one miss in sign-off: 133.4 ps of clock slew at TT against 60 ps, at 9 of 10,797 clock pins.
This record finds its cause, mends it at the tree stage, and lays the block out again at the RTL of record 020.

Cause
-----

The nine pins were all registers that the tree builder had clustered with a leaf buffer on the far side of a window bank.
Each bank blocks M1 to M4, and M5 to M7 over it carry the fetch data, so a leaf wire to such a register has to cross over the bank or go round its end.
On the worst leaf, ``clknet_leaf_13_u_fetch_unpack.current_clk[1]`` (a BUFx12f at (121.6, 98.8) with 16 registers within 6 um and ``block_previous[203]_reg`` at (151.0, 103.7), across bank 3), the global-route guides of record 020 ran 141.9 um, 134.0 um of them on M2 and M3, down to the bank's lower end at y = 65 um and back up; the detailed route followed them (140.4 um).

A fresh global route of the same tree-stage database (``5_cts.odb`` of record 020, the stage's layers and adjustments) took that leaf over the bank on M5 and M6 in 103 um of guides.
The detour came from the global-route stage's repair rounds: their incremental routes re-route each net whose pins moved, and between that fresh route and the stage's ``6_grt.odb``, 896 clock nets had changed; the most lengthened were the leaves that crossed a bank (+39 to +79 um each, mostly on M2 and M3).

Read from a database's own guides with the TT views, the clock-pin slew of record 020's global route was 139.3 ps at ``block_previous[203]_reg/CLK`` and over 60 ps at the same 9 pins that sign-off named, so the miss can be judged at global route.
``make grt-clock-slew`` (``scripts/grt_clock_slew.tcl``, commit 29df1b3) makes that reading a check against the 60 ps limit; it fails on record 020's global-route database with 9 of 10,806 pins over.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - commits
     - change
     - result, and where the run was stopped
   * - b0f66ca, 761720d
     - a register across a macro from its leaf buffer moves to the nearest leaf of the same clock source on its own side, up to twice as far away as its own (93 moved); the global route after the repair rounds made afresh
     - tree, repair and global route (the stage as before) on a copy of record 020's placed database, then a fresh global route of the result: two registers of ``u_sad_array`` had gone to a leaf 76 and 48 um away, whose fresh guides ran 94.6 um on M2 and M3 only, and read 64 and 58 ps at TT; the layout run of these commits was stopped in global route
   * - 813f97c, 761720d
     - only a nearer leaf is taken (81 moved, 12 left across)
     - layout run from the placed database of this record's clean build: at global route, the fresh route after the rounds took the leaf of the two registers above round bank 2's end (141 um, 104 on M2 and M3; 114 and 108 ps at TT), and changed the routes that the rounds had repaired on: setup from +13.1 to -12.4 ps, hold at FF from -27.3 ps (-44.1 in all) to -42.9 ps (-1,374 in all), with 109 ps of clock skew at FF on the worst hold path from a fresh route of one upper tree net; stopped in detailed routing
   * - b36e6f7, 410413b
     - registers left across a macro get a copy of their leaf buffer on their side, at the same tree level (7 buffers for 12 registers); the fresh route after the rounds is taken out again
     - the layout of this record, below

Layout
------

The layout of this record was built by ``make gds views`` in a clone at commit 410413b, on a build folder whose stages up to placement had run from empty at commit 8bc3cf0 in a fresh clone (same stage inputs; the placed database is byte for byte that of record 020), 08:36 to 10:22.
The tree stage moved 81 registers and added 7 leaf buffers for 12 (``reports/clock_sides.txt``).
Global route ended without overflow at -26.0 ps setup (pass-through and fetch input paths carrying hold delays) and +1.8 ps hold; ``make grt-clock-slew`` passed on it (worst register pin 35.1 ps, 44.0 ps at an SRAM clock pin).
Detailed route was clean; the ECO stage read -52.8 ps after routing and +5.0 ps after 200 threshold swaps on 56 paths, planned hold cells at 35 endpoints (1 short of setup slack, ``u_control_registers.picture1[28]_reg/SI``), and its route was clean in the third attempt after DRT-1231 in the first two.

Sign-off
--------

``signoff run --record`` on that build folder (runs/signoff_021.txt) ended::

  SIGNOFF FAIL motion_estimator (not signed off): 26 passed; failed: slack, clocks, rebuilt

- ``clocks``: the clock slew at TT passes, worst register pin 31.8 ps (133.4 ps in record 020), so its pending row was removed. One register's port skew misses: ``u_sad_array.g_lane[3].lane_woven_reg`` at 542.4 ps against the port registers' mean of 490.3 ps at SS, 52.1 ps against 50.
- ``slack``: hold passes (+5.2 ps); setup at SS misses by 20.1 ps at 81 pass-through input paths (``pass_in_data[282]`` to ``u_pass_through.first_stage[282]_reg/D``, 637 ps in all), which the ECO stage's own timing had read at +5.0 ps.
- ``rebuilt``: the committed Liberty views were those of record 020; the views of this layout were committed afterwards (commit 9f9d425). Sign-off was not run again at that commit.

Figures: setup -20.1 ps, hold +5.2 ps, cell area 8,772.5 um2, wire 589,590 um, power 63.0 mW (runs/signoff.csv).
The project's own checks (runs/own_checks_021.txt) passed except ``check-floorplan``, which stopped on a synthesis report that the copy of the build folder had left out; run again with it, it passed. ``core_clk`` register skew 56.1 ps at SS and 55.6 ps at FF.

Open after this record: the setup miss on the pass-through input paths and the one port-skew miss, both on signoff/pending. Neither was worked on; no further layout run was made in this record, ``signoff run --release`` was not run, and ``make signoff`` was not run as one command.
