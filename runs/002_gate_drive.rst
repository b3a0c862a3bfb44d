002 Drive of the field clock gates
==================================

With the SRAMs on their own buffers, the registers below the three field gates still arrived about 120 ps after the other gated subtrees (633 to 643 ps against 500 to 530 ps).
Hold repair at both corners then worked through the scan inputs of every field register, and after 2,700 passes the worst hold slack was still -150 ps with a TNS of -110 ns, at 1.7% more area.

The gate itself is the largest step of the path.
The RTL instantiates ``ICGx1_ASAP7_75t_R``, which drives the wire to the root buffer of a 626-register subtree: 154 ps from ``CLK`` to ``GCLK`` for field gate 0, against about 100 ps for the gates of smaller subtrees.
A stronger gate of the same function was tried on the tree checkpoint (``5_1_tree.odb``), with the two first field gates swapped in place:

.. list-table::
   :header-rows: 1

   * - field gate 0
     - ICGx1 (R)
     - ICGx2 (L)
     - ICGx4 (L)
     - ICGx8DC (L)
   * - gate delay, CLK to GCLK
     - 154 ps
     - 66 ps
     - 45 ps
     - 27 ps
   * - mean register arrival
     - 633 ps
     - 534 ps
     - 505 ps
     - 486 ps

The clock stage now upsizes every gate whose registers lag the mean of ``core_clk`` by more than 30 ps, one drive step a round (``ICGx2``, ``ICGx4``, ``ICGx8DC``), after the SRAM buffers and before ``cfg_clk`` is balanced.
The swap keeps the netlist's function and pins, so no other stage is affected.
