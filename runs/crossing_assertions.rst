Crossing assertions
===================

The functional constraints bound every path between ``clk`` and
``reg_clk`` with ``set_max_delay 9.708 -ignore_clock_latency``. For the
request bus (``bus_kind``, ``bus_addr``, ``bus_data``) and the response bus
(``response_data``) that bound is safe only if each side holds its bus until
the far side has seen the synchronized toggle and taken the bus. Until now
this rested on reading ``register_host.v`` and ``register_core.v``. The
testbench now checks it in every run, with the windows given in the
testbench's README (section "Crossing checks").

Where the checks sit
--------------------

The checks need the buses inside ``register_block``, and the sign-off
bench may not reach inside the design. A first try with a ``bind`` in
``tb/beamformer_tb.sv`` was refused by the design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 1 places where the bench reaches inside the design:
           tb/beamformer_tb.sv:2307 bind register_block

The checks therefore stand in their own file, ``tb/crossing_checks.sv``,
with the ``bind`` at its end. ``tb/run_bench.sh`` and the register unit
test compile it into every run. The sign-off bench is unchanged and does
not carry them. The test command now runs ``tb/run_bench.sh`` as its own
step, so that the checks run on every landing.

With the new file in place, the function checks that CI runs still pass::

    signoff run signoff/beamformer.toml --only lock,design,bench -j 4

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 32 s

Runs on the RTL
---------------

All twelve runs of ``tb/run_bench.sh`` pass on the RTL of f045131 with the
checks bound. Each run prints how many windows it checked:

.. list-table::
   :header-rows: 1

   * - Run
     - Request windows at the core
     - Request hold windows
     - Response windows
   * - ``workload``
     - 3,544
     - 3,544
     - 3,544
   * - ``registers``
     - 2,844
     - 2,844
     - 2,844
   * - ``core_reset``
     - 1,956
     - 1,956
     - 1,956
   * - ``reset_min``, seed 10
     - 1,347
     - 1,337
     - 1,336
   * - ``reset_min``, seed 23
     - 1,346
     - 1,335
     - 1,334
   * - The other seven runs
     - 614 to 3,226
     - the same
     - the same

In ``reset_min`` a reset abandons some transfers after their request was
seen, so fewer hold and response windows are counted there. The twelve
runs took 17.0 s together. The register unit test passed with 4,981
request, 4,938 hold and 4,934 response windows, and it passed again in the
four-state simulator (5,012, 4,972 and 4,967), which accepts the ``bind``
as Verilator does. The bench's ``registers`` run also passed in the
four-state simulator with the checks bound, with the same 2,844 windows of
each kind as in Verilator.

Faults
------

Each check was seen to fail once. Three patches in ``tests/faults/`` change
a copy of the RTL, and each is listed as a ``[[fault]]`` in
``signoff/beamformer.toml``, judged by ``tb/run_bench.sh registers`` and
the message that the check prints. They were applied by hand to copies in
``build/crossing_faults/`` and run with ``BENCH_DESIGN`` and
``BENCH_BUILD``:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Patch
     - Change
     - Result of ``registers``
   * - ``request_bus_late``
     - ``bus_data`` bit 0 inverted at the ``reg_clk`` edge after the
       request toggle
     - FAIL at 1,344 ns, request hold check: ``request bus changed before
       the response came back (kind 3 addr 0x05 data 0x...01, held kind 3
       addr 0x05 data 0x...00)``
   * - ``request_bus_early_change``
     - ``bus_data`` bit 0 inverted from the falling ``reg_clk`` edge after
       the request toggle for one cycle
     - FAIL at 1,286 ns, request check at the core: ``request bus changed
       before the core took it (kind 3 addr 0x05 data 0x...01, held kind 3
       addr 0x05 data 0x...00)``
   * - ``response_early``
     - ``response_data`` bit 0 inverted one ``clk`` cycle after the
       response toggle
     - FAIL at 1,315 ns, response check: ``response data 0x00000001
       changed from 0x00000000 before the register side took it``

Each patch was caught by the check it was written for, about 1.3 us into
the run, and the run stopped there. The
first patch changes the bus after the core has taken it, which happens at
most four ``clk`` periods (38.8 ns) after the toggle, before the next
``reg_clk`` edge. No port of the block can show it, and only the hold check
catches it. The second changes the bus inside the core's window, 20 ns
after the toggle.

The runners' own test that the checks ran was seen to fail too. The
register unit test built without ``tb/crossing_checks.sv`` passed its own
checks and then failed with ``FAIL registers: the crossing checks did not
run or opened no window``. In each fault run above, the bench runner also
reported the count of windows missing, because the run had stopped.

Not checked
-----------

The faults check of sign-off runs only in a whole run, and it was not run
for these entries. The crossing checks are left out of the gate-level
runs, because the flat netlists have no ``register_block``. They check the
RTL's protocol, not the delays of the layout, which the constraints and the
timing check cover.
