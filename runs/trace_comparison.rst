Trace comparison of the sky130 and IHP netlists
===============================================

The trace testbench (``tb/trace_tb.sv``) ran on the RTL and on the IHP and
sky130 netlists synthesized from it, with ``make traces`` (the top
Makefile with ``scripts/traces.mk`` included, ``THREADS=4``). The target
now takes the routed IHP netlist instead, as the last section describes. The IHP
netlist was up to date. The sky130 netlist was rebuilt first, because
``rtl/beamformer.v`` had changed since its last synthesis.

.. list-table:: Netlists of the run
   :header-rows: 1

   * - Kit
     - Written
     - md5 (first 12)
     - Cells
     - Registers
     - Macros
     - Clock gates
   * - IHP SG13G2
     - 2026-12-23 00:48:25
     - f2c41c7c7518
     - 98,860
     - 11,835
     - 6
     - 42
   * - sky130
     - 2026-12-23 01:01:39
     - e900a70e56e9
     - 89,458
     - 11,838
     - 18
     - 42

Result
------

The IHP and sky130 traces are identical: 4,118 lines up to cycle 395,695,
out of 395,712 simulated cycles, with three beams (1,536 samples) taken at
the port. The script printed::

    ihp and sky130: identical, 4118 lines up to cycle 395695
    rtl and ihp: identical from the first beam sample in cycle 93201 on; before it only the beam data fields differ (1052 lines)
    rtl and sky130: identical from the first beam sample in cycle 93201 on; before it only the beam data fields differ (1052 lines)
    TRACES MATCH: IHP and sky130 netlists

The run started from a random state (``+verilator+rand+reset+2``, seed 1).
The beam port's data registers (``beam_i`` to ``beam_channel``) have no
reset, and Verilator draws each register's start value from the seed and
the register's name. Both netlists keep the RTL's register names, so they
start alike, while the RTL's registers are named differently and start
from other values. The same binaries were then run from an all-zero state
and with seeds 2 and 3.

.. list-table:: Runs (all 395,712 cycles)
   :header-rows: 1

   * - Start state
     - IHP and sky130
     - RTL and netlists
   * - Random, seed 1
     - identical
     - identical from cycle 93,201 (first beam sample); beam data fields
       differ before it
   * - Random, seeds 2 and 3
     - identical
     - as for seed 1 (RTL against the IHP netlist)
   * - All zero
     - identical
     - identical

.. list-table:: Times on the shared machine (4 jobs)
   :header-rows: 1

   * - Step
     - RTL
     - IHP netlist
     - sky130 netlist
   * - Synthesis
     - -
     - up to date
     - about 250 s
   * - Verilator build
     - 7 s
     - 104 s
     - 134 s
   * - Simulation
     - 2 s
     - 19 s
     - 26 s

The whole ``make traces`` took 556 s.

Cell models
-----------

The first sky130 run used the kit's cell models (``-DFUNCTIONAL
-DUNIT_DELAY=`` with ``primitives.v``). Its trace had 2 lines, the register
port never acknowledged, and ``snap_ready`` rose one cycle before the
RTL's. A two-flop test showed the cause: in Verilator 5.046 the kit's flop
primitives update at once, so data passes through a chain of two flops in
one edge, and every reset synchronizer and pipeline is one stage short.
Icarus Verilog runs the same test correctly. IHP's kit models fail in
another way, since their flops take clock and data through the delayed
signals of their timing checks, which Verilator leaves undriven.
Both netlists now run on models written from the kits' Liberty files by
``scripts/liberty_models.py``.

.. list-table:: sky130 netlist, seed 1
   :header-rows: 1

   * - Cell models
     - Trace lines
     - ``snap_ready`` first high
     - Register accesses
     - Simulation time
   * - Kit's Verilog (UDP flops)
     - 2
     - cycle 42
     - none acknowledged
     - 302 s
   * - From the Liberty file
     - 4,118
     - cycle 43, as the RTL
     - all acknowledged
     - 26 s

Check of the comparison
-----------------------

To see that a read-timing fault shows up in the traces, the sky130 SRAM
models were given a read delay of 6 ns instead of their own 3 ns, so that
the data arrives after the rising edge at which the wrapper registers it.
That trace has 1,768 lines and departs from the good one in cycle 26,149,
during the fill, where beams that were never detected leave the port with
``beam_last`` and ``beam_error``.

Not checked
-----------

* The simulations are two-state and zero-delay, so they say nothing about
  X propagation or timing. The sky130 SRAM model's own 3 ns read delay
  stands in for the Liberty's 0.38 to 0.53 ns (typical only).
* One case (``small``, 560 snapshots a channel) with one ``beam_ready``
  pattern and fixed clock phases. The ``reg_clk`` phase against ``clk``
  was not varied.

At the RTL freeze
-----------------

