Worst paths of the release layout
=================================

The tables below name the worst three endpoints of every path group of the release 1.0 layout
(commit c228db1), in the functional mode with setup at slow_1p08V_125C and hold at
fast_1p32V_m40C, and in the shift mode at the same corners. ``make worst-paths`` generates them
from the whole sign-off run of ``runs/signoff_closure.rst``: it reads that run's layout, parasitics
and libraries, and the mode's constraints, in the open timer, and reports each group with
``find_timing_paths``. Its worst slacks equal the sign-off reports (clk setup +0.894 ns, reg_clk to
clk +4.227 ns, clk hold +0.102 ns, shift setup +19.095 ns).

The data delay counts from the launching clock pin, so it holds the clock-to-output delay of the
register or SRAM. The largest stage is the one arc with the largest delay on the path.

What limits the layout
----------------------

Setup at 103 MHz is limited by the solver's complex multiply. The worst path starts at the
``l2_valid`` control flop, fans out through five buffers and inverters to the partial-product
select (``sg13g2_nand2_1`` at 0.42 ns into 47 fF, ``sg13g2_o21ai_1`` at 0.55 ns into 37 fF), and then
ripples through about 40 levels of NAND and AOI carry logic into ``prod_i[46]``: 8.0 ns of data in
a 9.708 ns period, with 0.894 ns to spare. The SRAM reads come next (0.958 ns): the macros take
7.7 ns from clock to data at the slow corner, of which 0.30 ns is recovered by the clock lead.
The writer's address into ``u_ring2`` has 1.77 ns. Every port group has 1.8 ns or more.

Hold is limited by the SRAM data inputs. ``u_ring2`` wants 0.372 ns of hold on ``A_DIN`` at the
fast corner, and its clock arrives 0.08 ns before the writer's registers, so the 0.40 ns data path
keeps +0.102 ns. The register-to-register hold paths have +0.129 ns, and every port +0.158 ns or
more.

In the shift mode the worst setup is the lockup latch ``scan_lockup_5`` at +19.095 ns: a path
through a lockup latch has half of the 40 ns shift period. Hold in shift equals hold in the
functional mode, because both modes run on the same tree.

What would be tried next: upsize the two weak select gates of the solver's multiply (and give the
fan-out of ``l2_valid`` its own driver), or map the solver's product adders to a prefix structure
in synthesis. Either would move the limit to the SRAM read, which only a longer clock lead can
improve. More SRAM lead would cut the SRAM hold margin by as much, so it stays at 0.30 ns
(``doc/plan.rst``, Clock tree).

Excerpts of the sign-off reports
--------------------------------

The worst functional setup path, from ``timing/func/slow_1p08V_125C/setup.rpt`` (stages in the
middle of the carry chain left out):

.. code-block:: text

   Startpoint: u_solver.l2_valid$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_solver.prod_i[46]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
                       0.0503    0.0079    1.9856 ^ u_solver.l2_valid$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        1   10.5669    0.0815    0.3642    2.3498 v u_solver.l2_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        3   47.0555    0.4539    0.4230    3.2561 v u_solver._23677_/Y (sg13g2_nand2_1)
        3   37.4042    0.5939    0.5498    5.0483 ^ u_solver._29561_/Y (sg13g2_o21ai_1)
        ...
                       0.0637    0.0001    9.9612 v u_solver.prod_i[46]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                           9.9612   data arrival time
                       0.0519    0.0018   11.4256 ^ u_solver.prod_i[46]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                          10.8551   data required time
                                           0.8939   slack (MET)

The worst functional hold path, from ``timing/func/fast_1p32V_m40C/hold.rpt``:

.. code-block:: text

   Startpoint: u_writer.entry_data1[166]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_ring2.u_macro (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
                       0.0208    0.0013    0.7923 ^ u_writer.entry_data1[166]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2   10.1312    0.0391    0.1323    0.9246 ^ u_writer.entry_data1[166]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        1   11.8805    0.0366    0.0836    1.0081 ^ u_writer._0985_/X (sg13g2_a21o_1)
        1   25.7092    0.0728    0.0968    1.1050 ^ _3577_/X (sg13g2_and2_1)
        1   27.3228    0.0444    0.0831    1.1881 ^ rebuffer8705/X (sg13g2_buf_2)
                       0.0600    0.0038    1.1919 ^ u_ring2.u_macro/A_DIN[38] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                       0.0451    0.0113    0.7125 ^ u_ring2.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                                 0.0500    0.7625   clock uncertainty
                                -0.0444    0.7181   clock reconvergence pessimism
                                 0.3721    1.0902   library hold time
                                           0.1017   slack (MET)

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
hold at the slow corner were read only as the sign-off run's worst slacks, which all meet. The
groups are cut by the ends of a path, so a group's three rows can share one start.
