Release 1.3
===========

Release 1.3 is commit 63ae0e8 (tag v1.3). It keeps the solver's factor
``L`` in the factor macro and adds power recovery to the layout flow, the
second and third attempts at the cell area goal, with the function at the
ports unchanged. It was run by two whole sign-off runs on one build folder
of a clean clone, which began empty, and by CI on another clean clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Commit
     - Verdict
     - Time
   * - Closure
     - ``make signoff`` (every stage, the views, the release trace comparison,
       ``signoff run -j 8 --record``, the project's checks)
     - 63ae0e8
     - SIGNOFF OPEN, 30 passed, open: goals (cell area); every project check passed
     - 128 min
   * - Release
     - ``signoff run signoff/beamformer.toml --release -j 8 --out build/signoff/release``
     - 63ae0e8
     - SIGNOFF FAIL, 31 passed, failed: goals (cell area) alone
     - 57 min
   * - CI
     - ``.ci/run`` in a clean clone, ``HOME`` empty
     - 63ae0e8
     - 16 passed, 0 failed
     - 23 min

The closure build's final DEF (79c3e1409a062e8ee9fa796cd592a44b) and
netlist equal those of the layout run D of ``runs/factor_store.rst``,
which was laid from the same RTL and flow before the release commit.

Closure run
-----------

.. code-block:: text

   PASS  lock rebuilt design size structure bench placement crossings coverage antenna grid equiv
   PASS  parasitics electrical slack corners macros constrained clocks exceptions sdc power
   PASS  lvs routing gatesim rtl ir mutants
   PASS  drc          3 of 3 items passed, 3806 s      (density not checked, SRAMs black boxes)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        12 of 13 items passed, 0 s
           fail cell_area_um2: 1.5155e+06 (at most 1.45e+06) [open: 1,515,472 um2 against 1,450,000 in release 1.3, ...]
   PASS  faults       23 of 23 items passed, 1877 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN beamformer (not signed off): 30 passed; open: goals; not applicable: frozen, levels, record

The bench check noted that the twelve runs took 60 s in all as it runs
them side by side, above the 40 s that it asks for (53 to 64 s in 1.2).
``runs/signoff.csv`` is this run's ``--record``.

The project's checks, run beside it:

.. code-block:: text

   SCAN SHIFT PASS                              (8 chains of 1,372 and 1,373 flops)
   RESET-X PASS
   TRACES MATCH: IHP and sky130 netlists        (the beam and memory test cases)
   floorplan check: all passed                  (utilization 53.1%, pins on their planned edges)
   SPARE CHECK PASS: 111 groups, 1554 cells, 23564 um2, every input tied, largest distance 148.5 um (limit 150.0)
   LEF CHECK PASS
   ABSTRACT CHECK PASS
   LIBERTY CHECK PASS                           (six models, up to 0.280 ns pessimistic at snap_valid hold, slow)
   HANDOFF SDC PASS: 6 files
   sky130 timing: PASS, worst setup slack +0.003 ns
   TRACE RELEASE PASS: cases small workload     (6 and 100 beams identical in content to release 1.2's, 104 start at another cycle)

.. list-table:: Figures of the closure run against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack at slow, hold slack at fast
     - +0.989 ns, +0.027 ns
     - +0.371 ns, +0.052 ns
   * - setup slack in shift at slow
     - +19.191 ns
     - +19.017 ns
   * - port skew, functional ``clk`` at slow; worst of both modes
     - 0.212 ns; 0.212 ns
     - 0.177 ns; 0.186 ns (shift, ``u_detect.peak_metric[23]``)
   * - logic cells (bar 96,000), synthesized cells
     - 80,900, 83,721
     - 79,823, 82,556
   * - scan flops in 8 chains
     - 11,845
     - 10,979 (and 222 spare flops in no chain)
   * - cell area without macros (goal 1,450,000 um2)
     - 1,602,431 um2, open
     - 1,515,472 um2, open
   * - saving of the factor store, estimate and measured
     - none
     - about 69,000 um2 (area table), 69,499 um2 (layout A against 1.2)
   * - saving of power recovery, estimate and measured
     - none
     - 9,466 um2 (trial on 1.2), 17,460 um2 (layout D against A)
   * - utilization (52% to 54%), die, width over height (1.9 to 2.1)
     - 53.6%, 3245.28 x 1636.74 um, 1.983
     - 53.1%, 3207.36 x 1617.84 um, 1.982
   * - placed cells without fill, wire length
     - 98,878, 5.55 m
     - 95,135, 5.29 m
   * - power on the workload, typical (at most 40 mW)
     - 36.14 mW
     - 35.73 mW
   * - sequential, clock tree, combinational, macros
     - 15.8, 6.4, 11.8, 2.2 mW
     - 16.0, 6.2, 11.4, 2.2 mW
   * - workload run, energy
     - 6.936 ms, 250.7 uJ
     - 6.936 ms, 247.8 uJ
   * - static IR drop on the workload, VDD and VSS
     - 0.387%, 0.266%
     - 0.27%, 0.49%
   * - memory test: cycles (at most 22,000), power, worst drop
     - 20,490, 59.98 mW, 0.451%
     - 20,490, 59.49 mW, 0.330% (``memory_test_power.rst``)
   * - solve step, first weights' growth over 1.2
     - 4 cycles, none
     - 4 cycles, +5 cycles in every bench run
   * - full-queue drops in the burst runs (at most 3), late drops
     - 3, 0
     - 3, 0
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - coverage, lines and branches
     - 99.32%, 98.40%
     - 99.34%, 98.87%
   * - mutants, all and control
     - 100%, 95%
     - 100%, 95%
   * - ``rtl`` compare points on random cycles only
     - 2,272 of 37,352
     - 2,272 of 34,754
   * - crossings (functional mode)
     - 1,355
     - 1,355
   * - planted faults caught
     - 23 of 23
     - 23 of 23
   * - clock gates
     - 210
     - 183 (28 entry gates of ``L`` gone, one hold gate added)

The control mutants' survivor is again the covariance unit's
``hold_seg`` condition (number 103 of this draw), whose proof
(``make survivor101-proof``) ran in CI.

The cell area goal is the only open item, after three attempts. Its row
on the pending list gives the best figure, 1,515,472 um2, and what limits
it: 10,979 scan flops take about 675,000 um2, and the next saving of the
area table, the covariance with two multipliers (about 54,000 um2), would
add 480 cycles before the first weights against the 350 that the burst
runs allow. Even with it the goal would be missed by about 11,000 um2.
Release 1.3 is not signed off against the cell area goal.

Solver and trace
----------------

The solver keeps ``L`` in factor words 336 to 349 and goes first on the
factor port with every access to it (``doc/plan.rst``, Factor macro). The
sign-off bench's ``solve_step_cycles`` stays 4, and the solver unit bench
starts a beam visit in each of the 64 substitution cycles with the step
at 4 in every case. The first candidate's covariance and solve take 5
cycles more than in release 1.2 in every bench run (``make bench``), well
inside the margin of 350. ``make trace-release`` against 9f89071 gives
identical beam contents for all 106 beams, and 104 start at another cycle;
``runs/factor_store.rst`` gives the shifts and their likely causes. The
reference model has no cycle figures of the solver, so it did not change.

Layout
------

The die follows the cells at 53.1% and 1.982, with the pins on the same
edges in the same order (floorplan check), 8 scan chains and the 111 spare
groups laid again with their check. The tree stage hangs each macro's
``A_CLK`` and ``A_BIST_CLK`` within their lead window (``SRAM CLOCKS PASS
after repair: 12 clock pins of 6 macros within their windows at slow and
fast``). Each unit lies in one piece in the layout picture
(``runs/layout.png``, ``make picture``); no check measures that.

Timing and the tree
-------------------

Setup at slow fell from +0.989 to +0.371 ns, because power recovery
gives slack above the flow's margins to area. The worst paths and what
limits them are in ``runs/worst_paths.rst``. Hold at fast rose from +0.027
to +0.052 ns: the ECO stage pads each SRAM data input that the flow reads
under 0.06 ns, the flow ends at +0.067 ns, and sign-off reads +0.052 ns.

Port skew fell from 0.212 to 0.177 ns for ``clk`` in the functional mode
and is 0.186 ns at most, in the shift mode. It stays above 0.1 ns and
above 1.0.1's 0.054 ns. The registers of the snapshot port sit at depth 8
and 9 of the tree, and the latest, ``u_writer.entry_channel0``, arrives
0.177 ns after the mean at slow. The tree builder hangs the writer's port
registers that lie apart from the rest of their gate's registers one
level deeper. A move of those registers up their branch by the placement
estimate, tried in this job, took the 1.2 netlist's figure to 0.116 ns but
the 1.3 netlist's to 1.296 ns (``runs/factor_store.rst``), so it is not in
the flow. What would be tried next: the same move judged on the routed
layout, whose extraction agrees with sign-off within 5 ps, at the ECO
stage.

Release run
-----------

.. code-block:: text

   PASS  lock rebuilt design size structure placement crossings equiv bench antenna parasitics
   PASS  electrical slack grid corners coverage constrained clocks exceptions sdc power routing
   PASS  macros lvs gatesim mutants ir rtl
   PASS  drc          3 of 3 items passed, 1459 s      (the kit's extra rules not run: a release of over 10,000 cells)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        12 of 13 items passed, 0 s
           fail cell_area_um2: 1.5155e+06 (at most 1.45e+06) [open: 1,515,472 um2 against 1,450,000 in release 1.3, ...]
   PASS  faults       23 of 23 items passed, 1782 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL beamformer (not signed off): 31 passed; failed: goals; not applicable: frozen, levels

A release run takes no pending list, so the open cell area goal fails it,
and nothing else does. It ran on the closure run's build folder right
after it. Every recorded figure equals the closure run's (``record``, 23
items), against the ``runs/signoff.csv`` that the closure run had written
in the clone, which is the file committed with these records. The bench
runs took 53 s in all in this run. The release DRC left out the kit's
extra rules, which the closure run's DRC ran.

CI
--

``.ci/run`` ran in a clean clone of 63ae0e8 under ``env -i`` with an empty
``HOME``, the machine's ``PATH`` and ``PDK_ROOT``: 16 steps passed and none
failed, in 23 min 9 s. The steps are those of release 1.2.

Release 1.2 still builds
------------------------

Release 1.2 is commit 9f89071. ``make gds`` on a clean checkout of
9f89071 with an empty build folder gave its layout again in 4 minutes, with
the final DEF of its release runs (e6d18eaa3197c93515bd46063b92fd85). The
trace comparison of this release also unpacked and simulated its RTL from
the repository's history. Its sign-off was not run again.

Not checked
-----------

The crossing check did not search the shift mode, which it takes as a mode
that only shifts the scan chains. DRC does not check density, and the
SRAMs are black boxes in DRC and LVS. The memory test's power and drop
come from ``make test-power`` on the same layout, not from the sign-off
command. The supply currents and the worst paths were computed from the
closure run's folder. The beam start shifts were not traced beam by beam.
