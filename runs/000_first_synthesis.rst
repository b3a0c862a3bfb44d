000 First synthesis and the lane count
======================================

The first synthesis of the complete RTL ran with the flow's Yosys script (flat, LVT and RVT, ``DFFHQx4`` barred, mapped for delay at the 1.0 ns period) at commit 0ce2dce with ``LANES`` at its planned value of 9.
It gave 72,186 cells, of which 12,452 flops, 5,597 buffers and 9,828 inverters, and 9,221 um2 of standard-cell area beside 11,388 um2 of macros.
The specification's estimate is about 50,000 cells, so the same RTL was synthesized at the other lane counts, and ``LANES`` was set to the count nearest the estimate.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - chip area including macros (um2)
   * - 5
     - 63,020
     - 19,386
   * - 7
     - 68,242
     - 20,039
   * - 9
     - 72,186
     - 20,609
   * - 11
     - 82,009
     - 21,646

``LANES`` = 5 was taken (commit b2f4ab6), and every test case was generated again for five lanes.
The lanes add about 1,800 cells each, and the selector grows with the square of their count.

The rest of the design was larger than planned.
By module at nine lanes the largest parts were the staging of ``fetch_unpack`` (14,986 cells), the cadence detector (12,223), the three span aligners (3,055 each) and the lanes (about 1,800 each).
ASAP7 has no flop with an enable, so every register that loads rarely paid a hold multiplexer of about two cells a bit.
Clock gates behind the ``clock_gate`` wrapper were therefore put on the 32 region sums of the cadence detector and on the staging stores, which removed the multiplexers and the clock power of the idle flops (commits e8d7bfe and 191c2ea).

.. list-table::
   :header-rows: 1

   * - five lanes
     - cells
     - cell area (um2)
     - clock gates
   * - before the gates
     - 57,920
     - 7,570
     - 7
   * - after the gates
     - 48,366
     - 6,734
     - 49

The count before the gates is lower than the 63,020 of the first run because the RTL had been shortened in between (staging of one beat per field instead of two) and synthesis had changed its flattening.
Five lanes stay the count nearest the estimate.
Only the synthesized netlists were timed for this change, at SS with ideal clocks and no wires, and they showed no violation.
