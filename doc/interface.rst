Interface of motion_estimator
=============================

The block has one fetch stream in, one vector stream out, an AXI4-Lite register port, the interpolator's pass-through bus and the scan ports.
Everything in this document is visible at the ports and is enough to verify the block without its internals.
Pixels are 8-bit luma values.
A vector is signed two's complement.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - datapath clock, 1.0 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 500 MHz, divided from ``core_clk`` outside the block
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - reset of the core, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - reset of the register port, active low
   * - ``fetch_tdata``
     - in
     - 256
     - core_clk
     - fetch beat
   * - ``fetch_tvalid``, ``fetch_tready``
     - in, out
     - 1, 1
     - core_clk
     - fetch handshake
   * - ``fetch_tlast``
     - in
     - 1
     - core_clk
     - last beat of a packet
   * - ``fetch_tuser``
     - in
     - 1
     - core_clk
     - first beat (header) of a packet
   * - ``vector_tdata``
     - out
     - 64
     - core_clk
     - one vector word for each block
   * - ``vector_tvalid``, ``vector_tready``
     - out, in
     - 1, 1
     - core_clk
     - vector handshake
   * - ``vector_tlast``
     - out
     - 1
     - core_clk
     - last block of a row
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - both
     - 12-bit address, 32-bit data
     - cfg_clk
     - AXI4-Lite slave without ``prot`` signals
   * - ``pass_in_data``, ``pass_in_valid``, ``pass_in_tag``
     - in
     - 512, 1, 4
     - core_clk
     - interpolator read data, west edge
   * - ``pass_out_data``, ``pass_out_valid``, ``pass_out_tag``
     - out
     - 512, 1, 4
     - core_clk
     - the same, two cycles later, east edge
   * - ``scan_enable``
     - in
     - 1
     - both
     - scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - scan chains (``scan_out`` is low until the flow stitches the chains)

Streams follow AXI4-Stream.
A transfer takes place on a rising edge of ``core_clk`` at which valid and ready are both high.

Fetch stream
------------

The fetch stream carries packets.
The first beat of a packet is its header and has ``fetch_tuser`` high.
The last beat has ``fetch_tlast`` high.
Bits 3 to 0 of the header give the packet kind.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - beats
     - contents after the header
   * - 1
     - pass
     - 33
     - the first temporal row, 32 beats
   * - 2
     - row
     - 421
     - the window refill, 420 beats
   * - 3
     - block
     - 19
     - three current blocks and 15 window beats

A pass is one pass packet followed, for each block row ``r`` from 0 to ``H-1``, by one row packet and ``W`` block packets, where ``W`` and ``H`` are the picture width in blocks and height in block rows of the pass's stream.
A header of any other kind, or a header that arrives out of this order, gives an undefined result until the next pass packet.
A pass header that cuts a pass short is out of order too, and results are defined again from the pass packet after it.
After a core reset every beat is dropped until a pass header arrives.

Pass header
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - kind
     - 1
   * - 4
     - stream
     - 0 main picture, 1 picture-in-picture
   * - 5
     - direction
     - 0 forward pass, 1 backward pass
   * - 6
     - statistics
     - 1 on the first forward pass of a field; the cadence detector gathers statistics only in such a pass
   * - 7
     - parity
     - parity of field n: 0 top, 1 bottom
   * - 255:8
     - reserved
     - ignored

In beat ``b`` (0 to 31) of the temporal row, bits ``32k+15:32k`` hold the temporal vector of block column ``8b+k`` for block row 0, in the vector format below.
Bits ``32k+31:32k+16`` are ignored.

The three stored fields of the window are numbered by their distance from field n in the pass's direction.
In a forward pass distance ``d`` is field ``n-d``, in a backward pass field ``n+d``.

Row header and refill
~~~~~~~~~~~~~~~~~~~~~

