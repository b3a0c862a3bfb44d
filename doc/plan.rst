Field motion estimator
======================

``motion_estimator`` finds one motion vector for each block of an interlaced field.
It is one flat block on ASAP7 at 1.0 GHz, shared by the main and the picture-in-picture paths of a frame-rate converter.
For each block it evaluates eight candidate vectors at ``LANES`` horizontal offsets each and sends the cheapest on the vector stream.
A cadence detector finds 2:2 and 3:2 film in each of 32 regions of a picture, and a block in a locked region is matched as a woven film frame instead of a field pair.
The interpolator's 517-bit read-data bus crosses the block through two free-running register stages.

The ports, packet formats and registers are given in the interface description.
This document gives the function, the schedule and the physical plan.

Terms
-----

A block is 8 pixels wide and 4 field lines high, at pixel ``x = 8c`` and field line ``y = 4r`` of block column ``c`` and block row ``r``.
Field n is the field being processed.
The window holds three stored fields, numbered by their distance ``d`` = 1, 2, 3 from field n in the pass's direction.
``h = (LANES - 1) / 2`` is the largest lane offset.
Division written as ``floor(a / 2)`` rounds toward minus infinity, and ``trunc(a / 2)`` rounds toward zero.

Candidates
----------

Every block evaluates eight candidates.
The index sets the penalty and breaks ties.

.. list-table::
   :header-rows: 1

   * - index
     - candidate
     - source
   * - 0
     - left
     - winner of block ``c-1`` of the same row, invalid at ``c = 0``
   * - 1
     - above
     - winner entry of vector memory word ``c``
   * - 2
     - above-right
     - winner entry of word ``c+1``, invalid at ``c = W-1``
   * - 3
     - temporal
     - temporal entry of word ``c``
   * - 4
     - temporal right
     - temporal entry of word ``c+1``, invalid at ``c = W-1``
   * - 5
     - zero
     - (0, 0), always valid
   * - 6
     - update 0
     - base plus ``U[(2c) mod 8]``, always valid
   * - 7
     - update 1
     - base plus ``U[(2c + 1) mod 8]``, always valid

The base of the updates is the left candidate when it is valid and (0, 0) otherwise.
The update table ``U`` is (+9, 0), (-9, 0), (0, +1), (0, -1), (+9, +1), (-9, -1), (0, +2), (0, -2), as (``vx``, ``vy``) in the block's own mode.

There are two vector memories, one for each mode, and every word holds a winner entry and a temporal entry.
The winner entry of candidates 1 and 2 is taken from whichever memory holds a valid one.
The temporal entry is read from the memory of the block's mode.
Both memories hold the same temporal entry.

A candidate from the other mode is converted before the update is added.
A field-pair vector becomes woven by doubling ``vy``, and a woven vector becomes field-pair with ``trunc(vy / 2)``.
``vx`` is not changed.
Each candidate is then clamped to ``|vx| <= 96 - h`` and to ``|vy| <= 8`` in field-pair mode or ``|vy| <= 16`` in woven mode.
Clamping keeps every lane and every winner inside the search range of 96 pixels and 8 field lines.
An invalid candidate is matched like any other in its slot, and its result is discarded.

Matching
--------

A candidate (``vx``, ``vy``) is matched at lane offsets ``o = L - h - s`` for lanes ``L`` = 0 to ``LANES - 1``.
The reference span starts at pixel ``S = x + vx - h``, and ``s0 = S mod 16`` is its position in its word.
The shift ``s`` is ``max(0, s0 - (25 - LANES))``.
It is 0 at up to 9 lanes and at most 3 at 13, and it lets a span of ``7 + LANES`` pixels fit in two words.
``C(i, j)`` is pixel ``j`` of line ``i`` of field n's current block, and ``F_d(l, p)`` is pixel ``p`` of window line ``l`` of the field at distance ``d``.
The window line of field line ``y + i + a`` is ``8 + i + a``.

