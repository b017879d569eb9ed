Whole sign-off run
==================

``signoff run signoff/beamformer.toml -j 6 --out build/signoff/full`` was run
once on the routed layout of commit 44b47d6 (RTL of 5aa2b35), with the
configuration of f1c8a8f. It took about an hour, most of it in DRC with the
kit's extra rules. The verdict was SIGNOFF FAIL on three checks out of 34.
An earlier whole run on the first routed layout was stopped after 48
minutes, because the RTL had changed under it; its main DRC deck, two of
the extra decks and LVS had passed by then.

.. code-block:: text

   pass  lock design bench coverage mutants gatesim size equiv rtl structure
   pass  placement macros grid routing antenna power ir drc lvs
   pass  corners parasitics slack clocks electrical constrained exceptions goals
   n/a   frozen rebuilt levels faults
   fail  crossings sdc
   error record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow_1p08V_125C, func
     - +0.826 ns
   * - hold slack, fast_1p32V_m40C
     - +0.060 ns
   * - clock skew, latency, slew at typical
     - 0.167 ns, 1.80 ns, 54 ps
   * - port skew
     - 0.100 ns
   * - logic cells (synthesized), placed cells
     - 94,344, 112,448
   * - utilization
     - 55.3%
   * - core
     - 3226.56 x 1614.06 um
   * - power at the workload
     - 54.3 mW
   * - static IR drop
     - 0.07% (0.87 mV)
   * - DRC markers, router violations
     - 0, 0
   * - lines, branches covered
     - 99.0%, 98.3%
   * - mutants caught, all and control
     - 93.3%, 80.0%

Failures and what followed
--------------------------

``sdc input_delay/func`` failed because the functional constraints give
the idle scan inputs a 10 ns input delay and no budget covered them in the
functional mode. The configuration now gives the scan ports the plan's
10 ns budget in both modes, and a run with ``--only sdc,crossings``
passed all 22 sdc items.

``crossings unlisted/func`` found the registered idle flag ``core_idle_q``
crossing to the register clock without an entry. It is now listed as a
synchronized crossing, and the same run passed that item.

``crossings reset/rst_n`` and ``reset/u_core_reset.stage2`` still fail.
The check follows ``rst_n`` to 1,320 flops, among them ``core_idle_q`` and
``u_beam.beams_done[*]``, and takes each for the first stage of a
synchronizer that feeds several flops. It also follows the core's
synchronized reset into 84 register-side flops, because the register
side's copy of the core reset is synchronized from the core's synchronized
reset rather than from the pin, and the clear arcs carry it on. Neither
cause has been confirmed in the netlist yet; both stand in
``signoff/pending``.

``record`` had no row in ``runs/signoff.csv``. A whole run with
``--record`` has not been made, so the row is pending.

Not run here: the ``faults`` check has no entries, and ``rebuilt`` has no
committed view to compare.