The row header carries only its kind (2), and its other bits are ignored.
The window of block row ``r`` holds field lines ``4r-8`` to ``4r+11`` of each stored field as window lines 0 to 19, in word columns of 16 pixels.
Word column ``k`` holds pixels ``16k`` to ``16k+15``, and pixel ``j`` of a word is in bits ``8j+7:8j``.
The refill carries word columns -6 to 7 in seven pairs ``p`` = 0 to 6 of columns ``2p-6`` and ``2p-5``.
Beats are ordered by pair, then by window line ``l`` = 0 to 19, then by distance ``d`` = 1 to 3.
Bits 127:0 of a beat hold column ``2p-6`` and bits 255:128 column ``2p-5``, both at line ``l`` of field distance ``d``.

Pixels outside the picture are supplied by the fetch engine.
The block does not interpret them.

Block packet
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - beat
     - contents
   * - 0
     - header: bits 3:0 kind (3), bits 31:16 the temporal vector of this block column for the next block row, other bits ignored
   * - 1
     - current block, field n
   * - 2
     - co-located block of field n-1
   * - 3
     - co-located block of field n+1
   * - 4 to 18
     - window beats

A current block is 8 pixels by 4 field lines, starting at pixel ``x = 8c`` and field line ``y = 4r``.
Line ``i`` is in bits ``64i+63:64i`` and pixel ``j`` of the line in bits ``64i+8j+7:64i+8j``.
Fields n-1 and n+1 are always n-1 and n+1 in time, in both directions.

The window beats of block column ``c`` advance two word columns, with ``m = c >> 1`` and ``h = c & 1``.
Window beat ``3i + d - 1`` (write cycle ``i`` = 0 to 4, distance ``d`` = 1 to 3) holds line ``10 + 5h + i`` of column ``m+7`` and line ``5h + i`` of column ``m+8``, both of distance ``d``.
Bits 127:0 hold whichever of the two columns is even and bits 255:128 the odd one.
In block columns 0 and 1 this rewrites lines 10 to 19 of column 7, which the refill already carried.

Vector format
-------------

Vectors in the fetch stream and in the vector word use one 16-bit format.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - horizontal component ``vx`` in pixels
   * - 13:8
     - vertical component ``vy``, in field lines for a field-pair vector and in frame lines for a woven-frame vector
   * - 14
     - mode: 0 field-pair, 1 woven-frame
   * - 15
     - valid

A field-pair vector is the displacement from field n to the field at distance 2.
A woven-frame vector is the displacement from the woven block to the adjacent film frame.

Vector stream
-------------

One 64-bit word leaves for each block, in block order.
``vector_tlast`` is high on the last block of each row.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - the winning vector (valid is always 1)
   * - 30:16
     - cost of the winner
   * - 31
     - 0
   * - 34:32
     - candidate index of the winner
   * - 39:35
     - lane offset of the winner from the candidate's centre, signed
   * - 47:40
     - block column ``c``
   * - 55:48
     - block row ``r``
   * - 56
     - stream
   * - 57
     - direction
   * - 58
     - woven partner: 0 field n-1, 1 field n+1 (0 in field-pair mode)
   * - 59
     - reference fields: 0 distances 1 and 2, 1 distances 2 and 3
   * - 61:60
     - cadence lock of the block's region: 0 none, 1 2:2, 2 3:2
   * - 63:62
     - 0

Register port
-------------

