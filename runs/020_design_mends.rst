020 Three design mends and the rebuild
======================================

Three faults were found at the ports of the signed-off design of record 019 (commit 15d6311).
Each has a bench run that fails on the RTL of 15d6311 and passes on the mended RTL, and the block was laid out again and signed off at the new RTL.

Faults, tests and mends
-----------------------

.. list-table::
   :header-rows: 1

   * - fault
     - bench run (case)
     - first failure on the RTL of 15d6311
     - mend
   * - A 3:2 field at phase 3 (second field of a three-field frame) was matched in a backward pass against distances 1 and 2, a repeat of its own frame and the first field of the next one, instead of the next frame at distances 2 and 3.
     - ``film32,film_weave`` (``film_weave`` is new, ``film32`` regenerated)
     - ``film_weave`` vector 176: reference 0 at cost 778, where the film gives reference 1 at cost 0; ``film32`` vector 166
     - the mode table gives 3:2 phase 3 the place second (B), woven with partner n-1 against distances 2 and 3 in both directions (specification, model, ``mode_decision``; commits 97f629f, 4ffa181)
   * - After malformed fetch traffic, block (0, 0) of the next pass took the last evaluated block's winner as a valid left candidate and as the base of its updates.
     - ``reset_queue,stray_header`` (``stray_header`` is new)
     - vector 3: candidate 0 at cost 20, where the specification gives candidate 6 at cost 273
     - the left candidate's valid flag and the update base come from the evaluated block's own column (``first_in_row`` from ``block_sequencer``; commit 2fcb508)
   * - A core reset of one edge during a stall never reached the units behind the closed root clock gates, and a longer one reached them one edge late.
     - ``core_reset,stall_reset`` (``stall_reset`` is new)
     - ``vector_tvalid`` high 2 edges after the core reset with a word of the cut pass; with fetch stalls alone the next pass packet was never taken
     - the five root gates take the synchronized core reset on their test input (``reset_clock_gate``; commit 2341dc9)

``film_weave`` derives the lock, phase, mode, partner and reference fields of every block of a 3:2 and a 2:2 film from the film's own frames, not from the mode table, and requires the film motion at cost 0 wherever the reference block lies inside the film.
On the model of 15d6311 the generator stops with ``3:2 field 11 backward block (0, 0): reference fields at distances [1, 2], but the next film frame lies at distances [2, 3]``.
``stray_header`` drives six kinds of malformed traffic, each followed by a pass packet and a pass that is compared exactly, and the generator requires that a stale left candidate would change the first word after each.
``stall_reset`` gives ten core resets during vector and fetch stalls, eight of them one edge long, each followed by a complete pass.

The sign-off command allows twelve bench runs, so one run now plays a list of cases, with both resets between them (commit 90b794d), and the fifteen cases run as twelve.
Each joined run was seen to fail on the RTL of 15d6311, and on a corrupted copy of its second case.

Layout
------

The first layout run of the mended RTL ORed the reset into the root gates' enable pins.
The placer then drew the five OR gates, the stall copies and the root gates into one cluster beside the reset synchronizer, the tree builder put eleven delay buffers in front of field gate 2 (two on the previous RTL), and the clock balance, which takes an SRAM's gate ahead of those buffers and then delays its leaves back, left that gate's registers about 55 ps behind the rest of ``core_clk``:

.. list-table::
   :header-rows: 1

   * - database (``scripts/clock_report.tcl``, SS)
     - ``core_clk`` register skew
     - field gate 2 registers, mean
   * - 15d6311, after the tree
     - 42.2 ps
     - 486.6 ps
   * - reset on the enable pin, after the tree
     - 89.6 ps
     - 554.9 ps
   * - the same, after global routing
     - 102.6 ps (limit 80)
     - 561.4 ps
   * - reset on the test input, after the tree
     - 75.7 ps
     - 560.3 ps
   * - the same with at most two buffers skipped (commit e14c0ee)
     - 47.1 ps (49.4 ps at FF)
     - 510.2 ps

The reset was moved to the gates' test input, which kept each enable pin on its stall copy, and the clock balance now skips at most ``GATE_BYPASS_MAX`` (2) delay buffers: on a chain of eleven the leaf balance had hung up to ten BUFx4 on each leaf, each about 23 ps at SS against the 18 ps that it counts.
Both earlier runs were stopped, the first in detailed routing and the second after global routing.
