Integration notes
=================

``motion_estimator`` is delivered as a hard macro for the SoC top.
It is one flat level with its own clock trees, power grid up to M9 and scan chains.
The hand-off views are built by ``make views`` into ``build/motion_estimator/views/``: GDS, LEF abstract, netlist, Liberty at SS and at FF (each written in an OpenROAD session with one corner loaded), SPEF and the SDC of each mode.

Clocks
------

``core_clk`` runs at 1.0 GHz and ``cfg_clk`` at 500 MHz.
``cfg_clk`` must come from a divider of ``core_clk`` whose rising edges follow every other rising edge of ``core_clk``, because the block times the paths between the two clocks as synchronous and has no synchronizer between them.
The block's constraints allow ``cfg_clk`` to reach its pin 0 to 100 ps after ``core_clk`` at SS and 0 to 50 ps after it at FF.
A later arrival at the pin eats into the hold margin of the paths from ``core_clk`` registers to ``cfg_clk`` registers, so the top must keep the divider's skew inside that window.
The register port is timed against ``cfg_clk`` alone, so the top must launch and capture it on the divided clock.
Both trees of the block are built to one insertion delay, which the Liberty view gives as the clock pins' latency.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` may be asserted and released asynchronously.
Each is synchronized in its own domain by two flip-flops on assertion and on release, so the domain enters reset on the second rising edge of its clock after the pin falls, and the clock must run for that to happen.
The handshake outputs of the domain are low from that edge until two edges after the pin rises.
The pass-through has no reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - external delay in and out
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
   * - scan, clocks and resets
     - south
     - both
     - 500 ps in ``func``, 3 ns in ``shift``

Every input is captured and every output launched by a register, apart from the reset gating of the handshake outputs.
The budgets count from the mean clock arrival at the block's registers, and they assume a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load at each pin.

Power
-----

The supply pins ``VDD`` and ``VSS`` are straps on M9.
M8 and M9 carry the block's supply, and signals use only M1 to M7, so the top may route over the block on M8 and above only with its power grid.
The static drop limit of 2% per rail applies to the block as measured from its M9 pins.
The drop of the SoC grid up to those pins adds to it, so the top must budget its own share of the chip's supply tolerance on top of the block's.

Scan
----

The block has 16 scan chains, 15 on ``core_clk`` and one on ``cfg_clk``, shifted at 100 MHz with ``scan_enable`` high.
Scan cells have only an inverted output, so a chain can invert the data that it shifts.
``scan_enable`` also drives the test enable of every clock gate.
In functional operation ``scan_enable`` must be held low.
