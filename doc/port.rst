Port from sky130 to IHP SG13G2
==============================

``beamformer`` was first synthesized on sky130 and is now built on IHP
SG13G2. Everything outside the memory, clock-gate and reset-mux wrappers is
the same RTL in both kits. The wrappers differ: ``rtl/sky130/`` holds the sky130
versions and ``rtl/ihp/`` the IHP ones, with the same module names and
ports. Every memory wrapper gives one access per cycle, and a read
requested in cycle ``c`` is on its ``rdata`` from cycle ``c + 2``, so the
logic sees the same cycle timing in both kits. You can check this with the
trace comparison below, which runs both netlists through one testbench.

Memories
--------

Each wrapper instance of the old kit maps to one IHP macro. On sky130 a
64-bit word is split over two 32-bit macros, and a 1,024-word ring memory
takes two banks of 512 words, selected by ``addr[9]``. The sky130 macros
have a second, read-only port, which the wrappers leave unused
(``csb1`` high).

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - Wrapper (instances)
     - sky130 macros
     - IHP macro
     - Macros per kit
   * - ``sram_1024x64`` (``u_ring0``, ``u_ring1``, ``u_ring2``)
     - sky130_sram_2kbyte_1rw1r_32x512_8, 2 banks x 2 halves each
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 12 to 3
   * - ``sram_512x64`` (``u_cov_ram``)
     - sky130_sram_2kbyte_1rw1r_32x512_8, 2 halves
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2 to 1
   * - ``sram_512x64`` (``u_factor_ram``)
     - sky130_sram_2kbyte_1rw1r_32x512_8, 2 halves
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2 to 1
   * - ``sram_256x64`` (``u_ref_ram``)
     - sky130_sram_1kbyte_1rw1r_32x256_8, 2 halves
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2 to 1
   * - Total
     - 16 x 32x512 and 2 x 32x256
     -
     - 18 to 6

Test access
~~~~~~~~~~~

Every wrapper has the same test port (select, enable, write, address,
written value, background), which ``u_mbist`` drives in both kits.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Test port
     - sky130 wrapper
     - IHP wrapper
   * - Select
     - Switches a multiplexer in front of port 0 (``csb0``, ``web0``,
       ``addr0``, ``din0``) of every half to the test port
     - ``A_BIST_EN``, so the macro takes ``A_BIST_*`` instead of the
       functional pins
   * - Clock
     - ``clk0``, as in operation
     - ``A_BIST_CLK``, on the same net as ``A_CLK``
   * - Enable, write, address
     - ``csb0``, ``web0`` and ``addr0`` of the bank that the address
       selects, through the multiplexer
     - ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``
   * - Written word
     - ``din0`` through the multiplexer; ``wmask0`` all ones
     - ``A_BIST_DIN``; ``A_BIST_BM`` all ones
   * - Read word
     - ``dout0``, into the wrapper's read register as in operation
     - ``A_DOUT``, into the wrapper's read register as in operation
   * - Timing
     - Synthesized only; the multiplexer adds to the functional paths at
       ss, which ``make sky130-timing`` reports
     - Setup and hold of ``A_BIST_*`` to ``A_BIST_CLK`` from the macro's
       Liberty, timed in the functional mode at 103 MHz; ``A_BIST_EN``
       has no arc

Read timing
~~~~~~~~~~~

A read is requested in cycle ``c``. Both kits' macros take the address at
the rising edge that ends cycle ``c``. The wrapper registers the data at
the rising edge that ends cycle ``c + 1``, so the data leaves the wrapper's
read register in cycle ``c + 2``. What differs is when the data reaches the
macro pins within cycle ``c + 1``:

* The sky130 macros drive ``dout0`` after the falling edge in the middle of
  cycle ``c + 1``.
* The IHP macros drive ``A_DOUT`` from their output register after the
  rising edge that starts cycle ``c + 1``.

The figures below are the clock-to-output delays of the kits' Liberty
files, from the smallest to the largest slew and load of each table. The
sky130 SRAM macros come with a typical view only (TT, 1.8 V, 25 C), so
their figures are estimates and have no slow-corner counterpart.

