007 Hold repaired in bulk after the tree
========================================

Record 003 left hold at -179 ps on 8,844 endpoints, and ``repair_timing -hold`` worked through them at about 200 passes a minute.
The endpoints of the fast corner, counted on that database, fell into three groups::

  cfg_clk   u_control_registers  D    214   median -116 ps
  core_clk  u_fetch_unpack       D    517   median  -63 ps
  core_clk  (every region)       SI  2,400 and more, median -5 to -38 ps

Three causes were found and each was treated at its root.

``cfg_clk``'s arrival window of 0 to 100 ps was source latency, so every path that started and ended on ``cfg_clk``, and every register-port input, paid the whole window as hold pessimism, since the early launch and the late capture both counted from the divider.
The window is now uncertainty between the two clocks only (hold from ``core_clk`` to ``cfg_clk``, setup from ``cfg_clk`` to ``core_clk``), and the register port is timed against ``cfg_clk`` alone, as the top launches it on the divided clock.

The clock gates of the netlist were RVT and the tree's buffers LVT.
From FF to SS the gates slowed more than the buffers, so branches balanced at one corner were apart at the other: the fetch registers sat 73 ps before the mean at SS and 55 ps after it at FF, which cost both setup and hold on the 512 fetch inputs::

  SS  u_fetch_unpack.entry[280]_reg/CLK  442.4  (reference register 516.8)
  FF  u_fetch_unpack.entry[280]_reg/CLK  302.3  (reference register 247.1)

The tree stage now turns every gate to the buffers' flavor before the tree is built; the fetch regions then sit 8 to 17 ps after the mean at both corners (``scripts/clock_report.tcl``).

The remaining misses are real: scan inputs fed straight from the previous flop's ``QN``, and port registers with a minimum input delay of zero.
``flow/hold_delays.tcl`` gives every endpoint short of the margin a chain of HB delay cells at its own pin, sized from the cells' fast-corner delay and trimmed so that 2.7 times that delay, the slow-corner cost, stays inside the endpoint's setup slack less a 40 ps reserve.
A first trial placed each chain between driver and load, and the weak cells then drove 9 fF wires, which took setup to -274 ps; chains now stand at their loads.
After two passes, ``repair_timing -hold`` takes the few endpoints left (output ports and shared nets).

The pass-through columns were inclusive regions, and the legalizer would not put the new delay cells in front of the stage registers inside them (DPL-0017), nor clock buffers that the tree had placed there (DPL-0036).
The columns are released after the tree, when the stages are placed and only move by legalization.

.. list-table::
   :header-rows: 1

   * - five lanes, after the tree (placement estimate)
     - setup WNS / TNS, SS
     - hold WNS / TNS, FF
     - area
   * - record 003, before hold repair
     - +17.8 ps / 0
     - -179.1 ps / -113.5 ns
     - 19,571 um2
   * - this run, before repair
     - -22.9 ps / -0.1 ns
     - -119.7 ps / -108.9 ns
     - 
   * - this run, after repair
     - -6.3 ps / -0.02 ns
     - -3.8 ps / -0.004 ns
     - 20,662 um2 (61%)

Delay cells: 11,439 in the first pass (8,000 chains), 84 in the second, then 697 buffers from ``repair_timing -hold``; the stage took 5 minutes in place of the earlier 45.
590 endpoints were left to ``repair_timing`` for want of setup slack.
One chain shared by many loads drove 22 fF with a 533 ps edge; the global-route stage's ``repair_design`` is left to mend it.
