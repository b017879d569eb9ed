ECO stage on the routed layout
==============================

The ECO stage (``flow/eco.tcl``) runs between routing and fill. It loads
``8_route.odb``, times the extracted layout in the functional and shift
modes at the slow and fast corners, repairs what misses by sizing and
buffering, legalizes the changed cells alone, routes their nets again and
saves ``8_eco``. ``9_final`` now starts from ``8_eco``. The stage writes
``reports/eco.txt`` with the counts, the timing before and after and the
names of the cells and nets that changed.

Each repair runs only where something misses. The repair commands also
resize nets that neighbours could switch and pad hold endpoints that meet
the margin narrowly. In a first version, which called them on every run,
that added 61 hold buffers and resized 5 cells on the clean layout of the
freeze, although no limit and no slack missed.

Clean layout
------------

Command, on the build of the freeze (the worktree's build folder, rebuilt
from synthesis with the flow of commit c2a2cfc):

.. code-block:: text

   make gds views

.. code-block:: text

   cells added                             0
   cells removed                           0
   cells resized                           0
   cells moved                             0
   unchanged cells moved                   0
   nets rerouted                           0
   router violations                       0

``8_eco.def`` is equal to ``8_route.def``, the header included, and
``9_final.def`` is equal byte for byte to that of the freeze's build, so
the sign-off figures of ``signoff_whole.rst`` still hold for it.

Planted setup misses
--------------------

``make eco-demo`` copies the routed layout into ``build/eco_demo``. There
``flow/eco_plant.tcl`` sizes every data cell of the 20 worst setup paths at
the slow corner down to the smallest cell of its family (96 cells), routes
their 175 nets again with 0 router violations and saves the result as that
folder's ``8_route``. One path alone lost 0.79 ns, less than its slack, so
the script takes 20. The stage then runs on that copy.

.. code-block:: text

   cells added                             0
   cells resized                          14
   cells moved                             0
   unchanged cells moved                   0
   nets rerouted                          23
   router violations                       0
   antenna violations                      0

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS before (ns)
     - Setup TNS before (ns)
     - Setup WNS after (ns)
     - Hold WNS after (ns)
   * - slow
     - -0.532
     - -4.962
     - +0.111
     - +0.181
   * - fast
     - +3.680
     - 0
     - +3.680
     - +0.065
   * - shift_slow
     - +19.135
     - 0
     - +19.135
     - +0.181
   * - shift_fast
     - +19.459
     - 0
     - +19.459
     - +0.065

The repair aims at the flow's setup margin of 0.1 ns and stops there, so
the slow slack ends at +0.111 ns, not at the +0.874 ns of the freeze. The
planted cells that were not resized stay small. The whole demonstration
takes about 25 seconds.

Sign-off of the result
----------------------

.. code-block:: text

   signoff run signoff/beamformer.toml --only slack,electrical,routing,antenna -j 4 --out build/signoff/eco-check

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 67 s
   PASS  electrical   19 of 19 items passed, 249 s
   PASS  slack        42 of 42 items passed, 249 s
   PASS  routing      6 of 6 items passed, 356 s
   figures: wire_length_um=5.5722e+06 period_ns=9.708 setup_slack_ns=0.8168 hold_slack_ns=0.044444
   SIGNOFF PARTIAL beamformer (not signed off): 4 passed

These are the figures of the freeze (setup +0.817 ns at the slow corner,
hold +0.044 ns at the fast corner, 0 router violations, 0 antenna nets).
No whole sign-off run was made with the stage in the flow.

What was not checked
--------------------

* The stage stops on a router or antenna violation or on an unchanged
  cell that moved. That stop was not seen to fail, because neither run
  gave such a fault. The planting script's own guard was seen to fail once:
  started without a folder of its own, it stopped before loading anything,
  with "the planted layout must go to a folder of its own, not build/flow".
* The planted layout went through no sign-off run, and no check was run on
  its fill, GDS or DRC.
* No hold or slew miss was planted, so hold repair, repair of limits and
  the antenna repair of new routes ran only in the first version, on the
  clean layout.
* Legalization keeps every unchanged cell FIRM for its call. With 47% of
  the core free it found room next to each new cell, but a crowded region
  could leave a cell without a site, which stops the stage.
