Integration notes
=================

``motion_estimator`` is delivered to the SoC top as a hard macro of 230.31 x 154.98 um on ASAP7.
It is one flat level with nine SRAM macros, two clock trees, a power grid up to M9 and 16 scan chains.
The top receives the views that ``make views`` writes into ``$(BUILD_DIR)/views`` (``build/motion_estimator/views`` by default), and ``make views-check`` reads each of them back with the tool that consumes it (``scripts/views_readback.sh``).
Figures marked with a run record come from the views of that run, not from the release database.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner or mode
     - read back by
   * - ``motion_estimator.gds``
     - finished layout with the kit's cell layouts merged; the SRAM macros are references to empty cells
     -
     - KLayout
   * - ``motion_estimator.lef``
     - abstract with outline, signal pins, supply pins and obstructions
     -
     - OpenROAD, with the kit's technology LEF
   * - ``motion_estimator.v``
     - netlist without fill and tap cells and without supply connections
     -
     - OpenROAD, OpenSTA
   * - ``motion_estimator_physical.v``
     - netlist with all cells, fill and taps included, and the ``VDD`` and ``VSS`` connections
     -
     - OpenROAD
   * - ``motion_estimator_ss.lib``, ``motion_estimator_ff.lib``
     - timing model of the extracted block
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), mode ``func``
     - OpenSTA, as an instance under a wrapper
   * - ``motion_estimator.spef``
     - parasitics of the routed block
     - both corners
     - OpenSTA, with the netlist
   * - ``motion_estimator_func_ss.sdc``, ``_func_ff.sdc``, ``_shift_ss.sdc``, ``_shift_ff.sdc``
     - the block's constraints, resolved
     - one file for each mode and corner
     - OpenSTA, with the netlist and the SPEF

The GDS holds the layout of the block and of the kit's standard cells (``asap7sc7p5t_28`` in the L and R flavors).
The top must supply the layouts of the three SRAM macros under the names below at stream-out, because the kit gives them as LEF abstracts only.

.. list-table::
   :header-rows: 1

   * - macro
     - references
     - instances
   * - ``fakeram_256x128``
     - 6
     - ``u_window_bank_0.u_ram`` to ``u_window_bank_5.u_ram``
   * - ``fakeram_256x64``
     - 2
     - ``u_vector_memory_0.u_ram``, ``u_vector_memory_1.u_ram``
   * - ``fakeram7_64x256``
     - 1
     - ``u_cadence_history.u_ram``

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session with only the cell libraries of its corner loaded, because with both corners in one session the fast model takes the slow corner's clock-to-output.
The model is taken from the resolved ``func`` SDC of its corner with the ``set_driving_cell`` lines removed, since ``write_timing_model`` counts the driving cell of the clock ports into each arc.
The SRAM macros have typical views only and are timed on them at both corners.
No arc of either model starts or ends at an SRAM macro, as the file header states, so the port arcs do not rest on those views.
The block's internal timing does rest on them, which is why the constraints derate the macros by 10%.
``VDD`` and ``VSS`` appear in the Liberty views as pins without arcs.

The kit has one set of extraction rules (``rcx_patterns.rules``), so one SPEF serves both corners.

The SDC files are written by OpenSTA's ``write_sdc`` after the project's constraints have been read with the routed parasitics.
The port budgets then stand as plain delays against a reference register pin, and the files need nothing from the project to be read.
There is one file for each corner because the ``cfg_clk`` window and the reference pin differ between SS and FF.

The Liberty views model the ``func`` mode only.
Scan shift at the top is timed with the netlist, the SPEF and the ``shift`` SDC.

Pins
----

