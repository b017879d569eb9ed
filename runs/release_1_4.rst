Release 1.4
===========

Release 1.4 is the 1.3 layout changed in its metal and via layers alone
with 19 spare cells, for ``STATUS`` bit 5 (``LOST``) and ``ID``
0x54424632. The frozen 1.3 RTL, flow and constraints rebuild the 1.3
database, the patch in ``eco/`` and the stages of ``make eco`` make the
change, and ``signoff/beamformer_eco.toml`` signs it off. It was run on
one build folder of a clean clone, which began empty, and by CI on another
clean clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Commit
     - Verdict
     - Time
   * - Closure
     - ``make signoff`` (the 1.3 database, the change, the views, the
       release trace comparison, ``signoff run -j 8 --record``, the
       project's checks)
     - e163a47
     - SIGNOFF FAIL, 28 passed; failed: ``gatesim``, ``size``, ``equiv``
       (no ``files.synth``); open: goals (cell area); every project check
       passed
     - 104 min
   * - Closure, the rest
     - ``make eco-synth``, then ``signoff run --only size,equiv --record``
     - c603b03
     - PARTIAL, ``size`` and ``equiv`` passed
     - 1 min
   * - Release
     - ``signoff run signoff/beamformer_eco.toml --release -j 8 --out build/signoff/release``
     - c603b03
     - SIGNOFF FAIL, 32 passed, failed: goals (cell area) alone; record 23 of 23
     - 46 min
   * - CI
     - ``.ci/run`` in a clean clone, ``HOME`` empty
     - e163a47, c603b03
     - 17 passed, 0 failed, each time
     - 19 min, 20 min

The build gave the 1.3 DEF again (79c3e1409a062e8ee9fa796cd592a44b, the
DEF of release 1.3), and the change gave the same 1.4 DEF
(26b77ffe6cc82f7fae98243fdd4aee11) as the working build of
``runs/metal_change.rst`` and a clean clone before the release commit.

Closure run
-----------

``make signoff`` at e163a47 did not build the change's synthesized
netlist, which the configuration's ``files.synth`` names, so ``size``,
``equiv`` and ``gatesim``'s synthesized-netlist item failed on the missing
file:

.. code-block:: text

   ERROR size         0 of 1 items passed, 0 s
   ERROR equiv        0 of 1 items passed, 27 s
   ERROR gatesim      12 of 13 items passed, 783 s     (synth/build: files.synth: there is no file build/eco/synth/beamformer.v;
                                                        the 12 runs on the final netlist passed from four start states)
   PASS  rebuilt lock design structure bench crossings parasitics electrical placement corners slack grid
   PASS  antenna constrained clocks exceptions sdc coverage frozen macros power routing lvs ir mutants rtl
   PASS  drc          3 of 3 items passed, 3165 s      (density not checked, SRAMs black boxes)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        16 of 17 items passed, 0 s       (cell_area_um2: 1.5155e+06, at most 1.45e+06)
   PASS  faults       25 of 25 items passed, 1454 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL beamformer_eco (not signed off): 28 passed; failed: gatesim, size, equiv; open: goals

Commit c603b03 makes ``make signoff`` build that netlist (``make
eco-synth``). On the same build, ``make eco-synth`` gave the netlist that
the working build had synthesized (MD5 a0072483af457d9dd58116eb5c1c220b),
and ``signoff run --only size,equiv --record`` passed both checks and
recorded ``synth_cells`` 82,906. The release run below repeats every check
on that build. No run of ``make signoff`` from an empty folder at c603b03
was made, so a closure in one run of the fixed target rests on the
release run, on the same build.

The bench check noted that the twelve runs took 44 s in all (1.3: 60 s),
above its 40 s. ``runs/signoff.csv`` holds this run's ``--record`` under
``beamformer_eco``, beside release 1.3's rows.

The project's checks, run beside it, all passed:

.. code-block:: text

   SCAN SHIFT PASS                              (chain 5 at 1,376 flops, the others 1,372 and 1,373)
   RESET-X PASS                                 (the patched RTL)
   TRACES MATCH: IHP and sky130 netlists        (the beam and memory test cases)
   floorplan check: all passed
   SPARE CHECK PASS: 111 groups, 1554 cells, 19 of them in use, 23564 um2, every input of an unused cell tied, largest distance 148.5 um (limit 150.0)
   LEF CHECK PASS
   ABSTRACT CHECK PASS
   LIBERTY CHECK PASS                           (six models, up to 0.280 ns pessimistic at snap_valid hold, slow)
   HANDOFF SDC PASS: 6 files
   sky130 timing: PASS, worst setup slack +0.073 ns
   METAL CHANGE PASS: only the touched nets differ
   GDS LAYERS: 9 layers differ: 8/0, 10/0, 19/0, 29/0, 30/0, 49/0, 50/0, 66/0, 67/0
   TRACE RELEASE PASS: cases small workload     (6 and 100 beams identical in content to release 1.3's, 0 start at another cycle)

.. list-table:: Figures of the closure run against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - cells added, removed, moved, resized (goals at most 0)
     - none
     - 0, 0, 0, 0
   * - nets rerouted
     - none
     - 46, the touched nets
   * - setup slack at slow, hold slack at fast
     - +0.371 ns, +0.052 ns
     - +0.371 ns, +0.052 ns
   * - setup slack in shift at slow
     - +19.017 ns
     - +19.014 ns
   * - port skew, functional ``clk`` at slow; worst of both modes
     - 0.177 ns; 0.186 ns
     - 0.177 ns; 0.186 ns (shift, ``u_detect.peak_metric[23]``)
   * - logic cells (bar 96,000), synthesized cells
     - 79,823, 82,556
     - 80,153, 82,906 (the patched RTL's synthesis)
   * - scan flops in 8 chains
     - 10,979
     - 10,982 (and 219 spare flops in no chain)
   * - cell area without macros (goal 1,450,000 um2)
     - 1,515,472 um2, open
     - 1,515,472 um2, open
   * - utilization, die, placed cells without fill
     - 53.1%, 3207.36 x 1617.84 um, 95,135
     - 53.1%, 3207.36 x 1617.84 um, 95,135
   * - wire length, vias
     - 5.29 m
     - 5.29 m, 737,664
   * - power on the workload, typical (at most 40 mW)
     - 35.73 mW
     - 35.74 mW
   * - sequential, clock tree, combinational, macros
     - 16.0, 6.2, 11.4, 2.2 mW
     - 16.0, 6.2, 11.4, 2.2 mW
   * - workload energy
     - 247.8 uJ
     - 247.9 uJ
   * - static IR drop on the workload, VDD and VSS
     - 0.27%, 0.49%
     - 0.27%, 0.49%
   * - memory test: cycles, power, worst drop
     - 20,490, 59.49 mW, 0.330%
     - 20,490, 59.51 mW, 0.330% (``memory_test_power.rst``)
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - coverage, lines and branches
     - 99.34%, 98.87%
     - 99.56%, 99.12% (the patched bench)
   * - mutants, all and control
     - 100%, 95%
     - 100%, 95%
   * - ``rtl`` compare points on random cycles only
     - 2,272 of 34,754
     - 2,272 of 34,763
   * - crossings (functional mode)
     - 1,355
     - 1,356, the new one ``lost``
   * - planted faults caught
     - 23 of 23
     - 25 of 25 (``change_without_rtl`` and ``held_wire_moved`` added)

The control mutants' survivor is again the covariance unit's ``hold_seg``
condition, whose proof (``make survivor101-proof``) ran in CI. No mutant
was drawn in the change's logic.

Release run
-----------

.. code-block:: text

   PASS  rebuilt lock design size structure crossings grid equiv parasitics electrical corners slack bench
   PASS  placement antenna exceptions constrained clocks sdc frozen coverage power macros gatesim lvs routing
   PASS  drc          3 of 3 items passed, 1114 s      (the kit's extra rules not run at over 10,000 cells, SRAMs black boxes)
   PASS  rtl ir mutants
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        16 of 17 items passed, 0 s       (cell_area_um2 1.5155e+06, at most 1.45e+06)
   PASS  faults       25 of 25 items passed, 1575 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL beamformer_eco (not signed off): 32 passed; failed: goals; not applicable: levels

Every check of the change passed but the cell area goal, which a release
run cannot leave open. ``gatesim`` passed all 24 items here, the patched
bench's twelve runs on the synthesized and the final netlist, and
``size`` and ``equiv`` passed as in the closure's second step. Every
recorded figure lay within 2% of ``runs/signoff.csv``. The bench check
noted 42 s for the twelve runs.

Masks and timing
----------------

``runs/metal_change.rst`` gives the spares, the nets and the new paths.
The GDS of 1.4 differs from 1.3's on Metal1 to Metal5 and Via1 to Via4,
so a second metal set needs those nine masks, and every base layer,
TopVia1 and TopMetal1 stay (``frozen``: 0 changes on base layers, ports,
pins, pin order, outline, TopMetal1 and TopVia1). Setup and hold of the
block did not move by more than 3 ps anywhere: the worst paths of
``runs/worst_paths_table.rst`` are 1.3's within 1 ps, and the change's own
paths appear there only in the register clock groups, with tens of
nanoseconds of slack, and in shift hold at ``scan_lockup_5`` (0.086 ns in
the flow's extraction). The ``reg_clk`` latency grew by up to 3 ps with the
two flops on its leaf, which the hand-off SDC files and the integration
notes give.

Cell area
---------

The change adds and removes no cell, so the cell area is 1.3's, 1,515,472
um2 against the goal of 1,450,000, open after the three attempts that
release 1.3 made. Release 1.4 is not signed off against the cell area
goal, as 1.3 was not.

CI
--

``.ci/run`` on a clean clone of e163a47 with an empty ``HOME`` passed its
17 steps in 19 minutes, the change's lock, design and bench checks (``make
eco-function``, 60 s) among them. Commit c603b03 changes only the
Makefile's ``signoff`` target, which CI does not run, and ``.ci/run`` on a
clean clone of c603b03 passed the same 17 steps in 20 minutes, beside the
release run.
