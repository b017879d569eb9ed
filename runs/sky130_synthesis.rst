sky130 reference netlist
========================

The sky130 netlist is synthesized only (``make synth-sky130``), from the same RTL with the sky130
wrappers, at ss_100C_1v60 with the functional constraints and sky130_fd_sc_hd__buf_4 as the port driver.
The 18 SRAM macros (sixteen sky130_sram_2kbyte_1rw1r_32x512_8, two sky130_sram_1kbyte_1rw1r_32x256_8)
are boxes with their Liberty, which has a typical view only.

.. list-table:: Same RTL as ``first_placement``
   :header-rows: 1

   * - Effort
     - Cells
     - Area with macros (mm2)
     - Estimate at 9.708 ns
     - Time
   * - medium
     - 85,506
     - 5.730
     - missed by 0.50 ns
     - 21 s
   * - high
     - 87,090
     - 5.734
     - met, 0.07 ns to spare
     - 3 min 52 s

The latest path at medium effort ran through the beam combiner's products (``u_beam.u_combiner``), and
at high effort from the combiner's output into the re-demodulator's rotation. The target now
synthesizes sky130 at high effort. The margin is the synthesis estimate without layout, and the
macros' typical-only view is not derated here.

At the RTL freeze
-----------------

The frozen RTL (f045131) was synthesized for sky130 by ``make traces``, at
high effort, and again by hand at 6 threads with the same result. The
netlist holds 88,970 cells, 11,838 of them registers, 18 macros, 42
clock-gate cells and the four reset bypass muxes
(``sky130_fd_sc_hd__mux2_1`` behind ``reset_mux``). Synthesis estimates a
miss of 0.73 ns at 9.708 ns:

.. code-block:: text

   Path from reg_rst_n to u_regs/u_reg_reset_seen.stage2$_DFF_PN0_/RESET_B: ... slack -0.737
   Path from u_beam/pipe_valid[4]$_DFF_PN0_/Q to u_beam/u_combiner.product_i[2][26]$_DFFE_PP_/D: ... slack -0.441

The first path enters ``u_reg_reset``'s bypass mux at its scan input.
The functional constraints hold ``scan_mode`` at 0, which selects the
synchronizer's stage at that mux, and why the estimate still counts the
path was not analysed. The second runs through
the beam combiner's products, as at medium effort above. Neither was
timed further, since the sky130 netlist is a reference for the trace
comparison and is not laid out. The estimate of 0.07 ns to spare above
was on older RTL, before the search peak registers and the reset muxes.

Timing at 9.708 ns after the combiner and reset fixes
-----------------------------------------------------

``make sky130-timing`` prints the worst setup slack of the sky130 netlist
at ss_100C_1v60 and its latest paths, and fails on a negative slack. The
figure is the synthesis estimate, with the synthesis tool's wire model and
with the buffers that it leaves to layout counted as built. It is not a
static timing run. Timed without wires and without those buffers, the same
netlist misses by about 19.5 ns at nets of up to 57 loads with no buffer,
which says nothing about a netlist that is laid out.

The two paths of the freeze had separate causes:

* The beam combiner selected the antenna half (``upper_half``, 224 select
  loads) in front of its multipliers, in the same cycle as the products.
  The capture register now moves the upper four antennas down after the
  first product cycle, and each antenna's weight is registered one cycle
  ahead of its product, so the multipliers read registers directly. The
  products stay in cycles 3 and 4 of the beam pipeline, and the beam
  latency stays at 11 cycles.
* ``reg_rst_n`` has no clock in the constraints, which bound it by a
  maximum delay of 9.708 ns. The estimate leaves that bound out and timed
  the pin from a ``reg_clk`` edge to the nearest ``clk`` edge after it,
  0.36 ns at 40 and 9.708 ns, through the scan leg of ``u_reg_reset``'s
  bypass mux. Cutting that leg by case analysis, ``set_disable_timing`` or
  a false path left the figure unchanged in trial runs at medium effort.
  The synthesis script now clocks both reset pins at their own domain with
  an input delay of 0, after the constraints are read. The constraints
  themselves are unchanged, so the layout and sign-off time the resets as
  before.

