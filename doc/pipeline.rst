Pipeline
========

The core matches one block every 40 cycles on a fixed schedule, and every stage of the datapath advances on every clock edge that the global stall does not take.
Cycle numbers below count from cycle 0 of a block, the cycle of its first window write.
A bank access in cycle k means that the bank pins carry the access during cycle k and the bank captures it on the edge that ends cycle k.
``block_sequencer`` runs one cycle ahead of the banks: in each cycle it prepares the access of the next cycle, and ``window_write`` registers it onto the bank pins.

Block schedule
--------------

Slot k holds the window write in cycle 5k and the four reads of one candidate in cycles 5k+1 to 5k+4.
A candidate must be in its register by the end of cycle 5k-1, when ``window_read`` computes its span start, lane shift and first lines.

.. list-table::
   :header-rows: 1

   * - slot
     - candidate (index)
     - source
     - in its register from cycle
   * - 0
     - zero (5)
     - constant
     - always
   * - 1
     - above (1)
     - vector memory word c, read in cycle 0
     - 3
   * - 2
     - left (0)
     - winner of the previous block
     - 9
   * - 3, 4
     - update 0 (6), update 1 (7)
     - left candidate, unclamped, plus the update table
     - 12
   * - 5
     - above-right (2)
     - vector memory word c+1, read in cycle 1
     - 4
   * - 6
     - temporal (3)
     - vector memory word c
     - 3
   * - 7
     - temporal right (4)
     - vector memory word c+1
     - 4

The write cycles 0, 5, 10, 15 and 20 each take one beat of every field from the staging buffer.
The block's context (column, row, region, mode, partner, reference fields) is loaded one cycle before cycle 0, and the current block and its partner are copied into ``sad_array`` at the end of cycle 1, after the previous block's last broadcast row has been taken.
The cadence lines of the zero slot reach ``cadence_detector`` in cycles 4 to 7.

Spatial recursion
-----------------

The last read of block c is in cycle 39 and the first read of the left candidate of block c+1 is in its cycle 11, which is cycle 51 of block c.

.. list-table::
   :header-rows: 1

   * - cycle
     - register contents
     - module
   * - 39
     - bank address of the last line pair
     - ``window_write``
   * - 40
     - bank read data
     - ``window_bank``
   * - 41
     - read-data register, even and odd word
     - ``span_align``
   * - 42
     - aligned spans and broadcast rows
     - ``span_align``, ``sad_array``
   * - 43
     - 16 absolute differences per lane
     - ``sad_lane``
   * - 44
     - sum of the line pair
     - ``sad_lane``
   * - 45
     - candidate SAD per lane
     - ``sad_lane``
   * - 46
     - every lane compared with every other, penalty
     - ``selector``
   * - 47
     - lane minimum, cost, offset and winner vector
     - ``selector``
   * - 48
     - block winner over the candidates
     - ``selector``
   * - 49
     - next slot's candidate: the left candidate, converted to the next block's mode and clamped
     - ``candidate_generator``
   * - 50
     - candidate terms: span start, lane shift, half-displacement start, first lines
     - ``window_read``
   * - 51
     - bank address of the left candidate's first line pair
     - ``window_write``

The loop is 12 cycles with 11 registers and the bank's own input register, so every cycle of the budget is used.
``candidate_generator`` registers the candidate of the next slot every cycle, so the span arithmetic starts from a flop; in a run of blocks the winner arrives in the cycle that loads the left candidate and is taken straight through.
The next block's mode is taken into the block-result context at cycle 35, so the conversion in cycle 48 does not depend on whether block c+1 has already started.
The lane minimum uses the tie rule directly: for lanes i < j, lane i wins equal sums when i + j >= 2(h + s), with h the largest offset and s the lane shift.

Stall and clock gates
---------------------

``stall_control`` computes the stall each cycle and registers it in five copies, each with its own ``keep`` attribute.
A copy drives the enable of one ``reset_clock_gate`` at the root of its region's gated clock, and a gated register holds its value through a stall.
The root gate's test input takes the core reset as well as ``scan_enable``, so a register behind it takes a reset at the edge that the interface description gives, stalled or not.

.. list-table::
   :header-rows: 1

   * - region
     - stall copy
     - clock gate
     - contents
   * - field channel d (0 to 2)
     - ``stall_field_d``
     - ``g_field_gate[d].u_clock_gate``
     - ``window_write``, ``u_window_bank_2d`` and ``_2d+1``, ``span_align``
   * - SAD array
     - ``stall_sad``
     - ``u_array_clock_gate``
     - ``sad_array`` and its lanes
   * - south control
     - ``stall_control``
     - ``u_control_clock_gate``
     - ``block_sequencer``, ``window_read``, ``candidate_generator``, ``selector``, ``mode_decision``, ``cadence_detector``
   * - vector memories
     - ``stall_control``, and the memory chip enable
     - ``u_memory_clock_gate``
     - ``u_vector_memory_0``, ``u_vector_memory_1``
   * - cadence history
     - ``stall_control``, and the history chip enable
     - ``u_history_clock_gate``
     - ``u_cadence_history``

``core_clk`` reaches ``fetch_unpack``, ``stall_control``, ``vector_output`` and ``pass_through`` directly, and ``cfg_clk`` clocks ``control_registers``.

