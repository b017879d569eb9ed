Port register depth and SRAM input hold
=======================================

Release 1.2 kept the least hold of the block on the data inputs of ``u_ring2`` (+0.027 ns at sign-off,
fast corner, from ``u_writer.entry_data0[145]`` into ``A_DIN[17]``), and its worst port skew was
0.212 ns, where release 1.0.1 had 0.054 ns. Both come from the clock tree around the snapshot writer.
Two flow changes follow, and this record covers them on the release 1.2 netlist, whose RTL they were
run on. The layout was rebuilt with ``make gds`` at 8 layout threads. The release 1.2 build gave the
same final DEF (e6d18eaa3197c93515bd46063b92fd85) before either change.

Cause
-----

Sign-off measures each register on a port path against the mean arrival of its clock over all
registers. The tree builder puts the writer's two entry gates (193 registers each) three levels
below the root, and builds a branch of four levels below each gate for the registers in the west
column. The gate is placed at the centre of its registers, but 19 of them lie elsewhere: in
channel A along the ring macros' pins (``entry_data0[120]`` to ``[127]``), beside the column at
y = 1225 um (``entry_data0[62]``, ``entry_data1[59]`` to ``[63]``) and at x = 1600 um with the
writer's control. The builder clusters these into leaves of one or two registers on a branch of its
own that runs east along the channel and back, one level deeper than the column. The tree stage's
estimate of ``u_entry_gate0``'s branch shows it:

.. code-block:: text

   clkbuf_2_2_0_u_writer__0006_ sg13g2_buf_4 (494,1225) in 1.473
     clkbuf_3_9_0_u_writer__0006_ sg13g2_buf_4 (502,1225) in 1.647
       clkbuf_4_0__f_u_writer__0006_ sg13g2_buf_4 (485,1225) in 1.796
         clkbuf_leaf_27_u_writer__0006_ sg13g2_buf_4 (103,1228) in 1.996
           2 sinks 2.186..2.187

By the flow's extraction the snapshot port's registers lie 1.678 to 2.007 ns against a mean of
1.799 ns at slow, so the late end is 0.208 ns off (sign-off: 0.212 ns).

In the ECO stage the hold repair pads endpoints that already meet its margin. Repairing the whole
block to 0.06 ns on the 1.2 layout added 330 buffers, 170 of them on scan data inputs, for five SRAM
inputs that were short.

Changes
-------

* The tree stage moves every port register more than 0.05 ns later than its clock's mean arrival
  (placement estimate at slow) up its own branch, at most four levels and never past its clock
  gate, to the net whose arrival lies nearest the mean. Clock leaf buffers that this, or the
  hanging of the SRAM clocks, leaves without loads are removed with any parent left idle. Release
  1.2 carried nine such buffers. ``clock_tree.txt`` now lists the port registers of each interface.
* The ECO stage pads each SRAM input whose hold is below 0.06 ns with one ``sg13g2_buf_1`` in
  front of the pin, in up to four rounds. Sign-off reads these paths about 0.02 ns worse than the
  flow, so 0.06 ns in the flow leaves 0.03 ns or more at sign-off.

The tree stage moved 19 of the writer's entry registers (13 behind ``u_entry_gate1``, 6 behind
``u_entry_gate0``):

.. code-block:: text

   snap port register u_writer.entry_data0[63]$_DFF_P_/CLK: 0.258 ns late, moved to clknet_4_0__f_u_writer__0006_, 0.051 ns off the mean
   snap port register u_writer.entry_data1[59]$_DFF_P_/CLK: 0.315 ns late, moved to clknet_3_9_0_u_writer__0005_, 0.099 ns off the mean
   port registers moved up their branch: 19

Results
-------

Sign-off figures are from ``signoff run signoff/beamformer.toml --only timing -j 4``, each on a copy
of the project with that layout. The flow's figures are from the ECO report and the clock report.

