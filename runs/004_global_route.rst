004 Global route of the five-lane placement
===========================================

The clock database of record 003 was routed globally on M2 to M7 with a layer adjustment of 0.25.
A first attempt that ran ``pin_access`` ahead of the router spent eight minutes on access points and then needed more than ten of the fifty extra iterations (about 40 s each on the shared machine) to remove its first overflow, so it was stopped.
Without the separate access pass, and with ten extra iterations allowed, the router ended with no overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              616330        214144           34.75%             0 /  0 /  0
  M3              797233        305736           38.35%             0 /  0 /  0
  M6              582836        184851           31.72%             0 /  0 /  0
  Total          3895623       1080719           27.74%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 00:08:00

The routed wires showed 218 slew violations that the placement estimate had hidden, the worst on the input of the staging buffer (829 ps against 320 ps at ``u_fetch_unpack.window_data[280]_reg/D``), and those slews took setup to -271 ps.
``repair_design`` inserted 343 buffers in 217 nets, and setup repair at both corners then resized 540 cells, inserted 111 buffers and cloned 20 cells on 753 endpoints.

.. list-table::
   :header-rows: 1

   * - slow corner, func
     - after the tree (placement estimate)
     - global route, before repair
     - global route, after repair
     - after legalization and the incremental route
   * - setup WNS / TNS
     - +17.8 ps / 0
     - -270.6 ps / -57.8 ns
     - +10.2 ps (repair margin 10 ps)
     - -302.7 ps / -17.1 ns
   * - hold WNS / TNS, fast corner
     - -179.1 ps / -113.5 ns
     - -265.6 ps / -196.3 ns
     - not repaired (record 003)
     - -183.5 ps / -168.9 ns
   * - overflow
     - 
     - 0
     - 0
     - 0

Legalization after the repair and the incremental route undid part of it.
The worst path of the saved database runs from the tag register of the window read to the SAD array's row registers, through a placement buffer tree whose second stage now sees a 397 ps edge::

     8   72.3  397.2  125.5  820.7 ^ place3722/Y (BUFx3_ASAP7_75t_R)
    23   34.6  142.9  476.1 1296.8 ^ place3719/Y (BUFx5_ASAP7_75t_R)
    25   35.9  127.1  172.3 1469.1 ^ place3718/Y (BUFx5_ASAP7_75t_R)

The stage must time the database after the incremental route and repair again there, so that what it writes is what it judged.
Hold was not repaired at this stage either, for the reason given in record 003.
