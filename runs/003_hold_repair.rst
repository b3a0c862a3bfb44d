003 Hold repair after the tree
==============================

With the gates upsized and ``cfg_clk`` balanced, the tree of the five-lane placement had a spread of 444 to 558 ps over the ``core_clk`` registers at the slow corner (mean 513 ps), and ``cfg_clk`` stood at 612 ps including its 100 ps of late source latency.
Setup repair at both corners then took 4 buffers and 25 resized cells to reach +17.8 ps.
Hold was far off at the fast corner, on 8,844 endpoints::

  [INFO RSZ-0046] Found 8844 endpoints with hold violations.
  worst slack min -179.1
  tns min -113501.8

The worst endpoints are the register-port inputs and scan inputs captured by ``cfg_clk``.
Their external delay counts from the reference register's early arrival, without source latency, while the capturing register takes the late one with the SDC's 100 ps window, so each such input needs about 150 ps of delay in this two-corner session (the fast corner's own window is 50 ps at sign-off)::

  263.7  263.7   clock network delay (propagated)
    0.0  263.7 ^ input external delay
    2.0  265.6 ^ cfg_rst_n (in)
    2.8  268.5 v _59437_/Y (INVx3_ASAP7_75t_L)
  398.9  398.9   clock network delay (propagated)
        -148.4   slack (VIOLATED)

Hold repair worked through the endpoints at about 200 passes a minute, and ``-max_iterations`` did not stop it:

.. list-table::
   :header-rows: 1

   * - hold repair
     - passes
     - hold WNS
     - hold TNS
     - area added
   * - none
     - 0
     - -179 ps
     - -113.5 ns
     - 0
   * - bounded at 1,500 passes (did not stop)
     - 1,680
     - -131 ps
     - -63.9 ns
     - 0.9%
   * - unbounded, on the earlier tree (record 002)
     - 8,890
     - -100 ps
     - -37.5 ns
     - 4.0%

To reach a routed database and a whole sign-off run before the day's stop, this pass was routed without hold repair (``HOLD_REPAIR=0`` for the clock and global-route stages), so hold is a known open class of violation.
It is to be closed by a repair in the flow with a true bound, or by an ECO on the routed database.