**Field-pair mode.**
The vector is the displacement to the field at distance 2, and the field at distance 1 is matched at half of it.

.. code-block:: text

   SAD(o) = sum over i = 0..3, j = 0..7 of
              | C(i, j) - F_2(8 + i + vy, x + j + vx + o) |
            + | C(i, j) - F_1(8 + i + floor(vy / 2), x + j + floor((vx + o) / 2)) |

**Woven-frame mode.**
The woven block is field n and its partner field, either n-1 or n+1.
The reference frame is the field at distance 2, which has field n's parity, and the field at distance 1 or 3 (the other reference), which has the partner's.
With ``P`` the parity of field n, line ``i`` of field n lies on frame line ``2(y + i) + P`` and line ``i`` of the partner on ``2(y + i) + 1 - P``.
A frame line ``f`` of the current block is compared with frame line ``f + vy`` of the reference frame, which lies in the reference field of parity ``(f + vy) mod 2`` at field line ``floor((f + vy) / 2)``.

.. code-block:: text

   SAD(o) = sum over i = 0..3, j = 0..7 of
              | C(i, j)  - R(P + vy,     i, x + j + vx + o) |
            + | Cp(i, j) - R(1 - P + vy, i, x + j + vx + o) |

   R(a, i, p) = F_e(8 + i + floor(a / 2), p)   with e = 2 if a mod 2 = P, else the other reference

``Cp`` is the partner's co-located block.

**Cost and selection.**
The cost of a lane is its 14-bit SAD plus the 8-bit penalty of its candidate.
The winner is the lane with the lowest cost over all valid candidates.
Ties go to the lower candidate index, then to the smaller ``|o|``, then to the negative ``o``.
The winner is (``vx + o``, ``vy``) in the block's mode, with its cost, candidate index and ``o``.

Mode decision
-------------

The mode of a block comes from the lock and phase of its region, latched for the stream at the statistics pass header.
Region column ``min(7, c div RW)`` and region row ``min(3, r div RH)`` give region ``8 * row + column``.
``CONTROL`` set to field-pair, or a region without lock, gives field-pair mode against distances 1 and 2.
Otherwise the phase gives the field's place in its film frame, where (A) marks a frame of two fields and (B) a frame of three.

.. list-table::
   :header-rows: 1

   * - lock
     - phase
     - place of field n
   * - 2:2
     - q = 0
     - first (A)
   * - 2:2
     - q = 1
     - second (A)
   * - 3:2
     - j = 0
     - first (A)
   * - 3:2
     - j = 1
     - second (A)
   * - 3:2
     - j = 2
     - first (B)
   * - 3:2
     - j = 3
     - second (B)
   * - 3:2
     - j = 4
     - repeated third

.. list-table::
   :header-rows: 1

   * - place
     - forward pass
     - backward pass
   * - first (A)
     - woven, partner n+1, distances 1 and 2
     - woven, partner n+1, distances 2 and 3
   * - first (B)
     - woven, partner n+1, distances 1 and 2
     - field-pair
   * - second (A)
     - woven, partner n-1, distances 2 and 3
     - woven, partner n-1, distances 1 and 2
   * - second (B)
     - woven, partner n-1, distances 2 and 3
     - woven, partner n-1, distances 2 and 3
   * - repeated third
     - field-pair
     - woven, partner n-1, distances 1 and 2

In 3:2 film the previous frame of a repeated third field lies at distances 3 and 4, and in a backward pass the next frame of a first (B) field does.
Distance 4 is not in the window, so those blocks are matched as field pairs.

Cadence detector
----------------

In a statistics pass, every block adds two sums of absolute differences at zero displacement to its region.

.. code-block:: text

   D1 = sum over i = 0..3, j = 0..7 of | C(i, j) - F_1(8 + i, x + j) |
   D2 = sum over i = 0..3, j = 0..7 of | C(i, j) - F_2(8 + i, x + j) |

