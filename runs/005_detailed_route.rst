005 Detailed route and the first sign-off checks
================================================

The global-route database of record 004 (55,400 instances, 50,700 nets, no overflow) went to the detailed router on eight threads, with at most 30 passes.
The first attempt stopped at once, because the router no longer takes its layers as arguments::

  [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers now come from ``set_routing_layers`` alone.
The second attempt spent six minutes on pin access and then worked through its first pass at about a minute per tenth of the die::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 30% with 4363 violations.
      Completing 60% with 8469 violations.
      Completing 80% with 11740 violations.

The first pass took 17 minutes (2 h 08 min of CPU, 10.8 GB) and left 20,739 violations, most of them end-of-line keep-outs, shorts and spacing on M2 and M3, where the standard-cell pins are reached::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4
  EOL                  0      0    901      0    260      0    153
  Metal Spacing      132      0    435      0   1889      0    258
  Short                0      1   1962     78    568     22    376
  eolKeepOut           0      0   4803      0    819      0    833
  Total wire length = 630027 um.
  Total number of vias = 641602.

The second pass brought the count down to 7,121 at 90% of the die::

      Completing 90% with 7121 violations.

At that point the day's stop was reached and the router was stopped, about 32 minutes after its first pass began, so no routed database was written.
At this rate the router needs several more passes, and record 004's setup miss of -303 ps would still stand after it.
The rtl check of the layout checks below was stopped with it, still in its SAT step.

Because no routed database existed by then, the whole sign-off run was not made.
The checks that read only the netlist and the placement were run instead, on the synthesized netlist and on the global-route database with fill cells added (``finish.tcl`` and ``stream_gds.py`` run on it unchanged), which also tried the finishing and hand-off scripts.

.. list-table::
   :header-rows: 1

   * - sign-off check
     - result
     - database
   * - lock, design, size, bench, coverage, mutants
     - pass
     - netlist
   * - sdc, constrained, exceptions
     - pass (early run)
     - global route
   * - placement, macros, grid, crossings, equiv
     - pass
     - global route with fill
   * - structure
     - fail: ``axil_bresp`` and ``axil_rresp`` are constant outputs
     - global route with fill
   * - clocks
     - could not run: no routed net to extract
     - global route with fill

The constant outputs are the register port's response codes, which are OKAY on every access, so they are now listed under ``[[allow]]`` with that reason, after which structure passed (7 of 7).
Routing, antenna, drc, lvs, power, ir, parasitics, slack, clocks and electrical are still unjudged, and so is the layout picture of the routed block.
