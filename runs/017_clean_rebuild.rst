017 Clean rebuild: SRAM lead steps, local hold chains
=====================================================

The closure pass (record 016) passed sign-off, but its database was built in pieces and the project's clock report found vector memory 0 leading its input registers by 39.9 ps at FF against 40.
This run rebuilt the block with one ``make signoff`` from an empty build folder in a fresh clone, after one fix in the tree stage, and a first attempt at it exposed a fault of the bulk hold repair that is fixed here as well.

SRAM lead steps
---------------

The tree stage adds delay buffers in front of an SRAM's clock pin until the macro leads its registers by about 110 ps at SS.
It counted 25 ps for each buffer, the delay of a BUFx4 behind a BUFx4, but since record 016 the SRAM's own clock buffer is a BUFx12f, and the first BUFx4 of a chain takes the pin over from it.
On the placed closure database, with the chains grown one buffer at a time (``flow/clock_balance.tcl`` of commit 63ab98e)::

  sram lead: u_vector_memory_0.u_ram 203.2 ps ahead of 74 registers (clock pin 284.7 ps)
  sram lead: u_vector_memory_0.u_ram 1 more delay buffers, 48.0 ps a buffer
  sram lead: u_vector_memory_0.u_ram 1 more delay buffers, 25.5 ps a buffer
  sram lead: u_vector_memory_0.u_ram 104.1 ps ahead of 74 registers (clock pin 383.8 ps)

The fixed step had put four buffers on each vector memory at once and overshot to 78.6 ps.
Each round now sizes a chain from the step that its previous round measured, rounded down, so a chain stops short of the target, and the first round adds one buffer to learn the step.
``scripts/clock_report.tcl`` on the tree database of this change reads the vector memories' input leads at 58.1 and 58.8 ps at FF, where the closure pass's tree gave leads of 43 to 57 ps and its routed database 39.9 ps on vector memory 0.

Shared hold chains
------------------

The first clean rebuild (commit 63ab98e) left global route at setup -196.9 ps, and its detailed route was stopped::

  2   26.7  621.2  373.8 1498.4 ^ hold_grt1_15814818/Y (HB4xp67_ASAP7_75t_R)
            626.7   34.8 1533.2 ^ u_fetch_unpack.window_data[763]_reg/D (SDFHx1_ASAP7_75t_L)
                            -196.9   slack (VIOLATED)

The bulk hold repair of ``flow/hold_delays.tcl`` lets up to four loads of one net share a chain, and places it at the first load's pin.
Here the second load, ``block_following[251]``, was far from the first, and the weak delay cell drove the wire between them at 621 ps of slew.
The repair checks a chain against the endpoint's setup slack from the cells' own delay, which does not see such a wire.
The closure pass had the same rule and was spared only by where its loads fell.
Loads now share a chain only within ``HOLD_SHARE_RADIUS`` (10 um) of the first load.
Global route also stops the flow when setup is more than ``GRT_SETUP_STOP`` (30 ps) short, so that no such database goes on to an hour of detailed routing.

.. list-table::
   :header-rows: 1

   * - global route
     - closure pass (record 016)
     - commit 63ab98e
     - commit b03c1ea
   * - round 0, hold chains
     - 953 cells in 844 chains
     - 912 cells in 809 chains
     - 959 cells in 856 chains
   * - round 0, after its route
     - setup -250.4 ps, hold -11.1 ps
     - setup -397.7 ps, hold -73.0 ps
     - setup -26.2 ps, hold -9.9 ps
   * - round 1, hold chains
     - 72 cells in 72 chains
     - 412 cells in 359 chains
     - 69 cells in 69 chains
   * - end of stage
     - setup +13.2 ps, hold -11.1 ps
     - setup -196.9 ps, hold -26.0 ps
     - setup +10.4 ps, hold -9.9 ps
   * - overflow
     - none
     - none
     - none

The clock tree and its repair gave the same slack in all three (setup +17.8 ps, hold -6.5 ps, with 4,337 delay cells in 2,870 chains and 191 hold buffers of ``repair_timing`` in the two clean rebuilds), since the new rule split no chain there.
