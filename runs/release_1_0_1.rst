Release 1.0.1
=============

Release 1.0.1 is commit 22f95d1. It keeps the RTL, the floorplan and the layout of release 1.0
(c228db1) and changes the hand-off views, their checks and the records. It was signed off by two
whole runs on one build folder of a clean clone, which began empty.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Commit
     - Verdict
     - Time
   * - Closure
     - ``make signoff`` (every stage, the views, ``signoff run -j 8 --record``, the project's
       checks)
     - 22f95d1
     - SIGNOFF PASS, 31 passed; every project check passed
     - 92 min
   * - Release
     - ``signoff run signoff/beamformer.toml --release -j 8 --out build/signoff/release``
     - 22f95d1
     - SIGNOFF PASS, 32 passed
     - 33 min

The closure run's ``--record`` wrote ``runs/signoff.csv`` again, and the file came out unchanged,
so the release run compared the same 19 figures as at release 1.0 on the same commit.

Layout against release 1.0
--------------------------

Every stage's DEF of the clean build has the same MD5 sum as the release 1.0 build (floorplan,
scan swap, grid, global placement, placement, stitching, tree, route, ECO and final), and so has
the routed netlist. The tree stage's new SRAM clock check passed after hanging and after repair,
and the ECO stage changed nothing.

Closure run
-----------

.. code-block:: text

   PASS  lock rebuilt design size bench structure placement grid antenna crossings equiv
   PASS  parasitics electrical coverage slack corners constrained clocks exceptions sdc
   PASS  macros gatesim rtl power routing lvs ir mutants drc goals
   PASS  rebuilt      13 of 13 items passed, 4 s
   PASS  drc          3 of 3 items passed, 4040 s
   PASS  faults       15 of 15 items passed, 600 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS beamformer: 31 passed; not applicable: frozen, levels, record

The project's checks, run beside it by ``make project-checks``:

.. code-block:: text

   SCAN SHIFT PASS
   RESET-X PASS
   TRACES MATCH: IHP and sky130 netlists
   floorplan check: all passed
   LEF CHECK PASS
   ABSTRACT CHECK PASS
   LIBERTY CHECK PASS                      (six models)
   HANDOFF SDC PASS: 6 files
   sky130 timing: PASS, worst setup slack +0.010 ns

.. list-table:: Figures of the closure run
   :header-rows: 1

   * - Figure
     - Release 1.0.1
   * - setup slack at slow, hold slack at fast
     - +0.894 ns, +0.102 ns
   * - port skew, functional mode, ``clk`` and ``reg_clk``
     - 0.054 ns, 0.016 ns
   * - logic cells (bar 96,000), synthesized cells
     - 94,403, 99,370
   * - die
     - 3314.40 x 1670.76 um (5,537,567 um2)
   * - power on the workload, typical
     - 54.15 mW
   * - static IR drop, VDD and VSS
     - 0.450% (5.4 mV), 0.263% (3.2 mV)
   * - DRC markers (862 rules), LVS
     - 0, pass
   * - coverage, lines and branches
     - 99.26%, 98.44%
   * - mutants, all and control
     - 96.7%, 85.0%
   * - ``rtl`` compare points on random cycles only
     - 1,096 of 37,705
   * - crossings (functional mode)
     - 480
   * - planted faults caught
     - 15 of 15

The fault entries grew from 8 to 15: the SRAM clock check (``sram_clock_moved``), the abstract
and LEF checks (``obstructed_abstract_pin``, ``lowered_supply_pin``, ``obstructed_lef_pin``,
``changed_model_area``), the model check (``optimistic_model_arc``) and the hand-off SDC check
(``internal_handoff_sdc``).

Release run
-----------

.. code-block:: text

   PASS  lock rebuilt design size structure placement grid antenna crossings equiv
   PASS  parasitics electrical slack corners coverage constrained clocks exceptions sdc
   PASS  macros routing rtl power gatesim lvs ir drc mutants goals
   PASS  faults       15 of 15 items passed, 698 s
   PASS  record       21 of 21 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS beamformer: 32 passed; not applicable: frozen, levels

Every recorded figure equals the closure run's (``record``, 21 items). The release DRC ran
590 of the kit's rules, where the closure run ran 862: the command leaves the kit's extra rules out of a release of over 10,000 cells.

CI
--

``.ci/run`` in a fresh clone of 22f95d1, with an empty ``HOME`` and an environment that holds
only ``PATH``, gave ``17 passed, 0 failed`` in 17 min. It set ``PDK_ROOT`` and ``FLOW_HOME``
itself.

Not checked
-----------

The crossing check did not search the shift mode, which it takes as a mode that only shifts the
scan chains. DRC does not check density, and the SRAMs are black boxes in DRC and LVS. The release
run's DRC leaves out the kit's extra rules, which the closure run ran.
