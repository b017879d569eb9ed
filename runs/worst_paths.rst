Worst paths of the release layout
=================================

The tables below name the worst three endpoints of every path group of the release 1.3 layout, in
the functional mode with setup at slow_1p08V_125C and hold at fast_1p32V_m40C, and in the shift
mode at the same corners. ``make worst-paths PATHS_SIGNOFF=<closure build>/signoff/whole``
generated them from the whole sign-off run of ``make signoff`` at 63ae0e8, from an empty build
folder (``release_1_3.rst``): it reads the run's layout, parasitics and libraries, and the mode's
constraints, in the open timer, and reports each group with ``find_timing_paths``. Its worst
slacks equal the sign-off figures (clk setup +0.371 ns, clk hold +0.052 ns, shift setup +19.017
ns).

The data delay counts from the launching clock pin, so it holds the clock-to-output delay of the
register or SRAM. The largest stage is the one arc with the largest delay on the path.

What limits the layout
----------------------

Setup at 103 MHz is now limited by three register paths within 0.07 ns of each other: the beam
combiner's lane sum (``capture[3]`` to ``sum_i[0][31]``, +0.371 ns), the solver's product behind
its operand select (``l2_select[1]`` to ``prod_i[32]``, +0.378 ns) and the demodulator's rotation
(+0.435 ns). They share no logic. All three gave slack back to area: the layout flow recovers area
on every path with slack above 0.1 ns at the tree stage and 0.4 ns on the global routes, so the
slack that release 1.2 had above those margins (+0.989 ns) became smaller cells. The copies of
``l2_valid`` removed the repair chain of 1.2's limit: ``l2_select[1]`` drives its operand group
through one stage (0.433 ns at the register's output). The SRAM reads come next (+1.321 ns into
``u_ring2``'s read register, 7.72 ns of it in the macro), then the writer's data into
``u_ring1`` (+1.342 ns).

Hold is limited by the SRAM data inputs and the scan data inputs. ``u_ref_ram`` and ``u_cov_ram``
want 0.363 ns of hold on ``A_DIN`` at the fast corner, and keep +0.052 ns; the ECO stage padded
the inputs that the flow read under 0.06 ns, and sign-off reads these 0.015 ns lower than the
flow. The ring macros' inputs, the limit of 1.2 (+0.027 ns), are no longer among the worst three.
The scan data inputs (``SCD``) of the correlator's reference slots have +0.076 ns in both modes.

In the shift mode the worst setup is the path out of the lockup latch ``scan_lockup_5`` into
``u_regs.u_core.table_wdata[53]`` (+19.017 ns): a path through a lockup latch has half of the 40 ns
shift period. Hold in shift equals hold in the functional
mode, because both modes run on the same tree.

.. list-table:: Worst slacks, releases 1.1, 1.2 and 1.3 (ns)
   :header-rows: 1

   * - Check
     - 1.1 (``checks_step6``)
     - 1.2 (closure run)
     - 1.3 (closure run)
   * - clk setup, register to register
     - +0.471 (``u_solver.shadow_imag[32]``)
     - +0.989 (``u_solver.prod_i[32]``)
     - +0.371 (``u_beam.u_combiner.sum_i[0][31]``)
   * - SRAM read to register, setup
     - +1.272 (``u_ring1``)
     - +1.267 (``u_ring0``)
     - +1.321 (``u_ring2``)
   * - Register to SRAM, setup
     - +2.155 (``u_ring2`` data)
     - +2.779 (``u_ring2`` data)
     - +1.342 (``u_ring1`` data)
   * - clk hold
     - +0.036 (``u_ring0`` data)
     - +0.027 (``u_ring2`` data)
     - +0.052 (``u_ref_ram`` and ``u_cov_ram`` data)
   * - Shift setup
     - +19.302
     - +19.191
     - +19.017

What would be tried next: for setup, lower the flow's power recovery where the three limits
lie, or keep a larger margin on the global routes, which gives back part of the 17,460 um2 that
recovery saved; the SRAM read limit, 1.3 ns further on, needs a longer clock lead within the
window of ``runs/sram_clock_lead.rst``. For hold, raise the ECO stage's SRAM input margin to
0.07 ns, since sign-off read these inputs 0.015 ns worse than the flow, against the 0.021 ns
that the 1.2 layout showed.

Excerpts of the sign-off reports
--------------------------------

The worst functional setup path, from ``timing/func/slow_1p08V_125C/setup.rpt`` of the closure run
(the launching clock tree and the middle of the adder left out):

.. code-block:: text

   Startpoint: u_beam.u_combiner.capture[3]$_DFF_P_
   Endpoint: u_beam.u_combiner.sum_i[0][31]$_DFF_P_
   Path Group: clk
        5   70.6941    0.4522    0.6458    2.3870 ^ u_beam.u_combiner.capture[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        3   12.9480    0.2153    0.2944    2.6814 v u_beam._16770_/Y (sg13g2_o21ai_1)
        5   28.2658    0.1563    0.3168    2.9982 v u_beam._16881_/X (sg13g2_and3_1)
        6   43.6029    0.2317    0.3239    3.3221 v rebuffer7128/X (sg13g2_buf_1)
        7   36.7340    0.2599    0.3234    3.6455 ^ rebuffer11158/Y (sg13g2_inv_1)
        ...
                       0.1064    0.0003   10.2877 ^ u_beam.u_combiner.sum_i[0][31]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                          10.2877   data arrival time
        1   20.4873    0.1444    0.2397   10.6007 ^ u_beam.u_combiner.u_sum_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0524    0.0043   11.2697 ^ u_beam.u_combiner.sum_i[0][31]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.3000   10.9697   clock uncertainty
                                 0.0302   10.9998   clock reconvergence pessimism

The worst functional hold path, from ``timing/func/fast_1p32V_m40C/hold.rpt``:

.. code-block:: text

   Startpoint: u_regs.u_core.table_wdata[42]$_DFF_P_
   Endpoint: u_ref_ram.u_macro (rising edge-triggered flip-flop clocked by clk)
        1   35.8192    0.0546    0.0675    0.9565 ^ load_slew17283/X (sg13g2_buf_2)
                       0.0750    0.0071    0.9636 ^ u_ref_ram.u_macro/A_DIN[42] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                           0.9636   data arrival time
                       0.0689    0.0164    0.5103 ^ u_ref_ram.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                 0.0500    0.5603   clock uncertainty
                                -0.0114    0.5490   clock reconvergence pessimism
                                 0.3627    0.9116   library hold time
                                           0.0519   slack (MET)

Worst paths by group
--------------------

The scan ports have no timed path in the functional mode, where ``scan_en`` and ``scan_mode`` are
held at 0. The resets have no hold path there, because the constraints state none. In the shift
mode the groups ``clk to reg_clk`` and ``reg_clk to clk`` also hold the reset ports and the lockup
latches, which are timed on one clock or the other.

.. include:: worst_paths_table.rst

Not checked
-----------

The tables cover the slow corner for setup and the fast corner for hold. The typical corner and
hold at the slow corner were read only as the sign-off run's worst slacks, which all meet (setup
+2.927 ns at typical, hold +0.117 ns at typical and +0.209 ns at slow). The groups are cut by the
ends of a path, so a group's three rows can share one start. The 1.2 column's hold row named
``u_ring2``; which inputs of ``u_ring2`` the ECO padded in 1.3 is in the flow's ``eco.txt``, not
in these tables.
