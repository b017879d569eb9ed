Runs
====

One row for each run of the flow that decided something; each has a record beside this file. Figures
are from the slow corner (slow_1p08V_125C, 5% derates, 0.3 ns uncertainty) with ideal clocks, and hold
from the fast corner before any hold repair. Area is the standard cells and the six macros. Stages
that a run did not reach are marked with a dash.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - Area (mm2)
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
   * - `first_synthesis <first_synthesis.rst>`_
     - synthesis
     - 99,402
     - 2.583
     - -
     - +0.22 (estimate)
     - 0
     - -
     - -
     - -
   * - `reset_bound <reset_bound.rst>`_
     - synthesis
     - 61,981
     - 2.126
     - -
     - +0.31 (estimate)
     - 0
     - -
     - -
     - -
   * - `first_placement <first_placement.rst>`_
     - detailed placement
     - 98,500
     - 2.82
     - 54.4%
     - +0.564
     - 0
     - -0.258
     - -
     - -
   * - `read_strips <read_strips.rst>`_
     - detailed placement
     - 98,500
     - 2.82
     - 54.4%
     - +0.576
     - 0
     - -0.256
     - -
     - -
   * - `floorplan_check <floorplan_check.rst>`_
     - check of a placed DEF
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `equivalence <equivalence.rst>`_
     - equivalence after global placement
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `equivalence <equivalence.rst>`_ (unknowns free)
     - GDS; equivalence, rtl and slack checks pass
     - 99,370
     - -
     - 51.9%
     - +0.869
     - 0
     - +0.028
     - 0
     - 0
   * - `backend_first_route <backend_first_route.rst>`_
     - fill and GDS
     - 112,448
     - 2.88
     - 55.6%
     - +0.955
     - 0
     - +0.077
     - 0
     - 0
   * - `scan_shift <scan_shift.rst>`_
     - scan shift on the routed netlist
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `signoff_full <signoff_full.rst>`_
     - whole sign-off, FAIL (crossings, sdc, record)
     - 112,448
     - 2.88
     - 55.3%
     - +0.826
     - 0
     - +0.060
     - 0
     - 0
   * - `mutants <mutants.rst>`_
     - bench, coverage and mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `trace_comparison <trace_comparison.rst>`_
     - routed IHP and sky130 netlists, traces identical
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `reset_crossings <reset_crossings.rst>`_
     - crossing and constraint checks on the reset fix
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `final_outline <final_outline.rst>`_
     - fill and GDS on the proposed outline
     - 111,058
     - 2.87
     - 52.8%
     - +0.874
     - 0
     - +0.065
     - 0
     - 0
   * - `signoff_whole <signoff_whole.rst>`_
     - whole sign-off, PASS
     - 111,058
     - 2.87
     - 52.8%
     - +0.817
     - 0
     - +0.044
     - 0
     - 0
   * - `crossing_assertions <crossing_assertions.rst>`_
     - bench with crossing checks, 12 of 12 runs pass, 3 faults caught
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `views <views.rst>`_
     - hand-off views and their checks on the ``signoff_whole`` layout
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `faults <faults.rst>`_
     - planted faults, 3 of 3 caught
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `eco <eco.rst>`_
     - ECO stage on the routed release layout, no change; setup, hold and load misses planted and repaired
     - 114,733
     - 2.91
     - 53.5%
     - +0.986 (planted -1.194, after ECO +0.098)
     - 0 (planted -36.355)
     - +0.124 (planted -0.113, after ECO +0.090)
     - 0
     - 0
   * - `clock_tree <clock_tree.rst>`_
     - fill and GDS, sign-off ``clocks,slack,electrical``
     - 111,444
     - -
     - -
     - +0.937
     - 0
     - +0.043
     - 0
     - 0
   * - `power_grid <power_grid.rst>`_
     - fill and GDS with the derived grid; grid, ir, power, routing, antenna and slack checks
     - not counted
     - not counted
     - not counted
     - +0.915
     - 0
     - +0.048
     - 0
     - 0
   * - `signoff_closure <signoff_closure.rst>`_
     - whole sign-off of ``make signoff`` from an empty build, PASS
     - 114,733
     - 2.91
     - 53.5%
     - +0.894
     - 0
     - +0.102
     - 0
     - 0
   * - `release <release.rst>`_
     - release run on the closure layout, PASS
     - 114,733
     - 2.91
     - 53.5%
     - +0.894
     - 0
     - +0.102
     - 0
     - 0
   * - `handoff_timing <handoff_timing.rst>`_
     - hand-off models and constraints of the release layout, flat port timing in OpenSTA
     - -
     - -
     - -
     - +0.796
     - 0
     - +0.105
     - -
     - -
   * - `abstract <abstract.rst>`_
     - abstract opened at the pins and routed in a chip-style top; release layout
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 0 (chip-style top)
   * - `sram_clock_lead <sram_clock_lead.rst>`_
     - SRAM clock lead checked in the tree stage; release layout rebuilt from the tree, unchanged
     - 114,733
     - 2.91
     - 53.5%
     - -
     - -
     - -
     - -
     - -
   * - `worst_paths <worst_paths.rst>`_
     - worst paths of every group of the 1.1 layout, from its sign-off checks
     - -
     - -
     - -
     - +0.471
     - 0
     - +0.036
     - -
     - -
   * - `release_figures <release_figures.rst>`_
     - supply current per corner and clock gates of the release layout
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `area_power_1_0_1 <area_power_1_0_1.rst>`_
     - area and power of the release 1.0.1 layout by unit, from its sign-off power check
     - 114,733
     - 2.91
     - 53.5%
     - -
     - -
     - -
     - -
     - -
   * - `area_power_recovery <area_power_recovery.rst>`_
     - layouts of the area and power recovery, routed, each with the sign-off power check
     - 94,448
     - 2.72
     - 53.3%
     - +0.471
     - 0
     - +0.036
     - 1
     - 0
   * - `release_1_1 <release_1_1.rst>`_
     - whole sign-off of ``make signoff`` from an empty build and the release run at ec68507, OPEN on the cell area
     - 94,448
     - 2.72
     - 53.3%
     - +0.471
     - 0
     - +0.036
     - 1
     - 0
   * - `spare_cells <spare_cells.rst>`_
     - GDS of release 1.2 (memory test and spare cells) at 7e39df9, sign-off slack and electrical PASS
     - 98,878
     - 2.79
     - 53.6%
     - +1.105
     - 0
     - +0.046
     - 0
     - 0
   * - `memory_test_power <memory_test_power.rst>`_
     - the memory test's power and static drop on the release 1.2 layout, from a simulation of the test
     - 98,878
     - 2.79
     - 53.6%
     - -
     - -
     - -
     - -
     - -
   * - `release_1_2 <release_1_2.rst>`_
     - whole sign-off of ``make signoff`` from an empty build and the release run at 9f89071, OPEN on the cell area
     - 98,878
     - 2.79
     - 53.6%
     - +0.989
     - 0
     - +0.027
     - 0
     - 0
   * - `area_trials <area_trials.rst>`_
     - routed trial layouts of the 1.2 netlist with flow settings for the cell area (the row gives trial 7)
     - 98,922
     - 2.78
     - 53.4%
     - +0.444
     - 0
     - +0.045
     - 0
     - 0
   * - `tree_and_hold <tree_and_hold.rst>`_
     - GDS of the 1.2 netlist with port registers moved up the tree and SRAM inputs padded to 0.06 ns, sign-off timing PASS
     - 98,834
     - 2.79
     - 53.5%
     - +0.978
     - 0
     - +0.051
     - 0
     - 0
   * - `factor_store <factor_store.rst>`_
     - the solver's factor in the factor macro: benches, trace against 1.2 and layouts A, C and D (the row gives D)
     - 95,135
     - 2.70
     - 53.1%
     - +0.434
     - 0
     - +0.067
     - 0
     - 0
   * - `release_1_3 <release_1_3.rst>`_
     - whole sign-off of ``make signoff`` from an empty build and the release run at 63ae0e8, OPEN on the cell area
     - 95,135
     - 2.70
     - 53.1%
     - +0.371
     - 0
     - +0.052
     - 0
     - 0
   * - `metal_change <metal_change.rst>`_
     - metal-only change of the 1.3 layout with 19 spare cells, 46 nets routed with every other net held
     - 95,135
     - 2.70
     - 53.1%
     - +0.434
     - 0
     - +0.067
     - 0
     - 0
   * - `release_1_4 <release_1_4.rst>`_
     - whole sign-off of ``make signoff`` from an empty build at e163a47 and the release run at c603b03
     - 95,135
     - 2.70
     - 53.1%
     - +0.371
     - 0
     - +0.052
     - 0
     - 0
   * - `liberty_hold_model <liberty_hold_model.rst>`_
     - model check of the 1.3 views traced to the ``snap_valid`` port net, views unchanged
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `reset_seen <reset_seen.rst>`_
     - reset-seen synchronizers on their data input and the finish term from 2 more spare cells, 58 nets routed with every other net held
     - 95,135
     - 2.70
     - 53.1%
     - +0.434
     - 0
     - +0.067
     - 0
     - 0
   * - `release_1_5 <release_1_5.rst>`_
     - whole sign-off of ``make signoff`` from an empty build at 7bc7a0d and the release run at 4d17aea
     - 95,135
     - 2.70
     - 53.1%
     - +0.371
     - 0
     - +0.052
     - 0
     - 0
   * - `release_1_5_1 <release_1_5_1.rst>`_
     - release run at 30f2897 on a build from empty at a663f98, with ``reset_seen`` in a file of its own; netlists and DEFs identical to 1.5's
     - 95,135
     - 2.70
     - 53.1%
     - +0.371
     - 0
     - +0.052
     - 0
     - 0

