Spare cells and the memory test layout
======================================

This run takes release 1.2 through the whole flow: the memory test RTL
(``u_mbist``, the six comparators and the BIST pins of every macro) and
the spare groups of the plan (Spare cells). It was built with ``make gds``
at 8 layout threads from synthesis at commit 7e39df9, and judged by
``signoff run signoff/beamformer.toml --only slack,electrical -j 8 --out
build/so_timing``, by ``--only structure``, by ``make check-spares``,
``make final-floorplan``, ``make scan-shift``, ``make check-sram-clocks
SRAM_CHECK_DEF=build/flow/9_final.def`` and ``make sram-window``, and by
CI's steps (``make STRICT=1`` through global placement,
``ci-check-floorplan``, ``ci-early`` and ``equivalence``). The final DEF
has the MD5 sum e6d18eaa3197c93515bd46063b92fd85.

Spare groups
------------

The global placement stage's log gives the grid and the groups:

.. code-block:: text

   spare cells: 16 x 8 squares of 201.6 x 201.8 um over 3.87 mm2 of rows
   spare cells: every row sample lies within 147.6 um of a group
   spare cells: 111 groups (92 at square centres), 1554 cells, 23564 um2, 1.56% of 1515282 um2 of standard cells

The floorplan had estimated 86 groups (18,256 um2) from the logic area.
The 19 further groups lie in squares whose centre falls on a macro or its
halo. In the routed layout the spares are 1.47% of the 1,602,431 um2 of
standard cells. The check on the final DEF:

.. code-block:: text

   largest distance from a logic cell to its nearest group: 145.7 um, u_detect.recent1\[183\]$_DFF_P_ at (1443.1, 1445.8), nearest group 6_7 (97324 logic cells)
   SPARE CHECK PASS: 111 groups, 1554 cells, 23564 um2, every input tied, largest distance 145.7 um (limit 150.0)

On the first run of the check, on the layout of release 1.1's netlist with
the spares, a read register of ``u_ref_ram`` lay 330 um from the nearest
group. Group ``7_8`` had been put in the reference macro's read strip,
and the legalizer had moved all its cells 280 um south, out of the strip,
because it keeps every cell that is not a member out of a region. A group
whose place lies in a region now joins that region (15 groups, in the
detector's area and the read strips of ``u_ref_ram``, ``u_ring1`` and
``u_ring2``), and the largest distance fell to 147.0 um on that netlist.

Fault
-----

The fault ``spare_input_untied`` was run by hand in a copy of the
project's files with ``build/flow/9_final.def`` alone, as sign-off's
faults check does: first the command on the clean copy, then the build
script and the command again. The faults check of sign-off was not run.

.. code-block:: text

   $ make -o build/flow/9_final.odb check-spares                (exit 0)
   SPARE CHECK PASS: 111 groups, 1554 cells, 23564 um2, every input tied, largest distance 145.7 um (limit 150.0)
   $ python3 tests/faults/untie_spare.py
   took spare_0_0_nand/A off its tie net
   $ make -o build/flow/9_final.odb check-spares                (exit 2)
   SPARE CHECK FAIL: input spare_0_0_nand/A is floating, not tied

The fault ``sram_clock_moved`` now moves ``A_BIST_CLK`` with ``A_CLK``.
Run the same way on the tree stage's DEF, the clean copy passed (12 clock
pins of 6 macros) and the planted copy failed with ``SRAM CLOCKS FAIL:
u_ring0 (u_ring0.u_macro) at slow: lead -1.455 ns at A_CLK outside the
window 0.000 to 2.000 ns``, and the same at ``A_BIST_CLK``. A copy with
``A_BIST_CLK`` alone moved failed with ``A_BIST_CLK on
clknet_leaf_142_clk, apart from A_CLK on clknet_9_1_0_clk``.

Sign-off misses and their fixes
-------------------------------

The first layout of the merged RTL passed ``slack`` but failed
``electrical``:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: snap_valid

``buffer_ports`` had given ``snap_valid`` a buffer, and setup repair in
the tree stage took it out to save its delay. Setup repair in the tree,
route and ECO stages now takes out no buffer (``-skip_buffer_removal``).
The next layout kept the buffer and failed on slew at slow:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_writer._0870_/A 2.562 ns (at most 2.507), u_writer._0869_/Y 2.557 ns (at most 2.507)

