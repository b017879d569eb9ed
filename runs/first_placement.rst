First placement
===============

The first run of the whole flow to detailed placement, on a copy of the repository taken once all seven
units were in ``rtl/`` (``LANES`` = 6), with ``make synth place`` on 6 threads.

Floorplan
---------

Synthesis gave 98,500 cells. With every flop counted as its scan twin the cells take 1,561,199 um2,
and the macros 1,185,224 um2, so 53% utilization asks for a core of 3219.36 x 1610.28 um (die
3239.52 x 1632.96 um). That is larger than the 2.7 x 1.35 mm of the plan, which assumed 32,000 cells.

The three ring macros stand 80 um from the west edge, with channel A (110 um) between ``u_ring0`` and
``u_ring1`` and channel B (80 um) between ``u_ring1`` and ``u_ring2``. The stack needs 1,199 um of the
1,610 um core height, and the remaining 411 um lie below ``u_ring2`` and hold logic. ``u_factor_ram``
and ``u_cov_ram`` stand 60 um from the east edge, and ``u_ref_ram`` 150 um west of ``u_factor_ram`` on
the north edge, which leaves the register gap for the ``reg_`` port, the clocks and the resets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Scan swap
     - 11,729 flops replaced by ``sg13g2_sdfrbpq`` flops, scan enable on ``scan_en``, none left plain
   * - Global placement (timing driven)
     - overflow 0.099, 70,000 um2 of timing repair inside it
   * - ``repair_design``
     - 1,014 buffers inserted, 129 cells resized
   * - Utilization after detailed placement
     - 54.4%
   * - Setup, slow_1p08V_125C, ideal clocks
     - WNS +0.564 ns, TNS 0
   * - Hold, fast_1p32V_m40C, before hold repair
     - WNS -0.258 ns, TNS -23.18 ns
   * - ``make early``
     - lock, sdc, constrained and exceptions pass in both modes
   * - ``make check-floorplan``
     - all 24 checks pass; the chains are not stitched yet

Runtimes: synthesis 8 s, the five layout stages 20 s together (global placement 8 s), ``make early``
49 s, the floorplan check 8 s.

.. list-table:: Worst setup path into each unit (clk group)
   :header-rows: 1

   * - Unit
     - Start
     - End
     - Slack (ns)
   * - ``u_ring1``
     - ``u_ring1.u_macro`` (SRAM read)
     - ``u_ring1.rdata[19]``
     - 0.564
   * - ``u_ring0``
     - ``u_ring0.u_macro``
     - ``u_ring0.rdata[18]``
     - 0.605
   * - ``u_ring2``
     - ``u_ring2.u_macro``
     - ``u_ring2.rdata[4]``
     - 0.642
   * - ``u_solver``
     - ``u_solver.step_conj``
     - ``u_solver.prod_q[35]``
     - 0.718
   * - ``u_beam``
     - ``u_beam.pipe_valid[4]``
     - ``u_beam.u_combiner.product_i[2][27]``
     - 0.825
   * - ``u_cov``
     - ``u_cov.a0_im[2]``
     - ``u_cov.prod0_re[25]``
     - 0.868
   * - ``u_corr``
     - ``u_corr.u_metrics.energy[87]``
     - ``u_corr.u_metrics.sum_b[29]``
     - 1.143
   * - ``u_writer``
     - ``snap_valid``
     - ``u_writer.write_now``
     - 1.650
   * - ``u_detect``
     - ``u_detect.compressed_channel``
     - ``u_detect.peaks[19]``
     - 2.541

Findings
--------

The ring reads are the latest paths. The macro's clock-to-output is 7.65 ns there, and the wrapper's
read register was placed away from the pins: the read data passed a repair buffer with 0.113 pF of wire
behind it. The floorplan now keeps each wrapper's registers in a 40 um strip at its macro's pins
(``read_strips``).

The solver's and the beam combiner's products are the latest logic paths, with 0.7 to 0.9 ns to spare
before the clock tree. Global placement is timing driven: on the floorplan of ``read_strips``, without
``-timing_driven`` the same netlist placed to WNS -1.337 ns and TNS -63.5 ns, worst in ``u_beam``, with 5,125 repair buffers in place of
about 1,000.

The SRAM views give ``max_capacitance`` 6.4e-14 on ``A_DOUT``, farads written as picofarads, so repair
could not meet any load there, at all 384 outputs (``tools/log_excerpts.rst``). The flow reads a copy of each SRAM view with
0.064 pF, where its load tables end, and the SDC holds those pins to the same limit.

Sign-off's crossing search on this placement found one crossing that no entry can cover:
``core_idle`` is a combination of six core registers (``u_corr.running``, ``u_cov.busy``,
``u_detect.queue_empty``, ``u_regs.u_core.search_enable``, ``u_solver.busy``,
``u_writer.search_req_valid``) that enters the ``u_regs.u_idle_sync`` synchronizer without a register
in the core domain, so it can glitch into ``STATUS``.