Wide registers that load rarely sit behind clock gates of their own, below the root gate of their region or on ``core_clk`` in ``fetch_unpack``.
The kit has no enable flop, so each of these gates replaces a hold multiplexer on every bit.
Each enable is decoded in a few gates from registers and the stall copies, and it settles early in the cycle.

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - enable
     - registers
   * - ``u_cadence_detector.g_region[r].u_clock_gate`` (r = 0 to 31)
     - south control
     - write of region r
     - the two sums of region r
   * - ``u_fetch_unpack.g_entry[k].u_clock_gate`` (k = 0, 1)
     - ``core_clk``
     - ``ready`` and entry k next to be written
     - input buffer entry k
   * - ``u_fetch_unpack.g_current[k].u_clock_gate`` (k = 0 to 2)
     - ``core_clk``
     - block packet, store free, beat k + 1 at the head
     - current block of field n, n-1 or n+1
   * - ``u_fetch_unpack.u_temporal_clock_gate``
     - ``core_clk``
     - pass packet, and the temporal store free or popped
     - temporal row beat
   * - ``u_fetch_unpack.g_field[d].u_clock_gate`` (d = 0 to 2)
     - ``core_clk``
     - window store of field d free
     - window beat of field d
   * - ``u_sad_array.u_current_clock_gate``
     - SAD array
     - ``current_load``
     - current block and partner

Two events can be refused.
A block write cycle needs a beat for each of the three fields, and the block's vector word needs a free place in ``vector_output``.
The sequencer gives each event as two registered flags, one for the edge that ends the current cycle (``write_now``, ``push_now``) and one for the edge after (``write_soon``, and the selector's ``winner_final``).
The stall for the next cycle is::

   write = stall ? write_now : write_soon
   push  = stall ? push_now  : winner_final
   stall_next = write & (some field has no beat and gets none this cycle)
              | push & (vector_output holds DEPTH words)

The first write of a block (cycle 0) needs no stall, because a block starts only when every field's beat is in.
Strobes from gated registers to free-running logic are ANDed with the stall copy of their region, so a held cycle does not repeat them.

.. list-table::
   :header-rows: 1

   * - strobe
     - from
     - to
   * - ``command_pop``, ``current_free``, ``temporal_pop``, ``window_pop``
     - ``block_sequencer``
     - ``fetch_unpack``
   * - ``push``
     - ``block_sequencer``
     - ``vector_output``

Staging buffer
--------------

``fetch_unpack`` is free-running, so the staging buffer keeps filling through a stall.

.. list-table::
   :header-rows: 1

   * - store
     - size
     - contents
   * - input buffer
     - 2 beats
     - fetch beats as they arrive; both entries load straight from the port
   * - header queue
     - 2 x 18 bits
     - packet kind, the pass header's fields or the block header's temporal vector
   * - current blocks
     - 3 beats
     - fields n, n-1 and n+1 of the next block packet
   * - temporal row
     - 1 beat
     - one beat of a pass packet
   * - window beats
     - 3 beats
     - one window beat for each of the fields at distance 1, 2 and 3

``fetch_tready`` is registered.
It is raised for the next cycle when the entries held, plus one if ready is high now, less one if an entry leaves now, are at most one, so the beat that may arrive while ready falls always has a place.
A beat leaves the input buffer only when its destination has room, and window beats arrive in the order field 1, 2, 3 in both packet kinds.
One beat for each field is enough, because a field's beats are used at least three cycles apart in a refill and five in a block, and a freed place is filled again in the next cycle.
The wide stores load the head beat whenever their slot is free and keep the one that leaves, so their 256-bit enables come from registers and not from the parser's decision.
After a core reset every beat is dropped until a pass header, and the data beats of a header of an unknown kind are dropped.

Row refill
----------

A row header is taken when the sequencer is idle or in its last cycle of the previous row's last block, so the first refill write is in cycle 40 of that block at the earliest, after its last read.
The refill then writes one beat a cycle in packet order (pair p, line l, field d) to both banks of field d at address 8l + ((p + 5) mod 8).
A cycle whose beat has not arrived is an idle cycle, not a stall, because nothing behind the refill depends on its timing.
The first block of the row follows when its header, its three current blocks and its first window beats are in.
In the workload a row costs 420 refill cycles and about 5 more to start the first block, and the run measures 42.40 cycles per block.

Pass start
----------

A pass header is taken when no block is in flight, the last vector memory write is done and the cadence detector is idle.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - 0
     - shadow copy of the stream's picture, the penalties, the thresholds and the mode override, and of the pass header's stream, direction, statistics and parity bits; ``STATUS`` shows the pass open
   * - 1
     - ``pass_start`` to the cadence detector
   * - 2 to 257
     - word w of both vector memories gets an invalid winner and temporal vector w, eight words from each temporal beat, with idle cycles while a beat is missing
   * - then
     - the row header is taken; the first block waits until the cadence detector has latched the locks and the mode decision has settled

The mode decision follows the next block's region with one register, and a block starts only two cycles after that region, the pass or the detector's lock computation last changed.
``pass_end`` is sent in the sequencer's last cycle of the pass's last block, and ``STATUS`` shows the pass closed from then on.
