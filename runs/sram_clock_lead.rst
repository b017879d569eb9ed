SRAM clock lead check
=====================

The tree stage hangs each SRAM's ``A_CLK`` up its branch so that the macro is clocked ahead of its
wrapper's read registers. It used to print the lead it reached and go on. It now measures every macro's
lead over the earliest of its wrapper's registers at slow and at fast, once after the SRAM clocks are
hung and once after repair, and stops when a lead leaves the window that the plan derives (Clock tree,
SRAM clocks) or when a macro is not clocked by ``clk``. ``make check-sram-clocks`` runs the same check
on the stage's DEF, or on the routed DEF, which it extracts as the final stage does.

The window was 0.0 to 4.5 ns at slow and -4.5 to 1.6 ns at fast when the check was added, on the
release 1.0 layout (commit c228db1), which release 1.0.1 kept. Since release 1.1 it is 0.0 to 2.0 ns at slow and -0.1 to 1.6 ns at fast
(``flow/sram_clocks.tcl``), with the outer sides taken from the macros' own pin checks (Window from
the pin checks, below).

Clean layout
------------

When the check was added, the tree stage and every stage after it were rebuilt with ``make cts gds`` at
8 layout threads on a copy of the release 1.0 build. The layout was unchanged:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.0 (MD5)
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

Leads of the 1.1 layout
-----------------------

Lines of the tree stage's log of the 1.1 layout (commit e6b6316) after repair, with the placement
estimate of the stage and the new window:

.. code-block:: text

   u_cov_ram      slow       1.741      2.229    0.488   0.000 to 2.000
   u_ring2        slow       1.747      2.086    0.339   0.000 to 2.000
   u_cov_ram      fast       1.006      1.081    0.074  -0.100 to 1.600
   u_ref_ram      fast       0.848      1.046    0.198  -0.100 to 1.600
   SRAM CLOCKS PASS after repair: 6 macros within their windows at slow and fast

.. list-table:: Lead of each macro over its earliest read register, 1.1 layout (ns)
   :header-rows: 1

   * - Macro
     - Slow, tree stage
     - Slow, routed
     - Fast, tree stage
     - Fast, routed
   * - ``u_cov_ram``
     - 0.488
     - 0.572
     - 0.074
     - 0.255
   * - ``u_factor_ram``
     - 0.363
     - 0.374
     - 0.149
     - 0.150
   * - ``u_ref_ram``
     - 0.553
     - 0.604
     - 0.198
     - 0.233
   * - ``u_ring0``
     - 0.360
     - 0.394
     - 0.141
     - 0.154
   * - ``u_ring1``
     - 0.360
     - 0.394
     - 0.140
     - 0.154
   * - ``u_ring2``
     - 0.339
     - 0.361
     - 0.136
     - 0.141

The routed leads come from ``make sram-window`` on the sign-off run of the 1.1 layout
(``build/signoff/checks_step6``), with sign-off's extraction. ``build/flow/reports/clock_tree.txt``
times the same layout within 0.03 ns of them. Every lead is positive at both corners, also in the
tree stage's estimate. The ring macros, which in 1.0.1 came 0.105 ns after their earliest register at
fast in that estimate, now lead by 0.14 ns there. Their read registers now sit behind the wrappers'
read gates, and the stage measures the lead at the macro pin with its wire
(``runs/area_power_recovery.rst``).

.. list-table:: Lead at fast of the release 1.0.1 layout (ns), for comparison
   :header-rows: 1

   * - Macro
     - Tree stage
     - Routed
   * - ``u_ring0``, ``u_ring1``
     - -0.105
     - 0.054, 0.055
   * - ``u_ring2``
     - 0.140
     - 0.123
   * - ``u_cov_ram``, ``u_factor_ram``, ``u_ref_ram``
     - 0.179, 0.134, 0.098
     - 0.177, 0.130, 0.092

Window from the pin checks
--------------------------

The read registers bound the lead from below at slow and from above at fast (``doc/plan.rst``, Clock
tree). The paths into the macros' own pins (``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN``, ``A_WEN``,
``A_REN``) give the other two sides. A higher lead takes as much from the setup slack of those paths
at slow, so the highest lead is the lead plus the worst setup slack into the macro's pins. A lower
lead takes as much from their hold slack at fast, so the lowest lead is the lead less the worst hold
slack. ``make sram-window PATHS_SIGNOFF=build/signoff/checks_step6`` prints both on the 1.1 layout:

.. code-block:: text

   SRAM window: setup at slow_1p08V_125C from build/signoff/checks_step6
   wrapper            lead  pin slack   lead bound
   u_cov_ram         0.572      3.834        4.405
   u_factor_ram      0.374      2.908        3.283
   u_ref_ram         0.604      5.747        6.351
   u_ring0           0.394      2.487        2.880
   u_ring1           0.394      3.097        3.490
   u_ring2           0.361      2.155        2.517
   SRAM window: hold at fast_1p32V_m40C from build/signoff/checks_step6
   wrapper            lead  pin slack   lead bound
   u_cov_ram         0.255      0.115        0.140
   u_factor_ram      0.150      0.070        0.080
   u_ref_ram         0.233      0.063        0.171
   u_ring0           0.154      0.036        0.118
   u_ring1           0.154      0.063        0.090
   u_ring2           0.141      0.038        0.103

At slow the tightest macro is ``u_ring2``, whose write data from the writer allows 2.517 ns of lead.
The window's 2.0 ns leave 0.5 ns of that for a layout whose write paths come out longer. When the
window was set, on the layout of commit 85aa014, the same target gave 2.1 ns for the tightest ring
macro.

At fast the same target gave -0.09 ns on that layout, which is the window's -0.1 ns. On the 1.1
layout the lowest leads that the hold paths allow are higher, from 0.080 ns (``u_factor_ram``) to
0.171 ns (``u_ref_ram``), because those paths keep only 0.036 to 0.115 ns of hold slack.
The window's lower side at fast is therefore not a hold bound of the 1.1 layout: a macro clocked
between -0.1 and 0.171 ns ahead of its registers there passes the tree stage's check, and the hold
of its input paths is left to hold repair and to sign-off's hold check, which the 1.1 layout passes
with +0.036 ns (``u_ring0``'s ``A_DIN[17]``).

Planted fault
-------------

``tests/faults/move_sram_clock.py`` moves ``u_ring0``'s ``A_CLK`` from its branch to the free-running
leaf net of the easternmost beam registers in a copy of ``build/flow/7_cts.def``. On the release 1.0
build, with the first window, ``make check-sram-clocks`` on that copy exited with 2:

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

With the first window the outer sides lay far out, and the planted fault's 1.675 ns of lag at fast
passed there. Under the window of 1.1 both of its leads lie outside. The outer sides still rest on the paths into
the macro pins as one layout routed them (Window from the pin checks), so hold and setup of those
paths are judged by timing repair and the block's own timing, not by this check. The planted fault
was not run again on the 1.1 layout.

The make includes and the synthesis script under ``tools/``, and ``flow/settings.tcl``, also read
``FLOW_HOME`` and ``PDK_ROOT``. They stop with a message that names the variable when it is unset or
holds no kit, as the scripts above do.
