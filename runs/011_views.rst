011 Hand-off views and their read-back
======================================

The hand-off views were built by ``make views`` from the finished database of run record 009 (flow of commit d057fbe, no ECO round).
The database, its GDS, DEF and synthesis netlist were copied into a build folder of their own, and ``make`` was told to take the GDS as up to date (``-o``), so that only the views were made.
The release views will come from the database that the flow rebuilds, and every figure below is one of the record 009 database.

On 4 threads, with other jobs on the machine, ``make views`` took 8 to 9 minutes, of which about 1 went to the abstract, the netlists and the extraction, 1 to 1.5 to each of the four SDC sessions and 1.5 to each Liberty session.
``make views-check`` read everything back in about 2 minutes, and its self-test took as long again.

Cause and fix
-------------

The first Liberty script read the SDC with its driving cells and then gave every input ``set_drive 0``.
That does not remove a driving cell in OpenSTA, so the model still counted the ``BUFx4_ASAP7_75t_R`` on the clock ports into its arcs.
Against the model written from an SDC without ``set_driving_cell``, the clock tree path of ``core_clk`` came out 36 to 38 ps longer and the hold arc of ``core_rst_n`` 32 to 34 ps larger at SS.
Each Liberty session now reads the resolved SDC of its corner with those lines dropped.

The bloated abstract closed every occupied layer, M8 and M9 included, so it covered the block's own M9 supply pins and left the top no way over the block.
M8 now carries the 28 supply straps as obstructions and M9 the supply pins alone.

The SDC was written once, for ``func`` at SS.
The reference pin of the port budgets and the ``cfg_clk`` window both change with the corner (for ``core_clk`` the clock pin of ``u_fetch_unpack.block_current[94]_reg`` at SS and of ``u_sad_array.block_current[156]_reg`` at FF), so each mode is now written at SS and at FF, after the SPEF as in sign-off.
The netlist was written once, with the fill and tap cells, and now comes in a logical and a physical variant.

.. list-table::
   :header-rows: 1

   * - view
     - first scripts
     - this run
   * - abstract, M8 and M9
     - obstructed over the whole outline
     - 28 straps as obstructions on M8, 42 supply pins on M9
   * - netlist
     - one, with 372,421 fill and tap cells
     - logical (63,406 instances) and physical (435,827, with supplies)
   * - SDC
     - ``func`` at SS
     - ``func`` and ``shift`` at SS and FF
   * - Liberty SS, ``core_clk`` clock tree path, min / max (rise)
     - 339.5 / 544.7 ps
     - 303.4 / 506.9 ps
   * - Liberty SS, ``core_rst_n`` hold (rise / fall)
     - 216.3 / 259.2 ps
     - 182.6 / 227.2 ps
   * - Liberty FF
     - not run in this record
     - written in a session of its own

Read-back
---------

``scripts/views_readback.sh`` reads each view with the tool that consumes it and fails on a view that is missing, empty or unreadable.
All 39 items passed::

  PASS  lef  1504 signal pins on their planned edges, north and south on M5 or M7, west and east on M4 or M6
  PASS  lef  supply pins VDD (21 shapes) and VSS (21 shapes), all on M9
  PASS  lef  obstructions over the whole outline on M1 to M7, 28 supply straps on M8, none on M9
  PASS  netlists  63406 logical and 372421 fill and tap instances make the 435827 of the physical netlist
  PASS  sta_func_ss  every loaded driver annotated from the SPEF (679 drivers without a load)
  INFO  sta_func_ss  worst setup -12.8 ps, worst hold -33.3 ps
  PASS  liberty  every port has an arc but the 5 constant ones: scan_enable {axil_bresp[1]} {axil_bresp[0]} {axil_rresp[1]} {axil_rresp[0]}
  PASS  liberty  no combinational arc from pass_in to pass_out, both ends registered
  PASS  gds  fakeram_256x128: 6 references to an empty cell
  PASS  gds  435827 cell instances besides the vias, as in the physical netlist

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - result
   * - abstract
     - OpenROAD, with the technology LEF
     - 230.31 x 154.98 um, every pin on its planned edge and layer, supplies on M9 only, M1 to M7 closed, pin count equal to the netlist's ports
   * - logical and physical netlist
     - OpenROAD, with the cell and SRAM LEFs
     - both linked, nine SRAM macros each, no fill or tap cell in the logical one
   * - netlist, SPEF and the four SDC files
     - OpenSTA, one session for each mode and corner
     - every SDC read without a warning, every loaded driver annotated, both clocks timed
   * - both Liberty views
     - OpenSTA, the block as an instance under a wrapper with the netlist's ports
     - linked without a warning, setup, hold and clock-to-output arcs on both clocks at SS and FF
   * - GDS
     - KLayout
     - one top cell ``motion_estimator`` inside the abstract's outline, the SRAM macros as references to empty cells (6, 2 and 1), no other empty cell, as many cell instances as the physical netlist

The 679 drivers without parasitics drive nothing: 613 dummy loads of the clock tree, 64 unused read-data outputs of the vector memories and two outputs in the stall control.

The flat timing of the read-back equals sign-off's for this database (run record 009): -12.8 ps of setup and -33.3 ps of hold at SS, and -14.5 ps of hold at FF in ``func``.
In ``shift`` the same sessions read a worst hold of +36.4 ps at SS and +7.9 ps at FF, where the README's status row reports misses at every corner.
These sessions are no sign-off, and the difference was not followed further here.

The Liberty views, read at the top with zero external delays, give these arcs (the worse of rise and fall).

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - FF
   * - ``core_clk`` clock tree path, min / max (rise)
     - 303.4 / 506.9 ps
     - 185.3 / 328.3 ps
   * - ``cfg_clk`` clock tree path, min / max (rise)
     - 416.7 / 431.5 ps
     - 243.5 / 252.5 ps
   * - ``pass_in_data[0]`` setup / hold
     - -152.4 / 213.7 ps
     - -146.3 / 175.2 ps
   * - ``pass_out_data[0]`` clock-to-output, max
     - 531.8 ps
     - 310.7 ps
   * - ``axil_awaddr[0]`` setup / hold on ``cfg_clk``
     - 209.0 / 217.7 ps
     - 57.2 / 141.9 ps
   * - ``axil_rdata[0]`` clock-to-output on ``cfg_clk``, max
     - 556.9 ps
     - 315.6 ps

No arc starts or ends at an SRAM macro, so the headers of both files say that none rests on the macros' typical-only views.

Self-test and what was not checked
----------------------------------

The self-test (``scripts/views_readback.sh --self-test``) runs the read-back on a copy of the views whose abstract is cut to its first half.
It failed there and on nothing else, as it must::

  FAIL  lef  the tool ended with status 1, see .../views_truncated_readback/lef.log:
          [ERROR ODB-0292] LEF data from .../views_truncated/motion_estimator.lef is discarded due to errors
  FAIL  lef  the abstract has no signal pins and the netlist 1504 ports
  views_readback rejected the truncated abstract, as it must

Not checked: the abstract in a top-level floorplan and route (there is no top yet), the GDS against the DRC and LVS decks (sign-off's checks), and the Liberty views against flat timing of a top.
The Liberty views carry no power data and give ``VDD`` and ``VSS`` as plain pins, the abstract has no antenna data, and the SRAM macros are timed on their typical views at both corners.
The views were built from the record 009 database, not from the release database.
