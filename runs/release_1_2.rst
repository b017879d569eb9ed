Release 1.2
===========

Release 1.2 is commit 9f89071 (tag v1.2). It adds the memory test of the
six SRAMs and the spare cells to release 1.1 (ec68507), with the function
otherwise unchanged. It was run by two whole sign-off runs on one build
folder of a clean clone, which began empty, and by CI on another clean
clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Commit
     - Verdict
     - Time
   * - Closure
     - ``make signoff`` (every stage, the views, the release trace comparison,
       ``signoff run -j 8 --record``, the project's checks)
     - 9f89071
     - SIGNOFF OPEN, 30 passed, open: goals (cell area); every project check passed
     - 122 min
   * - Release
     - ``signoff run signoff/beamformer.toml --release -j 8 --out build/signoff/release``
     - 9f89071
     - SIGNOFF FAIL, 31 passed, failed: goals (cell area) alone
     - 52 min
   * - CI
     - ``.ci/run`` in a clean clone, ``HOME`` empty
     - 9f89071
     - 16 passed, 0 failed
     - 23 min

A first closure run at d6743ca, from an empty build folder too, failed
three planted faults and nothing else (29 checks passed, the cell area
goal open): the patches of ``request_bus_early_change`` and
``beam_stage_added`` no longer applied to the 1.2 RTL, whose register host
gained the test write and whose beam unit gained the beam-busy flag, and
``optimistic_model_arc`` shifted ``snap_data[69]``'s hold arc by 20 ps,
which the 1.2 model reads 18 ps pessimistic, so the check passed it. Commit
9f89071 renews the two patches, shifts the arc by 30 ps, and changes
nothing that the layout reads; before it, each renewed patch made its run
fail with the fault's message, and the shifted arc made ``make
check-liberty`` fail (``snap_data[69] hold: model 0.620 ns, flat 0.608 ns,
off by +0.012 ns``). Both builds gave the same DEF at every stage, the same
as the layout run of ``spare_cells.rst`` (final DEF
e6d18eaa3197c93515bd46063b92fd85). The commits between d6743ca and
9f89071 change the review table, the mutants record and the test
command, which now runs the memory test's unit bench too. CI passed on
d6743ca as well (15 steps, 21 min 51 s).

Closure run
-----------

.. code-block:: text

   PASS  lock rebuilt design size structure crossings antenna equiv bench placement grid
   PASS  parasitics electrical slack corners coverage macros constrained clocks exceptions sdc
   PASS  power routing gatesim lvs ir mutants rtl
   PASS  drc          3 of 3 items passed, 3806 s      (862 rules; density not checked, SRAMs black boxes)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        12 of 13 items passed, 0 s
           fail cell_area_um2: 1.6024e+06 (at most 1.45e+06) [open: 1,602,431 um2 against 1,450,000 in release 1.2: ...]
   PASS  faults       23 of 23 items passed, 1673 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN beamformer (not signed off): 30 passed; open: goals; not applicable: frozen, levels, record

The bench check noted that the twelve runs took 53 s in all as it runs them side by side (57 and 64
s in other runs of it this release, 43 to 55 s in release 1.1), above the 40 s that it asks for;
one after another in ``make bench`` they took 37 to 42 s. Every figure of the closure run equals
that of the first closure run at d6743ca except the bench's simulation time. ``runs/signoff.csv``
is this run's ``--record``.

The project's checks, run beside it:

.. code-block:: text

   SCAN SHIFT PASS
   RESET-X PASS
   TRACES MATCH: IHP and sky130 netlists        (the beam and memory test cases)
   floorplan check: all passed
   SPARE CHECK PASS: 111 groups, 1554 cells, 23564 um2, every input tied, largest distance 145.7 um (limit 150.0)
   LEF CHECK PASS
   ABSTRACT CHECK PASS
   LIBERTY CHECK PASS                           (six models)
   HANDOFF SDC PASS: 6 files
   sky130 timing: PASS, worst setup slack +0.003 ns
   TRACE RELEASE PASS: cases small workload     (6 and 100 beams identical to release 1.1's, none shifted)

.. list-table:: Figures of the closure run against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack at slow, hold slack at fast
     - +0.471 ns, +0.036 ns
     - +0.989 ns, +0.027 ns
   * - setup slack in shift at slow
     - +19.302 ns
     - +19.191 ns
   * - port skew, worst of both clocks and modes
     - 0.169 ns (shift, ``clk``); 0.113 ns in func
     - 0.212 ns (func and shift, ``clk``)
   * - logic cells (bar 96,000), synthesized cells
     - 79,537, 82,082
     - 80,900, 83,721
   * - scan flops in 8 chains
     - 11,579
     - 11,845 (and 222 spare flops in no chain)
   * - cell area without macros (goal 1,450,000 um2)
     - 1,535,677 um2, open
     - 1,602,431 um2, open
   * - memory test and spare cells in that area
     - none
     - 34,227 um2 (``u_mbist`` 16,071, comparators 18,157) and 23,564 um2
   * - utilization (52% to 54%), die, width over height (1.9 to 2.1)
     - 53.3%, 3212.64 x 1621.62 um, 1.981
     - 53.6%, 3245.28 x 1636.74 um, 1.983
   * - placed cells without fill, wire length
     - 94,448, 5.24 m
     - 98,878, 5.55 m
   * - power on the workload, typical (at most 40 mW)
     - 35.98 mW
     - 36.14 mW
   * - sequential, clock tree, combinational, macros
     - 15.8, 6.2, 11.8, 2.2 mW
     - 15.8, 6.4, 11.8, 2.2 mW
   * - workload run, energy
     - 6.936 ms, 249.5 uJ
     - 6.936 ms, 250.7 uJ
   * - static IR drop on the workload, VDD and VSS
     - 0.389%, 0.631%
     - 0.387%, 0.266%
   * - memory test: cycles (goal at most 22,000), power, worst drop
     - none
     - 20,490, 59.98 mW, 0.451% (``memory_test_power.rst``)
   * - DRC markers (862 rules), LVS
     - 0, pass
     - 0, pass
   * - coverage, lines and branches
     - 99.35%, 98.46%
     - 99.32%, 98.40%
   * - mutants, all and control
     - 100%, 90%
     - 100%, 95%
   * - ``rtl`` compare points on random cycles only
     - 2,275 of 36,554
     - 2,272 of 37,352
   * - crossings (functional mode)
     - 480
     - 1,355
   * - planted faults caught
     - 19 of 19
     - 23 of 23
   * - clock gates
     - 203
     - 210
   * - full-queue drops in the burst runs (at most 3)
     - 3
     - 3

The fault entries grew from 19 to 23: the memory test's stuck data and
address bits on the BIST-only pins and the blind comparator
(``bist_din_stuck``, ``bist_addr_stuck``, ``compare_blind``), and an
untied spare input (``spare_input_untied``). The crossings grew from 480
to 1,355 because the register bus to the core now carries the memory test
registers, and every bit of it is a qualified crossing.

The cell area goal is the only open item. Its row on the pending list gives
the figure, the memory test's and the spares' share, and what limits it.

Port skew
---------

Sign-off measures the spread of the clock arrival at the registers on port
paths against their mean. The figure of 1.0.1 (0.054 ns) was that of
``clk`` in the functional mode at slow. Release 1.1 gave the worst over
both clocks and modes, 0.169 ns, which was the shift mode, where 1,714
registers are on port paths, with ``u_solver.control_open`` early (1.854
ns against a mean of 2.023); its functional ``clk`` figure was 0.113 ns,
with ``u_writer.write_channel`` early. In 1.2 the worst is the functional
``clk`` at slow, and the shift mode gives the same figure:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk   0.21182 ns (at most 0.5), u_writer.entry_data0[63]$_DFF_P_/CLK at 2.059, mean 1.848; 0 of 504 port registers over
   port_skew/func/typ_1p20V_25C/clk     0.14315 ns (at most 0.5), u_writer.entry_data0[63]$_DFF_P_/CLK at 1.344, mean 1.201
   port_skew/func/fast_1p32V_m40C/clk   0.095681 ns (at most 0.5), u_writer.entry_data0[63]$_DFF_P_/CLK at 0.9241, mean 0.8284
   port_skew/shift/slow_1p08V_125C/clk  0.21182 ns (at most 1.2), same register; 0 of 1794 port registers over
   port_skew/func/slow_1p08V_125C/reg_clk  0.011627 ns (at most 1.2)

The flow's tree report (``build/flow/reports/clock_tree.txt``, late
arrival at slow) shows where it comes from. The snapshot writer's input
buffer, whose entry registers take ``snap_data`` from the port, hangs on
two clock gates of 193 registers each:

.. code-block:: text

   gate                              pins    gate      min      max    skew
   1.1  u_writer.u_entry_gate0.u_cell     193   1.307    2.064    2.158   0.095
   1.1  u_writer.u_entry_gate1.u_cell     193   1.306    2.007    2.145   0.137
   1.2  u_writer.u_entry_gate0.u_cell     193   0.879    1.833    2.107   0.275
   1.2  u_writer.u_entry_gate1.u_cell     193   0.879    1.762    2.018   0.256

In 1.2 the tree builder placed the two entry gates three levels nearer the
root (0.879 ns against 1.307) and built a branch of about 1.2 ns below
each, whose registers spread over 0.26 to 0.28 ns, where 1.1's spread over
0.10 to 0.14 ns below a gate at 1.3 ns. The whole tree is also shorter
(mean 1.848 ns against 2.023), so the late end of the writer's branches
stands 0.21 ns after the mean. The builder balances a gated branch against
the free ones only coarsely, as it did in 1.1. The figure is within the
limit (0.5 ns) at every corner, and the port budgets are met against the
mean with the skew counted.

It was not brought back in 1.2, since that needs a new tree and a new
closure of the layout. What would be tried next: build the two entry
gates' subtrees as their own clustered trees, with the gates placed by
their registers beside the west pins (the gate at the branch, not near the
root), or, on the routed layout, resize the buffers of the late end of
those branches in the ECO stage and check hold into ``u_ring2``'s data
pins, which has the least margin (+0.027 ns).

Release run
-----------

.. code-block:: text

.. code-block:: text

   PASS  lock rebuilt design size structure crossings antenna placement bench equiv parasitics
   PASS  electrical corners slack grid coverage routing constrained exceptions clocks sdc power
   PASS  macros gatesim lvs mutants ir rtl
   PASS  drc          3 of 3 items passed, 1244 s      (590 rules)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        12 of 13 items passed, 0 s
           fail cell_area_um2: 1.6024e+06 (at most 1.45e+06) [open: 1,602,431 um2 against 1,450,000 in release 1.2: ...]
   PASS  faults       23 of 23 items passed, 1847 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL beamformer (not signed off): 31 passed; failed: goals; not applicable: frozen, levels

A release run takes no pending list, so the open cell area goal fails it, and nothing else does.
It ran on the closure run's build folder right after it. Every recorded figure equals the closure
run's (``record``, 23 items): it compared against the ``runs/signoff.csv`` that the closure run
had just written in the clone, which is the file committed with these records (at 9f89071 itself
the file still held release 1.1's figures). The release DRC ran 590 of the kit's rules, where the
closure run ran 862: the command leaves the kit's extra rules out of a release of over 10,000
cells. The first version of this record was committed while the release run was still going.

CI
--

``.ci/run`` ran in a clean clone of 9f89071 under ``env -i`` with an empty ``HOME`` and the
machine's ``PATH``: 16 steps passed and none failed, in 22 min 36 s. The steps are the model
tests, six unit benches (the memory test's among them), the reset check, the two survivor proofs,
the twelve bench runs, the sign-off function checks (lock, design, bench, coverage, mutants), the
layout flow through global placement with the floorplan check, the early sign-off checks and
equivalence. On d6743ca, whose test command lacked the memory test's unit bench, it gave 15 passed
in 21 min 51 s.

Not checked
-----------

The crossing check did not search the shift mode, which it takes as a mode
that only shifts the scan chains. DRC does not check density, and the
SRAMs are black boxes in DRC and LVS. The memory test's power and drop come
from ``make test-power`` on the same layout, not from the sign-off
command. The supply currents and the worst paths were computed from the
first closure run's folder (d6743ca), whose layout, parasitics and
workload activity are those of the closure run: 27.9, 30.0 and 33.5 mA at
slow, typical and fast (``make supply-current``).
