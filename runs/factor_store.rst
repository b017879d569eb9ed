Factor store and the second area round
======================================

The solver of release 1.2 kept ``L`` in 896 flops (``lower``, 28 entries
of 32 bits, each on its own clock gate) and read it through two 28-to-1
multiplexers. Release 1.3 keeps it in words 336 to 349 of the factor
macro, two entries a word, and reads it through the macro port
(``doc/plan.rst``, Factor macro). This record gives the runs that measured
the change and the flow settings laid with it. All layouts ran ``make gds``
at 8 layout threads on the RTL of commit ad7d50a, which is the RTL of
release 1.3.

Function
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2
     - Factor store
   * - Solver unit bench, 300 cases (seed 1), claim to release min / mean / max
     - 585 / 596 / 642 cycles
     - 590 / 602 / 658 cycles
   * - Solver unit bench, longest step between unknowns
     - 4
     - 4 in every case, with a beam visit started in each of the 64
       substitution cycles
   * - Sign-off bench, first candidate's covariance and solve
     - 1,752 to 2,111 cycles
     - 5 cycles more in every run
   * - Sign-off bench, ``drops_full`` in both burst runs
     - 3
     - 3, no late drop
   * - ``make trace-release`` against 9f89071
     - (reference)
     - 106 of 106 beams identical in content, 104 start at another cycle

The solver goes ahead of the beam unit with every access to ``L``, so the
solve time does not depend on the beam traffic. The 5 cycles are those in
which an operation of the factorization waits for the write of an entry
that the output stage makes final. The substitution schedule is unchanged.

The start shifts have two likely causes. The weights of every candidate are
written 5 cycles later, which moves 62 beams by +3 to +6 cycles (the
spread around 5 was not traced beam by beam). A
beam visit whose factor reads fall on the solver's cycles waits, which can
change the order of the later visits. The other 42 beams start between 651
cycles earlier and 258 cycles later, and this is taken to be their cause,
which was not traced beam by beam either. The samples of every beam are
identical, and ``make trace-release-compare`` lists each shift.

The unit bench's claim-to-release maximum grew by 16 cycles, because its
random beam traffic is not the same in the two benches.

Area
----

.. list-table::
   :header-rows: 1

   * - Layout
     - Cell area (um2)
     - Setup, flow, slow (ns)
     - Hold, flow, fast (ns)
   * - Release 1.2 (9f89071)
     - 1,602,431
     - +0.989
     - +0.027 (sign-off)
   * - A: factor store, 1.2 flow
     - 1,532,932
     - +1.120
     - +0.049
   * - C: A with power recovery, SRAM input hold at 0.06 ns and the port
       registers moved up their branch
     - 1,534,532
     - +0.363
     - +0.063
   * - D: C without the move of the port registers (release 1.3)
     - 1,515,472
     - +0.434
     - +0.067

Synthesis took the solver from 261,313 to 212,109 um2 and the block from
11,845 to 10,979 registers. On the layout the factor store saved 69,499
um2 (A against 1.2), where the area table had estimated about 69,000 net.
Power recovery saved 17,460 um2 more (D against A), where the trial on
the 1.2 netlist had saved 9,466.

``make area-table`` on layout D against the table of the 1.2 layout in
``doc/plan.rst`` (Area recovery, second round), by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2 (um2)
     - Release 1.3 (um2)
   * - ``u_corr``
     - 408,843
     - 404,863
   * - ``u_solver``
     - 305,190
     - 233,431
   * - ``u_cov``
     - 271,507
     - 268,784
   * - ``u_beam``
     - 262,339
     - 260,559
   * - ``u_detect``
     - 105,973
     - 105,138
   * - clock tree
     - 47,115
     - 47,158
   * - whole block
     - 1,602,431
     - 1,515,472

The solver lost 71,759 um2 of its own, and power recovery took 1,000 to
4,000 um2 from each of the other large units.

Port registers
--------------

Layout C moved 404 port registers of the snapshot port by the placement
estimate. That estimate read the writer's gated branches up to 1.1 ns
wrong on this netlist, and the routed port ended at depth 4 to 9, 1.296 ns
from the mean at slow. A tree stage without power recovery on the same
netlist gave the same moves and 1,929 hold buffers, against 606 for layout
A, which is 15,800 um2 more at the tree stage. Layout D leaves the port
registers where the tree builder hangs them.

.. code-block:: text

   Port registers at slow (layout D): depth in clock cells, arrival midway between early and late (ns)
   interface clock     pins   depth     mean      min      max   offset
   beam     clk        100     7-8    1.591    1.507    1.644    0.084
   reg      reg_clk     78       6    1.002    0.974    0.999    0.028
   snap     clk        404     8-9    1.591    1.485    1.746    0.155

Sign-off (``--only slack,electrical,clocks,sdc,constrained,exceptions`` on
layout D) passed every item, with setup +0.371 ns at slow, hold +0.052 ns
at fast and a port skew of 0.186 ns.

What was not run
----------------

Layouts A and C were not signed off. The power of A and C was not
measured. The trial without power recovery ran only to the global routes.
