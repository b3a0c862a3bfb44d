012 Register names through synthesis, and port buffers
======================================================

The whole sign-off run of record 009 failed ``rtl`` on 127 registers, and ``electrical`` on 70 ports that met logic without a buffer.

Register names
--------------

The cadence detector keeps its line differences in two unpacked arrays of eight 8-bit elements, and the selector its records in an array of four.
Synthesis inferred each as a memory, merged the read ports of four elements into one 32-bit word, and mapped the words to flops named by word, so ``difference1[1][3]_reg`` of the netlist was bit 3 of the second 32-bit word, which is bit 3 of element 4 in the RTL.
The check paired the registers by name, found their next states different, and failed::

  FAIL  rtl          5 of 6 items passed, 2314 s
          fail registers: 127 of 10911 registers' next states differ from the RTL: u_cadence_detector.difference1[1][0], ...
          note: 21 registers of the RTL have no partner: candidate_vx[6], candidate_vx[5], ...

Two settings were tried on the synthesis script alone.
Yosys's delay target for ABC (``-D``) was set to 750 ps in place of 1,000 ps as a first measure against the ripple-carry subtractors of record 009, and both gave byte-identical netlists, because the ``&nf`` mapping of the project's ABC script does not read that target; the setting was taken out again.
``read_slang --no-implicit-memories`` kept the arrays as flops but flattened each into one vector (``difference1[11]_reg`` for element 1, bit 3), which the check could not pair either.
The script now maps every register array right after ``proc`` with ``memory -nowiden``, one word per element, so each flop is named by element and bit as in the RTL (``u_cadence_detector.difference1[7][7]_reg``), and the candidate generator's registers that had lost their names behind a memory's read port (``candidate_vx``, ``candidate_vy``) keep them.
The netlist grew from 6,658.1 to 6,728.6 um2 of cells.

``signoff run --only rtl`` on the placed database of this synthesis (a scratch copy of ``4_place.odb`` as the final database)::

  FAIL  rtl          6 of 8 items passed, 1228 s
          fail random: 3 differences from the RTL in 64 random runs of 20000 cycles: vector_tdata[31] in cycle 0, vector_tdata[62] in cycle 0, vector_tdata[63] in cycle 0
          fail pending/registers: nothing fails under the pending row motion_estimator:rtl:registers: remove the row
          note: not a full proof: 38 of 34445 compare points rest on 20000 random cycles (u_selector.pairwise_shift[0]_reg, ...)

Every register is now paired and proved or left to the random runs; the registers row has gone from the pending list.
The random runs differed in cycle 0 only, on the three bits of the vector word that the interface defines as 0 (bits 31, 62 and 63).
Yosys on the flattened RTL (``proc; flatten; opt -full; memory; opt -full``) shows the cause::

  assign vector_tdata = { 2'h0, \u_vector_output.word_data[0] [61:32], 1'h0, \u_vector_output.word_data[0] [30:0] };

Flattened, the block sequencer's constant word bits reach the output queue, whose flops for them load only 0 or themselves and have no reset, so they are swept and the port reads 0 from cycle 0.
The project's synthesis keeps the hierarchy, so the queue never sees the constant and keeps twelve flops that start at random.
``vector_output`` now drives the three bits as constant 0 at the port (commit d49974b, the one change after the RTL freeze), and synthesis drops the twelve flops; the bench's sixteen items pass on the changed RTL.
On the placed database of the release flow (commit 98cfe56, copied as the final database)::

  PASS  rtl          7 of 7 items passed, 1286 s
          note: not a full proof: 26 of 34433 compare points rest on 20000 random cycles (u_selector.pairwise_shift[0]_reg, ...)

.. list-table::
   :header-rows: 1

   * - netlist
     - registers unpaired or different
     - random runs
     - ``rtl``
   * - record 009 (routed)
     - 127
     - pass
     - fail
   * - element names, placed
     - 0 (38 on random runs)
     - 3 differences in cycle 0
     - fail
   * - element names and the constant reserved bits, placed
     - 0 (26 on random runs)
     - pass
     - pass

An earlier try of the port buffers below gave the check a loop through each output port (``the loop through axil_arready``), because the port's net had moved to a new net and the inner net kept the port's name, which a netlist writer gives to the port.
The buffer now takes the inner side onto a new net, and the port keeps its own.

Port buffers
------------

Every port gets a BUFx4 at its pin in the placement stage, before electrical repair (``flow/port_buffers.tcl``), 877 in all.
An input's buffer drives all of its loads.
An output's net can also feed logic inside the block (a scan output is the last flop's QN), so its buffer drives the port alone.
The first try inserted the output buffers on the whole net, and a span aligner's path to the SAD lanes then ran through the scan output's buffer at the south edge (placement slack -179.7 ps instead of +55.6 ps).
The buffers are placed just inside the core, so that a buffer beside a pass-through column joins the column instead of failing legalization (58 cells had failed at the die edge).
Timing repair runs with ``-skip_buffer_removal`` from then on, since it would take them out again; ``set_dont_touch`` on them stopped ``repair_design`` (RSZ-3006).

.. list-table::
   :header-rows: 1

   * - placed database
     - setup WNS, SS (ideal clocks)
     - bare ports
     - cells
   * - record 009 flow
     - +42.9 ps
     - 70 at sign-off
     - 48,366 after synthesis
   * - this flow
     - +55.6 ps
     - 0 in the placement stage
     - 48,394 after synthesis, 877 port buffers

Not checked here: the electrical check on the routed database, which the whole sign-off run of the release gives.