.. list-table:: Read data at the macro pins
   :header-rows: 1
   :widths: 22 26 26 26

   * - Macro
     - Reference edge
     - Slow corner
     - Typical and fast
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - ``clk0`` falling
     - none in the kit
     - 0.383 to 0.529 ns (TT 1p8V 25C)
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - ``clk0`` falling
     - none in the kit
     - 0.339 to 0.484 ns (TT 1p8V 25C)
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - ``A_CLK`` rising
     - 7.27 to 7.58 ns (slow_1p08V_125C)
     - 4.34 ns typ, 2.67 ns fast
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``A_CLK`` rising
     - 6.42 to 6.73 ns
     - 3.83 ns typ, 2.35 ns fast
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``A_CLK`` rising
     - 5.15 to 5.46 ns
     - 3.07 ns typ, 1.88 ns fast

At 9.708 ns the sky130 data settles about 5.4 ns into cycle ``c + 1``
(typical), half a period plus the macro delay. The IHP ring macros use up
to 7.58 ns of the same cycle at the slow corner, which leaves about 2.1 ns
for the wire to the read register, its setup and the uncertainty. That is
why the read register is placed at the macro pins and its clock must not
arrive later than the macro's.

Clock gates
-----------

Every ``clock_gate`` wrapper holds one integrated clock-gate cell. Both
cells are of the Liberty type ``latch_posedge_precontrol``: the enable
(``GATE``) and the test enable (``SCE``, driven by ``scan_en``) are latched
while ``CLK`` is low, and ``GCLK`` is ``CLK`` and the latched enable. The
gated clock therefore rises in the same cycle and with the same enable in
both kits.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - sky130
     - IHP SG13G2
   * - Cell
     - sky130_fd_sc_hd__sdlclkp_1
     - sg13g2_slgcp_1
   * - ``CLK`` to ``GCLK`` rise, smallest slew and load
     - 0.176 ns (ss_100C_1v60)
     - 0.114 ns (slow_1p08V_125C)
   * - Instances in the netlist
     - 203
     - 203

Both netlists of release 1.1 hold the same 203 instances, one per
``clock_gate`` wrapper, each named ``<instance>.u_cell``. The counts by
unit come from ``make clock-gates`` on the routed 1.1 netlist, and the
sky130 netlist holds the same names. Release 1.0.1 had 42, none of them in
the SRAM wrappers.

