014 Setup at SS and the ECO stage
==================================

Record 009 ended 12.8 ps short of setup at SS on 7 endpoints, the SAD lanes' difference registers fed from the span aligners (``runs/cts_worst_setup.txt``)::

  525.0  525.0   clock network delay (propagated)
          ^ g_field[0].u_span_align.span[25]_reg/CLK (SDFHx1_ASAP7_75t_L)
   46.0  882.9 ^ _68786_/Y (MAJx2_ASAP7_75t_R)     first of nine MAJx2 of a ripple carry
   70.1 1232.4 v _68809_/Y (MAJx2_ASAP7_75t_R)
  440.8 1440.8   clock network delay (propagated)
          ^ u_sad_array.g_lane[1].u_lane.difference[11][6]_reg/CLK

Two causes add up there: the launching aligner register was clocked 84 ps after the capturing lane register, and the lane's subtractor is a ripple carry of nine majority gates.

Clock skew
----------

The leaf balance of record 013 puts both ends on the same target.
On the clock-tree database of the release flow the three field subtrees' registers arrive at SS at a mean of 478 to 490 ps and the array subtree's at 487 ps, within a total spread of 67 ps (record 013), so such a path now sees the spread of two leaves against it instead of 84 ps between two subtrees.
The routed release database still times a span-aligner path as its worst setup path, with its launch leaf 104 ps after its capture leaf once the early and late derates are applied (``runs/release_worst_setup.txt``).

Ripple carry
------------

Two settings of synthesis were tried against the ripple carry, and neither changed it.
Yosys maps ``$lcu`` as Brent-Kung by default, and the ripple chain is ABC's choice: the project's ABC script maps each module on its own with its inputs at time 0, and its area recovery turns any carry whose module-local delay is short of the module's critical path into a ripple; the lane's inputs in fact arrive some 190 ps late, across the broadcast from the aligners, which ABC cannot see.
ABC's global delay target (``-D``) of 750 ps instead of 1,000 ps left the netlist byte-identical, because ``&nf`` does not read it (record 012).
Kogge-Stone for ``$lcu`` (Yosys's ``+/choices/kogge-stone.v``) was not run for the same reason: ABC restructures whatever prefix network it is given.
A parallel-prefix subtractor that ABC would keep needs the lanes mapped with the aligners' arrival, or a change to the lane's RTL, and neither was done.

ECO stage
---------

The ECO stage of record 009 placed delay cells and buffers, legalized them and routed the touched nets again; its incremental global route stalled on 3,611 nets, and a second form that locked the unchanged cells during legalization routed 1,096 touched nets globally in a minute but then had the detailed router reroute the whole design from track assignment (970,216 violations at 40% of the first iteration, 16 GB), so it was stopped.
The stage now swaps threshold flavours only, on the extracted routes, in the slow, typical and fast corners at once: an RVT cell on a failing setup path becomes its LVT twin, and an LVT cell on a failing hold path becomes RVT where its setup slack exceeds 40 ps.
Twins have the same outline and pins (the kit's LEFs differ only in the threshold implant layers of the obstructions), so no wire changes and no routing is needed.
On the routed database of record 009 (which had no port buffers) the stage took 10 minutes on 4 threads::

  setup swaps: 75 cells on 12 paths
  hold swaps: 0 cells on 39 paths
  worst slack max -32.1  ->  9.3

Hold delays that are still needed after routing are not inserted there; the clock-tree and global-route stages repair hold with margin (15 ps) so that the routed database needs none.

Release run
-----------

The routed database of the release flow (detailed route clean after 23 of at most 30 iterations, 70 minutes on 12 threads, the first 50 of them sharing the machine with a second route) went through the stage in about 8 minutes on 12 threads::

  setup swaps: 87 cells on 19 paths
  setup swaps: 0 cells on 0 paths

.. list-table::
   :header-rows: 1

   * - extracted routes, three corners, func mode
     - setup WNS / TNS
     - hold WNS / TNS
     - slew misses
   * - before the swaps
     - -33.5 ps / -222.5 ps
     - -16.3 ps / -274.7 ps
     - 1 (412.9 ps at ``u_pass_through._340_/A``)
   * - after 87 swaps
     - +7.5 ps / 0
     - -16.3 ps / -274.7 ps
     - 1

Two faults of OpenSTA bound the stage.
A swap invalidates the paths that the timer has handed out, so the cells are now picked from every path before any is swapped (the first release try aborted in ``sta::PathExpanded`` after its first setup swap).
Expanding the hold paths of this routed database in the three-corner session aborted in the same place even with no swap made before, so the stage swaps for setup only, and hold rests on the repair before routing.
The hold figure of the flow carries two known pessimisms against sign-off: it times ``cfg_clk``'s phase window at 100 ps in the fast corner, where sign-off takes 50 ps, and its port budgets refer to a register chosen for both corners at once.
Sign-off's own figures for the release database are in record 015.

The slew miss is on a net of the pass-through crossing that the global-route estimate had within the limit; only a buffer on the routed net would mend it, which the stage does not do.

