ECO stage on the routed layout
==============================

The ECO stage (``flow/eco.tcl``) runs between routing and fill. It loads
``8_route.odb``, times the extracted layout in the functional and shift
modes at the slow and fast corners, repairs what misses by sizing and
buffering, legalizes the changed cells alone, routes their nets again and
saves ``8_eco``. ``9_final`` starts from ``8_eco``. The stage writes
``reports/eco.txt`` with the counts, a row for each repair (limits, setup,
hold) with what it added and resized, the timing before and after and the
names of the cells and nets that changed.

Each repair runs only where something misses. The repair commands also
resize nets that neighbours could switch and pad hold endpoints that meet
the margin narrowly. In a first version, which called them on every run,
that added 61 hold buffers and resized 5 cells on the clean layout of the
freeze, although no limit and no slack missed. The environment variable
``ECO_REPAIRS`` (default ``limits setup hold``) can turn a repair off. Only
the demonstration below uses it.

Clean layout
------------

Command, in a build folder that holds the released layout, with the stage
of commit a74bb2a and the project's 8 layout threads:

.. code-block:: text

   make eco

.. code-block:: text

   cells added                             0
   cells removed                           0
   cells resized                           0
   cells moved                             0
   unchanged cells moved                   0
   nets rerouted                           0
   router violations                       0
   antenna violations                      0

   repair       status          added  resized
   limits       not needed          0        0
   setup        not needed          0        0
   hold         not needed          0        0

``8_eco.def`` has the MD5 sum 02f03dace6e449b4a534afcabc154cd4, equal to
that of the release's ``8_eco.def`` and of ``8_route.def``, so the stage
still changes nothing on the released layout and the release figures hold.
The run took 11 seconds.

Planted misses
--------------

``make eco-demo`` copies the routed layout into ``build/eco_demo``, where
``flow/eco_plant.tcl`` plants three kinds of miss in one session, routes
the changed nets again (299 nets, 0 router violations) and saves the result
as that folder's ``8_route``. The stage then runs on that copy, and
``scripts/check_eco.tcl`` reads its report. Each edit is one that a late
netlist change or a careless manual edit could make.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Kind
     - Edit
     - Result at the planted layout
   * - Setup
     - Every data cell of the 20 worst setup paths at the slow corner is
       sized down to the smallest cell of its family (107 cells).
     - slow setup WNS -1.194 ns, TNS -36.355 ns
   * - Hold
     - The 24 delay cells with the least hold slack are replaced by
       sg13g2_buf_1, as if the hold padding had been dropped. They lie on
       paths into the SRAM pins of ``u_ring2``, ``u_ref_ram`` and
       ``u_factor_ram``, into registers of ``u_regs`` and to two beam port
       outputs.
     - hold WNS -0.113 ns at the fast corner and -0.202 ns at the slow
       one, at three data pins of ``u_ref_ram`` (``A_DIN[27]``, ``[30]``,
       ``[31]``), each of which had lost two delay cells in series. The
       other paths kept 0.066 to 0.128 ns.
   * - Slew and capacitance
     - The repeater trees of three nets driven by a smallest cell are taken
       out, 59 buffers in all, so that each driver sees the whole load. The
       script takes the three lightest nets that carry 0.6 pF or more
       without their repeaters (``u_writer.read_slot``,
       ``u_ring2.read_done`` and ``net11772``, with 99, 66 and 117 loads),
       because the heaviest are the reset trees.
     - 218 slew, 3 capacitance and 6 fanout violations

The selection counts (20 paths, 24 delay cells, 3 nets) are set in the
script. The setup paths are the 20 worst over every path group. The former
choice, 20 in each group, also took the reset recovery paths on the
release layout.

.. code-block:: text

   Pin                                    Limit     Cap   Slack
   rebuffer11772/Y                         0.30    0.57   -0.27 (VIOLATED)
   u_writer.read_slot$_DFF_PN0_/Q          0.30    0.52   -0.22 (VIOLATED)
   u_ring2.read_done$_SDFF_PP0_/Q          0.30    0.37   -0.07 (VIOLATED)

   Pin                                    Limit    Slew   Slack
   u_corr._32988_/A1                       2.51    3.19   -0.68 (VIOLATED)

Repair
------

Command, at commit a74bb2a, with 4 layout threads (the whole demonstration
took 45 seconds):

.. code-block:: text

   make eco-demo LAYOUT_THREADS=4

The stage repaired every kind. The figures are those of
``build/eco_demo/reports/eco.txt``.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS before (ns)
     - Setup TNS before (ns)
     - Hold WNS before (ns)
     - Setup WNS after (ns)
     - Hold WNS after (ns)
   * - slow
     - -1.194
     - -36.355
     - -0.202
     - +0.098
     - +0.214
   * - fast
     - +3.683
     - 0
     - -0.113
     - +3.683
     - +0.090
   * - shift_slow
     - +19.113
     - 0
     - -0.202
     - +19.113
     - +0.214
   * - shift_fast
     - +19.450
     - 0
     - -0.113
     - +19.450
     - +0.090

