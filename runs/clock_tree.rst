Clock tree structure
====================

This run rebuilt the layout from synthesis with the clock tree stage of
``flow/cts.tcl`` reworked, and judged it with
``signoff run signoff/beamformer.toml --only clocks,slack,electrical -j 4``.
The RTL is that of the freeze (f045131). The flow's new clock report is
``build/flow/reports/clock_tree.txt``, written by ``flow/clock_report.tcl``
at the end of the finishing stage.

Open points of the freeze layout
--------------------------------

The freeze layout's tree was the builder's, with a skew bound and two
netlist edits after it. Its clock report, run on the freeze database with
the same script, gives:

.. code-block:: text

   clock    scene          pins      min      max    skew
   clk      slow          11592    1.812    1.991   0.179
   clk      fast          11592    0.835    0.981   0.145
   reg_clk  slow            244    1.087    1.162   0.075

The builder's bound of 0.15 ns applies to its estimate on the placed
design. At the freeze its log gave a built skew of 127.0 ps and an
expected 57.9 ps more from routing, and it still counted the tree within
the bound. The sum, 0.185 ns, is the 0.184 ns that sign-off measured, so
the routed skew was above the bound from the start.

The SRAM clocks were printed for all six macros in the tree stage's log at
the freeze, twice. The first routed layout's record quoted three of the
lines (``backend_first_route.rst``), and its range of 86 to 185 ps came from
those three. At the freeze the six macros led their earliest read register
by 113 to 165 ps at slow and by 41 to 71 ps at fast.

The comment that the SRAMs need a hold margin of 0.1 ns had no source. The
margin stays, now with the reason that the first routed layout shows: hold
went from +0.100 ns after repair at the tree to -0.183 ns on the global
routes (``backend_first_route.rst``). No run without the margin was made.

Changes
-------

* Each of the 42 clock gates is placed at the centre of its registers
  before the tree is built.
* Each SRAM clock is hung at a planned lead over its read registers
  (``sram_clock_lead``, 0.30 ns at slow, at most three levels up) in place
  of one level up.
* The finishing stage reports latency and skew per clock and scene, per
  clock-gate group, and each macro against its 65 read registers.

Results
-------

Sign-off figures of ``--only clocks,slack,electrical``; all three groups
pass. Latency and skew in the lower rows are from the flow's report at
slow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Freeze (``signoff_whole``)
     - This run
     - Lead 0.15 ns, two levels
   * - Setup, func, slow
     - +0.817 ns
     - +0.937 ns
     - +0.902 ns
   * - Hold, fast
     - +0.044 ns
     - +0.043 ns
     - +0.004 ns
   * - Setup, shift, slow
     - +19.117 ns
     - +19.134 ns
     - +19.113 ns
   * - Clock latency, skew (sign-off)
     - 1.88 ns, 0.184 ns
     - 1.92 ns, 0.259 ns
     - 1.91 ns, 0.216 ns
   * - Port skew, ``clk``, ``reg_clk``
     - 0.092 ns, 0.046 ns
     - 0.133 ns, 0.023 ns
     - 0.099 ns, 0.021 ns
   * - ``clk`` latency, skew at slow (flow)
     - 1.812 to 1.991 ns, 0.179 ns
     - 1.821 to 2.086 ns, 0.265 ns
     - 1.821 to 2.056 ns, 0.235 ns
   * - ``reg_clk`` latency, skew at slow (flow)
     - 1.087 to 1.162 ns, 0.075 ns
     - 1.018 to 1.066 ns, 0.048 ns
     - 1.018 to 1.064 ns, 0.045 ns
   * - SRAM lead over the earliest read register, slow
     - 0.113 to 0.165 ns
     - 0.170 to 0.484 ns
     - 0.116 to 0.201 ns
   * - SRAM lead, fast
     - 0.041 to 0.071 ns
     - 0.057 to 0.214 ns
     - 0.062 to 0.070 ns
   * - Setup, hold (flow extraction)
     - +0.874 ns, +0.065 ns
     - +0.981 ns, +0.064 ns
     - +0.924 ns, +0.027 ns
   * - Router violations
     - 0
     - 0
     - 0

The six macros of this run at slow:

.. code-block:: text

   wrapper         pins    macro      min      max  lead min  lead max
   u_cov_ram         65    1.553    1.862    1.967     0.309     0.414
   u_factor_ram      65    1.572    1.883    1.932     0.311     0.360
   u_ref_ram         65    1.557    1.821    1.926     0.265     0.369
   u_ring0           65    1.699    1.869    2.034     0.170     0.335
   u_ring1           65    1.511    1.868    2.025     0.357     0.514
   u_ring2           65    1.511    1.995    2.031     0.484     0.520

Setup gains 0.12 ns at sign-off, and hold, shift setup and the ``reg_clk``
tree keep their figures or beat them. The ``clk`` skew rose from 0.184 to
0.259 ns and the ``clk`` port skew from 0.092 to 0.133 ns, which sign-off
allows (0.5 ns) but the plan's skew target of 0.21 ns does not. The
latest registers are those of the writer's two clock gates
(``u_writer.u_entry_gate0`` and ``gate1``, up to 2.086 ns), next to the
ring macros whose clocks now hang two and three levels up. The run with a
lead of 0.15 ns (two levels at most) kept the gate placement and still
routed to 0.216 ns of skew at sign-off, so most of the rise comes with
the new gate places and the tree built on them, not with the SRAM clocks.
It kept only +0.004 ns of hold at fast and 35 ps less setup, so the lead
of 0.30 ns is kept.

The lead that the flow picks is measured at the driver of the chosen net.
At the macro pin it comes out different (``u_ring0`` chose 0.302 ns and
got 0.170 ns), because the macro's own wire then hangs on that net.

Not done
--------

* Moving ``clk`` out of the north gap was not tried in a run, so the pin
  stays where it is. The macro to read register paths share their clock
  down to the net where the macro hangs, so the root's place enters them
  only through the latency of the shared part.
* The skew target of 0.21 ns for ``clk`` is missed. Neither a tighter
  builder bound nor a gate placement that keeps the gates off the writer's
  branch was tried.
* The layout of this run was built a second time after the comparison
  run, from the same settings, and gave the same clock report and flow
  slack. Sign-off was not run again on it.
* ``make check-floorplan CHECK_DEF=build/flow/9_final.def`` passed all
  checks and ``make scan-shift`` passed (``SCAN SHIFT PASS``), both on the
  layout of this run.
