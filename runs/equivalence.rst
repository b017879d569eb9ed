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
