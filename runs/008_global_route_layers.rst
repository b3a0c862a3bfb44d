008 Global route with the upper layers opened
=============================================

The clock database of record 007, with its 12,000 delay cells, went to global routing with the stock adjustment of 0.25 on every layer.
After 24 extra iterations, at about a minute each, the router still reported overflow, so the run was stopped.
A probe of three iterations on the same database showed where::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M4              627664        171084           27.26%             3 /  0 / 724
  M6              582836        240021           41.18%             2 /  0 / 237
  Total          3681182       1150999           31.27%            10 /  6 / 1079

Nearly all of it was horizontal, between x = 80 and 160 um and y = 120 and 160 um, over banks 2 and 3 beside the middle channel.
The banks block M1 to M4, so the fetch data that leaves the middle channel for the outer fields can cross them only on M6, which also carries the pass-through.
M5 to M7 have no cell pins to reach, so their adjustment is now 0.10, and M2 to M4 keep 0.25.
The same probe then ended with one overflowed edge, and the flow's global route with none after five extra iterations.

Hold delays inserted under global-route parasitics were slow for another reason: every ``insert_buffer`` and every pass of ``repair_timing -hold`` routed the dirty nets again (``updateDirtyRoutes`` under ``IncrementalParasiticsGuard``), and one round spent over ten minutes on 107 endpoints.
The delay chains are now inserted under the placement estimate and timed on the routes afterwards, and ``repair_timing -hold`` is left to the ECO stage after detailed routing.

.. list-table::
   :header-rows: 1

   * - global-route stage, five lanes
     - setup WNS / TNS, SS
     - hold WNS / TNS, FF
     - overflow
   * - record 004 (no hold repair)
     - -302.7 ps / -17.1 ns
     - -183.5 ps / -168.9 ns
     - 0
   * - this run, before repair
     - -74.1 ps / -6.3 ns
     - -52.9 ps / -0.52 ns
     - 0
   * - this run, after the first round
     - -18.1 ps / -0.02 ns
     - -4.7 ps / -0.02 ns
     - 0
   * - this run, after the second round
     - -19.3 ps / -0.02 ns
     - -4.7 ps / -0.01 ns
     - 0

Usage is 27.4% (M3 41.5%, M6 33.8%), area 20,854 um2 (61%).
The worst setup path is a port path through its hold delays, ``pass_in_data[304]`` to ``u_pass_through.first_stage[304]_reg``, whose register is clocked 53 ps before the mean arrival that the input delay counts from::

                      505.0  505.0   clock network delay (propagated)
                      550.0 1055.0 v input external delay
     1    5.3   94.0   99.0 1168.0 v hold_cts1_17468808/Y (HB2xp67_ASAP7_75t_R)
     1    0.9   37.9  138.5 1306.4 v hold_cts1_17478809/Y (HB4xp67_ASAP7_75t_R)
     1    1.0   39.1  117.2 1423.6 v hold_cts2_5418555/Y (HB4xp67_ASAP7_75t_R)
                      452.5 1452.5   clock network delay (propagated)
                             -19.3   slack (VIOLATED)

One delay cell drives 23.8 fF against a limit of 23.04 fF.