The signal pins lie on the edges and layers of the floorplan, which the read-back checks pin by pin.
The spans are measured from the south-west corner of the outline in the views of run record 011.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge
     - layers
     - span (um)
   * - fetch stream (``fetch_*``)
     - 260
     - north
     - M5, M7
     - x 106.1 to 131.6
   * - pass-through in (``pass_in_*``)
     - 517
     - west
     - M4, M6
     - y 68.8 to 99.7
   * - pass-through out (``pass_out_*``)
     - 517
     - east
     - M4, M6
     - y 68.8 to 99.2
   * - vector stream (``vector_*``)
     - 67
     - south
     - M5, M7
     - x 103.2 to 109.1
   * - clocks and resets
     - 4
     - south
     - M5
     - x 115.0 to 115.3
   * - register port (``axil_*``)
     - 106
     - south
     - M5
     - x 121.2 to 131.2
   * - scan (``scan_enable``, ``scan_in``, ``scan_out``)
     - 33
     - south
     - M5
     - x 165.0 to 168.1
   * - ``VDD``, ``VSS``
     - 21 straps each
     - top face
     - M9
     - see Power

Clocks
------

``core_clk`` runs at 1.0 GHz and ``cfg_clk`` at 500 MHz.
``cfg_clk`` must come from a divider of ``core_clk`` whose rising edges follow every other rising edge of ``core_clk``, because the block times the paths between the two clocks as synchronous and has no synchronizer between them.
The constraints (``constraints/func.sdc``) allow ``cfg_clk`` to reach its pin 0 to 100 ps after ``core_clk`` at SS and 0 to 50 ps after it at FF.
The window is carried as clock uncertainty between the two clocks, so the top must keep the divider's delay and skew inside it.

.. list-table::
   :header-rows: 1

   * - ``cfg_clk`` at its pin
     - paths that lose margin
   * - later than the window
     - hold from ``core_clk`` to ``cfg_clk`` registers and setup from ``cfg_clk`` to ``core_clk`` registers, by the excess
   * - before ``core_clk``
     - setup from ``core_clk`` to ``cfg_clk`` registers and hold from ``cfg_clk`` to ``core_clk`` registers, which have no allowance for an early ``cfg_clk`` at all

