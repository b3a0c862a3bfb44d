015 Release run and its sign-off
================================

The release database was built by ``make signoff`` in a fresh clone with an empty build folder at commit 98cfe56, through synthesis, placement, the tree, global and detailed routing.
Its ECO stage crashed twice in OpenSTA (record 014), and once wrote a database from which extraction had dropped the router's patches, which sign-off's lvs found as 15 M2 shapes of the database missing from the GDS (the DEF of that database had none of the 92,261 patch rectangles of the routed one).
The stage was mended three times, and ``make gds`` then went on from the routed database with the flow of commit b3d7e8c; the later commits up to the sign-off run (bb3b06f) change only the sign-off configuration and the pending list.
``make views`` wrote the hand-off views, ``make views-check`` read them back, and the whole ``signoff run --record`` and ``signoff run --release`` ran side by side on 6 and 5 cores.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 48,273 cells, 6,724.4 um2
   * - placement (ideal clocks)
     - setup +51.2 ps
   * - clock tree and hold repair
     - setup +11.4 ps, hold -6.6 ps (flow), 4,883 hold cells
   * - global route, two repair rounds
     - setup +10.6 ps, hold -6.4 ps (flow), no overflow
   * - detailed route
     - clean after 23 iterations, 70 minutes on 12 threads
   * - ECO, extracted, three corners
     - setup -33.5 -> +7.5 ps with 87 swaps, hold -16.3 ps (flow)
   * - final database
     - 56,734 cells without fill and taps (``scripts/cell_census.tcl``)

Sign-off
--------

The whole run with ``--record`` (``runs/signoff_release.txt``, ``runs/signoff.csv``)::

  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 171 pins over; worst u_pass_through._340_/A 0.4129 ns (at most 0.32), u_pass_through.first_stage[177]_reg/SI 0.4022 ns
          fail slew/func/FF: 23 pins over; worst u_fetch_unpack.g_current[0].u_clock_gate.u_icg/SE 0.3614 ns (at most 0.32)
  OPEN  slack        34 of 36 items passed
          fail hold/func/FF: -0.009428 ns (at least 0), pass_in_data[344] to u_pass_through.first_stage[344]_reg/D; 63 of 22813 endpoints miss
  PASS  rtl          7 of 7 items passed, 3880 s
  PASS  mutants      2 of 2 items passed (90 % and 95 %)
  figures: setup_slack_ns=0.007525 hold_slack_ns=-0.009428 power_mw=62.493 cell_area_um2=8602.4 wire_length_um=5.7901e+05 synth_cells=47640
  SIGNOFF OPEN motion_estimator (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run with ``--release`` on the same database ended ``SIGNOFF FAIL``, since its bars admit no open item, with the same slack and electrical items failing.

.. list-table::
   :header-rows: 1

   * - figure
     - record 009
     - release run
   * - setup slack, SS
     - -12.8 ps
     - +7.5 ps
   * - hold slack
     - -33.3 ps (SS, one scan input), -14.5 ps at FF on 64
     - -9.4 ps at FF on 63, met at SS and TT
   * - slew misses at SS
     - 463 (worst 690 ps)
     - 171 (worst 413 ps)
   * - capacitance misses
     - 15
     - 0
   * - ports without a buffer
     - 70
     - 0
   * - rtl
     - 127 registers unpaired
     - pass
   * - cell area
     - 9,291.3 um2
     - 8,602.4 um2
   * - wire length
     - 678,720 um
     - 579,015 um
   * - power at the workload
     - 62.8 mW
     - 62.5 mW
   * - verdict
     - ``SIGNOFF FAIL`` (rtl, electrical; slack open)
     - ``SIGNOFF OPEN`` (slack, electrical)


Hold at FF misses on the pass-through's first stage only (``pass_in_data[344]`` to ``u_pass_through.first_stage[344]_reg/D``, -9.4 ps).
Those registers stand in the west column, and their leaf is clocked about 50 ps after the fast corner's mean (331 ps against about 283 ps in the flow's global-route timing), where at SS it sits near the balance target; the column's long clock wires shrink less from SS to FF than the cells.
The flow's hold repair, with both corners in one session, timed their inputs against a reference register clocked before the fast corner's mean and so needed more delay than sign-off; the inputs then got chains that fit their setup slack, 9.4 ps short at sign-off.
The slew misses at SS lie on the pass-through crossing and on the first stage's scan inputs; at TT and FF the worst are the clock gates' scan-enable pins, whose net was buffered at placement with the enable free.

Own checks on the final database
--------------------------------

``make own-checks`` in the clone::

  FAIL  scan-shift
  pass  regions
  FAIL  clock-report
  pass  cell-census
  pass  vt-share
  pass  vt-share-self-test
  pass  floorplan
  pass  fourstate
  pass  lanes

The scan check found 2,038 of the 10,792 scan flops on no chain::

  FAIL 2038 scan flops on no chain, for example g_field[0].u_span_align.word_even[100]_reg, ...
  8754 of 10792 scan flops on 16 chains, 897-bit pattern per chain

The reorder after the tree moved scan_out only where a port buffer sat on the old last flop's QN net; where placement repair had put a wire buffer between them, scan_out stayed on the old last flop, now inside its chain, and the flops after it were left off.
Commit a829375 walks back from scan_out through buffers that drive that path alone, and fails if it cannot.
With it, the clock-tree stage of the same tree database gives::

  10792 of 10792 scan flops on 16 chains, 898-bit pattern per chain, polarity expected from the netlist / seen at scan_out
  SCAN_SHIFT PASS 0 failed

That database was not routed again in this run.

The clock report holds the tree within its skew limits (68.1 ps at SS and 57.7 ps at FF against 80 and 60) and fails on banks 4 and 5 only, whose input lead at FF is 19.7 and 18.8 ps against 40 (record 013).

Views
-----

``make views-check`` on the release views, after its liberty check was taught that the three reserved bits of the vector word have no arc::

  39 passed, 0 failed
  views_readback rejected the truncated abstract, as it must

The abstract and both Liberty models are committed in ``views/``, and ``signoff run --only rebuilt`` holds them to the ones just built::

  PASS  rebuilt      3 of 3 items passed, 2 s

DRC
---

The drc check runs the deck on a sample of 77 of the die's 384 windows of 10 um.
Besides the whole run's draw, two more draws of the release GDS (``--seed 2`` and ``--seed 3``) passed::

  PASS  drc          3 of 3 items passed, 1077 s     (seed 2)
  PASS  drc          3 of 3 items passed, 1079 s     (seed 3)

The windows of each draw are in the run's ``drc`` folder as ``window*.gds``; which of the 384 they were, and how far the three draws overlap, was not extracted.

