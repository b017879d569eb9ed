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
