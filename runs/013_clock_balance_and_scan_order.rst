013 Leaf balance, scan order by leaf, and hold repair
=====================================================

After the tree of record 007, 8,844 endpoints failed hold by up to 179 ps, and the delay chains that fixed them took 12,220 cells (census of ``5_cts.odb``), a fifth of the netlist.
Most were scan inputs fed from the previous flop's QN, where consecutive chain elements hung on different branches of a tree whose register arrivals spread over 160 ps at SS::

  core_clk: 10620 registers, late arrival mean 470.0 min 376.0 max 535.2 ps
  u_cadence_detector.g_region[0].u_clock_gate.u_icg: 46 registers, mean 434.1 min 432.0 max 436.6 ps
  g_field_gate[0].u_clock_gate.u_icg: 626 registers, mean 497.3 min 472.1 max 535.2 ps

The leaf nets fell in two groups about 55 ps apart: 260 leaves of the free-running trunk and the small gated subtrees at 420 to 460 ps, and 430 leaves of the large field and array subtrees at 470 to 500 ps.

Cause and fix
-------------

The tree builder balances a gated subtree against the free-running trunk only coarsely.
``flow/clock_balance.tcl`` now balances the leaves after it.
The target is the 80th percentile of the leaf means at SS, and a leaf that lies under it gets BUFx4 buffers of the tree's own LVT kind at its driver's input, or, where every leaf of a gated subtree is early, in front of the gate.
The first round rounds down with 40 ps for a buffer in front of a gate and 18 ps for one in front of a leaf buffer, and two more rounds add leaf buffers rounded to the nearest step.
An earlier version that measured the step from the first round read 17.8 ps on average, which mixed the two kinds, and overshot the cadence regions to 530 ps; one that used a single step of 24 ps had the same fault.
SRAMs stay out of the gate-level delays, since they hang on the gate's output and must keep their lead, and a gate whose registers lag by more than 15 ps is upsized.

After the tree ``flow/scan_reorder.tcl`` orders each chain again, with the same flops and the same ports: the flops of one leaf net follow each other, the leaves follow a nearest-neighbour path from the chain's start::

  scan reorder: 10792 flops, hops between leaf nets 8110 before, 1215 after; 0 buffers removed

Hold delays now look at every corner's hold, not the fast corner's alone, which had left the scan input at SS (-33.3 ps in record 009) unrepaired.
Paths from input ports take an extra margin equal to the offset between the port budgets' reference register and the fast corner's mean (12 to 22 ps), because with both corners in one session the SDC's reference register is chosen for both at once, and sign-off, one corner at a time, chooses one at the fast mean.

Results
-------

Cells of the clock-tree database (``5_cts.odb``) by ``scripts/cell_census.tcl``, before (flow of record 007, rebuilt in the last session) and after (release flow, commit 98cfe56):

.. list-table::
   :header-rows: 1

   * - class
     - record 007 flow
     - release flow
   * - logic
     - 33,720
     - 33,539
   * - scan flops
     - 10,823
     - 10,792
   * - clock tree (buffers, gates, balance buffers)
     - 1,568
     - 2,234
   * - hold repair
     - 12,220
     - 4,883
   * - repair buffers
     - 3,330
     - 2,925
   * - port buffers
     - 0
     - 876
   * - all cells, macros and taps included
     - 67,691
     - 61,279

The global-route stage adds 1,274 delay cells and 198 buffers (6,157 hold cells in ``6_grt.odb``), against 12,589 hold cells in the final database of record 009.
The clock tree took 666 more cells than before, of which about 600 are the leaf balance's delay buffers, and hold repair took 7,337 fewer.

.. list-table::
   :header-rows: 1

   * - clock-tree stage
     - setup WNS, SS
     - hold WNS
     - hold endpoints under 15 ps
     - delay cells
   * - record 007
     - -6.3 ps
     - -3.8 ps
     - 8,459
     - 11,439 in 8,000 chains
   * - release flow
     - +11.4 ps
     - -6.6 ps (one scan input timed with the SS phase window at FF)
     - 3,357
     - 4,564 in 2,984 chains


The clock report on the clock-tree database (``scripts/clock_report.tcl``, one corner a session)::

  corner SS
  core_clk   registers  10580    449.9    484.2    517.3     67.4      0.0
  core_clk register skew 67.4 ps, limit 80 ps at SS
  u_window_bank_4                 451.2    138    483.8     32.6    128    484.5     33.4
  lead is the registers' mean arrival less the macro's; the inputs' lead must lie within 15 to 120 ps at SS, 0 outside
  corner FF
  core_clk   registers  10580    252.6    281.3    309.4     56.8      0.0
  core_clk register skew 56.8 ps, limit 60 ps at FF
  u_window_bank_4                 265.5    138    285.7     20.1    128    286.1     20.6
  u_window_bank_5                 266.5    138    285.4     18.9    128    288.4     21.8
  lead is the registers' mean arrival less the macro's; the inputs' lead must lie within 40 to 120 ps at FF, 2 outside

Record 009's routed database had a ``core_clk`` skew of 120 ps at SS.
The vector memories lead by 102 ps at SS and 60 ps at FF, the cadence history by 87 and 48, and banks 0 to 3 by 72 to 74 and 41 to 45.
Banks 4 and 5 lead by only 31 to 33 ps at SS and 19 to 20 ps at FF: they hang on the gate of field 2, whose own clock input arrives about 40 ps after the other field gates', and the subtree below it is shallow.
Upsizing the gate (from 30 to 15 ps of allowed lag) brought the banks' clock pins from 457 to 452 ps; the SRAMs were kept out of gate-level delays, which did not change them, because that gate took none.
Their inputs therefore carry delay cells (101 and 135 of 139 pins in a trial run), and the clock report fails on these two sides at FF.

What was not done: the scan chains are reordered inside each chain only, so the hops between leaves (1,215) keep their delay cells, and banks 4 and 5 keep a short lead at FF.