Each region keeps two 23-bit saturating sums, cleared at the statistics pass header.
A block's sums are at most 8,160 and a 1080i region has about 1,012 blocks, so the sums keep low-contrast differences that a per-block scaling would lose.
After the last block of the pass (``c = W - 1``, ``r = H - 1``), each region pushes the entry (``D1 >> 7``, ``D2 >> 7``) of 16 bits each into its history and the stream's field count rises by one, up to 8, at most 100 cycles after the pass's last vector has been transferred.

The history keeps eight entries per region and stream, ``k = 0`` the newest, so at the header of field n's statistics pass entry ``k`` belongs to field ``n - 1 - k``.
At that header the lock and phase of every region of the stream are computed and latched for all passes of the field.
A region has no lock while the stream's field count is below 8.
Otherwise, with the shadowed thresholds:

- 3:2 lock with phase ``j`` (0 to 4) holds when, for every ``k`` from 0 to 7, entry ``k`` has ``D2 <= REPEAT_MAX`` if ``k mod 5 = j`` and ``D2 >= MOTION_MIN`` otherwise.
- Failing that, 2:2 lock with phase ``q`` (0 or 1) holds when, for every ``k``, entry ``k`` has ``D1 <= FRAME_MAX`` if ``k mod 2 = q`` and ``D1 >= MOTION_MIN`` otherwise.
- Failing both, the region has no lock.

The lowest phase that holds is taken.
A 3:2 phase ``j`` means that field ``n - 1 - j`` repeated the first field of its frame.

Block schedule
--------------

A block takes 40 cycles in eight slots of five cycles.
Each slot has one window write cycle followed by the four read cycles of one candidate.
A read cycle covers one line of each of the two compared rows, two lines for every lane.

.. list-table::
   :header-rows: 1

   * - slot
     - cycles
     - candidate (index)
     - needs the previous block
   * - 0
     - 0 to 4
     - zero (5)
     - no
   * - 1
     - 5 to 9
     - above (1)
     - no
   * - 2
     - 10 to 14
     - left (0)
     - yes
   * - 3
     - 15 to 19
     - update 0 (6)
     - yes
   * - 4
     - 20 to 24
     - update 1 (7)
     - yes
   * - 5
     - 25 to 29
     - above-right (2)
     - no
   * - 6
     - 30 to 34
     - temporal (3)
     - no
   * - 7
     - 35 to 39
     - temporal right (4)
     - no

The last read of a block is in cycle 39 and the first read of the next block's left candidate in its cycle 11, so the spatial recursion has 12 cycles, within the 16 allowed.
The loop holds one register at each of these steps: SRAM read, read data, alignment, absolute differences, adder tree, accumulation, lane minimum and penalty (two stages), candidate compare, next left candidate (mode conversion and clamp), and window address.
That is 11 cycles against the budget of 12.

The zero slot reads all three stored fields at zero displacement.
The cadence differences come from that slot, so the idle third field pair supplies the field at distance 1 when a woven block uses distances 2 and 3.
Write cycles 0 to 4 of a block write the block packet's window beats.
Write cycles 5 to 7 are idle.

A row starts with the refill of 420 beats, one per cycle, after the previous row's last window read.
A pass starts with the initialization of all 256 words of both vector memories, one word per cycle.
Over a 1080i row of 240 blocks the refill adds about 1.9 cycles a block, for about 42 cycles a block sustained against the 45 allowed.

Window and memories
-------------------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - words x bits
     - contents
   * - ``u_window_bank_0`` to ``_5``
     - ``fakeram_256x128``
     - 256 x 128
     - bank ``2(d-1)`` holds the even word columns and bank ``2(d-1)+1`` the odd ones of the field at distance ``d``
   * - ``u_vector_memory_0``, ``_1``
     - ``fakeram_256x64``
     - 256 x 64
     - field-pair and woven-frame memories, word ``c`` for block column ``c``
   * - ``u_cadence_history``
     - ``fakeram7_64x256``
     - 64 x 256
     - word ``32 * stream + region``, eight entries of two 16-bit differences

