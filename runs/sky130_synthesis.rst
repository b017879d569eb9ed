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
