Equivalence of the placed netlist
=================================

``make equivalence`` proves the netlist that the CI flow leaves after global placement (scan flops,
port buffers, timing repair) equal to the RTL, with ``scan_en`` and ``scan_mode`` held at 0. It needed
three changes before it gave an answer. The first job ran on an earlier netlist, the others on the copy
of the repository of ``first_placement``. The jobs and the checker's verdicts are in
``tools/log_excerpts.rst``.

.. list-table::
   :header-rows: 1

   * - Job
     - Result
     - Time
   * - Netlist as placed
     - refused: the scan data pins that wait for stitching are open
     - at once
   * - Scan data tied low in a copy, both resets held at the start
     - no answer within the 30 min budget; 209 points differ, all behind ``u_detect``
     - 27 min
   * - Registers paired by name
     - no answer: the 64 registers that reset to 1 hold their complement and pair with nothing
     - 1 min
   * - As the second, an unknown value of the RTL allowed to take any value
     - equal
     - 19 s

The differences of the second job come from the RTL, not the netlist. The reference shows the reads
past the end of an array as unknown values, such as ``entry_fields`` in ``rtl/detector.v`` and
``acc_re`` in ``rtl/covariance.v``, and the job asked the netlist to agree with every value of such an
unknown. Synthesis takes one value there, as it may. Pairing the registers by name would need the
complements allowed, which the checker takes only with plain resets, and the reset synchronizers' scan
bypass is a multiplexer.

With the last job the whole target, layout stages included, took 40 s on the copy and 48 s on the
repository as it stood after it. Scan is not compared: with ``scan_en`` at 0 the scan data pins carry
nothing. Once the chains are stitched, ``scan_out`` has to come off the reference and a copy of the
netlist.

Unknown values of the RTL free
------------------------------

The job now compares an unknown value of the RTL as unknown, so the
netlist may no longer pick a value for it. On the frozen RTL (f045131) and
its CI netlist this job gave no answer within its budget, with the same 209
differing points as the second job above, all behind ``u_detect``. The
checker's lines are in ``tools/log_excerpts.rst``.

Synthesis of the reference warns of five reads that can pass an array end:

.. list-table::
   :header-rows: 1

   * - File and line at the freeze
     - Array
     - Index
   * - ``rtl/detector.v:440``
     - ``entry_fields``, 10 entries of 30 bits
     - ``cov_point_next``, 4 bits
   * - ``rtl/detector.v:451``
     - ``cov_ready_next``, 10 bits
     - ``head_next``, 4 bits
   * - ``rtl/covariance.v:587`` and ``588``
     - ``acc_re`` and ``acc_im``, 9 entries
     - ``wo_acc``, 4 bits
   * - ``rtl/solver.v:836``
     - ``lower``, 28 entries
     - ``p0_a``, 5 bits

Each index is wider than its array, and the counts that the RTL reaches
stay inside it, so the reads past the end happen only in states that the
design never enters after a reset. The proof still has to cover them,
because registers without a reset may start anywhere. The detector's queue
table is now padded with zero rows to 16 entries, and the other indices are
clamped to the last entry. Once ``lower`` at line 836 was clamped, the
reference showed a sixth read of ``lower`` (the substitution preload, by
``loop_index``), which is clamped the same way. The reference of the new
RTL has no such warning, and no other file showed an unknown value.

.. list-table::
   :header-rows: 1

   * - RTL
     - Unknown values of the RTL
     - Verdict
     - Time
   * - f045131, as frozen
     - may take any value
     - equal
     - 19 s
   * - f045131, as frozen
     - compared as unknown
     - no answer, 209 points, suspects in ``u_detect``
     - 8 min 33 s
   * - Array reads kept inside their arrays
     - compared as unknown
     - equal
     - 18 s
   * - The same, with the beam combiner and synthesis script of ``sky130_synthesis``
     - compared as unknown
     - equal
     - 18 s

Each time is ``make equivalence`` alone, on the netlist of ``make ci-flow``
from the same RTL. The testbench, the unit tests, the model's tests, the
four-state reset check and the trace comparison pass on the new RTL, with
the same figures as at the freeze.

The sign-off checks ``rtl`` and ``equiv`` were run on the layout of the
new RTL (``make gds``, then ``signoff run signoff/beamformer.toml --only
rtl,equiv -j 4``). Both pass, ``equiv`` in 36 s and ``rtl`` in 367 s. The
``rtl`` check is still not a full proof: the share of compare points that
rest on random simulation alone fell a little.

.. list-table::
   :header-rows: 1

   * - RTL
     - Points settled by random simulation only
     - Where
   * - f045131, as frozen
     - 1,133 of 37,321
     - products of the beam combiner
   * - New RTL
     - 1,093 of 37,705
     - products of the beam combiner (``u_beam.u_combiner.product_i``)
   * - New RTL, layout of the closure run (``signoff_closure``)
     - 1,096 of 37,705
     - products of the beam combiner and their neighbours

Checks of the new layout
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Freeze
     - New RTL
   * - Setup slack, ``--only slack``
     - +0.817 ns
     - +0.869 ns
   * - Hold slack, ``--only slack``
     - +0.044 ns
     - +0.028 ns
   * - Logic cells, ``--only size`` (bar 96,000)
     - 94,473
     - 94,403
   * - ``--only lock,design,bench,coverage,mutants``
     - pass
     - pass, survivors 6, 97, 101 and 103 as before

Hold margin fell by 16 ps and still passes.
