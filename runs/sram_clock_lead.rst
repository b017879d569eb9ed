SRAM clock lead check
=====================

The tree stage hangs each SRAM's ``A_CLK`` up its branch so that the macro is clocked ahead of its
wrapper's read registers. It used to print the lead it reached and go on. It now measures every macro's
lead over the earliest of its wrapper's registers at slow and at fast, once after the SRAM clocks are
hung and once after repair, and stops when a lead leaves the window that the plan derives (Clock tree,
SRAM clocks) or when a macro is not clocked by ``clk``. The window is 0.0 to 4.5 ns at slow and -4.5 to
1.6 ns at fast. ``make check-sram-clocks`` runs the same check on the stage's DEF, or on the routed DEF,
which it extracts as the final stage does.

Clean layout
------------

The tree stage and every stage after it were rebuilt with ``make cts gds`` at 8 layout threads on a copy
of the released build. The layout is unchanged:

.. list-table::
   :header-rows: 1

   * - File
     - Released (MD5)
     - Rebuilt with the check (MD5)
   * - ``build/flow/7_cts.def``
     - 1968edf3e15c98d0bb00e6b2ea681422
     - 1968edf3e15c98d0bb00e6b2ea681422
   * - ``build/flow/8_route.def``
     - 02f03dace6e449b4a534afcabc154cd4
     - 02f03dace6e449b4a534afcabc154cd4
   * - ``build/flow/9_final.def``
     - 64361b10be93b48b475a8136a79542f5
     - 64361b10be93b48b475a8136a79542f5

The GDS differs from the released one only in its time stamps. KLayout's layout comparison found the two
identical. ``build/flow/reports/clock_tree.txt`` is unchanged too.

The stage's log after hanging, with the placement estimate of the stage:

.. code-block:: text

   u_ring0        slow       1.885      2.001    0.117   0.000 to 4.500
   u_ring1        slow       1.882      1.998    0.116   0.000 to 4.500
   u_ring2        slow       1.634      1.969    0.335   0.000 to 4.500
   u_ring0        fast       1.058      0.953   -0.105  -4.500 to 1.600
   u_ring1        fast       1.056      0.951   -0.104  -4.500 to 1.600
   u_ring2        fast       0.820      0.960    0.140  -4.500 to 1.600
   SRAM CLOCKS PASS after hanging: 6 macros within their windows at slow and fast

.. list-table:: Lead of each macro over its earliest read register (ns)
   :header-rows: 1

   * - Macro
     - Slow, tree stage
     - Slow, routed
     - Fast, tree stage
     - Fast, routed
   * - ``u_cov_ram``
     - 0.418
     - 0.390
     - 0.179
     - 0.177
   * - ``u_factor_ram``
     - 0.307
     - 0.299
     - 0.134
     - 0.130
   * - ``u_ref_ram``
     - 0.267
     - 0.245
     - 0.098
     - 0.092
   * - ``u_ring0``
     - 0.116
     - 0.260
     - -0.105
     - 0.054
   * - ``u_ring1``
     - 0.116
     - 0.261
     - -0.105
     - 0.055
   * - ``u_ring2``
     - 0.335
     - 0.306
     - 0.140
     - 0.123

The tree stage's figures are those after repair, and the routed ones come from ``make check-sram-clocks
SRAM_CHECK_DEF=build/flow/9_final.def``. They equal the lowest lead of each macro in
``clock_tree.txt``.

The three ring macros hang on one net (``clknet_8_0_0_clk``), whose wire runs along the stack. The
stage's estimate leads that wire round the macros, which block Metal2 to Metal4, so it gives ``u_ring0``
and ``u_ring1`` a clock slew of 0.62 ns against the limit of 0.38 ns and a late arrival. The wire's
delay changes less from slow to fast than the buffers' delay, which halves, so the two macros
come 0.105 ns after their earliest register at fast. Routed and extracted, both leads are positive at
both corners. A DEF read without the flow's routing layers gave the same
macros a lead of 0.003 ns at fast, so the standalone check sets them as the flow does before it
estimates.

Planted fault
-------------

``tests/faults/move_sram_clock.py`` moves ``u_ring0``'s ``A_CLK`` from its branch to the free-running
leaf net of the easternmost beam registers in a copy of ``build/flow/7_cts.def``, and ``make
check-sram-clocks`` on that copy exited with 2:

.. code-block:: text

   moved u_ring0.u_macro/A_CLK from clknet_8_0_0_clk to clknet_leaf_232_clk, whose registers start at x = 3238 um
   u_ring0        slow       4.314      2.001   -2.313   0.000 to 4.500  FAIL
   u_ring0        fast       2.628      0.953   -1.675  -4.500 to 1.600
   SRAM CLOCKS FAIL: u_ring0 (u_ring0.u_macro) at slow: lead -2.313 ns outside the window 0.000 to 4.500 ns

The ``sram_clock_moved`` fault of the sign-off configuration plants the same damage. ``signoff run
--only faults`` on this build passed all 9 faults in 1,304 s, with ``make check-sram-clocks`` passing on
the clean copy:

.. code-block:: text

   pass sram_clock_moved: the command exited with 2 and printed 'SRAM CLOCKS FAIL: u_ring0 (u_ring0.u_macro) at slow'

The same run passed the scripts that now take their folders from ``PDK_ROOT`` and ``FLOW_HOME`` on the
clean copy: the bench (``registers``), ``make scan-shift`` (SCAN SHIFT PASS) and ``make traces``
(TRACES MATCH, 4,118 lines over 395,712 cycles). Each of them, ``flow/gds.py`` and
``scripts/layout_picture.py`` stopped with a message naming the variable when it was unset. The GDS and
the picture that they wrote with the variables set equal the released ones.

What the check leaves out
-------------------------

The window's outer sides lie far out, so the check catches a macro clocked after its registers at
slow, or one clocked far ahead of them at fast. The planted fault shows it: the same macro 1.675 ns late
at fast passes there. A late macro at fast costs hold on the paths into its pins, and setup of those
paths bounds the lead at slow in practice. Timing repair and the block's own timing judge both, not this
check. The ring macros' lag at fast in the tree stage's estimate stays as it is, because moving their
clocks would change the released layout.

The make includes and the synthesis script under ``tools/``, and ``flow/settings.tcl``, also read
``FLOW_HOME`` and ``PDK_ROOT``. They stop with a message that names the variable when it is unset or
holds no kit, as the scripts above do.
