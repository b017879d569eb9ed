Release 1.5.1
=============

Release 1.5.1 is release 1.5 with module ``reset_seen`` in a file of its
own. ``eco/rtl.patch`` creates ``rtl/reset_seen.v`` and leaves
``rtl/reset_sync.v`` as in 1.3, so every file of the patched RTL holds
one module. The change's design description (``eco/design.json``) and the
register unit bench's two lists (the arrival spread models' library and
the bench build, in ``eco/bench.patch``) name the new file. The synthesis
script, the simulator's lists and the trace scripts take ``rtl/*.v`` and
needed no change. ``reset_sync.v`` stays in the unit bench's list, since
the ``reset_seen_async`` fault instantiates ``reset_sync`` in its place.
The logic is unchanged. The runs below were made on one build folder of a
clean clone, which began empty, and by CI on another clean clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Commit
     - Verdict
     - Time
   * - Build
     - ``make eco-src``, then ``make gds eco`` and ``make trace-release``
       beside ``make eco-synth-sky130`` and ``make eco-synth``, then
       ``make views``, from an empty build folder
     - a663f98
     - every stage passed; ``TRACE RELEASE PASS``
     - 43 min
   * - Unit bench
     - ``make eco-unit``, and the register unit run with
       ``tests/faults/reset_seen_async.patch`` applied to a copy of the
       patched sources
     - 7a9d646
     - ``PASS``; with the fault ``FAIL registers: 140 errors``
     - 2 min
   * - CI
     - ``.ci/run`` in a clean clone, ``HOME`` empty
     - a663f98
     - 18 passed, 0 failed
     - 32 min
   * - Change's function checks
     - ``make eco-function`` (``--only lock,design,bench``) in the CI
       clone
     - aaecdc5
     - SIGNOFF PARTIAL, 3 passed
     - 2 min
   * - First release run
     - ``signoff run signoff/beamformer_eco.toml --release -j 8 --out
       build/signoff/release``, with ``make -k project-checks`` beside it
     - aaecdc5
     - SIGNOFF FAIL, 31 passed; failed: goals (cell area), faults (27 of
       28); every project check passed
     - 70 min
   * - Release run
     - the same, on the same build
     - 30f2897
     - SIGNOFF FAIL, 32 passed; failed: goals (cell area); every project
       check passed
     - 81 min

The commits between a663f98 and 30f2897 change the README, a pending
row's text and a fault's build command, none of which a stage of the
build reads, so the release runs judged the build of a663f98.

Same netlists and layout as 1.5
-------------------------------

Each result of the build was compared with that of the release 1.5 build
(``runs/release_1_5.rst``):

.. list-table::
   :header-rows: 1

   * - Result
     - Release 1.5
     - Release 1.5.1
   * - IHP netlist of the patched RTL (``build/eco/synth``), md5
     - c758be382c21d9f991554cca47da53fc
     - identical
   * - sky130 reference netlist of the patched RTL
       (``build/eco/synth_sky130``), md5
     - fb4fe6d55fc3eae5ba7623847e36a8c3
     - identical
   * - 1.3 DEF (``build/flow/9_final.def``), md5
     - 79c3e1409a062e8ee9fa796cd592a44b
     - identical
   * - Change's DEF (``build/eco/flow/9_final.def``), md5
     - 6a1047d1793af19762d45d9feeaa1cc3
     - identical
   * - Change's GDS
     - aa8c99df60915c8014dea1eb176afd57
     - 0ef536fa2dc39cfd4af77e91deda0f5e; equal in content by a layout
       comparison of every cell and layer, the files differing in the
       dates that each structure's header carries
   * - Views (``make views`` against ``views/``)
     - committed at 8e46baa
     - all 13 files identical

The IHP synthesis reported 83,141 cells (10,982 registers) and +0.007 ns by
its layout estimate, as for 1.5.

