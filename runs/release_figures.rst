Figures of the release layout
=============================

The supply currents of the integration notes and the clock-gate counts are taken from the release
1.1 layout (commit e6b6316) and the sign-off run of that layout in ``build/signoff/checks_step6``,
which ran the checks size, placement, parasitics, corners, slack, clocks, electrical, sdc, power, ir
and goals. Release 1.0.1's figures came from the release 1.0 layout (commit c228db1) and the whole
sign-off run of ``runs/signoff_closure.rst``, and stay below for comparison.

Supply current
--------------

``make supply-current PATHS_SIGNOFF=build/signoff/checks_step6`` reads that run's layout, parasitics
and workload activity (the power check's activity and port loads) into the open timer, once with
each corner's libraries, and sums the power of every cell and macro.

.. code-block:: text

   SUPPLY CURRENT slow_1p08V_125C 295252 cells: internal 19.52 mW, switching 10.44 mW, leakage 0.109 mW, total 30.07 mW, 27.8 mA at 1.08 V
   SUPPLY CURRENT typ_1p20V_25C 295252 cells: internal 23.25 mW, switching 12.56 mW, leakage 0.023 mW, total 35.83 mW, 29.9 mA at 1.20 V
   SUPPLY CURRENT fast_1p32V_m40C 295252 cells: internal 29.04 mW, switching 14.89 mW, leakage 0.052 mW, total 43.98 mW, 33.3 mA at 1.32 V

.. list-table:: Power and current, before and after
   :header-rows: 1

   * - Corner
     - Release 1.0.1 layout
     - Release 1.1 layout
   * - slow_1p08V_125C
     - 44.5 mW, 41.2 mA
     - 30.1 mW, 27.8 mA
   * - typ_1p20V_25C
     - 54.15 mW, 45.1 mA (sign-off power check)
     - 35.98 mW, 30.0 mA (sign-off power check)
   * - fast_1p32V_m40C
     - 66.2 mW, 50.1 mA
     - 44.0 mW, 33.3 mA

At the typical corner the script reads 35.83 mW where the sign-off power check of
``checks_step6`` reads 35.98 mW. As in 1.0.1, the check reads the SRAMs from its own copy of their
views, in which the read data arc is combinational, and the script reads the timing copies, in which
it is a clock arc. The slow and fast figures are therefore low by about 0.4%. The integration notes
give the sign-off figure at the typical corner. The saving of a third comes from the clock gates
and the smaller logic of ``runs/area_power_recovery.rst``.

Clock gates
-----------

``make clock-gates`` counts the clock gates of the routed 1.1 netlist by unit:

.. code-block:: text

        24 u_beam
        56 u_corr
        21 u_cov
         1 u_cov_ram
        20 u_detect
         1 u_factor_ram
         1 u_ref_ram
         6 u_regs
         1 u_ring0
         1 u_ring1
         1 u_ring2
        66 u_solver
         4 u_writer
   203 clock gates

Release 1.0.1 had 42, and no gate in the SRAM wrappers. Every unit of the datapath and the register
block now gates its clock by register bank, and each SRAM wrapper gates its read registers
(``u_read_gate``), which sit on the branch below their macro's clock. Only the two reset
synchronizers have none, because a synchronizer must run on its free clock. The sources of the last
commits are newer than the routed netlist, so the target was run as ``make -o
build/flow/9_final.odb clock-gates``, which counts the netlist as it stands instead of rebuilding
the layout first.

Not checked
-----------

The power at slow and fast is not a sign-off figure: sign-off measures the typical corner only.
The activity is the workload's, as the power check takes it, and not a worst case. The sign-off run
of ``checks_step6`` left out DRC, LVS, the bench and the other checks that its ``--only`` list does
not name, and its goals check failed on the cell area goal (1,535,677 um2 against 1,450,000 um2,
listed as open) and on the bench goals, which need the bench that the run did not include.