Every TNS after the stage is 0. The slew, capacitance and fanout
violations went from 218, 3 and 6 to 0, 0 and 0.

.. list-table::
   :header-rows: 1

   * - Repair
     - Cells added
     - Cells resized
     - What it did
   * - limits
     - 40
     - 0
     - 9 max_cap and 31 load_slew buffers (sg13g2_buf_1) on the three
       nets
   * - setup
     - 0
     - 17
     - sized cells of the slow paths up again, 7 of them in
       ``u_solver``
   * - hold
     - 9
     - 4
     - 7 sg13g2_buf_1 and 2 sg13g2_dlygate4sd3_1 hold cells, and 4 of the
       swapped buffers back to delay cells

In all, 49 cells were added and 21 resized, 2 of the resized cells moved
in legalization, no unchanged cell moved, 96 nets were routed again with 0
router violations, and the antenna check found 0 violations. The three
repairs touched different cells, and each gave the same counts in the runs
below where another repair was off, so each repair mended its own kind.

Setup repair aims at the flow's margin of 0.1 ns and read +0.110 ns on its
own estimate, so the slow slack ends at +0.098 ns after the detailed
routes, not at the +0.986 ns of the release. Hold repair aims at 0.03 ns,
and the fast hold slack ends at +0.090 ns. The planted cells that no repair
touched stay small.

.. code-block:: text

   pass  setup miss planted, worst setup slack -1.194 ns
   pass  hold miss planted, worst hold slack -0.202 ns
   pass  slew or capacitance miss planted, 218 slew and 3 capacitance violations
   pass  setup repaired, worst setup slack 0.098 ns
   pass  hold repaired, worst hold slack 0.090 ns
   pass  limits repaired, 0 slew, 0 capacitance and 0 fanout violations
   pass  layout clean, 0 router and 0 antenna violations
   ECO CHECK PASS

The check
---------

``scripts/check_eco.tcl`` takes the worst slack over the four scenes from
the report. It passes only when the report shows a setup miss, a hold miss
and a slew or capacitance violation before the stage, when no slack is
negative and no slew, capacitance or fanout violation is left after it, and
when the router and antenna counts are 0. A report that lacks a scene, a
limit row or a count fails. ``make eco-demo`` runs it last, so the target
exits non-zero unless every planted miss is back within the limits.

The check was seen to fail once for each kind, with that repair turned off
by ``ECO_REPAIRS``. Each run exited with status 2 from make after ``ECO
CHECK FAIL``.

.. list-table::
   :header-rows: 1

   * - ``ECO_REPAIRS``
     - Failing line
   * - ``limits setup``
     - ``FAIL  hold repaired, worst hold slack -0.202 ns``
   * - ``limits hold``
     - ``FAIL  setup repaired, worst setup slack -1.194 ns``
   * - ``setup hold``
     - ``FAIL  limits repaired, 218 slew, 3 capacitance and 6 fanout violations``

On the report of the clean layout, the check fails the three "planted"
lines, and on a report cut short it fails with the rows that it lacks.

Sign-off of the clean result
----------------------------

At the freeze, with the stage in the flow, sign-off was run on the clean
layout:

.. code-block:: text

   signoff run signoff/beamformer.toml --only slack,electrical,routing,antenna -j 4 --out build/signoff/eco-check

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 67 s
   PASS  electrical   19 of 19 items passed, 249 s
   PASS  slack        42 of 42 items passed, 249 s
   PASS  routing      6 of 6 items passed, 356 s
   figures: wire_length_um=5.5722e+06 period_ns=9.708 setup_slack_ns=0.8168 hold_slack_ns=0.044444
   SIGNOFF PARTIAL beamformer (not signed off): 4 passed

The released layout went through the whole sign-off with the stage in the
flow (``signoff_closure.rst``).

What was not checked
--------------------

* The repaired demonstration layout went through no sign-off run, and no
  check was run on its fill, GDS or DRC. Its figures are the flow's own
  extraction, which read hold 0.021 ns better than sign-off's at the
  freeze. The hold slack of +0.090 ns covers that, but the setup slack of
  +0.098 ns was not confirmed by sign-off.
* The stage itself does not stop on a slack or limit that it leaves
  missed. It saves the layout, and only the demonstration's check or
  sign-off catches such a miss.
* The stage stops on a router or antenna violation or on an unchanged
  cell that moved. That stop was not seen to fail, because no run gave
  such a fault. The planting script's own guard was seen to fail once:
  started without a folder of its own, it stopped before loading anything,
  with "the planted layout must go to a folder of its own, not build/flow".
* The demonstration ran at 4 layout threads only. Its figures repeated
  exactly in all five runs, but were not compared with a run at 8.
* No planted slew miss stands without a capacitance miss, because the
  kit's smallest cells reach their 0.3 pF limit before their 2.5 ns slew
  limit. The slew violations come at the loads of the same three nets.
* Legalization keeps every unchanged cell FIRM for its call. With 47% of
  the core free it found room next to each new cell, but a crowded region
  could leave a cell without a site, which stops the stage.
