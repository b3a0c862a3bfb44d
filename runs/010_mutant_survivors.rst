010 Survivors of the mutation check
===================================

The ``mutants`` check of sign-off left six survivors against the nine bench runs: numbers 0, 3, 19 and 28 of the general draw and 94 and 98 of the control draw.
Each was applied by hand, as the check describes it, to a copy of ``rtl/`` outside the repository, and the bench was built from that copy.
Two new cases and one port assertion now catch survivors 0 and 98.
Survivors 3, 19, 28 and 94 change no output at the ports under any traffic, and they remain.

A first version of the new cases caught coarser forms of survivors 0 and 98 (the whole select of region 22 inverted, the whole reset of the last flags lost).
The sign-off run after it showed that the check changes only bit 2 of the select and only the write of the third queue place, and both still survived, so the cases were redone as below.

Cause and test
--------------

Survivor 0 inverts bit 2 of the select mask of region 22 in the distance-2 sum of ``cadence_detector`` (Yosys's ``$and``, pin B, bit 2 of 23).
Bit 2 of region 22's sum is then ORed into the sum read back for every other region, and its own read-back loses that bit, so a region sum can grow by 4 at each block.
A history entry is the sum shifted right by 7 bits, so the change shows only where a sum lies within 4 of a multiple of 128 and a threshold sits on that step.
Only the last statistics pass of ``backpressure`` reaches region 22, and no lock is taken after it.
``region_sums`` writes region 22 once, with a sum of 100, and then runs 3:2 film in eight regions whose repeated fields sum to exactly 252 against a ``REPEAT_MAX`` of 1.
With the mutant those fields sum to 256 and every 3:2 lock is lost.
Region 22 takes two blocks, the first with a sum of 0, so the sum of 100 does not depend on the start value of its register.

Survivor 98 drops the reset from the write of a pushed flag into the third place of ``vector_output`` (place 2).
Only a push on the first edge of a core reset is affected, and with the usual reset of six cycles the following reset edges clear the flag again.
A core reset whose pin is low across a single edge leaves the stale flag, which two later transfers move into the output register, where ``vector_tlast`` shows it while ``vector_tvalid`` is low.
The new assertion ``last_between_words`` in ``motion_estimator_port_checks`` requires ``vector_tlast`` low while ``vector_tvalid`` is low, from a core reset until a word waits for ``vector_tready``.
``reset_queue`` runs rows of five blocks, holds ``vector_tready`` low after the second word of each row, and applies a short core reset aimed at the push of the row end into place 2, with the aim moved from -2 to +2 cycles over five resets.

Survivor 3 inverts bit 2 of the limit in ``$signed(vy) > $signed(limit)`` in the copy of ``clamp_vy`` for the above candidate (``slot_vy[1]``), so that the upper clamp moves from +8 to +12.
The above candidate is a winner from the vector memory, which is already inside the range, and a converted winner stays inside it (+8 becomes +16 and back), so this clamp never acts.
The same change in the temporal, temporal-right and update 0 copies is reachable, and ``range`` did not catch it either, because no candidate clamped to +8 ever won alone.
``vertical_range`` now catches those three copies.
The above-right, left and update 1 copies cannot be reached for the same reason as the above candidate.

Survivor 19 inverts bit 22 of the write data of ``u_vector_memory_1``.
Bits 31:16 of a vector memory word are written as 0 and never read, because ``candidate_generator`` takes only the winner (15:0) and the temporal entry (47:32).

Survivor 28 forces bit 0 of ``winner_index`` to 1 in the equal-cost branch of ``pairwise_better``.
It acts only when the candidate's index equals the running winner's, but every index is evaluated once per block and the zero candidate replaces the winner at the start of each block.
An instrumented copy of the RTL counted no such comparison in 20,673 comparisons after the first candidate of a block, over the nine runs and two more ``backpressure`` seeds.

Survivor 94 loads ``base_vx`` on every cycle without ``winner_final`` instead of on it.
``base_vx`` is used only in cycle 12 of the next block, at least four cycles after ``winner_final``, and the winner register does not change before the zero candidate of that block completes in cycle 13, so the register already holds the final winner when it is used.
The same instrumented copy found ``base_vx`` equal to the mutated register at all 2,954 update cycles of those runs.

Runs
----

Each mutant was built and run from the repository root (``$copy`` is the mutated copy)::

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module motion_estimator_tb \
      -Mdir $copy/obj -o motion_estimator_tb $(sed "s#^rtl/#$copy/rtl/#" rtl/files.f) macros/*.sv \
      tb/cells/ICGx1_ASAP7_75t_R.sv tb/motion_estimator_port_checks.sv tb/motion_estimator_tb.sv
  $copy/obj/motion_estimator_tb +test=region_sums +period_ns=1

Every mutant went through all twelve runs, and the failing runs end as follows::

  survivor 0, region_sums
  [core cycle 14041] check failed: vector 160 (expect.hex line 161) differs in vector cost partner/reference lock
  BENCH FAIL

  survivor 98, reset_queue
  [core_clk edge 3500] check failed: vector_tlast high without a word while no word has waited since the core reset
  BENCH FAIL

  survivor 3 moved to the temporal copy, vertical_range
  [core cycle 781] check failed: vector 0 (expect.hex line 1) differs in vector cost candidate offset
  BENCH FAIL

  survivor 3 moved to the temporal-right copy, vertical_range
  [core cycle 821] check failed: vector 1 (expect.hex line 2) differs in candidate
  BENCH FAIL

  survivor 3 moved to the update 0 copy, vertical_range
  [core cycle 1381] check failed: vector 15 (expect.hex line 16) differs in cost candidate
  BENCH FAIL

On the unmodified RTL all twelve runs end in ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - nine runs before
     - twelve runs after
   * - 0
     - ``cadence_detector.sv:184``, bit 2 of the select of region 22 inverted in the distance-2 sum
     - pass
     - caught by ``region_sums``
   * - 3
     - ``candidate_generator.sv:67``, upper vertical limit 12 instead of 8 for the above candidate
     - pass
     - pass, unreachable at the ports
   * - 3, temporal, temporal-right and update 0 copies
     - the same change in those copies
     - pass
     - caught by ``vertical_range``
   * - 19
     - ``vector_memory.sv:10``, bit 22 of the write data of memory 1 inverted
     - pass
     - pass, the bit is never read
   * - 28
     - ``selector.sv:99``, ``winner_index[0]`` stuck at 1 in the index tie-break
     - pass
     - pass, equal indices are never compared
   * - 94 (control)
     - ``candidate_generator.sv:218``, ``winner_final`` inverted for ``base_vx``
     - pass
     - pass, ``base_vx`` is the same at every use
   * - 98 (control)
     - ``vector_output.sv:60``, reset lost from the push into place 2
     - pass
     - caught by ``reset_queue`` with ``last_between_words``

The three new runs add 30,703 cycles, and sign-off's bench check passed all twelve runs in 3.2 s of simulation::

  PASS  bench        16 of 16 items passed, 37 s
  figures: bench_cycles_per_block=42.4

The ``mutants`` check then caught survivors 0 and 98 and left the other four::

  PASS  mutants      2 of 2 items passed, 276 s
  all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
  control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
  0,all,caught,test=region_sums,...
  98,control,caught,test=reset_queue,...

The ``coverage`` check passed on the twelve runs::

  lines pass 99.91 % (at least 90), 1111 of 1112 covered; not rtl/mode_decision.sv:43
  branches pass 98.558 % (at least 90), 410 of 416 covered

Survivors 3, 19, 28 and 94 are not caught and cannot be by a test at the ports, for the reasons above.
The woven-mode vertical bound of 16 is not run, and the new runs have not been simulated on the netlists (``gatesim`` was not run).
Twelve runs is the most that sign-off allows a bench, so a further case has to join an existing run.
``tests/cases/README.rst`` does not list the three new cases yet.
