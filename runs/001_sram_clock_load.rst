001 SRAM clock pins on the gate outputs
=======================================

The first tree was built on the placed database of the five-lane netlist (10,620 registers on ``core_clk``, 49 clock gates), with the SRAM clock pins taken off before the tree and connected again afterwards to the nets that had fed them, which are the outputs of their stall gates.
The three field subtrees then reached their registers about 400 ps after the rest of ``core_clk``, and the slow corner showed a setup slack of -412 ps and a hold slack of -479 ps before repair.

The clock path of a span register in field 0 shows the cause.
The two window banks of the field hang directly on the output of an ``ICGx1``, whose edge then takes over a nanosecond::

  Fanout    Cap   Slew  Delay   Time   Description
       2   10.9   18.2   20.9  298.4 ^ clkbuf_leaf_2_core_clk/Y (BUFx12f_ASAP7_75t_L)
       3   70.2 1129.7  392.1  690.5 ^ g_field_gate[0].u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       4   11.4   51.8  117.4  807.9 ^ clkbuf_0_field_clock[0]/Y (BUFx12f_ASAP7_75t_L)
      14   50.5   94.5   53.4  861.3 ^ clkbuf_2_3_0_field_clock[0]/Y (BUFx8_ASAP7_75t_L)
      17   13.4   24.3   81.5  942.8 ^ clkbuf_leaf_11_field_clock[0]/Y (BUFx12f_ASAP7_75t_L)

Each SRAM clock pin now gets a buffer of its own between the gate output and the pin, and a chain of delay buffers is added where the SRAM leads its registers by more than 85 ps.
The step of a chain buffer was first taken as 18 ps and measured at about 25 ps, so the vector memories and the cadence history overshot to leads of 22 ps and -6 ps, and the step is now 25 ps.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, before repair)
     - SRAM on the gate output
     - SRAM on its own buffer
   * - field subtree registers, mean arrival
     - 934 to 948 ps
     - 633 to 643 ps
   * - ``core_clk`` registers, spread
     - 372 to 960 ps
     - 489 to 661 ps
   * - window bank lead on its registers
     - 60 to 93 ps
     - 43 to 51 ps
   * - setup WNS / TNS
     - -412 ps / -156 ns
     - -121 ps / -11.2 ns
   * - hold WNS / TNS
     - -479 ps / -783 ns
     - -181 ps / -256 ns

Setup repair at both corners then reached +10 ps, but hold repair stalled at -150 ps on the scan inputs of the field registers, which still lagged the rest of the clock by about 120 ps, so the run was stopped (record 002).
