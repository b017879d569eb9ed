Figures of the release layout
=============================

The supply currents of the integration notes and the README's clock-gate row came from earlier
layouts (the RTL freeze and the clock-tree run). They were made again from the release 1.0 layout
(commit c228db1) and the whole sign-off run of ``runs/signoff_closure.rst``.

Supply current
--------------

``make supply-current PATHS_SIGNOFF=<sign-off folder>`` reads that run's layout, parasitics and
workload activity (the power check's activity and port loads) into the open timer, once with each
corner's libraries, and sums the power of every cell and macro.

.. code-block:: text

   SUPPLY CURRENT slow_1p08V_125C 335026 cells: internal 31.99 mW, switching 12.39 mW, leakage 0.119 mW, total 44.49 mW, 41.2 mA at 1.08 V
   SUPPLY CURRENT typ_1p20V_25C 335026 cells: internal 38.93 mW, switching 15.01 mW, leakage 0.025 mW, total 53.97 mW, 45.0 mA at 1.20 V
   SUPPLY CURRENT fast_1p32V_m40C 335026 cells: internal 48.20 mW, switching 17.94 mW, leakage 0.057 mW, total 66.19 mW, 50.1 mA at 1.32 V

.. list-table:: Power and current, before and after
   :header-rows: 1

   * - Corner
     - RTL freeze layout
     - Release layout
   * - slow_1p08V_125C
     - 44.6 mW, 41.3 mA
     - 44.5 mW, 41.2 mA
   * - typ_1p20V_25C
     - 54.1 mW, 45.1 mA
     - 54.15 mW, 45.1 mA (sign-off power check)
   * - fast_1p32V_m40C
     - 66.4 mW, 50.3 mA
     - 66.2 mW, 50.1 mA

At the typical corner the script reads 53.97 mW where the sign-off power check reads 54.15 mW.
The check reads the SRAMs from its own copy of their views, in which the read data arc is
combinational, and the script reads the timing copies, in which it is a clock arc. With the
check's copies the script gave 54.15 mW exactly, so the slow and fast figures are low by about
0.3% for the same reason. The integration notes give the sign-off figure at the typical corner.

Clock gates
-----------

``make clock-gates`` counts the clock gates of the routed netlist by unit:

.. code-block:: text

         1 u_beam
         2 u_corr
        16 u_cov
        15 u_detect
         5 u_regs
         1 u_solver
         2 u_writer
   42 clock gates

Every unit of the datapath and the register block has at least one. The SRAM wrappers
(``u_ring0`` to ``u_ring2``, ``u_ref_ram``, ``u_cov_ram``, ``u_factor_ram``) and the two reset
synchronizers have none: the wrappers' read registers run on the free ``clk`` tree, beside their macro's
clock, and a synchronizer must run on its free clock.

Not checked
-----------

The power at slow and fast is not a sign-off figure: sign-off measures the typical corner only.
The activity is the workload's, as the power check takes it, and not a worst case.