A window bank address is ``8 * l + ((k mod 16) >> 1)`` for window line ``l`` and word column ``k``.
The window is a circular buffer of 16 word columns.
A block reads at most 13 columns and two more are being written.
A vector memory word holds the winner entry in bits 15:0 and the temporal entry in bits 47:32, other bits 0.
At the end of block ``c`` the memory of the block's mode gets the winner and the other memory an invalid winner, and both get the temporal vector of the block packet.
At a pass header all 256 words get an invalid winner and the pass's first temporal row.
A cadence history word holds entry ``k`` in bits ``32k+31:32k``, ``D1`` in the lower half.

The kit's models of ``fakeram_256x128`` and ``fakeram_256x64`` OR each write into the old word, and ``fakeram7_64x256`` has none.
The project's own plain models in ``macros/`` are the macro models for every simulation.
All three macros have a typical timing view only, so their timing carries a 10% derate and every figure that rests on them is an estimate.

Stall and clock gating
----------------------

The stall is computed each cycle from the fetch and vector handshakes, the staging buffer's fill and the output queue's fill, and is registered once.
Copies of the stall register, one for each floorplan region, drive the enables of the clock gates at the roots of the stallable subtrees.
The synchronized core reset opens those gates on their test input, so that a reset during a stall reaches every register behind them.
A stall cycle therefore takes one clock edge from every stallable register and from all nine macros.
A stalled macro keeps its read data, which its read-data register takes on the first edge after the stall.
The pass-through, the stall logic, the stream interface registers and the ``cfg_clk`` domain are on free-running branches.
The vector memories and the cadence history are also gated by their access enables.
Below the roots, the cadence region sums, the staging buffer's wide stores and the SAD array's current block have clock gates of their own, enabled by their loads.
There is no multicycle or false path on the stall or broadcast nets.

The constraints hold two timing exceptions, one in each mode, and no false path, multicycle path or delay override:

.. list-table::
   :header-rows: 1

   * - mode
     - exception
     - reason
   * - ``func``
     - ``set_case_analysis 0 [get_ports scan_enable]``
     - the functional mode times the design with the scan muxes on their data inputs
   * - ``shift``
     - ``set_case_analysis 1 [get_ports scan_enable]``
     - the shift mode times the scan chains with the scan muxes on their scan inputs