The port is an AXI4-Lite slave on ``cfg_clk``.
A write is taken when both ``axil_awvalid`` and ``axil_wvalid`` are high and no write response is waiting, and ``axil_wstrb`` selects the bytes written.
Every response is OKAY.
Writes to read-only or unused addresses are ignored, and reads of unused addresses return 0.
An address whose bits 1:0 are not 0 is unused.
A read and a write may be accepted on the same edge.
The read then returns the value from before the write, whatever the addresses.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D450100
     - block identifier and version
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bits 1:0 mode override: 0 automatic, 1 field-pair for every block, 2 and 3 automatic
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 a pass is open, bits 7:4 fields counted for stream 0, bits 11:8 for stream 1 (each 0 to 8)
   * - 0x00C
     - ``VECTOR_COUNT``
     - RO
     - 0
     - vectors transferred on the vector stream since the core reset, modulo 2^32
   * - 0x010
     - ``PICTURE0``
     - RW
     - 0x221E87F0
     - stream 0: bits 7:0 width ``W`` in blocks, 15:8 height ``H`` in block rows, 23:16 region width ``RW`` in blocks, 31:24 region height ``RH`` in block rows
   * - 0x014
     - ``PICTURE1``
     - RW
     - 0x221E87F0
     - stream 1, as ``PICTURE0``
   * - 0x018
     - ``PENALTY0``
     - RW
     - 0x08000000
     - penalties of candidates 0 to 3, one byte each, candidate 0 in bits 7:0
   * - 0x01C
     - ``PENALTY1``
     - RW
     - 0x10100408
     - penalties of candidates 4 to 7
   * - 0x020
     - ``REPEAT_MAX``
     - RW
     - 0x0020
     - bits 15:0, largest region difference of a repeated field
   * - 0x024
     - ``MOTION_MIN``
     - RW
     - 0x0100
     - bits 15:0, smallest region difference of a moving field
   * - 0x028
     - ``FRAME_MAX``
     - RW
     - 0x0040
     - bits 15:0, largest region difference between the two fields of one film frame

Bits outside a register's fields read 0, and writes to them are ignored.

The reset picture is 240 by 135 blocks (1920 by 540 pixels) with regions of 30 by 34 blocks.
``W`` must lie between 2 and 255, ``H`` between 1 and 255, and ``RW`` and ``RH`` must be at least 1.

Configuration takes effect at the next pass.
The core copies every RW register at each pass header, so a register write or a ``cfg_rst_n`` in mid-pass changes nothing until the next pass packet.
``STATUS`` and ``VECTOR_COUNT`` are taken at the edge that accepts the read, and ``VECTOR_COUNT`` includes a transfer from the second ``core_clk`` edge after it.

Resets
------

Each reset is synchronized in its own domain on assertion and on release, by two flip-flops.
The synchronized reset rises just after the second rising edge after the reset pin falls.
From then until the second rising edge after the pin rises, the domain's ready and valid outputs are low, so no transfer completes on that domain's ports, and every register of the domain takes its reset value at the next edge.
A transfer on the first two edges after the pin falls may still complete and is then lost with the rest of the domain's state.

A core reset alone empties the core.
The vector memories and the cadence statistics are treated as empty, the field counts go to 0, region locks go to none, and the core waits for a pass header.
The register port keeps running.
A register-port reset alone returns the registers to their reset values and leaves the core running on its copy until the next pass.
Neither reset touches the pass-through.

Shared resources and ordering
-----------------------------

- Vector memory: block ``c`` reads words ``c`` and ``c+1`` and writes word ``c`` at its end, so a read never sees a write of the same block. Block ``c+1`` reads word ``c+1`` before block ``c+1`` writes it.
- Window: block ``c`` writes parts of word columns ``m+7`` and ``m+8``, which no block up to ``c`` reads, and later blocks see those writes, and the row refill starts only after the last block of the previous row has made its last window read.
- Register port: a read and a write on the same edge are both taken, and the read returns the old value.
- Register write in mid-pass: takes effect at the next pass header.
- Statistics: the history of a region is updated after the last block of a statistics pass, and the locks are taken at the next statistics pass header of that stream, so all four passes of a field use the same locks.

Pass-through
------------

``pass_out_data``, ``pass_out_valid`` and ``pass_out_tag`` equal ``pass_in_data``, ``pass_in_valid`` and ``pass_in_tag`` two rising edges of ``core_clk`` earlier.
The path has no reset, no enable and no clock gate, and neither stall nor reset of the block touches it.

Scan
----

With ``scan_enable`` high, each chain shifts one bit on each rising edge of its clock from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 14 are on ``core_clk`` and chain 15 is on ``cfg_clk``.
Scan cells have only an inverted output, so a chain may invert the data that it shifts.
The reset synchronizers are not scanned.
