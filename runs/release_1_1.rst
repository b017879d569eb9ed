Release 1.1
===========

Release 1.1 is commit ec68507 (tag v1.1). It takes the cell area and the workload power of release
1.0.1 (22f95d1) down with the function unchanged, on an outline that follows the cells
(``area_power_recovery.rst``). It was run by two whole sign-off runs on one build folder of a
clean clone, which began empty.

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
     - ec68507
     - SIGNOFF OPEN, 30 passed, open: goals (cell area); every project check passed
     - 98 min
   * - Release
     - ``signoff run signoff/beamformer.toml --release -j 8 --out build/signoff/release``
     - ec68507
     - SIGNOFF FAIL, 31 passed, failed: goals (cell area) alone
     - 32 min
   * - CI
     - ``.ci/run`` in a clean clone, ``HOME`` empty
     - ec68507
     - 15 passed, 0 failed
     - 14 min

The first release commit, dbe2ffa, gave the same two sign-off verdicts on a clean build of its own
(89 and 29 minutes), but the platform's CI failed it: the floorplan check held the globally placed
DEF to the final layout's utilization band (``floorplan_check.rst``, Utilization before the clock
tree). Commit ec68507 changes that check and the pending row's figure, and nothing that the layout
reads. Every stage's DEF and the routed netlist of its clean build have the same MD5 sums as those
of the clean build of dbe2ffa, and the two GDS files differ in 333 of their 12,273,882 records, all
of them time stamps: the library header's and the 332 cell headers' (BGNLIB, BGNSTR). The closure run's
``--record`` wrote ``runs/signoff.csv`` byte for byte as committed, and the release run compared
against that file. The DEFs also equal those of the layout commit 906c78e, on which the sign-off
checks of ``area_power_recovery.rst`` (``checks_step6``, ``late_step6``) and the records of the
views, the worst paths and the integration notes were made.

Closure run
-----------

.. code-block:: text

   PASS  lock rebuilt design size structure bench placement crossings grid antenna equiv
   PASS  parasitics electrical corners slack coverage macros constrained clocks exceptions sdc
   PASS  power routing ir gatesim lvs mutants rtl
   PASS  drc          3 of 3 items passed, 3572 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        11 of 12 items passed, 0 s
           fail cell_area_um2: 1.5357e+06 (at most 1.45e+06) [open: ...]
   PASS  faults       19 of 19 items passed, 633 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN beamformer (not signed off): 30 passed; open: goals; not applicable: frozen, levels, record

The project's checks, run beside it:

.. code-block:: text

   SCAN SHIFT PASS
   RESET-X PASS
   TRACES MATCH: IHP and sky130 netlists
   floorplan check: all passed
   LEF CHECK PASS
   ABSTRACT CHECK PASS
   LIBERTY CHECK PASS                      (six models)
   HANDOFF SDC PASS: 6 files
   sky130 timing: PASS, worst setup slack +0.006 ns
   TRACE RELEASE PASS: cases small workload    (before the sign-off run; trace_release_1_1.rst)

.. list-table:: Figures of the closure run against release 1.0.1
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - setup slack at slow, hold slack at fast
     - +0.894 ns, +0.102 ns
     - +0.471 ns, +0.036 ns
   * - port skew, worst of both clocks
     - 0.054 ns (``clk``), 0.016 ns (``reg_clk``)
     - 0.169 ns
   * - logic cells (bar 96,000), synthesized cells
     - 94,403, 99,370
     - 79,537, 82,082
   * - cell area without macros (goal 1,450,000 um2)
     - 1,720,130 um2
     - 1,535,677 um2, open
   * - utilization (52% to 54%), die, width over height (1.9 to 2.1)
     - 53.5%, 3314.40 x 1670.76 um, 1.984
     - 53.3%, 3212.64 x 1621.62 um, 1.981
   * - power on the workload, typical (at most 40 mW)
     - 54.15 mW
     - 35.98 mW
   * - sequential, clock tree, combinational, macros
     - 30.2, 11.2, 10.5, 2.2 mW
     - 15.8, 6.2, 11.8, 2.2 mW
   * - workload run, energy
     - 6.936 ms, 375.5 uJ
     - 6.936 ms, 249.5 uJ
   * - static IR drop, worst rail
     - 0.450%
     - 0.631%
   * - DRC markers (862 rules), LVS
     - 0, pass
     - 0, pass
   * - coverage, lines and branches
     - 99.26%, 98.44%
     - 99.35%, 98.46%
   * - mutants, all and control
     - 96.7%, 85.0%
     - 100%, 90%
   * - ``rtl`` compare points on random cycles only
     - 1,096 of 37,705
     - 2,275 of 36,554
   * - crossings (functional mode)
     - 480
     - 480
   * - planted faults caught
     - 15 of 15
     - 19 of 19
   * - full-queue drops in the burst runs (at most 3)
     - 3
     - 3

The fault entries grew from 15 to 19: the latency checks (``beam_stage_added``), the schedule
checks (``solve_late``, ``deadline_short``) and the release trace comparison
(``beam_sample_changed``).

The cell area goal is the only open item. Its row on the pending list gives the figure and what
limits it, and ``doc/design_review.rst`` (Area and power recovery) gives the attempts.

Release run
-----------

.. code-block:: text

   PASS  lock rebuilt design size structure bench placement crossings grid antenna equiv
   PASS  parasitics electrical corners slack coverage macros constrained clocks exceptions sdc
   PASS  power routing ir gatesim mutants drc rtl lvs
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        11 of 12 items passed, 0 s
           fail cell_area_um2: 1.5357e+06 (at most 1.45e+06) [open: ...]
   PASS  faults       19 of 19 items passed, 564 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL beamformer (not signed off): 31 passed; failed: goals; not applicable: frozen, levels

A release run takes no pending list, so the open cell area goal fails it, and nothing else does.
Every recorded figure equals the closure run's (``record``, 22 items). The release DRC ran 590 of
the kit's rules, where the closure run ran 862: the command leaves the kit's extra rules out of a
release of over 10,000 cells.

CI
--

``.ci/run`` ran in a clean clone of ec68507 under ``env -i`` with an empty ``HOME`` and the
machine's ``PATH``: 15 steps passed and none failed, in 13 min 41 s. The floorplan check on the
global placement read:

.. code-block:: text

   PASS  utilization 51.7% before the clock tree, 53.8% with the planned cell growth of 1.076
         (target 53.0%, within 1 point, held on the final layout)
   floorplan check: all passed

On dbe2ffa the platform's CI had failed that step alone (14 passed, 1 failed, after 769 s).

Not checked
-----------

The crossing check did not search the shift mode, which it takes as a mode that only shifts the
scan chains. DRC does not check density, and the SRAMs are black boxes in DRC and LVS. The release
run's DRC leaves out the kit's extra rules, which the closure run ran. The hand-off views' figures
and the supply currents were taken from the sign-off checks of the same layout before the closure
run, not from the closure run's folder.
