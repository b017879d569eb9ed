Read registers at the SRAM pins
===============================

In ``first_placement`` the placer left the SRAM wrappers' read registers away from the macros, and the
ring reads were the latest paths of the block. The plan puts each wrapper's read register at its macro's
pins, so that the register takes the macro's late data over a short wire and the two share a clock
branch.

The floorplan now makes a region for each wrapper, a 40 um strip over the width of its macro just outside
the halo on the pin side (below the macro at R0, above it at MX), and puts the wrapper's registers in it:
65 for each macro, the 64 data bits and the read flag. The logic in front of them follows by placement.
Channel A holds the strips of ``u_ring0`` and ``u_ring1``, channel B the strip of ``u_ring2``.

.. list-table:: Same netlist, setup at slow_1p08V_125C with ideal clocks
   :header-rows: 1

   * - Path
     - Without strips
     - With strips
   * - Worst ring read (slack)
     - 0.564 ns (``u_ring1``)
     - 0.576 ns (``u_ring0``)
   * - Load on the worst ``A_DOUT`` pin
     - 0.113 pF
     - 0.041 pF
   * - ``u_solver`` worst
     - 0.718 ns
     - 0.884 ns
   * - ``u_cov`` worst
     - 0.868 ns
     - 0.985 ns
   * - Hold at fast_1p32V_m40C, before repair
     - -0.258 ns
     - -0.256 ns
   * - Utilization after detailed placement
     - 54.4%
     - 54.4%

The gain on the ring reads is small: within its strip a register can still sit hundreds of microns from
its own bit's pin along the 784 um macro edge, behind a repair buffer. Whether each macro and its
registers end up on one clock branch is judged after the clock tree, which is not built yet.
