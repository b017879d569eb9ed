First routed layout
===================

This run took the placed design of ``first_placement`` (``build/flow/5_place.odb``) through scan
stitching, the clock trees, global and detailed routing, fill and the GDS merge, with the scripts
``flow/scan_stitch.tcl``, ``flow/cts.tcl``, ``flow/route.tcl``, ``flow/finish.tcl`` and
``flow/gds.py`` on 8 threads. The four layout stages took 2 minutes together, the GDS merge
10 seconds.

Scan chains
-----------

The 11,717 flops form 8 chains of 1,464 or 1,465 flops. The 243 ``reg_clk`` flops sit in the register
gap, and they lead chain 5, which then passes through its only lockup latch (``scan_lockup_5``,
``sg13g2_dllrq_1`` on the last ``reg_clk`` leaf, ``RESET_B`` tied high) into the ``clk`` flops.
Each synchronizer's first stage is followed by its own second stage, so no chain ends on a first
stage. The scan enable tree was rebuilt by location: 1,470 leaf buffers of at most 8 loads, then
184, 23, 3 and 1, in place of 2,004 buffers and inverters that repair had left on the constant net.
Stitching added 5% of wire to the placement (HPWL 4.48 to 4.69 m).

Three faults came up on the way and were fixed in the stitching script:

* The functional constraints give ``scan_in`` a 10 ns input delay on ``clk``. OpenSTA keeps the
  ``SCD`` checks under ``scan_en`` = 0, so the first flop of every chain missed setup by 1.9 ns in the
  functional mode. Each scan input and output now passes an AND gate with ``scan_mode``, so these
  paths are cut by the case analysis in operation and timed only in the shift mode.
* With both clocks in phase in the shift mode, hold between ``reg_clk`` and ``clk`` flops missed by
  up to 0.73 ns (404 endpoints, ``u_regs.u_core.table_wdata`` from ``u_regs.u_host.bus_data``),
  because the ``reg_clk`` tree is 0.9 ns shorter. The clock tree and routing stages now time the
  shift mode beside the functional one at both corners (``flow/modes.tcl``), and hold repair covers
  it.
* Repair took out five of the scan input buffers ahead of the new gates, and sign-off's
  ``electrical`` check failed ``port_buffers`` on ``scan_in[2]`` and four more. The buffers are now
  ``dont_touch``.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Latency at slow (ns)
     - Skew (ps)
   * - ``clk``
     - 11,480
     - 1,940
     - 1.66 to 1.83
     - 168
   * - ``reg_clk``
     - 244
     - 52
     - 0.79 to 0.85
     - 59

Every net drives at most 8 pins. Each SRAM's ``A_CLK`` was moved one level up its branch after the
tree was built, so that the macro is clocked 86 to 185 ps ahead of the earliest read register of its
wrapper:

.. code-block:: text

   u_cov_ram      slow: SRAM clock 1.685715 ns, earliest read register 1.830013 ns
   u_ring1        slow: SRAM clock 1.731716 ns, earliest read register 1.817969 ns
   u_ring2        slow: SRAM clock 1.633627 ns, earliest read register 1.818113 ns

Results
-------

Slack is the worst over both modes; setup at slow_1p08V_125C, hold at fast_1p32V_m40C (the SRAMs'
fast view is at -55 C). The final figures come from the flow's own extraction with the kit's rules.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Other
   * - Tree built, before repair
     - +0.331
     - -0.595 (shift, slow)
     - 939 hold endpoints
   * - After repair (margins 0.1 ns)
     - +0.707
     - +0.100
     - 733 hold buffers
   * - Global route
     - +0.821
     - -0.183
     - overflow 0, 22.6% of the derated tracks used
   * - After repair at global route
     - +0.860
     - +0.100
     - 222 hold buffers, 23 diodes
   * - Detailed route
     -
     -
     - 0 violations, 178 antenna jumpers, 5.28 m of wire
   * - Final, extracted
     - +0.898
     - +0.056
     - 204,486 fill cells, utilization 55.4%
   * - Sign-off ``slack,electrical``
     - +0.890
     - +0.042
     - both pass

The global router needed 13 extra rounds to clear the last track of overflow, and the tightest place
was at 102% of what detailed routing can fill, near (1469, 605) um, between the correlator and the
covariance unit. Metal2 and Metal3 carry 55% of the wire.

``scripts/check_floorplan.tcl`` passes all 25 checks on ``9_final.def``, among them every flop
stitched and the scan enable of every flop driven from ``scan_en``.

Rebuilt on the current RTL
--------------------------

The RTL changed during the run (search peak registers, a registered idle flag), so sign-off's
function checks failed on the first layout, which no longer matched the bench. ``make gds`` then
rebuilt every stage from synthesis in 3.5 minutes on 8 threads. The figures of the rebuild:

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Rebuild
   * - Flops, chain lengths
     - 11,717, 1,464 to 1,465
     - 11,835, 1,479 to 1,480
   * - ``clk`` latency at slow, skew
     - 1.66 to 1.83 ns, 168 ps
     - 1.82 to 1.95 ns, 129 ps
   * - Setup and hold before repair (worst mode)
     - +0.331, -0.595 ns
     - -0.046, -0.711 ns
   * - Hold buffers at the tree and at global route
     - 733, 222
     - 946, 25
   * - Global route
     - overflow 0, tightest 102%
     - overflow 0, tightest 106%
   * - Detailed route
     - 0 violations, 5.28 m
     - 0 violations, 5.44 m
   * - Final setup, hold (flow extraction)
     - +0.898, +0.056 ns
     - +0.955, +0.077 ns
   * - Utilization
     - 55.4%
     - 55.6%

The scan shift passed on the rebuilt netlist with the new chain lengths (``scan_shift.rst``).