An sg13g2_a22oi_1 in the west column drove an inverter 830 um east at the
mouth of channel A. The flow's nominal extraction kept the slew under the
limit, and sign-off's slow extraction, with about 11% more capacitance,
did not. The tree and route stages now repair slew and load with 15% of
each limit in hand (``limit_margin``). The layout of this record then
passed both checks:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 145 s
   PASS  slack        42 of 42 items passed, 146 s
   figures: period_ns=9.708 setup_slack_ns=0.98854 hold_slack_ns=0.027388

.. list-table:: Release 1.1 against this run
   :header-rows: 1

   * - Figure
     - Release 1.1 (``release_1_1.rst``)
     - This run
   * - Standard cells, no fill
     - 94,448
     - 98,878
   * - Cell and macro area
     - 2.72 mm2
     - 2.788 mm2
   * - Core
     - 3192.48 um wide
     - 3225.12 x 1614.06 um
   * - Utilization
     - 53.3%
     - 53.6%
   * - Setup slack at slow, sign-off
     - +0.471 ns
     - +0.989 ns
   * - Hold slack at fast, sign-off
     - +0.036 ns
     - +0.027 ns
   * - Setup and hold, flow's extraction
     - 
     - +1.105 ns at slow, +0.046 ns at fast
   * - Global routing overflow
     - 1 track
     - 0
   * - Router violations
     - 0
     - 0

Memory test timing
------------------

The BIST pins are timed in the functional mode. By the flow's extraction
of the final layout, their worst setup slack is +3.442 ns at slow
(``u_ring0.u_macro/A_BIST_DIN[25]``) and their worst hold slack +0.121 ns
at fast (``u_factor_ram.u_macro/A_BIST_DIN[10]``), after hold repair to
the 0.1 ns margin. Every macro's ``A_CLK`` and ``A_BIST_CLK`` hang on one
net, 3 levels above the leaf, with leads of 0.39 to 0.67 ns at slow in the
tree stage. ``make sram-window`` on the sign-off run reads the same lead at
both clock pins of every macro:

.. code-block:: text

   wrapper            lead  test lead  pin slack   lead bound      (setup, slow)
   u_ring2           0.521      0.521      2.779        3.300
   wrapper            lead  test lead  pin slack   lead bound      (hold, fast)
   u_ring0           0.189      0.189      0.123        0.066

The rows shown are the tightest. At slow every macro could take a lead of
3.300 ns or more, above the window's 2.0 ns. At fast the least leads (0.066
to 0.206 ns) follow from hold repair against the leads that the tree gives,
as in release 1.1, so the window of -0.1 to 1.6 ns stands as the plan
derives it. ``u_mbist`` lies below the register gap (x 2126 to 2434 um), and
each comparator in its wrapper's read strip.

Other checks
------------

.. code-block:: text

   floorplan check: all passed           (utilization 53.6%, 11845 flops in 8 chains, 222 spare flops apart)
   SCAN SHIFT PASS                        (8 chains of 1480 and 1481 flops)
   SRAM CLOCKS PASS of 9_final.def, extracted: 12 clock pins of 6 macros within their windows at slow and fast
   PASS  structure    7 of 7 items passed
   CI: global placement under --no-guess, floorplan check (51.9% now, 54.1% with the planned growth),
       early sign-off (lock, constrained, exceptions, sdc), equivalence EQUIVALENT (exit 0)

Not checked
-----------

No whole sign-off run was made on this layout, so placement, routing,
antenna, power, IR drop, DRC, LVS, the clocks and crossings checks, the
gate-level bench, equivalence with the final netlist, the faults check
and the record are not judged here. The hand-off views, the trace
comparison and the views' own checks were not rebuilt. Sign-off's cell
area goal, already open at 1,535,677 um2 in release 1.1, grows with the
memory test and the spares to about 1,602,000 um2. Hold at fast is
+0.027 ns at sign-off, 9 ps below release 1.1. The memory test's power was
not measured.
