Release 1.5
===========

Release 1.5 is the 1.3 layout changed in its metal and via layers alone
with 21 spare cells: release 1.4's ``LOST`` and ``ID``, and the reset
crossings of ``runs/reset_seen.rst``. The frozen 1.3 RTL, flow and
constraints rebuild the 1.3 database, the patches in ``eco/`` and the
stages of ``make eco`` make the change, and ``signoff/beamformer_eco.toml``
signs it off. It was run on one build folder of a clean clone, which began
empty, and by CI on another clean clone.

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
     - 7bc7a0d
     - SIGNOFF FAIL, 30 passed; failed: ``rebuilt`` (the committed views
       were 1.4's); open: goals (cell area); every project check passed
     - 207 min
   * - Release
     - ``signoff run signoff/beamformer_eco.toml --release -j 8 --out
       build/signoff/release``, on a copy of the closure's build
     - 4d17aea
     - SIGNOFF FAIL, 31 passed; failed: goals (cell area), ``record``
       (``excepted_endpoints`` against 1.4's row)
     - 74 min
   * - CI
     - ``.ci/run`` in a clean clone, ``HOME`` empty
     - 4dfa5b6
     - 18 passed, 0 failed
     - 31 min
   * - Memory test power
     - ``make test-power`` on the closure's build
     - 7bc7a0d
     - TEST POWER PASS, 59.51 mW, 0.330% and 0.237%
     - 11 min

The build gave the 1.3 DEF again (79c3e1409a062e8ee9fa796cd592a44b) and
the same 1.5 DEF (6a1047d1793af19762d45d9feeaa1cc3) as the working build of
``runs/metal_change.rst``. The release commit differs from the closure's
by the register-reset bench case and its fault, the views of the 1.5
layout and documents. Its copy of the build took the clone's files with
their dates, so that no stage ran again, and ``make eco-src`` applied the
new bench patch without a new synthesis, since the RTL's checksum stayed
the same.

Closure run
-----------

.. code-block:: text

   PASS  lock design size structure crossings placement bench equiv grid parasitics electrical corners
   PASS  antenna frozen constrained exceptions clocks sdc coverage power macros lvs routing gatesim
   PASS  mutants ir rtl
   FAIL  rebuilt      3 of 13 items passed, 9 s        (the 1.4 views: reg_clk latency 1 to 2 ps, reg_rst_n
                                                        constraints in the scan models up to 16 ps)
   PASS  drc          3 of 3 items passed, 7078 s      (862 rules, density not checked, SRAMs black boxes)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        16 of 17 items passed, 0 s       (cell_area_um2: 1.5155e+06, at most 1.45e+06)
   PASS  faults       27 of 27 items passed, 2495 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL beamformer_eco (not signed off): 30 passed; failed: rebuilt; open: goals; not applicable: levels, record

The run took 207 minutes against 104 for 1.4's, because CI, the memory
test power run and, for its last 24 minutes, a release run shared the
machine with it, and the DRC took 118 minutes with the kit's extra rules.
The bench check noted 89 s for the twelve runs under that load (1.4: 44
s), against its 40 s note. ``runs/signoff.csv`` holds this run's
``--record`` under ``beamformer_eco``.

``rebuilt`` failed in this run because the committed views were still
those of 1.4. The views that this run built differ from them by 1 to 2 ps
in the ``reg_clk`` latency and the register port's hand-off delays, and
they were committed at 8e46baa, so the release run passes ``rebuilt``.

The project's checks, run beside it, all passed:

.. code-block:: text

   SCAN SHIFT PASS
   RESET-X PASS                                 (the patched RTL)
   TRACES MATCH: IHP and sky130 netlists        (the beam and memory test cases)
   floorplan check: all passed
   SPARE CHECK PASS: 111 groups, 1554 cells, 21 of them in use, 23564 um2, every input of an unused cell tied, largest distance 148.5 um (limit 150.0)
   LEF CHECK PASS
   ABSTRACT CHECK PASS
   LIBERTY CHECK PASS                           (six models, up to 0.280 ns pessimistic at snap_valid hold, slow)
   HANDOFF SDC PASS: 6 files
   sky130 timing: PASS, worst setup slack +0.014 ns
   METAL CHANGE PASS: only the touched nets differ
   GDS LAYERS: 9 layers differ: 8/0, 10/0, 19/0, 29/0, 30/0, 49/0, 50/0, 66/0, 67/0
   TRACE RELEASE PASS: cases small workload     (6 and 100 beams identical in content to release 1.3's, 0 start at another cycle)

.. list-table:: Figures of the closure run against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 46
     - 0, 0, 0, 0; 58
   * - setup slack at slow, hold slack at fast
     - +0.371 ns, +0.052 ns
     - +0.371 ns, +0.052 ns
   * - setup slack in shift at slow
     - +19.014 ns
     - +19.014 ns
   * - port skew, functional ``clk`` at slow; worst of both modes
     - 0.177 ns; 0.186 ns
     - 0.177 ns; 0.186 ns
   * - logic cells, synthesized cells (the patched RTL)
     - 80,153, 82,906
     - 80,326, 83,135
   * - cell area without macros (goal 1,450,000 um2)
     - 1,515,472 um2, open
     - 1,515,472 um2, open
   * - wire length, vias
     - 5.29 m, 737,664
     - 5.30 m, 737,686
   * - power on the workload, typical (at most 40 mW); energy
     - 35.74 mW; 247.9 uJ
     - 35.74 mW; 247.9 uJ
   * - static IR drop on the workload, VDD and VSS
     - 0.27%, 0.49%
     - 0.27%, 0.49%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - coverage, lines and branches (the patched bench)
     - 99.56%, 99.12%
     - 99.56%, 99.12%
   * - mutants, all and control
     - 100%, 95%
     - 100%, 95%
   * - ``rtl`` compare points on random cycles only
     - 2,272 of 34,763
     - 2,272 of 34,763
   * - crossings (functional mode)
     - 1,356
     - 1,354, the two reset crossings now one synchronizer each
   * - planted faults caught
     - 25 of 25
     - 27 of 27 (``reset_seen_async``, ``finish_without_core_down``
       added; ``control_write_uncleared`` came after this run)

Release run
-----------

A first release run, started while the closure run was still in its
faults, was killed by the kernel after 24 minutes for lack of memory (the
two runs held about 19 GB each); 22 checks had passed. It was started
again alone at 20:59 on the same copy of the build:

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 4 s       (the 1.5 views, committed at 8e46baa)
   PASS  lock design size structure bench crossings equiv placement grid antenna parasitics
   PASS  electrical slack corners frozen exceptions clocks constrained sdc coverage macros power
   PASS  routing gatesim lvs ir mutants rtl
   PASS  drc          3 of 3 items passed, 1786 s      (the kit's extra rules not run at over 10,000 cells,
                                                        density not checked, SRAMs black boxes)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        16 of 17 items passed, 0 s       (cell_area_um2 1.5155e+06, at most 1.45e+06)
   PASS  faults       28 of 28 items passed, 2328 s
   FAIL  record       22 of 23 items passed, 0 s       (excepted_endpoints: 576, recorded as 580)
   SIGNOFF FAIL beamformer_eco (not signed off): 31 passed; failed: goals, record; not applicable: levels

The cell area goal fails a release run by its nature, as in 1.3 and 1.4.
The record check compared with ``runs/signoff.csv`` of 4d17aea, which
still held release 1.4's figures: the 1.5 layout has 576 excepted
endpoints against 1.4's 580, and the closure run's ``--record`` of 576 is
committed after the release commit (3832e2b). Every other recorded figure
lay within 2%. All 28 faults were caught, ``control_write_uncleared``
among them. The bench check noted 71 s for the twelve runs here.

Masks and timing
----------------

``runs/metal_change.rst`` gives the spares, the nets and the new paths.
The GDS of 1.5 differs from 1.3's on Metal1 to Metal5 and Via1 to Via4,
the same nine masks as 1.4, and every base layer, TopVia1 and TopMetal1
stay (``frozen``: 0 changes). The sky130 reference netlist, synthesized
again from the patched RTL, meets 103 MHz by the synthesis estimate with
+0.014 ns (1.4: +0.073 ns).

Cell area
---------

The change adds and removes no cell, so the cell area is 1.3's, 1,515,472
um2 against the goal of 1,450,000, open after the three attempts that
release 1.3 made. Release 1.5 is not signed off against the cell area
goal, as 1.3 and 1.4 were not.