The register port is timed against ``cfg_clk`` alone, so the top must launch and capture it on the divided clock as it arrives at the block.
Both trees of the block are built to one insertion delay.
Each Liberty view gives the insertion delay of a clock pin as its ``min_clock_tree_path`` and ``max_clock_tree_path``, and the clock tree of the top must balance its registers against those figures.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` may be asserted and released asynchronously.
Each is synchronized in its own domain by two flip-flops on assertion and on release, so the domain enters reset on the second rising edge of its clock after the pin falls, and the clock must run for that to happen.
The handshake outputs of the domain are low from that edge until two edges after the pin rises.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - asserted alone
   * - ``core_rst_n``
     - ``core_clk``
     - The core is emptied: the vector memories and the cadence statistics count as empty, the field counts go to 0, every region loses its lock and the core waits for a pass header. ``fetch_tready`` and ``vector_tvalid`` stay low. The register port keeps running.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - The registers return to their reset values and the register port's ready and valid outputs stay low. The core keeps running on its copy of the registers until the next pass header.

Neither reset touches the pass-through.

Ports
-----

Every input is captured and every output launched by a register, apart from the reset gating of the handshake outputs.
The budgets count from the mean clock arrival at the block's registers, which the delivered SDC names as a register clock pin near the mean (``-reference_pin``), chosen for each corner.
All minimum external delays are 0, so an input must stay stable until the clock edge has reached the block's registers.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - external delay in and out, ``func``
   * - fetch stream
     - north
     - ``core_clk``
     - 500 ps
   * - vector stream
     - south
     - ``core_clk``
     - 400 ps
   * - register port
     - south
     - ``cfg_clk``
     - 900 ps
   * - pass-through in
     - west
     - ``core_clk``
     - 550 ps
   * - pass-through out
     - east
     - ``core_clk``
     - 450 ps
   * - resets and ``scan_enable``
     - south
     - of the domain
     - 500 ps
   * - scan in and out
     - south
     - both
     - 500 ps

The block was closed with a ``BUFx4_ASAP7_75t_R`` driving each input and a load of 4 fF on each output.
A weaker driver or a larger load makes the port paths slower than the block was timed for.
``axil_bresp`` and ``axil_rresp`` are tied low (every response is OKAY), and ``scan_enable`` is held low in ``func``, so these ports have no arc in the Liberty views.

Pass-through
------------

``pass_out_data``, ``pass_out_valid`` and ``pass_out_tag`` equal ``pass_in_data``, ``pass_in_valid`` and ``pass_in_tag`` two rising edges of ``core_clk`` earlier, always.
The latency is fixed by two free-running register stages, with no reset, no enable and no clock gate, and neither a stall nor a reset of the block changes it.
The first stage stands along the west edge and the second along the east edge, and the 517 bits cross between them on M6 over the window banks.
The Liberty views have setup and hold arcs at ``pass_in_*`` and clock-to-output arcs at ``pass_out_*``, and no combinational arc between them.

Power
-----

The supply pins ``VDD`` and ``VSS`` are 21 vertical M9 straps each, 1.6 um wide at a pitch of 10.8 um, from y = 2.15 to 152.83 um.
``VSS`` straps start at x = 5.36 um and ``VDD`` straps at x = 7.36 um.
Below them the grid has M8 straps of the same width and pitch running west to east.

Sign-off's power check read 62.8 mW on the workload at the typical corner (run record 017), which is about 100 mA on each rail at the slow corner's 0.63 V.
That figure counts the SRAM macros only as their typical Liberty and the assumed 1.5 mW for each window bank and 0.6 mW for each other macro give them, so it is an estimate.
The grid was sized for 75 mW (about 119 mA at 0.63 V), the workload's power with that macro allowance (specification, section Power grid and layers).

The block holds its static drop to at most 2% of the supply on each rail (12.6 mV at 0.63 V), with ideal supplies at its M9 pins.
The drop of the SoC grid up to those pins adds to it, so the top must budget its share of the supply tolerance on top of the block's 2%.

Keep-outs and routing over the block
------------------------------------

The abstract obstructs M1 to M7 over the whole outline, and no top-level cell may be placed inside it.
The top may route over the block on M8 and M9 only, between the block's supply straps.
On M8 the abstract gives the 28 straps as obstructions, and on M9 the 42 supply pins.
A ``VSS`` and ``VDD`` pair takes 3.6 um of every 10.8 um pitch on both layers, which leaves 7.2 um free between pairs.
M9 straps of the top over the block must either lie on the block's pins of the same net or keep to those gaps.

Scan
----

The block has 16 scan chains, 15 on ``core_clk`` and one on ``cfg_clk``, shifted at 100 MHz with ``scan_enable`` high.
In the ``shift`` mode both clocks run at 10 ns, and each port has a budget of 3 ns in and out against each clock (``constraints/shift.sdc``).
Chains are stitched by location after placement (``flow/scan_stitch.tcl``), and each clock's flops are cut into chains of equal length.
After the clock tree each chain is ordered again by leaf net with the same flops (specification, section Scan), so the lengths do not change.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain (release flow)
   * - 0 to 14
     - ``core_clk``
     - 705 or 706
   * - 15
     - ``cfg_clk``
     - 214

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, 10,792 scan flops in all, each port behind a buffer of its own.
Scan cells have only an inverted output, so a chain can invert the data that it shifts.
``scan_enable`` also drives the test enable of every clock gate.
The reset synchronizers are not scanned.
In functional operation ``scan_enable`` must be held low.

Open items
----------

The released views come from the clean rebuild of run record 017 (flow of commit b03c1ea), whose database passes sign-off (``SIGNOFF PASS``) and the project's own checks; the rebuild of run record 018 gave the same database.
The items below remain.

- **Hold margin at FF.** The pass-through's first-stage inputs meet hold at FF with the block's minimum input delay of 0 and are not among the ten worst hold paths, which have 8.4 to 14.6 ps; a top that delivers ``pass_in_*`` later than the mean clock arrival at FF adds to that margin.
- **SRAM corner views.** Timing and power of the macros rest on their typical views, so the figures that depend on them stay estimates.

Power at the workload, by sign-off's power check on the clean rebuild's database, is 62.8 mW at the typical corner, an estimate while the SRAM power is assumed.