``make traces`` ran again on the frozen RTL (f045131), with the IHP
netlist of the current layout (written 2026-12-23 04:03:17, md5
fc5b7eec299e) and a new sky130 netlist (04:20:53, md5 0750f6a384e7,
88,970 cells). The result is the same as above::

    ihp and sky130: identical, 4118 lines up to cycle 395695
    rtl and ihp: identical from the first beam sample in cycle 93201 on; before it only the beam data fields differ (1052 lines)
    rtl and sky130: identical from the first beam sample in cycle 93201 on; before it only the beam data fields differ (1052 lines)
    TRACES MATCH: IHP and sky130 netlists

The builds took 9, 124 and 165 s and the simulations 2, 37 and 32 s (RTL,
IHP, sky130) at 3 jobs, beside a sign-off run.

Routed IHP netlist
------------------

``make traces`` now simulates the routed IHP netlist
(``build/flow/9_final.v``) in place of the synthesized one, beside the RTL
and the sky130 netlist. The target never rebuilds the layout and never
falls back to the synthesized netlist. When the routed netlist is missing
it stops with exit status 2 and prints::

    missing routed netlist build/flow/9_final.v; run make gds first

You must therefore build the layout first, as ``make signoff`` does with
``make gds views``. The sky130 netlist is still synthesized again when its
inputs have changed.

The routed netlist holds 111,058 cells and no fill, tap or decap cells.
Beside the synthesized logic it contains 11,835 scan flops, the lockup
latch ``scan_lockup_5``, 671 hold buffers, 23 antenna diodes and the clock
trees. The testbench holds ``scan_en`` and ``scan_mode`` at 0, so the
scan inputs of the flops are idle. The cell models are written from the
slow Liberty as before. The antenna diode becomes a module with one input,
and the latch and delay cells take their Liberty functions.

.. list-table:: Netlists of the run
   :header-rows: 1

   * - Netlist
     - Built from
     - Written
     - md5 (first 12)
     - Cells
   * - IHP SG13G2, routed (``build/flow/9_final.v``)
     - commit eed3b0c (RTL f045131, layout scripts of dfdfb24), the layout
       of ``signoff_whole``
     - 2026-12-23 07:10:52
     - 03cee1c1c5f7
     - 111,058
   * - sky130 (``build/synth_sky130/beamformer.v``)
     - RTL f045131, the netlist of the RTL freeze above
     - 2026-12-23 08:28:11
     - 0750f6a384e7
     - 88,970

The run printed::

    ihp and sky130: identical, 4118 lines up to cycle 395695, 395712 cycles simulated
    rtl and ihp: identical from the first beam sample in cycle 93201 on; before it only the beam data fields differ (1052 lines)
    rtl and sky130: identical from the first beam sample in cycle 93201 on; before it only the beam data fields differ (1052 lines)
    TRACES MATCH: IHP and sky130 netlists

All 395,712 cycles were simulated on each netlist and compared from cycle
20 on, in which three beams (1,536 samples) left the port. The same
binaries were then run from an all-zero start and from random starts with
seeds 2 and 3. The routed and sky130 traces were identical in every run,
and from the all-zero start both equal the RTL's trace.

.. list-table:: Times of ``make traces`` (4 jobs, beside other work on the machine)
   :header-rows: 1

   * - Step
     - RTL
     - Routed IHP netlist
     - sky130 netlist
   * - Verilator build
     - 6 s
     - 120 s
     - 134 s
   * - Simulation
     - 1 s
     - 23 s
     - 27 s

The whole target took 5 min 14 s, with the sky130 netlist up to date. The
routed netlist built and ran about as fast as the synthesized one at the
RTL freeze (124 s and 37 s).

A planted fault checks the comparison itself. With the inverter ahead of
the flop ``u_beam.u_output.beam_i[3]`` swapped for a buffer in the routed
netlist, its trace has 7,125 lines, departs from the sky130 trace in the
first traced cycle, and the target ends with ``TRACES DIFFER``
(``runs/faults.rst``).

The routed netlist was also run once in the four-state simulator, from
an unknown start, with the kit's own cell and SRAM models and their timing
blocks turned off. The netlist, the testbench and the case were the same,
and the run took 15 s. Its trace has 4,118 lines. ``snap_ready``,
``beam_valid``, the ``beam_first`` to ``beam_error`` flags, the register
port and ``scan_out`` are known from cycle 20 on and equal the sky130
trace throughout. The beam data fields (``beam_i`` to ``beam_channel``)
are unknown in the 1,052 lines before the first beam sample in cycle
93,201, because their registers have no reset, and equal the sky130 trace
from that sample on. This run is not part of ``make traces``.

Not checked on the routed netlist:

* The target does not check that the routed netlist is newer than the RTL.
  A stale layout is compared as it stands and shows up only where its
  function differs.
* ``make traces`` is two-state and zero-delay, as before, and the
  four-state run above is zero-delay too, so clock tree skew and hold
  buffers are not covered here. They are timed in sign-off.
