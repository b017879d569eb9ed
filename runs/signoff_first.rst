First whole sign-off run
========================

``signoff run signoff/beamformer.toml -j 8 --out build/signoff/full`` ran on the rebuilt layout of
``backend_first_route`` (``build/flow/9_final.def`` and ``9_final.gds``). It took 59 minutes, most of
them in the extra DRC rules, and ended with ``SIGNOFF FAIL``: 27 checks passed, and ``crossings``,
``sdc`` and ``record`` failed. No layout check failed.

An earlier whole run on the first layout was stopped after 48 minutes, because the RTL had changed
under it and its function checks (gatesim, power, ir, equiv, rtl) compared the old layout with the
new bench. Its main DRC deck, two of the extra decks and LVS had passed by then.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - pass, 42 items
     - setup +0.826 ns, hold +0.060 ns
   * - electrical, clocks, constrained, exceptions, corners, parasitics
     - pass
     -
   * - placement, macros, grid, antenna, routing
     - pass
     - 112,448 cells, utilization 55.3%, 5.44 m of wire
   * - power, ir
     - pass
     - 54.3 mW, static drop 0.07% (0.87 mV)
   * - drc, lvs
     - pass
     - 0 markers in the main and extra decks, 12 of 12 LVS items
   * - equiv, rtl, gatesim, bench, coverage, mutants, goals
     - pass
     - beam latency 11 cycles, correlator 2,143 cycles
   * - sdc
     - fail, 20 of 21
     - ``input_delay/func``
   * - crossings
     - fail, 5 of 8
     - ``unlisted/func``, ``reset/rst_n``, ``reset/u_core_reset.stage2``
   * - record
     - error
     - no row in ``runs/signoff.csv``

Failing items
-------------

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives
        input_ns (the SDC has [0, 10] ns against the mean clock arrival at slow_1p08V_125C)
   fail unlisted/func: 1 crossings with no [[crossing]] entry: core_idle_q (clk) to
        u_regs.u_idle_sync.stage1 (reg_clk)
   fail reset/rst_n: rst_n to core_idle_q: stage 1 of 2 (core_idle_q) must feed one flip-flop of its
        own clock and nothing else ... and 1154 more
   fail reset/u_core_reset.stage2: u_core_reset.stage2 to u_regs.u_host.access_launched: stage 1 of 2
        ... and 74 more
   error run: runs/signoff.csv has no row for beamformer: run once with --record, and commit it

Diagnosis
---------

* ``input_delay/func``: the limits give budgets in the functional mode only to the ``snap_``,
  ``beam_`` and ``reg_`` ports. The scan inputs carry 10 ns there, and the layout cuts every path
  from them with the ``scan_mode`` gates. A functional budget for the idle scan ports, or no input
  delay on them in the functional SDC, is a decision for the constraints.
* ``unlisted/func``: the registered idle flag ``core_idle_q`` now enters ``u_regs.u_idle_sync`` from
  one core register, which a ``synchroniser`` entry can cover.
* ``reset/rst_n`` and ``reset/u_core_reset.stage2``: the search follows each reset through the clear
  of the synchronizer's last stage into 1,320 and 84 flops, where the synchronized reset is also read
  as data, and takes those flops for first stages. The same items failed on the first layout, so they
  come from the RTL and the crossing entries, not from the layout.
* ``record``: there is no recorded row yet. The next whole run should take ``--record``.

Each miss stands in ``signoff/pending`` with its figure.
