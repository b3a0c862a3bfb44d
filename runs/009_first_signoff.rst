009 Detailed route and the first whole sign-off run
===================================================

The global-route database of record 008 was routed in detail on 12 threads with at most 30 iterations.
The router started from 25,909 violations and ended clean at its 26th iteration, 55 minutes in; its last stubborn iterations took up to 26 GB::

  [INFO DRT-0199]   Number of violations = 25909.    (iteration 0)
  [INFO DRT-0199]   Number of violations = 6573.     (iteration 1)
  [INFO DRT-0199]   Number of violations = 96.       (iteration 4)
  [INFO DRT-0199]   Number of violations = 39.       (iterations 7 and 8, M3 shorts and spacing at supply vias)
  [INFO DRT-0199]   Number of violations = 0.        (iteration 26)
  [INFO ANT-0002] Found 0 net violations.

Extracted with the kit's rules in the ECO stage, the routed design read -32.1 ps setup at SS and -33.4 ps hold at FF in the flow's two-corner session.
The first ECO round (sizing, hold delays, port buffers and ``repair_design``, then the touched nets routed again) was stopped after 23 minutes in its incremental global route, which ran maze routing in a session without the layer adjustments of record 008.
The adjustments are now set in the ECO stage too, but a second try with them, on a copy of the routed database, was still in the same step after 10 minutes with 3,611 nets to route again, so the reroute of the touched nets needs another approach, and ``ECO_ROUNDS`` is 0 until a round has completed.

The database was then finished (fill, supplies, DEF) and streamed to GDS, and ``signoff run`` ran whole on it in both modes at SS, TT and FF; the verdict, with the pending annotations removed, is in ``runs/signoff_route.txt``::

  SIGNOFF FAIL motion_estimator (not signed off): 25 passed; failed: rtl, electrical; open: slack;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

That is the second run, with ``--record``, which wrote the 13 main figures to ``runs/signoff.csv`` (setup -12.8 ps, hold -33.3 ps, 62.8 mW, 678,720 um of wire); the first run had failed ``record`` only for want of that file.
The electrical and rtl rows of ``signoff/pending`` were added after the recorded run had started, so it still counted them as failed.

What passed: routing, drc (on the deck's sampled windows), lvs, ir, power, grid, clocks, corners, parasitics, sdc, constrained, exceptions, crossings, equiv, structure, placement, macros, gatesim, design, bench, coverage, mutants, size and lock.
What failed, each now a row of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - setup, func SS
     - -12.8 ps on 7 endpoints
     - SAD lane differences after the span aligners; the margin went to the incremental global route
   * - hold, SS and TT
     - -33.3 ps on one endpoint (``scan_in[0]``)
     - a scan input with no delay chain
   * - hold, FF
     - -14.5 ps on 64 endpoints, -355 ps in all
     - pass-through and fetch port registers; left for the ECO round
   * - slew and capacitance
     - 463 pins over 320 ps at SS (worst 690 ps), 15 over 23.04 fF
     - delay chains placed at an SRAM's origin rather than at its pin (``u_window_bank_0.u_ram/wd_in[127]`` is driven from 80 um away)
   * - port buffers
     - 70 ports
     - register port, handshakes and scan ports reach logic directly; the flow buffers no port
   * - rtl, registers
     - 127 of 10,911 registers
     - synthesis names the flops of the cadence detector's 8 x 8-bit difference arrays by 32-bit word (``difference1[1][3]`` of the netlist is bit 3 of the second word), so the check pairs them with the wrong RTL bits; equiv against the synthesized netlist and the gate-level bench pass

The delay chains at the SRAM pins and the port buffers have fixes in the committed flow (chains placed at the load pin, ``buffer_bare_ports`` in the ECO stage) that this database does not have yet.
The rtl item needs flop names kept through synthesis, which changes the netlist and so waits for the next full pass.

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/scan_shift.sh`` on the final netlist
     - PASS, all 10,823 scan flops on 16 chains (15 of 707 or 708 on ``core_clk``, one of 214 on ``cfg_clk``) shift a 900-bit pattern
   * - ``scripts/region_utilization.tcl``
     - PASS, every region under 85% (field channel 1 at 74.1%, core 47.7% of row area without fill)
   * - ``scripts/clock_report.tcl`` at SS and FF
     - ``core_clk`` registers 420 to 540 ps at SS (mean 468, skew 120 ps), ``cfg_clk`` 457 to 461 ps; the window banks lead their registers by 49 to 80 ps at SS and 27 to 58 ps at FF, so 10 of the 18 macro sides at SS and all 18 at FF are outside the planned 60 to 80 ps

The full tables are in ``runs/own_checks_route.txt``.

A run of ``--only electrical`` on the same database after the pending rows were added reported the check as open, so those rows match its items.