.. list-table::
   :header-rows: 1
   :widths: 15 8 77

   * - Unit
     - Gates
     - Wrapper instances
   * - ``u_writer``
     - 4
     - ``u_entry_gate0``, ``u_entry_gate1``, ``u_head_gate``,
       ``u_tail_gate``
   * - ``u_corr``
     - 56
     - ``u_delay.ring[0..5].entry[0..6].u_gate`` (42),
       ``reference[0..4].used.u_slot.u_head_gate``,
       ``u_metrics.metric_slot[0..4].u_sum_gate``,
       ``u_metrics.u_emit_gate``, ``u_ring_cur_gate``,
       ``u_ring_next_gate``, ``u_stream_gate``
   * - ``u_detect``
     - 20
     - ``queue_entry[0..9].u_entry_gate``, ``u_capture_gate``,
       ``u_compress_gate``, ``u_done_gate``, ``u_drop_gate``,
       ``u_history_gate0``, ``u_history_gate1``, ``u_insert_gate``,
       ``u_largest_gate``, ``u_peak_gate``, ``u_peaks_gate``
   * - ``u_cov``
     - 21
     - ``pair[0..8].*.u_acc.u_gate``, ``segment[0..1].u_acc.u_gate``,
       ``u_best_gate``, ``u_entry_gate``, ``u_hold0_gate``,
       ``u_hold1_gate``, ``u_main_gate``, ``u_previous_gate``,
       ``u_scale_gate``, ``u_snap_gate``, ``u_tap_gate``,
       ``u_wdata_gate``
   * - ``u_solver``
     - 66
     - ``lower_entry[0..27].u_entry_gate``,
       ``reciprocal_entry[0..7].u_entry_gate``,
       ``unknown_entry[0..7].u_entry_gate``, ``u_gate``,
       ``u_acc0_gate``, ``u_acc1_gate``, ``u_base_gate``,
       ``u_control_gate``, ``u_delta_gate``, ``u_exponent_gate``,
       ``u_issue_gate``, ``u_merged_i_gate``, ``u_merged_q_gate``,
       ``u_newest_gate``, ``u_operand_gate``, ``u_p0_gate``,
       ``u_p1_gate``, ``u_p2_gate``, ``u_prod_gate``,
       ``u_quotient_gate``, ``u_remainder_gate``, ``u_root_gate``,
       ``u_shadow_gate``, ``u_step_lower_gate``, ``u_step_recip_gate``
   * - ``u_beam``
     - 24
     - ``u_clock_gate``, ``u_visit_gate``,
       ``u_combiner.word[0..3].u_clock_gate``, ``u_combiner.u_step_gate``,
       ``u_combiner.u_sum_gate``, ``u_combiner.u_top_gate``,
       ``u_combiner.u_y_gate``, ``u_demod.entry[0..1].u_clock_gate``,
       ``u_demod.u_operand_gate``, ``u_demod.u_product_gate``,
       ``u_demod.u_rotate_gate``, ``u_demod.u_rotation_gate``,
       ``u_output.entry[0..3].u_clock_gate``, ``u_output.u_port_gate``,
       ``u_slots.u_active_gate``, ``u_slots.u_claimed_gate``,
       ``u_slots.u_parked_gate``
   * - ``u_regs``
     - 6
     - ``u_core.u_config_gate``, ``u_core.u_response_gate``,
       ``u_core.u_table_gate``, ``u_host.u_bus_gate``,
       ``u_host.u_capture_gate``, ``u_host.u_update_gate``
   * - SRAM wrappers
     - 6
     - ``u_read_gate`` in each of ``u_ring0``, ``u_ring1``, ``u_ring2``,
       ``u_ref_ram``, ``u_cov_ram`` and ``u_factor_ram``

Reset bypass
------------

Each ``reset_sync``, and each ``reset_seen`` of the patched RTL, holds one
``reset_mux`` wrapper, which selects the reset pin in scan mode and the
synchronizer's second stage otherwise. The
wrapper is one two-input mux cell in both kits (sky130_fd_sc_hd__mux2_1 and
sg13g2_mux2_1), named ``<instance>.u_bypass.u_cell``. Both netlists hold
four of them: ``u_core_reset``, ``u_reg_reset``,
``u_regs.u_core_reset_seen`` and ``u_regs.u_reg_reset_seen``. In the
routed 1.1 netlist the layout's repair has sized up the one of
``u_regs.u_core_reset_seen`` to sg13g2_mux2_2.

sky130 timing
-------------

The sky130 netlist is synthesized only, at ss_100C_1v60 and 9.708 ns.
``make sky130-timing`` prints its worst setup slack and latest paths from
the synthesis estimate, and fails on a negative slack. That estimate uses
the synthesis tool's wire model and counts the buffers that it leaves to
layout as built. It is not static timing of the netlist, which has no
buffers on its high-fanout nets. On the RTL of release 1.1 the estimate
misses the clock by 0.040 ns, on the solver's product from
``u_solver/l2_valid`` to ``u_solver/prod_q[32]``, and ``make
sky130-timing`` fails (``runs/sky130_synthesis.rst``). On the RTL of
release 1.0.1 it met the clock by 0.010 ns.

The reset network is treated as follows. ``rst_n`` and ``reg_rst_n`` have
no clock in the constraints, which bound each by a maximum delay of one
core period. The synthesis estimate leaves such a bound out for a pin
without a clock, so the synthesis script gives both pins an input delay of
0 on their own domain's clock (``clk`` and ``reg_clk``) after it reads the
constraints. Their maximum delays still apply. Without this, the estimate
timed ``reg_rst_n`` from a ``reg_clk`` edge to the nearest ``clk`` edge
after it, 0.36 ns apart, into ``u_regs.u_reg_reset_seen``. The reset nets'
buffer trees are counted as built by the estimate and are not in the
netlist. The constraints used for the IHP layout and sign-off are
unchanged.

