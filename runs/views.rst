Hand-off views and their checks
===============================

``make views`` writes the hand-off set of the routed layout into ``build/views/``, with one layout
session for each corner and mode. Before this run the timing models came from the functional
constraints alone, so the 18 test ports (``scan_en``, ``scan_mode``, ``scan_in[7:0]``,
``scan_out[7:0]``) had no arcs, and the constraints handed over sourced the sign-off helper and
named internal clock pins. The run was made on the layout of ``signoff_whole`` (RTL of f045131).

Cause and fix
-------------

A scan model is now written for each corner beside the functional one. It starts from the shift
constraints with ``scan_en`` and ``scan_mode`` free and timed as core inputs (10 ns), so it also
holds the capture paths that ``scan_en`` selects. Every one of the 365 data ports has arcs in the
scan models; the functional models still have none on the test ports, which are idle there.

``handoff_timing`` later found that the reference register of these budgets differed between the
flat slacks and the hand-off files, and moved both to OpenSTA. Its record replaces the convention,
figures and bound below for the hand-off models and constraints.

The hand-off constraints (``beamformer_MODE_CORNER.sdc``) stand alone. Each port budget is written
as a number from the port clock: the budget plus the latency of the register that sign-off counts
from (the one nearest the mean), late for launch and early for capture. The model's reset arcs
count the synchronizer's clock latency, which the block's ``-ignore_clock_latency`` bounds leave
out, so the hand-off bounds on ``rst_n`` and ``reg_rst_n`` are cut by that latency.

.. list-table:: Clock latency from the port at each corner (ns), release layout
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``clk`` early, late
     - ``reg_clk`` mean
     - ``reg_clk`` early, late
   * - slow_1p08V_125C
     - 1.853
     - 1.761, 1.946
     - 0.974
     - 0.925, 1.023
   * - typ_1p20V_25C
     - 1.186
     - 1.126, 1.245
     - 0.618
     - 0.587, 0.648
   * - fast_1p32V_m40C
     - 0.804
     - 0.764, 0.844
     - 0.413
     - 0.393, 0.434

The latencies above were made again from the release layout (commit c228db1) by ``make views``
at the views of release 1.0.1; the first version of this record gave those of the
``signoff_whole`` layout (1.883, 1.202 and 0.811 ns mean for ``clk``). They are the latency of
the register nearest the mean, which the hand-off files' headers name.

Checks
------

``make check-liberty`` times each model in OpenSTA, in a top level that holds only the block, with
its hand-off constraints, and compares every port's worst setup and hold slack with the flat block's
(the block's own constraints, its extraction, port buffers). A model may read up to 0.25 ns less
slack and at most 0.075 ns more (0.005 ns since ``handoff_timing``). ``make check-handoff-sdc``, added
by that run, reads each hand-off file against its model alone. ``make check-lef`` compares the abstract's pins with the routed DEF
(names, directions, layers and every shape), its antenna areas with the sums over the cells that
each pin's net reaches, and its obstructions (Metal1 to TopMetal1, nothing on TopMetal2).

With the views of release 1.0.1 on the release layout (``runs/handoff_timing.rst`` gives the
figures of release 1.0 and the cause of their optimism):

.. code-block:: text

   692 slacks of 365 ports compared, model from -0.138 ns (snap_valid hold) to -0.004 ns (beam_q[15] setup) against the flat block
   LIBERTY CHECK PASS
   730 slacks of 365 ports compared, model from -0.138 ns (snap_valid hold) to -0.000 ns (scan_out[2] setup) against the flat block
   LIBERTY CHECK PASS
   ...
   LEF pins 369, DEF pins 369
   antenna areas of 367 signal pins checked
   LEF CHECK PASS

.. list-table:: Model against the flat block, before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Ports without arcs (scan models)
     - 18 (no scan model)
     - 0
   * - Reset bound, model minus flat (slow)
     - +1.680 ns (``rst_n``), +0.950 ns (``reg_rst_n``)
     - -0.080 ns, -0.063 ns
   * - Port budgets from the mean latency
     - inputs +0.07 ns setup, +0.11 ns hold optimistic
     - at most +0.058 ns (slow), +0.045 ns (typ), +0.034 ns (fast)

The outputs read 0.057 ns (setup) and 0.089 ns (hold) less slack in the model at the slow corner, and
``beam_valid``, ``beam_first``, ``beam_last`` and ``beam_error`` 0.16 and 0.19 ns less, because the
flat block gets common clock path credit between its output registers and the reference register.
The model is pessimistic there.

The committed views in ``views/`` (abstract, six models, six constraint files) equal the build:
``signoff run --only rebuilt`` gave ``PASS rebuilt 13 of 13 items passed``.

Bad inputs
----------

Both checks were seen to fail. With the first arc of ``snap_valid`` removed from the slow functional
model (``tests/faults/drop_arc.tcl``) the check printed ``snap_valid hold: model untimed, flat 0.9811``
and ``LIBERTY CHECK FAIL``. A setup arc of ``beam_ready`` shifted by 0.1 ns in both transitions failed
with ``off by +0.081 ns``; the same shift in the rising table alone passed, because the falling one
sets the worst slack. With ``beam_valid`` moved up by 0.42 um in the abstract
(``tests/faults/move_pin.tcl``) the LEF check failed with ``beam_valid: LEF shapes ... differ from DEF
shapes``. Both damages are sign-off faults (``moved_lef_pin``, ``dropped_model_arc``).

Not checked
-----------

The abstract already held antenna gate and diffusion areas per layer from the layout tool, so no
post-pass was added; the check holds them to the database sums. The SPEF of each corner is the
nominal extraction with capacitance scaled by 1.12 (slow) and 0.88 (fast), not an extraction with
corner rules. A model shifted to the pessimistic side by less than 0.25 ns, or to the optimistic side
by less than about 0.02 ns beyond the normal spread, is not caught. The power netlist
(``beamformer_power.v``) was not run through LVS, and the GDS leaves metal fill and density to the
chip.