Both act on the scan enable port alone and touch neither the stall nor the broadcast nets (sign-off's ``exceptions`` check: two exceptions, both with reasons, both matching real paths, no blanket).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``core_clk``
     - 1.0 ns
     - datapath, memories, pass-through
   * - ``cfg_clk``
     - 2.0 ns
     - register port and register file

``cfg_clk`` is divided from ``core_clk`` at the SoC top, and its rising edges follow every other rising edge of ``core_clk``.
The two clocks are timed together and nothing between them is synchronized.
The SoC's divider makes ``cfg_clk`` reach its pin 0 to 100 ps after ``core_clk`` at SS and 0 to 50 ps at FF.
The constraints add that window to the uncertainty of the paths between the two clocks, in hold from ``core_clk`` to ``cfg_clk`` and in setup from ``cfg_clk`` to ``core_clk``, because the register port's own paths are launched by the divided clock itself and share its delay.
Both trees are built to one insertion delay.

Each reset is synchronized in its own domain on assertion and release, and every other register takes the synchronized reset synchronously, so every register but the synchronizers can be a scan flop.
The handshake outputs are gated by the same synchronized reset, so the ports and the logic behind them enter and leave reset on one edge.
The pass-through registers have no reset.
Modes are ``func`` and ``shift``, where both clocks run at 10 ns with ``scan_enable`` high.

Clock tree
----------

The tree is built from LVT buffers (BUFx12f, BUFx8 and BUFx4) with its wires estimated on M5, and the clock gates are turned to LVT before it is built, so that gated and free branches slow alike from FF to SS.
The SRAM clock pins are left out of the build and hung afterwards, each behind a BUFx12f of its own, on the root of its gated subtree; a BUFx4 there took about 80 ps at SS to drive a window bank's pin at the end of its wire.
A gate whose registers lag the clock's mean by more than 15 ps is upsized, which also brings forward the SRAMs that hang on it.
The tree builder balances a short gated subtree by delay buffers in front of its gate, which delay the gate's SRAMs as much as its registers; a gate that clocks SRAMs is taken to the net ahead of those buffers, and the leaf balance below delays its registers instead.

The tree builder balances the gated subtrees against the free-running trunk only coarsely.
After it, the leaf nets (the nets at register clock pins) are balanced: a leaf whose registers arrive earlier than the 80th percentile of all leaf means gets BUFx4 delay buffers at its driver's input, and where every leaf under a gate is early the buffers go in front of the gate.
The target is a percentile, not the latest leaf, so that the few leaves behind two levels of gating are not chased.
Buffers of the tree's own kind are used so that the added delay tracks the tree from SS to FF.

The skew limit on ``core_clk``'s registers is 80 ps at SS and 60 ps at FF.
The balance works in steps of one buffer (about 36 ps at SS), so leaves end within half a step of the target, and the few late leaves behind two levels of gating sit about one more step above it; the SS limit allows for both.
The balance is done at SS, and the tree does not shrink evenly toward FF: its cell-dominated branches speed up by about 0.6, but the field subtrees, which reach the north channel over long M5 wires, by only about 0.75, so the FF limit is 0.75 of the SS limit.
Hold is what the limit protects: every path shorter than the skew between its ends needs delay cells, and a direct flop-to-flop hop covers only about 20 ps at FF unaided (clock-to-output of about 31 ps with the early derate, less 8 ps of uncertainty).
Setup does not set it.
The longest paths, from the span aligners to the SAD lanes, take about 850 ps from clock edge to data at SS, which leaves about 45 ps for skew and routing after uncertainty, setup and derate, so they are repaired by the flow where the tree leaves the lanes' leaves early.
After the tree the scan chains are ordered again by leaf (see Scan), so that most scan hops join two flops on one leaf net.

A macro's lead is the mean clock arrival of the registers that drive its inputs less the macro's own arrival.
The macros have a typical view only, so sign-off grows their 50 ps hold check by 10% to 55 ps at every corner, and the hold uncertainty adds 8 ps.
A launching flop's clock-to-output covers part of that (about 63 ps at SS and 31 ps at FF with the early derate), and the 5% derate on the clock branches that the flop and the macro do not share takes up to about 15 ps at SS and 8 ps at FF.
The lead must therefore be at least 15 ps at SS and 40 ps at FF, or the inputs need delay cells.
It must not exceed 120 ps, because the inputs' setup pays for it.
The lead shrinks from SS to FF by about half, so the SRAMs that need delay buffers to come back from the gate's output (the vector memories and the cadence history) are set for 110 ps at SS, and a chain is stopped once it is within 120 ps.
The first buffer of a chain takes the clock pin over from the SRAM's own BUFx12f and adds about 48 ps at SS, and every later one about 25 ps, so each chain is sized from its own measured step and rounded down.
On the tree of commit 63ab98e the vector memories end 104 ps ahead at SS and the cadence history 96 ps.
The window banks take the lead that their gated subtree gives, about 90 to 105 ps at SS and 45 to 57 ps at FF on the tree of commit 055f855.
``scripts/clock_report.tcl`` holds the tree to the skew limits and every macro's input lead to these bounds.

Floorplan
---------

.. code-block:: text

    north: fetch pins over the middle channel
    +-----+--------------+--------------+--------------+-----+
    | P1  | B0 |ch0| B1  | B2 |ch1| B3  | B4 |ch2| B5  | P2  |
    +-----+--------------+--------------+--------------+-----+
    |VM0|VM1|  sequencer, candidates, selector           | CH  |
    |   |   |  SAD array under the three field pairs     |     |
    |       |  vector output, register port              |     |
    +-------+--------------------------------------------+-----+
    south: vector and register pins, clocks, resets, scan

The core is a rectangle of aspect 1.5:1 with the long side west to east, 225.99 x 150.66 um inside a die of 230.31 x 154.98 um (35,693 um2, under the specification's 35,700 um2).
The outline was sized for 53% starting utilization at the RTL freeze and is fixed from then on, so a later synthesis changes the utilization, never the outline.
The window banks stand flush with the north edge in three mirrored pairs, the even bank in MY and the odd one in R0, so that their pins face a channel of about 25 um.
That channel holds its field's staging buffer, write drivers, read-data registers and aligner.
The SAD array spans the band under the three pairs.
The vector memories stand side by side at the south-west corner with their pins facing a channel between them, and the cadence history stands at the south-east corner with its pins toward the centre.
The pass-through's first stage is placed along the west edge and its second along the east edge, and the crossing runs on M6 over the banks, which block only M1 to M4.
The macros are clocked ahead of the registers that drive their inputs, by the lead derived under Clock tree.

Power grid and layers
---------------------

Signals use M1 to M7.
The grid has M1 and M2 rails, M5 and M6 straps over the core and the macros, M7 straps, and M8 and M9 straps for the SoC supply, with the supply pins on M9.
Static drop is at most 2% per rail at the workload's power plus 1.5 mW for each window bank and 0.6 mW for each other macro, about 75 mW in all.

Scan
----

Every flop but the reset synchronizers is a scan flop, stitched by location after placement into 16 chains, 15 on ``core_clk`` and one on ``cfg_clk``.
Once the tree is built each chain is ordered again with the same flops: the flops of one leaf net follow each other, and the leaves follow a nearest-neighbour path from the chain's start.
Only the hops between leaves then see clock skew.
Clock gates take ``scan_enable`` on their test enable, and the root gates of the stallable subtrees take it ORed with the core reset.

Sizing parameter
----------------

``LANES`` is odd, from 5 to 13.
The throughput does not depend on it.
Up to 9 lanes a span never needs the shift, and at 11 and 13 the shift of up to 3 pixels applies as given under Matching.
The value is set from the first synthesis to the one nearest the estimate of about 50,000 cells.
The counts below are of all cells of the flat netlist from the flow's synthesis script.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
   * - 5
     - 63,020
   * - 7
     - 68,242
   * - 9
     - 72,186
   * - 11
     - 82,009

Every count is above the estimate, so ``LANES`` is 5.
At 5 lanes the present RTL synthesizes to 57,920 cells without the clock gates of the cadence sums and the staging stores and to 48,366 with them.
The model generates every case at the same default (``DESIGN_LANES``), and the range cases at 5, 9 and 13 lanes cover the other values.

The specification's sign-off ceiling is 100,000 cells, twice the estimate, because synthesis settings alone move a count by up to half.
The ceiling does not replace the estimate: ``LANES`` is still chosen against about 50,000 cells, and neither padding nor a cut in function is used to approach it.

RTL freeze
----------

The RTL is frozen at commit 191c2ea, the last change to ``rtl/``.
From the freeze on, a change to the RTL needs a reason from a report, a review or a failing test, named in its commit and in a run record.

One change has been made since: ``vector_output`` drives the vector word's reserved bits (63:62 and 31) as constant 0 instead of holding them in its queue (commit d49974b, record 012).
Sign-off's ``rtl`` check flattens the RTL, where those flops are swept as constant, while the hierarchical synthesis kept them, so the two started differently in its random runs.

At the freeze the flow's synthesis gives 48,366 cells, of which 6,658.1 um2 are standard cells and 11,387.5 um2 the nine SRAM macros.
At 53% starting utilization and an aspect of 1.5:1 that makes a core of 225.99 x 150.66 um (34,047.7 um2), and with the 2.16 um margin a die of 230.31 x 154.98 um (floorplan stage of the flow, ``build/motion_estimator/logs/2_floorplan.log``).
