Memory test power
=================

This run measures the power of the memory test and its static IR drop on
the release 1.2 layout, from a simulation of the test on the routed
netlist. The workload run that sign-off's power check reads holds no
memory test, and during the test the six macros are accessed in nearly
every cycle, so the test sets the block's peak supply demand.

It was made by ``make test-power POWER_SPEF=build/views_1_2_typ.spef`` at
3 threads, with the scripts of commit 473dde3, on the routed layout whose
DEF has the MD5 sum e6d18eaa3197c93515bd46063b92fd85 and whose netlist
begins aeb05b1977d1, the layout of the release runs
(``release_1_2.rst``). The parasitics are the typical SPEF that ``make
views`` extracts from that layout (MD5 6ab4e2af454343a3ab15dd65e1cff2f7).

Method
------

``tb/test_power_tb.sv`` resets the routed netlist, starts the test through
the register port (``MBIST_CONTROL`` = 0xB5000001) and dumps the activity
of every net as VCD over exactly the 20,490 cycles in which ``snap_ready``
is held low, the test's window. It checks that the window is 20,490 cycles
long, that ``MBIST_CYCLES`` reads 20,490 and that the test ends with
``DONE`` and no failure. ``scripts/test_power.tcl`` then reads the
layout, the functional constraints, the parasitics and the activity at
typ_1p20V_25C, and reports the power by kind. It fails if fewer than 99%
of the signal pins get simulated activity, or if any input is missing.

The timer takes the enable, write and read pins of a macro as independent
signals, which misses that a test access holds them together, and it
read the macros' power 26% low. ``scripts/macro_power.py`` recounts each
macro's energy from the pin states in the VCD, cycle by cycle, with the
access energies of the macro's Liberty view. It also recomputes the
timer's own figure from independent pins, and the check fails unless that
agrees with the timer's within 1%, so both read the same energies. The
recounted macro power goes into the total and into the IR drop analysis,
which feeds each rail from the block's TopMetal1 supply pins, as the chip
does, and fails above 3% on either rail.

Result
------

.. code-block:: text

   activity: 354530 signal pins, 351914 simulated, 1696 on ungated clock nets, 920 without (99.74% reached)
   power sequential       7.239 mW (internal 6.810, switching 0.421, leakage 0.0085)
   power combinational    2.799 mW (internal 0.736, switching 2.052, leakage 0.0105)
   power clock            4.908 mW (internal 2.528, switching 2.379, leakage 0.0015)
   power macro           33.217 mW (internal 33.214, switching 0.000, leakage 0.0034)
   power u_cov_ram.u_macro               4.593 mW (timer 2.507 mW)
   power u_factor_ram.u_macro            4.593 mW (timer 2.507 mW)
   power u_ref_ram.u_macro               2.218 mW (timer 1.120 mW)
   power u_ring0.u_macro                11.208 mW (timer 9.028 mW)
   power u_ring1.u_macro                11.208 mW (timer 9.028 mW)
   power u_ring2.u_macro                11.208 mW (timer 9.028 mW)
   timer total 48.16 mW (macros 33.22 mW)
   TEST POWER total 59.98 mW (macros 45.03 mW)
     VDD worst at u_ring1.u_macro VDD! Metal1 492.5000 1140.7730 over 306301 terminals
   TEST IR VDD worst 3.77 mV (0.314%) limit 3%
     VSS worst at rebuffer6034 VSS Metal1 715.5030 1228.1940 over 306295 terminals
   TEST IR VSS worst 5.41 mV (0.451%) limit 3%
   TEST POWER PASS

.. list-table:: The test against the workload (typical corner)
   :header-rows: 1

   * - Figure
     - Workload run (sign-off power check)
     - Memory test
   * - Total power
     - see ``release_1_2.rst``
     - 59.98 mW
   * - Macros
     - 2.2 mW in release 1.1
     - 45.03 mW
   * - Sequential, clock tree, combinational
     - see ``release_1_2.rst``
     - 7.24, 4.91, 2.80 mW
   * - Static drop, VDD and VSS
     - see ``release_1_2.rst``
     - 0.314%, 0.451%
   * - Duration and energy
     - 6.94 ms
     - 20,490 cycles, 0.199 ms, 11.9 uJ

The plan's estimate from the datasheet was about 52 mW in the macros,
with every access taken at the write energy of a 1024x64 macro. The
recount gives 45.0 mW, since reads cost less than writes and the smaller
macros less than the large ones. The macros' power is nearly all
internal, and the three ring macros take three quarters of it. The worst
drop lies at a pin of ``u_ring1`` on ``VDD`` and in the logic beside the
ring stack on ``VSS``. Both stay well inside the block's 1% share of the
3% that the specification allows, and the chip's grid must supply the
test's 60 mW, not the workload's.

