First full synthesis
====================

This is the first synthesis with all seven units in ``rtl/``, at ``LANES`` = 6, for IHP SG13G2 at
slow_1p08V_125C with the functional constraints (``make synth``). The units are kept as modules, so the
cells count by unit. Macros are left out of the cell counts and areas below; the six SRAMs add
1,185,224 um2.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit (instance)
     - Cells
     - Cell area (um2)
     - Flops
   * - Correlator (``u_corr``)
     - 21,566
     - 330,949
     - 3,236
   * - Covariance (``u_cov``)
     - 18,144
     - 247,867
     - 1,809
   * - Solver (``u_solver``)
     - 24,061
     - 311,973
     - 2,202
   * - Beam and re-demodulator (``u_beam``)
     - 28,184
     - 340,370
     - 1,938
   * - Detector and queue (``u_detect``)
     - 2,585
     - 75,384
     - 1,285
   * - Snapshot writer (``u_writer``)
     - 1,202
     - 28,976
     - 465
   * - Registers (``u_regs``)
     - 1,136
     - 25,646
     - 385
   * - Top: arbiters, wrappers, reset synchronizers
     - 2,518
     - 36,275
     - 394
   * - Total
     - 99,396
     - 1,397,440
     - 11,714

Synthesis itself took 7 s on 6 threads, and its own estimate met 9.708 ns with 0.22 ns to spare.

Findings
--------

The block has three times the 32,000 cells of the plan's estimate. The specification's cell bar is
64,000, and sign-off's size check allows 1.5 times that in the synthesized netlist, 96,000 cells, so this
netlist fails it. The correlator, covariance, solver and beam units hold 93% of the cells. Their flops
are 40% of the area (a flop is 49 um2, and 64 um2 once it is a scan flop).

About one cell in eight is an inverter or buffer (11,151 ``inv_1`` alone).

Only the correlator and the detector follow ``LANES``. Synthesized at each size on the RTL of an hour
later (same script, ``LANES`` given as a parameter of the top):

.. list-table:: Cells by ``LANES``
   :header-rows: 1

   * - LANES
     - Block cells
     - Correlator cells
     - Detector cells
     - Cell and macro area (um2)
   * - 4
     - 92,501
     - 15,794
     - 2,419
     - 2,492,814
   * - 6
     - 98,353
     - 21,535
     - 2,583
     - 2,576,013
   * - 8
     - 104,130
     - 26,815
     - 2,762
     - 2,661,460

A lane costs about 2,800 cells, so no ``LANES`` value brings the block near the bar; the count has to
come down in the solver, beam and covariance units as well.
