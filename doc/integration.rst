Integration notes
=================

The beamformer is delivered as a hard block for IHP SG13G2. This page is
for you if you place it in the chip: what the views are, where the pins and
supplies are, and what the block expects from its surroundings.

Views
-----

``make views`` writes the hand-off views of the current layout into
``build/views/``. None of them is committed, because each is rebuilt from
the committed sources by ``make``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``beamformer.gds``
     - Layout with the kit's cells and SRAMs merged
   * - ``beamformer.lef``
     - Abstract: outline, pins, obstructions on Metal1 to Metal5, supply
       pins on TopMetal1
   * - ``beamformer_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - Timing models, one corner each, written in separate sessions
   * - ``beamformer.v``
     - Final netlist with scan chains
   * - ``beamformer_*.spef``
     - Parasitics per corner
   * - ``beamformer_func.sdc``, ``beamformer_shift.sdc``,
       ``beamformer_environment.sdc``
     - Constraints of the two modes and the port environment

The sky130 reference netlist comes from ``make synth-sky130``
(``build/synth_sky130/beamformer.v``). It is synthesized only. The mapping
of macros and clock cells between the kits, and the trace comparison of the
two netlists, are in :doc:`port`.

Pins and supplies
-----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``snap_``, at the mouths of the two ring channels
   * - East
     - ``beam_``
   * - North
     - ``reg_``, ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, in the gap
       between the reference and factor macros
   * - South
     - ``scan_``

Signal pins are on Metal2 to Metal5. The supply pins ``VDD`` and ``VSS``
are the TopMetal1 straps of the block's grid. Connect them from TopMetal2,
which the block leaves empty for the chip. The block's own static IR drop
at the workload's power is reported by sign-off; the chip's grid adds its
own share, and the two together must stay within 3% per rail.

Clocks and resets
-----------------

``clk`` (103 MHz) and ``reg_clk`` (25 MHz) are asynchronous in operation.
In scan shift both run at 25 MHz in phase. The port budgets are counted
from the mean clock arrival at the block's registers, so the chip's clock
tree must deliver the block's clock pins with the insertion that the
timing models state.

Both resets are asynchronous, active low, and must stay low for at least
160 ns with both clocks running (:doc:`interface`). Hold ``scan_mode`` and
``scan_en`` at 0 in operation.

Scan
----

The block has 8 scan chains from ``scan_in[k]`` to ``scan_out[k]``, of
1,479 or 1,480 flops each in the current layout. The register-clock flops lead chain 5, which
passes through one lockup latch into the core-clock flops. In shift mode,
``scan_mode`` and ``scan_en`` are 1 and both clocks run in phase.
``scripts/scan_shift.sh`` shifts a pattern through every chain of the
final netlist.