Release 1.3
-----------

``make test-power`` on the release 1.3 layout (final DEF
79c3e1409a062e8ee9fa796cd592a44b, the same as the closure build's) took
12 minutes at 3 threads. The window again covers 20,490 cycles.

.. code-block:: text

   activity: 342276 signal pins, 339765 simulated, 1583 on ungated clock nets, 928 without (99.73% reached)
   power sequential       7.344 mW (internal 6.863, switching 0.473, leakage 0.0078)
   power combinational    2.689 mW (internal 0.696, switching 1.983, leakage 0.0099)
   power clock            4.431 mW (internal 2.231, switching 2.199, leakage 0.0016)
   power macro           33.217 mW (internal 33.214, switching 0.000, leakage 0.0034)
   TEST POWER total 59.49 mW (macros 45.03 mW)
     VDD worst at rebuffer7528 VDD Metal1 851.9780 1209.1530 over 298384 terminals
   TEST IR VDD worst 3.95 mV (0.330%) limit 3%
     VSS worst at FILLER_377_4673 VSS Metal1 2255.0400 1440.1800 over 298378 terminals
   TEST IR VSS worst 2.84 mV (0.237%) limit 3%
   TEST POWER PASS

The macros' share is the same as in 1.2, since the test's accesses did not
change. The clock tree takes 0.48 mW less, with 896 fewer flops in the
solver.

Release 1.4
-----------

``make test-power`` on the release 1.4 layout (final DEF
26b77ffe6cc82f7fae98243fdd4aee11, the metal-only change of 1.3) took 11
minutes at 3 threads, with the patched memory test power bench, which
expects ``ID`` 0x54424632. The window again covers 20,490 cycles.

.. code-block:: text

   activity: 342296 signal pins, 339782 simulated, 1586 on ungated clock nets, 928 without (99.73% reached)
   power sequential       7.352 mW (internal 6.871, switching 0.473, leakage 0.0078)
   power combinational    2.690 mW (internal 0.696, switching 1.985, leakage 0.0099)
   power clock            4.436 mW (internal 2.231, switching 2.204, leakage 0.0016)
   power macro           33.217 mW (internal 33.214, switching 0.000, leakage 0.0034)
   TEST POWER total 59.51 mW (macros 45.03 mW)
     VDD worst at rebuffer7528 VDD Metal1 851.9780 1209.1530 over 298384 terminals
   TEST IR VDD worst 3.95 mV (0.330%) limit 3%
     VSS worst at FILLER_377_4673 VSS Metal1 2255.0400 1440.1800 over 298378 terminals
   TEST IR VSS worst 2.84 mV (0.237%) limit 3%
   TEST POWER PASS

The change adds three flops and 16 gates that the test leaves idle but for
their clocks, so the power rises by 0.02 mW and the drop does not move.

Release 1.5
-----------

``make test-power`` on the release 1.5 layout (final DEF
6a1047d1793af19762d45d9feeaa1cc3) in the build from an empty folder at
7bc7a0d gave the figures of 1.4, except the combinational power, which is
0.001 mW higher. The two spare gates of the finish term and the moved
reset pins do not switch in the test.

.. code-block:: text

   activity: 342298 signal pins, 339784 simulated, 1586 on ungated clock nets, 928 without (99.73% reached)
   power combinational    2.691 mW (internal 0.696, switching 1.985, leakage 0.0099)
   TEST POWER total 59.51 mW (macros 45.03 mW)
   TEST IR VDD worst 3.95 mV (0.330%) limit 3%
   TEST IR VSS worst 2.84 mV (0.237%) limit 3%
   TEST POWER PASS

Fails seen
----------

On the release 1.1 layout, which has no memory test, the same bench
stopped before any window opened (``no memory test started: snap_ready
stayed high, MBIST_STATUS 0x00000000``) and ``make test-power`` failed
with ``TEST POWER FAIL: simulation failed or wrote no activity``. With a
limit of 0.1% (``POWER_IR_LIMIT=0.1``) on the 1.2 layout it failed on
both rails (``VDD drop 0.314% above 0.1%``, ``VSS drop 0.451% above
0.1%``).

Not checked
-----------

The drop is static, from the test's average power; no dynamic drop was
computed. The recount method was not held against sign-off's power check
on the workload: that would need the workload's activity on the routed
netlist, whose simulation took 2.5 hours on an earlier layout with the
settings that the simulator needs for that bench, and it was not run on
this layout. The 920 pins without activity (0.26%) keep the timer's
default activity; the first of them are buffers that repair added
(``max_cap13700``, ``rebuffer11743`` and on), and they were not examined
one by one.