Trace comparison
----------------

The trace testbench ``tb/trace_tb.sv`` drives one ``beamformer`` through
its ports and prints a line for every ``clk`` cycle in which an output
changes. You run it on the RTL, the routed IHP netlist
(``build/flow/9_final.v``) and the sky130 netlist with::

    make traces

which first brings ``make synth-sky130`` up to date and then calls
``scripts/compare_traces.sh``. The routed netlist is taken as it stands.
You must build it first with ``make gds``, and the target fails when it is
missing. The script builds the three
simulations in Verilator, runs them with the same seed and start state,
and ends with ``TRACES MATCH`` and exit 0 only when the IHP and sky130
traces are identical line for line. Its work and the traces are in
``build/traces/`` (``rtl.trace``, ``ihp.trace``, ``sky130.trace``).

The testbench takes the ``small`` case. It holds both resets for 40
``clk`` cycles, loads the reference table and the configuration over the
register port, and then pushes the first 560 snapshots of each channel:
the first 982 with a gap of 3 cycles, while the channels fill, and the
rest every 2,682 cycles. ``beam_ready`` is low for 3 cycles in every 61
and for 40 cycles in every 2,003. A status register is read every 2,048
``reg_clk`` cycles, and every register once at the end. The run takes
395,712 cycles and completes three beams (1,536 samples).

With ``+test=memory`` the testbench runs the memory test case instead. It
offers 400 snapshots of the ``small`` case with a gap of 3 cycles, and
from ``reg_clk`` cycle 100 after the resets it runs two memory tests, one
without a fault and one with the read of macro 3 at address 300 in element
4 of the checkerboard inverted. It reads ``MBIST_STATUS`` every 256
``reg_clk`` cycles until ``BUSY`` clears, then ``MBIST_FAIL`` and
``MBIST_CYCLES``, and every register once at the end. The snapshots wait
while each test holds ``snap_ready`` low. The script runs this case on all
three designs as well and requires its IHP and sky130 traces
(``ihp_memory.trace`` and ``sky130_memory.trace``) to be identical too.
No beam sample leaves in this case, so the RTL's trace is compared with
the netlists' without the beam data fields, which keep their start values.

Both clocks come from fixed delays: ``clk`` at 9.708 ns and ``reg_clk`` at
40 ns, starting at 3.001 ns. Every ``clk`` edge falls on an even number of
picoseconds and every ``reg_clk`` edge on an odd one, so no two edges of
the two clocks coincide and each synchronizer sees the same order of
events in every simulation. A trace line holds the cycle and then, in hex:
``snap_ready``, ``beam_valid``, ``beam_i``, ``beam_q``, ``beam_soft``,
``beam_tag``, ``beam_doppler``, ``beam_stamp``, ``beam_channel``,
``beam_first``, ``beam_last``, ``beam_error``, ``reg_ack``, ``reg_rdata``
and ``scan_out``. Lines start at cycle 20, after the resets have acted.

.. list-table:: Settings of ``scripts/compare_traces.sh``
   :header-rows: 1
   :widths: 25 15 60

   * - Variable
     - Default
     - Meaning
   * - ``TRACE_INIT``
     - 2
     - ``+verilator+rand+reset`` value: 2 for a random start state from
       the seed, 0 for all zero
   * - ``TRACE_SEED``
     - 1
     - ``+verilator+seed``, the same in all three runs
   * - ``TRACE_PER_CHANNEL``
     - 560
     - Snapshots of each channel taken from the case
   * - ``TRACE_THREADS``
     - 4
     - Verilator and compiler jobs
   * - ``IHP_NETLIST``
     - ``build/flow/9_final.v``
     - The IHP netlist to compare
   * - ``SKY130_NETLIST``
     - ``build/synth_sky130/``
     - The sky130 netlist to compare