Cells are those of the synthesized netlist, and for the routed runs those of the final layout
without fill. The routed runs give slack with propagated clocks after hold repair, the worst over the
functional and shift modes, from the flow's own extraction; their DRC count is the router's.

The ``reset_bound`` synthesis ran before the covariance and solver units existed. The placement runs
stop before global routing, so they have no routing overflow or DRC count; global placement ended at
a density overflow of 0.10 in both placements.

The ``signoff_full`` and ``signoff_whole`` rows give sign-off's own figures, from its extraction;
``signoff_whole`` is the layout of ``final_outline``, built again from an empty build folder.
``signoff_closure`` gives sign-off's figures of ``make signoff`` at c228db1, from an empty build folder,
and ``release`` those of the release run on the same build.
The ``clock_tree`` row also gives sign-off's figures, from ``--only clocks,slack,electrical``;
its area and utilization were not measured.

The ``area_power_recovery`` and ``release_1_1`` rows give sign-off's figures of the final 1.1
layout; their overflow is the one global-routing track that the route stage leaves to the detailed
router.

The ``spare_cells`` row gives the flow's own figures; sign-off's ``--only slack,electrical`` read
+0.989 ns of setup and +0.027 ns of hold on the same layout.
The ``release_1_2`` row gives sign-off's figures of the same layout, built again from an empty
build folder.

The ``tree_and_hold`` row gives sign-off's figures from ``--only timing``.

The ``factor_store`` row gives the flow's own figures of layout D, and the ``release_1_3`` row
sign-off's figures of the same layout, built again from an empty build folder at the release
commit. Area there is the standard cells and the six macros (1,515,472 and 1,185,224 um2).

The ``metal_change`` and ``reset_seen`` rows give the flow's own figures of the 1.4 and 1.5 layouts (``reports/metal_timing.txt``),
and the ``release_1_4``, ``release_1_5`` and ``release_1_5_1`` rows sign-off's figures of the same
layouts, built again from an empty build folder.

The ``handoff_timing`` row gives the flat block's worst slack at the hand-off views' own extraction
(setup at slow, hold at fast).

The ``eco`` row gives the flow's own figures of the clean release layout, with those of the planted
copy in parentheses. The ``worst_paths`` row gives sign-off's figures of the closure run.

The reference model's cycle counts are in ``model_cycles.rst``.
