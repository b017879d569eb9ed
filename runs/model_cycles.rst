Model cycle counts
==================

These counts come from the cycle model in ``model/bfmodel/cycles.py``,
made with::

    python3 model/cycles.py

It runs in about 2 seconds. The model covers the three places where the
specification fixes cycles: the correlator stream, the substitution
recurrence and the beam pipeline.

Correlator
----------

Cycle 0 is the ``search_start`` cycle, in which the first ring read is
granted. A read granted in cycle ``c`` is captured at the end of ``c + 2``
and feeds the lanes from ``c + 3``. The window holds three words, counting
the one in flight, and a word is freed after the cycle that issues its last
operation. A cycle issues ``LANES`` operations of the stream or none. After
the last operation come 4 cycles of operand, multiply, accumulate and
square, then the metrics of the last pass, one per cycle, and
``search_done`` in the cycle after the last metric. ``corr_cycles`` is the
``search_done`` cycle.

.. list-table::
   :header-rows: 1

   * - LANES
     - HYPOTHESES
     - Passes
     - Stream cycles
     - ``corr_cycles``
     - With one writer collision
   * - 4
     - 16
     - 4, 4, 4, 4
     - 2,560
     - 2,571
     - 2,572
   * - 5
     - 18
     - 5, 5, 4, 4
     - 2,304
     - 2,315
     - 2,316
   * - 6
     - 20
     - 5, 5, 5, 5
     - 2,134
     - 2,146
     - 2,147
   * - 7
     - 22
     - 6, 6, 5, 5
     - 2,012
     - 2,024
     - 2,025
   * - 8
     - 24
     - 6, 6, 6, 6
     - 1,920
     - 1,933
     - 1,934

Every search reads the ring 320 times. The stream never waits for a word
after the first one. The collision was tried in each of the 320 cycles in
which the correlator reads. Only a collision with the first read costs a
cycle, because every later word is in the window at least 5 cycles before
the stream needs it (7 at 4 and 5 lanes). At 6 lanes the search takes 2,146 cycles, or 2,147 with a
collision, against the limit of 2,150. That leaves 3 cycles for the RTL to
spend beyond this timeline. At 4 and 5 lanes the search is longer than
2,150 cycles, as expected from the stream alone, but still inside the
2,682-cycle snapshot interval.

Substitution
------------

Unknown ``y[0]`` is final 2 cycles after the start, and each later one 4
cycles after the one before. The newest unknown is multiplied into its row
in the 2 cycles after it is final, and the sum by the reciprocal in the next
2. The other products of each row run on a second multiplier that issues
one product per cycle, with its result in the row's partial sum 2 cycles
later. So a product for row ``i`` must issue no later than the cycle in
which unknown ``i - 1`` is final.

.. list-table::
   :header-rows: 1

   * - Phase
     - Unknowns final at
     - Products on the second multiplier
     - Missed deadlines
     - Least slack
   * - Forward
     - 2, 6, 10, 14, 18, 22, 26, 30
     - 21, issued in cycles 3 to 23
     - 0
     - 3 cycles
   * - Back
     - 2, 6, 10, 14, 18, 22, 26, 30
     - 21, issued in cycles 3 to 23
     - 0
     - 3 cycles

Earliest-deadline-first scheduling meets every deadline, so one unknown
follows the next in 4 cycles in both phases. From ``y[7]`` to ``w[7]`` is 2
cycles, since that step has no product with an earlier unknown. The model
assumes that the ``L`` operands are in registers or prefetched. At 1.25
operand reads per cycle, a single 64-bit port with one ``L`` element per
word would not keep up.

Beam pipeline
-------------

The beam unit issues a read every 2 cycles while the registered
``beam_ready`` is high and the skid buffer is empty. A sample leaves the
output selection in cycle ``c + 10`` and is in the port register in cycle
``c + 11``, or goes to the skid buffer if the port register is held. Every
``beam_ready`` pattern of 14 cycles was tried after steady streaming, along
with 2,000 random patterns of 200 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Skid entries needed
     - 5 (the plan provides 8)
   * - Shortest stall that fills them
     - ``beam_ready`` low for 10 cycles
   * - Latency of samples that met no stall
     - 11 cycles in every case

Not covered
-----------

The model does not include the reference macro reads of the correlator,
which it assumes are prefetched, nor the covariance unit's cycles. The
arbitration losses of the beam unit's ring reads change when a sample is
issued but not its latency, so they are left out.
