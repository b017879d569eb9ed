Release 1.0
===========

Release 1.0 is the layout built from commit c228db1, signed off by two
whole runs on one build folder of a clean clone. The folder began empty.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Commit
     - Verdict
     - Time
   * - Closure
     - ``make signoff`` (every stage, the views, ``signoff run -j 8
       --record``, the project's checks)
     - c228db1
     - SIGNOFF PASS, 31 passed; every project check passed
     - 64 min
   * - Release
     - ``signoff run signoff/beamformer.toml --release -j 8 --out
       build/signoff/release``
     - 40228a5 (c228db1 with the record of the closure run and documents)
     - SIGNOFF PASS, 32 passed
     - 28 min

The closure run is recorded in ``signoff_closure.rst``. Its ``--record``
wrote ``runs/signoff.csv``, which the release run then compared. Between
the two commits only documents and that record changed, so the release run
judged the same layout, views and RTL.

Release run
-----------

.. code-block:: text

   PASS  lock rebuilt design size structure placement bench grid antenna crossings equiv
   PASS  parasitics electrical slack corners coverage constrained clocks exceptions sdc
   PASS  macros routing rtl power gatesim lvs ir drc mutants goals
   PASS  faults       8 of 8 items passed, 523 s
   PASS  record       21 of 21 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS beamformer: 32 passed; not applicable: frozen, levels

Every figure equals the closure run's (``record``, 21 items): setup
+0.894 ns, hold +0.102 ns, IR drop 0.450%, 54.15 mW, 94,403 logic cells,
die 5,537,567 um2.

The release applies its own DRC set. It ran 590 of the kit's rules and
left out the kit's extra rules, which the command does not run in a release
of over 10,000 cells. The closure run ran all 862 rules on the same GDS and
found no marker, so the extra rules were checked once, in that run. DRC
took 1,001 s here against 3,285 s there.

What is closed and what is open
-------------------------------

Closed by these runs: timing in both modes at every corner, the port
budgets, DRC and LVS without waiver, antennas, the power grid and its
static drop, the crossings, equivalence with the RTL's unknowns free, the
bench, coverage and mutants, the die-area goal, the hand-off views against
a fresh build, and the eight planted faults of the project's checks. The
project's checks passed in the closure run: scan shift through the 8
chains, the four-state reset check, the trace comparison of the routed IHP
and the sky130 netlists, the floorplan check, the LEF and Liberty checks,
and the sky130 timing.

Open, as the README lists them: the detector's sidelobes with overlapping
full-length packets (O1), the cell count against the estimate (O2),
density and the SRAMs' insides, which DRC and LVS do not check, the 1,096
compare points that rest on random cycles, the scaled extraction corners,
the sky130 timing as a synthesis estimate with 0.010 ns to spare, and the
memory test, which is not provided.