Cell models
~~~~~~~~~~~

Both netlists run on cell models that ``scripts/liberty_models.py`` writes
from the kits' Liberty files with Yosys ``read_liberty``, and it adds the
clock-gate cells, whose state tables Yosys does not read. The kits' own
Verilog models are not used, because neither kit's flip-flops work in
Verilator 5.046. IHP's flops take clock and data through the delayed
signals of their timing checks, which Verilator leaves undriven, so they
never capture. The sky130 flop primitives change their output at once, so
a chain of two flops passes data through both in one edge, and the sky130
netlist then never answers on the register port. The SRAMs use the kits' models: IHP's
with ``FUNCTIONAL`` defined, and sky130's with their access messages turned
off in a copy. Note that the sky130 SRAM model drives its data 3 ns after
the falling edge, a figure of its own rather than the Liberty's.

Result
~~~~~~

In the project checks of the release 1.1 layout the routed IHP and the
sky130 netlist traces are identical, 4,205 lines up to cycle 395,695, from
a random start state (seed 1). From the same start the RTL trace differs
from them only in the beam data fields (``beam_i`` to ``beam_channel``)
before the first beam sample in cycle 93,201, because the beam port's data
registers have no reset, and the RTL names them differently from the
netlists, so they start from other random values. The flags and the
register port agree throughout. Seeds 2 and 3 and the all-zero start were
run on release 1.0.1 (4,118 identical lines, and the RTL identical from
an all-zero start), not on 1.1. The run and its figures are recorded in
``runs/trace_comparison.rst``.

The simulations are zero-delay and two-state. They show that both
netlists implement the same cycle behavior from the same RTL, and the
read timing above is then a matter of static timing.

Against release 1.0.1
~~~~~~~~~~~~~~~~~~~~~

The area and power recovery may move the schedule of the block but not
what leaves the beam port. You compare the current RTL with the RTL of
release 1.0.1 (commit 22f95d1) with::

    make trace-release

``scripts/trace_release.sh`` unpacks the release RTL from the repository's
history with ``git archive`` into ``build/trace_release/release/``, builds
the trace testbench on it and on ``rtl/``, and runs both with the same seed
and start state on every snapshot of the ``small`` and ``workload`` cases
(6 and 100 beams). A copy of the project without its history cannot make
the release RTL, and the target then fails.

``scripts/compare_beams.py`` rebuilds the beams of each trace from the
samples taken, which are the cycles with ``beam_valid`` high and
``beam_ready`` high in the testbench's pattern. A beam starts at the cycle
in which its ``beam_first`` sample is first shown, and its samples are
followed by channel, hypothesis and tag. Beams of the two traces are paired
by channel, ramp stamp and hypothesis. Every sample (``beam_i``,
``beam_q``, ``beam_soft``, ``beam_stamp``, ``beam_first``, ``beam_last``,
``beam_error``) and the tag must be identical, and a beam that only one
trace holds fails the comparison. A beam that starts at another cycle is
listed with its shift in cycles and does not fail it. The last line is
``TRACE RELEASE PASS`` or ``TRACE RELEASE FAIL`` with the cases, and
``make trace-release-compare`` judges the traces of the last run again
without simulating. The settings ``TRACE_SEED``, ``TRACE_INIT`` and
``TRACE_THREADS`` are those of the table above, ``TRACE_CASES`` names the
cases and ``TRACE_RELEASE`` another commit.

.. list-table:: Release comparison of the RTL before the recovery
   :header-rows: 1
   :widths: 20 20 20 40

   * - Case
     - Beams
     - Samples
     - Result
   * - ``small``
     - 6
     - 3,072
     - identical, no start shifted
   * - ``workload``
     - 100
     - 51,200
     - identical, no start shifted

With the solver held 1,000 cycles before it claims a beam slot, every
beam starts 998 to 1,887 cycles later, the contents stay the same and the
comparison passes. With one ``beam_i`` bit changed in the built trace
(``tests/faults/change_beam_sample.py``) it fails on that sample.
