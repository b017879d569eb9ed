Worst paths of the release layout
=================================

The tables below name the worst three endpoints of every path group of the release 1.1 layout
(commit e6b6316), in the functional mode with setup at slow_1p08V_125C and hold at
fast_1p32V_m40C, and in the shift mode at the same corners. ``make worst-paths
PATHS_SIGNOFF=build/signoff/checks_step6`` generates them from the sign-off run of that layout: it
reads the run's layout, parasitics and libraries, and the mode's constraints, in the open timer, and
reports each group with ``find_timing_paths``. Its worst slacks equal the sign-off reports of
``checks_step6`` (clk setup +0.471 ns, clk hold +0.036 ns, shift setup +19.302 ns, shift hold
+0.036 ns).

The data delay counts from the launching clock pin, so it holds the clock-to-output delay of the
register or SRAM. The largest stage is the one arc with the largest delay on the path.

What limits the layout
----------------------

Setup at 103 MHz is still limited by the solver's complex multiply, now on the shadow product. The
worst path starts at the operand register ``op_a_sum[0]``, whose eight loads are driven through an
``sg13g2_buf_1`` (0.29 ns into 37 fF). After the partial-product select (``sg13g2_o21ai_1`` at
0.33 ns into 44 fF), one ``sg13g2_xnor2_1`` drives four loads and 55 fF at 0.64 ns with a slew of
0.73 ns. About 28 levels of XOR, NAND and AOI carry logic then lead into ``shadow_imag[32]``: 8.45 ns
of data in a 9.708 ns period, with 0.471 ns to spare. The launching register's clock passes the
operand gate and arrives 0.28 ns after the capturing register's, which passes the shadow gate, and
costs 0.15 ns of that after the common-path credit. The SRAM reads come next (+1.272 ns into
``u_ring1``'s read register): the ring macros take 7.75 ns from clock to data at the slow corner, of
which 0.39 ns is recovered by the clock lead. The writer's data into ``u_ring2`` has 2.155 ns, and
every port group 1.6 ns or more (``beam_ready`` +1.605 ns, ``snap_valid`` +1.659 ns).

Hold is limited by the SRAM data inputs. ``u_ring0`` wants 0.358 ns of hold on ``A_DIN`` at the
fast corner, and its clock arrives 0.11 ns before the writer's registers behind their entry gate,
so the 0.31 ns data path keeps +0.036 ns. The register-to-register hold paths, scan data inputs
(``SCD``) in the functional mode, have +0.076 ns, and every port +0.101 ns or more.

In the shift mode the worst setup is the lockup latch ``scan_lockup_5`` at +19.302 ns: a path
through a lockup latch has half of the 40 ns shift period. Hold in shift equals hold in the
functional mode, because both modes run on the same tree.

.. list-table:: Worst slacks, release 1.0.1 against release 1.1 (ns)
   :header-rows: 1

   * - Check
     - 1.0.1 (closure run)
     - 1.1 (``checks_step6``)
   * - clk setup, register to register
     - +0.894 (``u_solver.prod_i[46]``)
     - +0.471 (``u_solver.shadow_imag[32]``)
   * - SRAM read to register, setup
     - +0.958 (``u_ring0``)
     - +1.272 (``u_ring1``)
   * - Register to SRAM, setup
     - +1.772 (``u_ring2`` address)
     - +2.155 (``u_ring2`` data)
   * - clk hold
     - +0.102 (``u_ring2`` data)
     - +0.036 (``u_ring0`` data)
   * - Shift setup
     - +19.095
     - +19.302

What would be tried next: give ``op_a_sum[0]`` a stronger driver than the ``sg13g2_buf_1`` and
split the four loads of the ``sg13g2_xnor2_1``, which the kit has in one size only, or map the
solver's product adders to a prefix structure in synthesis. Balancing the operand gate's branch
against the shadow gate's would recover most of the 0.15 ns of clock skew. Either step would move
the limit to the SRAM read, about 0.8 ns further on, which only a longer clock lead can improve.
More lead costs as much setup on the paths into the macro pins (+2.155 ns at ``u_ring2``) and hold
at the read registers at fast (+1.442 ns at ``u_ref_ram``), and the window of
``runs/sram_clock_lead.rst`` allows up to 2.0 ns at slow.

Excerpts of the sign-off reports
--------------------------------

The worst functional setup path, from ``timing/func/slow_1p08V_125C/setup.rpt`` of
``checks_step6`` (clock tree and the middle of the carry chain left out):

.. code-block:: text

   Startpoint: u_solver.op_a_sum[0]$_DFF_P_
   Endpoint: u_solver.shadow_imag[32]$_DFF_P_
   Path Group: clk
        1   17.8916    0.1289    0.2447    1.5781 ^ u_solver.u_operand_gate.u_cell/GCLK (sg13g2_slgcp_1)
                        0.0761    0.0008    2.1288 ^ u_solver.op_a_sum[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        8   36.0798    0.1382    0.4741    2.6029 v u_solver.op_a_sum[0]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        8   37.2765    0.1991    0.2926    2.8955 v fanout13809/X (sg13g2_buf_1)
        3   43.7381    0.6858    0.3342    3.7048 ^ u_solver._16837_/Y (sg13g2_o21ai_1)
        4   55.2868    0.7329    0.6361    5.0869 ^ u_solver._25626_/Y (sg13g2_xnor2_1)
        ...
                        0.0995    0.0003   10.5827 ^ u_solver.shadow_imag[32]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           10.5827   data arrival time
        1   17.0822    0.1238    0.2236   11.1380 ^ u_solver.u_shadow_gate.u_cell/GCLK (sg13g2_slgcp_1)
                        0.0780    0.0024   11.5611 ^ u_solver.shadow_imag[32]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.3000   11.2611   clock uncertainty
                                  0.1270   11.3881   clock reconvergence pessimism
                                 -0.3343   11.0538   library setup time
                                           0.4711   slack (MET)

The worst functional hold path, from ``timing/func/fast_1p32V_m40C/hold.rpt``:

.. code-block:: text

   Startpoint: u_writer.entry_data1[17]$_DFF_P_
   Endpoint: u_ring0.u_macro (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
                       0.0348    0.0019    0.8561 ^ u_writer.entry_data1[17]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2    8.4820    0.0352    0.1337    0.9898 ^ u_writer.entry_data1[17]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        1    6.0519    0.0357    0.0452    1.0350 v u_writer._1069_/Y (sg13g2_a22oi_1)
        1    7.4931    0.0280    0.0302    1.0651 ^ u_writer._1070_/Y (sg13g2_inv_1)
        1   34.3979    0.0576    0.0923    1.1574 ^ _2407_/X (sg13g2_and2_2)
                       0.0780    0.0055    1.1629 ^ u_ring0.u_macro/A_DIN[17] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                       0.0532    0.0014    0.7426 ^ u_ring0.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                                 0.0500    0.7926   clock uncertainty
                                -0.0241    0.7685   clock reconvergence pessimism
                                 0.3582    1.1267   library hold time
                                           0.0362   slack (MET)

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
+2.914 ns at typical, hold +0.061 ns at typical and +0.097 ns at slow). The groups are cut by the
ends of a path, so a group's three rows can share one start. The run of ``checks_step6`` did not
include DRC, LVS or the faults.