.. list-table:: ss_100C_1v60, 9.708 ns, high effort
   :header-rows: 1

   * - Build
     - Cells
     - Registers
     - Worst slack (estimate)
     - Latest path
   * - Freeze (f045131)
     - 88,970
     - 11,838
     - -0.737 ns
     - ``reg_rst_n`` to ``u_regs/u_reg_reset_seen.stage2`` (reset pin)
   * - Freeze, register to register
     -
     -
     - -0.441 ns
     - ``u_beam/pipe_valid[4]`` to ``u_combiner.product_i[2][26]``
   * - Combiner fixed
     - 88,030
     - 11,966
     - -0.536 ns
     - ``reg_rst_n`` to ``u_regs/u_reg_reset_seen.stage2`` (reset pin)
   * - Combiner fixed, register to register
     -
     -
     - -0.355 ns
     - ``u_demod.operand_i[2]`` to ``u_demod.difference[31]``
   * - Combiner fixed, reset pins clocked in synthesis
     - 82,652
     - 11,966
     - +0.010 ns
     - ``u_demod.operand_q[0]`` to ``u_demod.rotated_q[30]``

With the reset path gone, synthesis spent its effort on the rest of the
clock, and the re-demodulator's path, which the reset path had hidden,
closed as well. The margin of 0.010 ns is thin, and the macros' typical
view is still not derated here. The target ends with
``sky130 timing: PASS, worst setup slack +0.010 ns``. Its paths, and the
synthesis lines behind this table, are in ``tools/log_excerpts.rst``.

Static timing of the same netlist under the functional constraints times
only the functional leg of that reset, from ``u_reg_reset.stage2`` through
the bypass mux to ``u_regs.u_reg_reset_seen.stage2``, and meets it by
3.25 ns with the reset net unbuffered (117 loads, 5.4 ns slew).

The target was seen to fail on bad inputs. On the netlist of the freeze it
prints the paths of the freeze and ends with
``sky130 timing: FAIL: worst setup slack -0.737 ns`` (exit 2 from make). With
``SKY130_PERIOD=8`` it ends with ``the estimate is at 9.708 ns, not 8.0
ns``, and with ``SKY130_DIR`` set to a folder without a netlist with
``beamformer.v is missing or empty``, each time as a failure of make.

Release 1.1
-----------

The RTL of release 1.1 (commit e6b6316), with its bank clock gates, halved
beam multipliers and narrower solver, was synthesized for sky130 at high
effort by ``make synth-sky130`` into ``build/synth_sky130``, and the
project checks of the 1.1 layout found it up to date. The netlist holds
80,838 cells, 11,582 of them registers, 18 macros, 203 clock-gate cells
(sky130_fd_sc_hd__sdlclkp_1, the same instances as the IHP netlist) and the
four reset bypass muxes. The estimate misses the clock by 0.040 ns, and
``make sky130-timing`` fails:

.. code-block:: text

   sky130 timing: 80838 cells, summary slack -0.04 ns
   sky130 timing: FAIL: worst setup slack -0.040 ns

.. list-table:: ss_100C_1v60, 9.708 ns, high effort, before and after
   :header-rows: 1

   * - Build
     - Cells
     - Registers
     - Worst slack (estimate)
     - Latest path
   * - Release 1.0.1
     - 82,652
     - 11,966
     - +0.010 ns
     - ``u_demod.operand_q[0]`` to ``u_demod.rotated_q[30]``
   * - Release 1.1
     - 80,838
     - 11,582
     - -0.040 ns
     - ``u_solver/l2_valid`` to ``u_solver/prod_q[32]``

The latest path is the solver's complex multiply, the same logic that
limits setup in the IHP layout (``runs/worst_paths.rst``). It starts at the
``l2_valid`` control flop, fans out through a chain of inverters to the
partial-product selects and runs through two ``sky130_fd_sc_hd__xnor3_2``
stages and about 25 levels of NAND carry logic. The synthesis notes the
miss as 0.4% of the period, well within the spread between its estimate
and a laid-out netlist, and the sky130 netlist is not laid out, so the path
was not worked on. The traces of this netlist match the routed IHP netlist
cycle for cycle. The miss stays open as a failure of ``make sky130-timing``
in the project checks.