.. list-table:: Release 1.2 layout and this change, same netlist
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO change alone
     - Both changes
   * - ``u_ring2`` input hold at fast, flow after ECO
     - +0.049 ns
     - +0.067 ns
     - +0.070 ns
   * - ``u_ring2`` input hold at fast, sign-off
     - +0.027 ns
     - +0.045 ns
     - +0.051 ns
   * - Other SRAM inputs, worst, sign-off
     - +0.056 ns (``u_factor_ram``)
     - +0.057 ns (``u_factor_ram``)
     - +0.057 ns (``u_factor_ram``)
   * - Port skew, func at slow, ``clk`` (sign-off)
     - 0.212 ns
     - 0.212 ns
     - 0.116 ns
   * - Port skew, shift at slow, ``clk`` (sign-off)
     - 0.212 ns
     - 0.212 ns
     - 0.156 ns
   * - Snapshot port offset at slow and fast, flow
     - 0.208, 0.111 ns
     - 0.208, 0.111 ns
     - 0.113, 0.064 ns
   * - Beam port offset at slow and fast, flow
     - 0.067, 0.028 ns
     - 0.067, 0.028 ns
     - 0.071, 0.022 ns
   * - Register port offset at slow, flow (``reg_clk``)
     - 0.013 ns
     - 0.013 ns
     - 0.013 ns
   * - Setup slack at slow (sign-off)
     - +0.989 ns
     - +0.989 ns
     - +0.978 ns
   * - Hold slack, worst of every corner (sign-off)
     - +0.027 ns
     - +0.045 ns
     - +0.051 ns
   * - Cells without fill, utilization
     - 98,878, 53.6%
     - 98,884, 53.6%
     - 98,834, 53.5%
   * - ECO cells added
     - 0
     - 5 buffers and 1 diode
     - 2 buffers (``u_ring2``) and 1 diode

The clock report of the final layout, arrival midway between early and late:

.. code-block:: text

   Port registers at slow: depth in clock cells, arrival midway between early and late (ns)
   interface clock     pins   depth     mean      min      max   offset
   beam     clk        100   11-12    1.788    1.797    1.859    0.071
   reg      reg_clk     78     7-8    1.077    1.064    1.089    0.013
   snap     clk        404    8-11    1.788    1.676    1.901    0.113

What limits the port skew
-------------------------

The snapshot port stays above 0.1 ns at slow, for two reasons. One level of the tree is 0.15 to
0.2 ns at slow, and the placement estimate that picks the level reads the writer's channel branch
up to 0.2 ns later than the routed wires do, because it leads the clock wires round the macros. Seven
registers (``entry_data1[55]`` to ``[63]`` and ``[78]``) that the estimate put 0.09 ns late after
the move came out 0.11 ns early once routed. The early end is a leaf of the builder's own,
``clkbuf_leaf_3_u_writer__0005_`` (``sg13g2_buf_8``, five registers over 180 um of the column),
0.11 to 0.12 ns before the mean, in release 1.2 as now. The walk only moves registers earlier, so it
leaves that leaf as it is. A delay in front of that leaf, or the leaf levelling done on the routed
layout, where the extraction agrees with sign-off within 5 ps, would be the next step.

The shift mode counts 1,794 registers on port paths, the resets' among them, against a limit of
1.2 ns. Its worst is now ``u_detect.peak_channel`` at 1.995 ns against a mean of 1.838 ns, which is
no port register of the functional mode, so the stage does not move it.

Setup at slow came out 0.011 ns lower than in release 1.2 (+0.978 ns), because the route stage
repairs a different tree. The limiting path is still the solver's product.

Views
-----

``flow/views.tcl`` reads the Liberty of one corner only, without ``define_corners``, and the
``views`` target runs one session for each corner and mode, so no view is written with several
corners loaded. The committed 1.2 views give ``beam_valid`` a clock-to-output of 2.668 ns in the
slow view and 1.119 ns in the fast one (first entry of the table), and the log of the fast session
reads only the fast libraries. Nothing was changed. The views of the new layout were not written: ``make views`` was stopped
during its sky130 synthesis.

Not checked
-----------

Only the timing group of sign-off ran (corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions), not DRC, LVS, power, IR drop, equivalence or the faults. The tree stage
moves clock pins and removes idle clock buffers, which leaves the netlist's function unchanged, but
the equivalence check was not run. The port registers of the shift mode are not levelled. The
changes will be applied to the new solver's netlist, where the moved registers and the figures will
differ.
