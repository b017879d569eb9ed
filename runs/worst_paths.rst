Worst paths of the release layout
=================================

The tables below name the worst three endpoints of every path group of the release 1.2 layout, in
the functional mode with setup at slow_1p08V_125C and hold at fast_1p32V_m40C, and in the shift
mode at the same corners. ``make worst-paths PATHS_SIGNOFF=build/signoff/whole`` generated them
from the whole sign-off run of ``make signoff`` at d6743ca, from an empty build folder, whose
layout equals that of the release runs at 9f89071 (``release_1_2.rst``): it reads the run's
layout, parasitics and libraries, and the mode's constraints, in the open timer, and reports each
group with ``find_timing_paths``. Its worst slacks equal the sign-off figures (clk setup +0.989
ns, clk hold +0.027 ns, shift setup +19.191 ns, shift hold +0.027 ns).

The data delay counts from the launching clock pin, so it holds the clock-to-output delay of the
register or SRAM. The largest stage is the one arc with the largest delay on the path.

What limits the layout
----------------------

Setup at 103 MHz is still limited by the solver's complex multiply, now on the product register
``prod_i[32]``, with 0.989 ns to spare (0.471 ns in 1.1). The path starts at the control flag
``l2_valid``, which selects the operands: a chain of repair inverters and buffers fans it out
(``rebuffer11395`` to ``rebuffer12771``, 0.6 ns), an ``sg13g2_nor2b_1`` then drives 33 fF with a
slew of 0.45 ns (0.42 ns, the largest stage), and about 40 levels of NOR, AOI and XOR carry logic
lead into the product: 8.10 ns of data in a 9.708 ns period. The launching clock passes the
solver's control gate (1.857 ns at the register) and the capturing clock its product gate (1.793
ns after the edge), and the path keeps 0.078 ns of common-path credit. The 1.1 limit, the shadow
product from ``op_a_sum[0]``, is no longer among the worst three; why that path gained was not
traced. The SRAM
reads come next (+1.267 ns into ``u_ring0``'s read register): the ring macros take 7.75 ns from
clock to data at the slow corner. The writer's data into ``u_ring2`` has 2.779 ns, and every port
group 1.8 ns or more (``beam_ready`` +1.804 ns, ``snap_valid`` +1.871 ns).

Hold is limited by the SRAM data inputs. ``u_ring2`` wants 0.365 ns of hold on ``A_DIN`` at the
fast corner, and its clock arrives 0.11 ns before the writer's entry registers behind their entry
gate, so the 0.31 ns data path keeps +0.027 ns. The register-to-register hold paths, scan data
inputs (``SCD``) in the functional mode, have +0.064 ns, the snapshot inputs +0.068 ns, and every
other port +0.103 ns or more. The BIST pins of the macros, timed in the functional mode, lie
further down (+3.442 ns setup, +0.121 ns hold by the flow's extraction, ``spare_cells.rst``).

In the shift mode the worst setup is the lockup latch ``scan_lockup_5`` at +19.191 ns: a path
through a lockup latch has half of the 40 ns shift period. Hold in shift equals hold in the
functional mode, because both modes run on the same tree.

.. list-table:: Worst slacks, releases 1.0.1, 1.1 and 1.2 (ns)
   :header-rows: 1

   * - Check
     - 1.0.1 (closure run)
     - 1.1 (``checks_step6``)
     - 1.2 (closure run)
   * - clk setup, register to register
     - +0.894 (``u_solver.prod_i[46]``)
     - +0.471 (``u_solver.shadow_imag[32]``)
     - +0.989 (``u_solver.prod_i[32]``)
   * - SRAM read to register, setup
     - +0.958 (``u_ring0``)
     - +1.272 (``u_ring1``)
     - +1.267 (``u_ring0``)
   * - Register to SRAM, setup
     - +1.772 (``u_ring2`` address)
     - +2.155 (``u_ring2`` data)
     - +2.779 (``u_ring2`` data)
   * - clk hold
     - +0.102 (``u_ring2`` data)
     - +0.036 (``u_ring0`` data)
     - +0.027 (``u_ring2`` data)
   * - Shift setup
     - +19.095
     - +19.302
     - +19.191

What would be tried next: for setup, split ``l2_valid``'s fanout into copies of the flag in the
solver (a register duplicate for each operand group) in place of the repair chain, and give the
``sg13g2_nor2b_1`` a larger size; either moves the limit to the SRAM read, about 0.3 ns further
on, which only a longer clock lead can improve, within the window of ``runs/sram_clock_lead.rst``.
For hold, the margin into ``u_ring2``'s data pins is the smallest of the block: repair it to a
larger margin at the ECO stage (the flow's hold margin is 0.03 ns) or hang the ring macros one
level lower in the tree, which also serves the port skew (``release_1_2.rst``, Port skew).

Excerpts of the sign-off reports
--------------------------------

The worst functional setup path, from ``timing/func/slow_1p08V_125C/setup.rpt`` of the closure run
(clock tree and the middle of the carry chain left out):

.. code-block:: text

   Startpoint: u_solver.l2_valid$_DFF_PN0_
   Endpoint: u_solver.prod_i[32]$_DFF_P_
   Path Group: clk
        1   17.2371    0.1245    0.2059    1.3450 ^ u_solver.u_control_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0569    0.0045    1.8566 ^ u_solver.l2_valid$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        2    8.4877    0.0716    0.3576    2.2142 v u_solver.l2_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        1   12.3621    0.0555    0.0725    2.2867 ^ u_solver._16219_/Y (sg13g2_inv_2)
        4   36.2081    0.0589    0.0755    2.3621 v rebuffer11395/Y (sg13g2_inv_4)
        6   53.8294    0.0570    0.0691    2.4313 ^ rebuffer11388/Y (sg13g2_inv_8)
        8   40.1140    0.1398    0.2093    2.6406 ^ rebuffer10672/X (sg13g2_buf_2)
        5   18.4632    0.1263    0.1720    2.8126 v rebuffer12771/Y (sg13g2_inv_1)
        3   33.4828    0.4450    0.4203    3.2329 ^ u_solver._19228_/Y (sg13g2_nor2b_1)
        ...
        1    5.1484    0.1154    0.2051    9.9538 ^ u_solver._32038_/X (sg13g2_xor2_1)
                       0.1154    0.0004    9.9542 ^ u_solver.prod_i[32]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           9.9542   data arrival time
        1   18.0328    0.1298    0.2221   11.0008 ^ u_solver.u_prod_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0926    0.0011   11.5015 ^ u_solver.prod_i[32]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.3000   11.2015   clock uncertainty
                                 0.0781   11.2796   clock reconvergence pessimism
                                -0.3369   10.9427   library setup time
                                           0.9885   slack (MET)

The worst functional hold path, from ``timing/func/fast_1p32V_m40C/hold.rpt``:

.. code-block:: text

   Startpoint: u_writer.entry_data0[145]$_DFF_P_
   Endpoint: u_ring2.u_macro (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
        1   23.4814    0.0673    0.1304    0.5132 ^ u_writer.u_entry_gate0.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0349    0.0016    0.7830 ^ u_writer.entry_data0[145]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2    9.6703    0.0381    0.1363    0.9193 ^ u_writer.entry_data0[145]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        1    6.8630    0.0241    0.0744    0.9937 ^ u_writer._1025_/X (sg13g2_a21o_1)
        1   33.2735    0.0559    0.0901    1.0838 ^ _2650_/X (sg13g2_and2_2)
                       0.0754    0.0046    1.0885 ^ u_ring2.u_macro/A_DIN[17] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                       0.0777    0.0157    0.6772 ^ u_ring2.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                                 0.0500    0.7272   clock uncertainty
                                -0.0311    0.6962   clock reconvergence pessimism
                                 0.3649    1.0611   library hold time
                                           0.0274   slack (MET)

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
+3.009 ns at typical, hold +0.071 ns at typical and +0.123 ns at slow). The groups are cut by the
ends of a path, so a group's three rows can share one start.
