Hand-off views and their checks
===============================

``make views`` writes the hand-off set of the routed layout into ``build/views/``, with one layout
session for each corner and mode. Before this run the timing models came from the functional
constraints alone, so the 18 test ports (``scan_en``, ``scan_mode``, ``scan_in[7:0]``,
``scan_out[7:0]``) had no arcs, and the constraints handed over sourced a sign-off script and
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

.. list-table:: Clock latency from the port at each corner (ns), release 1.1 layout
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``clk`` early, late
     - ``reg_clk`` mean
     - ``reg_clk`` early, late
   * - slow_1p08V_125C
     - 2.028
     - 1.927, 2.130
     - 1.010
     - 0.959, 1.060
   * - typ_1p20V_25C
     - 1.303
     - 1.238, 1.368
     - 0.641
     - 0.609, 0.673
   * - fast_1p32V_m40C
     - 0.887
     - 0.842, 0.931
     - 0.429
     - 0.407, 0.450

The latencies above come from ``make views`` on the release 1.1 layout (commit e6b6316), as its
logs in ``build/views_work/handoff_*.log`` print them, for example:

.. code-block:: text

   beamformer_func_slow_1p08V_125C flat: setup WNS 0.354 ns, hold WNS 0.111 ns
   beamformer_func_slow_1p08V_125C clk latency: mean 2.028 early 1.927 late 2.130 register {u_cov.prod0_im[24]$_DFF_P_/CLK}
   beamformer_func_slow_1p08V_125C reg_clk latency: mean 1.010 early 0.959 late 1.060 register {u_regs.u_host.threshold[0]$_DFFE_PN1P_/CLK}

They are the latency of the register nearest the mean, which the hand-off files' headers name. The
``clk`` latency is 0.175 ns longer at slow than in release 1.0.1, whose layout (commit c228db1) had
1.853 ns mean at slow (1.761 to 1.946), 1.186 ns at typical and 0.804 ns at fast. The first
version of this record gave those of the ``signoff_whole`` layout (1.883, 1.202 and 0.811 ns). The
flat slacks of these logs are those of the views' own extraction and port buffers. The sign-off run
of the same layout (``checks_step6``) reads +0.471 ns of setup at slow and +0.036 ns of hold at
fast.

Checks
------

``make check-liberty`` times each model in OpenSTA, in a top level that holds only the block, with
its hand-off constraints, and compares every port's worst setup and hold slack with the flat block's
(the block's own constraints, its extraction, port buffers). A model may read up to 0.25 ns less
slack and at most 0.075 ns more (0.005 ns since ``handoff_timing``). ``make check-handoff-sdc``, added
by that run, reads each hand-off file against its model alone. ``make check-lef`` compares the abstract's pins with the routed DEF
(names, directions, layers and every shape), its antenna areas with the sums over the cells that
each pin's net reaches, and its obstructions (Metal1 to TopMetal1, nothing on TopMetal2).

With the views of release 1.1 on its layout, in the project checks (``make project-checks``) of that
layout (``runs/handoff_timing.rst`` gives the figures of release 1.0 and the cause of their
optimism):

.. code-block:: text

   692 slacks of 365 ports compared, model from -0.182 ns (snap_valid hold) to -0.004 ns (snap_ready setup) against the flat block
   LIBERTY CHECK PASS
   730 slacks of 365 ports compared, model from -0.182 ns (snap_valid hold) to -0.002 ns (scan_out[5] setup) against the flat block
   LIBERTY CHECK PASS
   ...
   692 slacks of 365 ports compared, model from -0.050 ns (snap_valid hold) to -0.001 ns (reg_rdata[5] setup) against the flat block
   LIBERTY CHECK PASS
   ...
   LEF pins 369, DEF pins 369
   antenna areas of 367 signal pins checked
   obstructions checked against 431 pin shapes
   area of 6 timing models checked against the LEF size (5209681.277 um2)
   LEF CHECK PASS
   HANDOFF SDC PASS: 6 files

.. list-table:: Model against the flat block at each corner, functional mode (ns)
   :header-rows: 1

   * - Corner
     - Release 1.0.1
     - Release 1.1
   * - slow_1p08V_125C
     - -0.138 to -0.004
     - -0.182 to -0.004
   * - typ_1p20V_25C
     - not recorded
     - -0.092 to -0.003
   * - fast_1p32V_m40C
     - -0.037 at most
     - -0.050 to -0.001

No model reads more slack than the flat block at any corner or in either mode, so none is
optimistic. The largest difference is again at the hold of ``snap_valid``, the input with the
longest pin net.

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

On the release 1.0.1 layout the outputs read 0.057 ns (setup) and 0.089 ns (hold) less slack in the
model at the slow corner, and ``beam_valid``, ``beam_first``, ``beam_last`` and ``beam_error`` 0.16
and 0.19 ns less, because the flat block gets common clock path credit between its output registers
and the reference register. The model is pessimistic there. The check prints only its range, so
these figures per port were not taken again on the 1.1 layout.

The committed views in ``views/`` (abstract, six models, six constraint files) are byte for byte
those of ``build/views`` from the 1.1 layout (``cmp``). In 1.0.1 ``signoff run --only rebuilt``
gave ``PASS rebuilt 13 of 13 items passed``. That check is not part of ``checks_step6`` and was
not read for 1.1.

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