First release run
-----------------

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 4 s
   PASS  lock design size structure grid placement antenna equiv bench crossings parasitics
   PASS  electrical slack corners frozen exceptions constrained clocks sdc coverage macros power
   PASS  routing gatesim lvs drc ir mutants rtl
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        16 of 17 items passed, 0 s       (cell_area_um2: 1.5155e+06, at most 1.45e+06)
   FAIL  faults       27 of 28 items passed, 2048 s
           fail change_without_rtl: no item of bench went from pass to fail (error run: the design's
           files: there is no file build/eco/src/rtl/reset_seen.v)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL beamformer_eco (not signed off): 31 passed; failed: goals, faults; not applicable: levels

The fault ``change_without_rtl`` removes the RTL patch, so that the
change's bench runs on the 1.3 RTL. The design description now names
``rtl/reset_seen.v``, which only the patch creates, so the bench check
stopped on the missing file instead of failing. The fault's build at
30f2897 also drops that line from the design description, so the bench
runs on the 1.3 RTL's files, as the fault did before the module had a
file of its own. The run's log was overwritten by the second run; the
excerpt above is the one printed when it ended.

Release run
-----------

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 4 s
   PASS  lock design size structure antenna placement grid crossings bench equiv parasitics
   PASS  electrical slack corners coverage frozen macros constrained clocks exceptions sdc power
   PASS  routing gatesim mutants drc lvs ir rtl
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        16 of 17 items passed, 0 s       (cell_area_um2: 1.5155e+06, at most 1.45e+06)
   PASS  faults       28 of 28 items passed, 2416 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL beamformer_eco (not signed off): 32 passed; failed: goals; not applicable: levels

The run took 81 minutes and held 19.3 GB at most. The record check
compared with ``runs/signoff.csv`` as committed since 3832e2b, which holds
release 1.5's closure run under ``beamformer_eco``, and every recorded
figure lay within 2%; the file is unchanged. All 28 faults were caught,
``change_without_rtl`` among them. The cell area goal fails a release run
by its nature, as in 1.3, 1.4 and 1.5. The bench check took 77 s for the
twelve runs.

Every figure of the run equals release 1.5's closure run: setup slack
+0.371 ns at slow, hold +0.052 ns at fast, shift setup +19.014 ns; 83,135
synthesized and 80,326 logic cells, 10,982 registers; 95,135 placed cells,
1,515,472 um2 of cells, 53.1%; 5.30 m of wire and 737,686 vias; 0, 0, 0, 0
cells added, removed, resized, moved and 58 nets rerouted; 35.74 mW and
247.9 uJ on the workload, 0.49% worst static drop; 0 DRC markers; lines
99.56% and branches 99.12%; mutants 100% and 95% (control); 1,354
crossings.

The project's checks, run beside each release run, all passed:

.. code-block:: text

   SCAN SHIFT PASS
   RESET-X PASS
   TRACES MATCH: IHP and sky130 netlists
   floorplan check: all passed
   SPARE CHECK PASS: 111 groups, 1554 cells, 21 of them in use, 23564 um2, every input of an unused cell tied, largest distance 148.5 um (limit 150.0)
   LEF CHECK PASS
   ABSTRACT CHECK PASS
   LIBERTY CHECK PASS                           (each of the six models)
   HANDOFF SDC PASS: 6 files
   sky130 timing: PASS, worst setup slack +0.014 ns
   METAL CHANGE PASS: only the touched nets differ
   GDS LAYERS: 9 layers differ: 8/0, 10/0, 19/0, 29/0, 30/0, 49/0, 50/0, 66/0, 67/0
   TRACE RELEASE PASS: cases small workload     (6 and 100 beams identical in content to release 1.3's, 0 start at another cycle)

Cell area
---------

The change adds and removes no cell, so the cell area is 1.3's, 1,515,472
um2 against the goal of 1,450,000, open after the three attempts that
release 1.3 made. Release 1.5.1 is not signed off against the cell area
goal, as 1.3, 1.4 and 1.5 were not.
