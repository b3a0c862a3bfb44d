Design review
=============

The plan was reviewed by engineers who had no part in it and had only the requirements and the plan.
They worked concrete cases through it and reported the faults that they could show.
A second review of the plan followed with five more cases.
The table keeps each fault, its severity, the change to the specification, and the test or run that covers it.
Test names are the testbench runs (``+test=NAME``) and the model's unit tests.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A vector memory entry was recognized by its row number and written only in its own mode's memory. A woven row 33 of the main picture left entries that a following picture-in-picture pass read as its own row 33, and word 240 was never written, so random start contents could match.
     - high
     - Both memories are written at word ``c`` at the end of every block (winner or invalid, and the temporal vector), all 256 words are initialized at every pass header, entries carry a valid bit, and column ``c+1`` at the row end is no candidate.
     - ``streams``; gate-level simulation from random and all-ones memory contents
   * - 2
     - At 13 lanes a candidate of +19 at ``x = 0`` needs pixels 13 to 32, three words, two of them in one single-port bank.
     - high
     - A span starting late in its word shifts every lane left by up to 3 pixels, the winner records its true offset, and the model does the same.
     - own simulation at ``LANES`` 5, 9 and 13 (``scripts/lanes.sh``); model test of the shift
   * - 3
     - The zero candidate was matched as a field pair in woven mode, and one sum mixed the two cadence differences. A static striped film region gave a woven zero SAD of 0 but a field-pair SAD of 4,800, and (320, 0) could not be told from (0, 320).
     - medium
     - Every candidate is matched in the block's mode. The cadence detector has its own zero-displacement differences against distances 1 and 2 in two separate sums, and the zero slot reads all three stored fields.
     - ``film22`` (static striped region); model tests of striped film and of 2:2 against 3:2 histories
   * - 4
     - In 3:2 film the previous frame of a repeated third field lies at distances 3 and 4, outside the window.
     - medium
     - The mode table matches those blocks as field pairs, and gives the rule for both pass directions.
     - ``film32`` in both directions; ``film_weave``, which holds every woven block of 3:2 and 2:2 film in both directions to the film's own frames
   * - 5
     - 16-bit region sums saturated on ordinary pictures, so 2:2 film never locked.
     - medium
     - Replaced by second-review case 3: 23-bit saturating sums, scaled only at the push.
     - model test of full-scale sums; ``workload`` at 1080i region size
   * - 6
     - A candidate clamped at +96 with lane +4 gave a winner of +100.
     - medium
     - Candidate centres are clamped to ``96 - h`` pixels, and a span never needs more than 13 word columns.
     - ``range`` (horizontal bound), ``vertical_range`` (vertical bound), with an assertion on every output vector
   * - 7
     - A register write or ``cfg_rst_n`` in mid-pass changed the penalties and the picture width between slots.
     - medium
     - The core copies the configuration at each pass header, and changes take effect at the next pass.
     - ``registers`` (mid-pass write), ``cfg_reset``
   * - 8
     - A ready output stayed high on the first edge after an asynchronous reset assertion, so a beat was taken while the logic reset.
     - medium
     - Replaced by second-review case 4: ports and logic enter reset on the same edge.
     - ``core_reset``, ``cfg_reset``, with the handshake assertion
   * - 9
     - The kit's models of two macros OR each write into the old word, and the third macro has no model.
     - medium
     - The project's plain models in ``macros/`` are the macro models of every simulation.
     - every bench run; four-state simulation
   * - 10
     - The macros' own Liberty power (about 2.8 mW each when clocked) comes on top of the customer's per-macro estimate, and the plan counted neither.
     - medium
     - The estimates stay as given, the grid is sized for about 75 mW, and the vector memories and the cadence history are gated by their access enables.
     - sign-off power and drop on the routed design
   * - 11
     - The south band could not hold the vector memories stacked, and the lanes did not fit under one field pair.
     - medium
     - The banks stand flush with the north edge, the vector memories side by side at the south-west corner, and the lanes span under all three pairs.
     - first placement: utilization and congestion
   * - 12
     - ``cfg_clk`` reaches its pin up to 90 ps after ``core_clk``, and a same-edge hold path had about 10 ps of margin.
     - low
     - The constraints add the arrival window of ``cfg_clk`` to the uncertainty between the two clocks, and the integration notes state it.
     - sign-off timing in both modes at every corner
   * - 13
     - After a reset the cadence history holds arbitrary data, so the first lock could rest on garbage.
     - low
     - Each stream counts the fields pushed since reset and takes no lock before eight.
     - ``core_reset`` followed by film; ``film32``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Field-pair matching used one displacement for both reference fields. A pan of 8 pixels per field lies at -8 in one field and -16 in the other, so the motion and twice the motion cost about the same.
     - high
     - The field-pair vector is the displacement to distance 2, and distance 1 is matched at ``floor`` of half of it in both components.
     - model test of known motion; ``workload``
   * - 2
     - The fetch engine had to choose the woven partner field, but only this block knows the cadence phase of each region.
     - high
     - Every block packet carries the co-located blocks of both n-1 and n+1, and the mode decision selects the partner.
     - ``film22``, ``film32``
   * - 3
     - Seven bits dropped from each block's sum remove low-contrast film. A dark scene with 3 levels of difference gives 96 a block, which became 0.
     - medium
     - Region sums are 23 bits wide, saturating, and are scaled by 7 bits only when pushed into the history.
     - model test of low-contrast 3:2 film
   * - 4
     - An asynchronously asserted reset ANDed into the handshake outputs can fall inside the neighbour's setup window, and a ``cfg_rst_n`` can clear configuration bits on different edges.
     - medium
     - Assertion is synchronized as well as release, and the one registered reset drives both the logic and the handshake gating.
     - ``core_reset``, ``cfg_reset``; four-state simulation
   * - 5
     - The cadence phase could advance between the four passes of one field, so the second pass of a 2:2 field would match the wrong frame.
     - medium
     - Lock and phase of every region are latched per stream at the statistics pass header and used by all passes of that field.
     - ``film22``, ``film32``

Coverage of the range limit and the tie rule
--------------------------------------------

The ``range`` run of first-review finding 6 reached the horizontal bound but not the vertical one.
Its winners lie at ``vy`` = +8 and -8, but no candidate clamped to +8 ever won alone, because another candidate offered the same vector at no higher cost, so a vertical clamp at +12 instead of +8 left every output word unchanged.
The ``vertical_range`` run now gives a temporal, temporal-right or update candidate beyond the bound in field-pair mode as the only candidate at the true motion without a penalty, at +8 in one pass and -8 in the other.
The clamps of the above, above-right and left candidates cannot be reached at the ports, because they act on winners, which are already inside the range, and a converted winner stays inside it.
For the same reason update 0 never reaches the lower bound and update 1 never reaches the upper one.
The vertical bound of 16 in woven mode is not run.

Equal costs go to the lower candidate index, and no run exercised this rule at the winner's own index.
No traffic can, because each index is evaluated once per block and the zero candidate replaces the winner at the start of every block.
A change of the rule that acts only when the two indices are equal therefore gives the same output words.
Equal costs of two different indices do occur in both slot orders, in ``range`` and ``vertical_range`` among others, and those runs pass.
