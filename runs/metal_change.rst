Metal-only change
=================

Release 1.5
-----------

Release 1.5 makes the same change as 1.4 and also synchronizes each reset
into the other domain on assertion (``runs/reset_seen.rst``). The change
stage now also moves the D pin of each reset-seen first stage to the reset
net that cleared it, moves both stages' clears to constant-high nets, and
builds ``finished_in_reset`` from two spare cells of group 5_12. The 1.3
database is the same (DEF MD5 79c3e1409a062e8ee9fa796cd592a44b), and
``make eco`` gives a 1.5 DEF with MD5 6a1047d1793af19762d45d9feeaa1cc3 in
the working build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - ``metal_change``
     - 21 spare cells connected (19 as in 1.4, and ``spare_5_12_nand`` and
       ``inverter0``), 58 nets touched, every tapped net at 8 loads or fewer
   * - ``metal_route``
     - 58 nets routed, 94,471 nets held; 0 violations on the touched nets
       (738,862 listed on held nets), 0 held nets changed, 0 unrouted
   * - ``metal_finish``
     - 0 antenna violations; every new path and the block positive; reset
       arrivals and the paths through the clears as in ``reset_seen``
   * - DEF comparison
     - only the 58 touched nets differ

The 12 nets added to 1.4's 46 are ``finished_in_reset`` and
``finished_in_reset_n`` (new), the reset nets ``net9824`` and ``net4583``
(each loses the two clears and takes a first stage's D), the constant-high
nets ``net858``, ``net12313`` and ``net12315`` (which take the clears) and
``net857`` (which loses ``u_reg_reset_seen``'s D), ``finish_in_reset``,
its inverse ``u_regs._0064_``, the ``core_up`` net ``u_regs._0188_`` and
group 5_12's tie net ``spare_5_12_low0``.

The first try took the finish term from the free oai of group 6_11, the
nearest group. Its output pin had no access point with the neighbours'
wires held, and the route stage stopped (``DRT-0073``), so the term takes
a group of its own. The GDS differs from 1.3's on the same nine layers as
1.4 (``make gds-layers``: 11, 41, 236, 94 and 52 via placements on Via1
to Via4 and wires on Metal2 to Metal5).

New ends of release 1.5, slack in ns from ``reports/metal_timing.txt``
(the other ends are within 0.05 ns of the 1.4 table below):

.. list-table::
   :header-rows: 1

   * - End
     - Setup
     - Hold
     - Shift setup
     - Shift hold
   * - ``u_core_reset_seen`` first stage D
     - 7.228
     - untimed
     - 26.345
     - 1.136
   * - ``u_reg_reset_seen`` first stage D
     - 6.641
     - untimed
     - 27.182
     - 0.613
   * - through ``finished_in_reset``
     - 34.880
     - 0.640
     - 21.132
     - 0.640

Release 1.4
-----------

Release 1.4 adds ``STATUS`` bit 5 (``LOST``) and the new ``ID`` value to the
1.3 layout with 19 spare cells, in the metal and via layers alone. The
figures below come from ``make eco`` on the 1.3 database, which a build
from an empty folder gives again with the same DEF (MD5
79c3e1409a062e8ee9fa796cd592a44b), and the stages then give the same 1.4
DEF (MD5 26b77ffe6cc82f7fae98243fdd4aee11) in every build so far: the
working build, a clean clone at the same scripts and the release build
(``runs/release_1_4.rst``). The sign-off figures are those of the release
build.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - ``metal_change``
     - 19 spare cells connected, 46 nets touched, chain 5 from 1,373 to
       1,376 flops, every tapped net at 8 loads or fewer
     - 8 s
   * - ``metal_route``
     - 46 nets routed, 94,481 nets held as special wires; 0 violations on
       the touched nets, 0 held nets changed, 0 touched nets unrouted
     - 15 s
   * - ``metal_finish``
     - 0 antenna violations; worst slack of the block and of every new path
       positive
     - 40 s
   * - DEF comparison
     - components, pins, special nets, regions and the header equal line
       for line; 94,481 nets equal; the 7 via definitions kept, none added
     - 6 s

The router lists 738,974 violations in its report, every one on a held
net and none on a touched net. These are its reading of each held net's
vias twice, once as the net's own wires and once as the special copy, and
the stage counts only the violations that name a touched net. The held
nets' own wires never change (their shapes are compared before and after),
and sign-off's routing check and DRC on the final layout judge the real
wires.

The first version of the change took the local read as the decode cycle
alone. Sign-off's equivalence check then found read data bits 0, 1 and 5
different from the patched synthesis, because the read data register
also takes the local value in the finish cycle, which no access to 0x00 or
0x04 reaches but which the check compares. The local read now includes the
finish cycle (one spare NOR of ``state_decode`` and ``state_finish`` in
place of an inverter), and ``equiv`` and ``rtl`` pass.

Spares and nets
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Cells used
     - Left
   * - ``6_11``
     - flop0 (``lost``), nor, aoi, nand, mux, xor
     - flop1, inverter0, inverter1, oai, buffer
   * - ``6_12``
     - flop0, flop1 (synchronizer), mux, nor, nand, oai, inverter0,
       inverter1, buffer
     - aoi, xor
   * - ``7_11``
     - nor, nand, inverter0, xor
     - flop0, flop1, inverter1, aoi, oai, mux, buffer

The 46 touched nets, all rerouted (sign-off's ``nets_rerouted`` is 46):

* 20 new nets: ``lost``, ``lost_no_drop``, ``lost_no_overrun``,
  ``lost_next``, ``lost_scan_d``, ``lost_sync_first``, ``lost_sync``,
  ``lost_sync_n``, ``lost_sync_scan_d``, ``lost_sync_reset_n``,
  ``lost_scan_enable``, ``local_read_update_n``, ``local_read``,
  ``id_read_n``, ``id_read``, ``read_data_next_0``, ``read_data_next_1``,
  ``status_read_n``, ``read_data_5_n``, ``read_data_next_5``.
* 17 tapped nets, each with one more load: the counters' bit 0
  (``_0112_``, ``_0144_``, ``_0244_``), the decodes (``u_regs._0216_``,
  ``u_regs._0325_``), ``state_decode``, ``state_finish``,
  ``access_write``, the reset net ``net9928``, the clock leaves
  ``clknet_leaf_76_clk`` and ``clknet_leaf_4_reg_clk`` (two loads), the
  scan enable net ``net16336``, the old read data functions
  (``u_regs._0864_``, ``_0867_``, ``_0873_``, which now drive the new gates
  in place of the flops) and the two scan links
  (``u_regs.u_core.response_data[10]``, ``u_regs.u_host.bus_data[11]``).
* 9 tie nets of the three groups, which lost the used inputs.

Masks
~~~~~

``make gds-layers`` compares the 1.3 and 1.4 GDS. The cells below the top
(the kit's cells and SRAMs) are equal, and so are the placements of every
cell. The top cell's wires differ on Metal2 to Metal5, and the placements
of via cells on Via1 to Via4 with their metal pads, which includes Metal1:

.. code-block:: text

   placements of VIA_Via1_XY differ: 11, on layers 10/0, 19/0, 8/0
   placements of VIA_Via1_YY differ: 37, on layers 10/0, 19/0, 8/0
   placements of VIA_Via2_YX differ: 160, on layers 10/0, 29/0, 30/0
   placements of VIA_Via3_XY differ: 63, on layers 30/0, 49/0, 50/0
   placements of VIA_Via4_YX differ: 49, on layers 50/0, 66/0, 67/0
   GDS LAYERS: 9 layers differ: 8/0, 10/0, 19/0, 29/0, 30/0, 49/0, 50/0, 66/0, 67/0

A second metal set therefore needs nine masks: Metal1 (8), Via1 (19),
Metal2 (10), Via2 (29), Metal3 (30), Via3 (49), Metal4 (50), Via4 (66) and
Metal5 (67). Activ, GatPoly, the implants, contacts, TopVia1, TopMetal1 and
every other layer are unchanged, which sign-off's ``frozen`` check confirms
for the base layers and TopMetal1 with TopVia1.

New paths
~~~~~~~~~

Slack in ns from ``reports/metal_timing.txt`` of the flow's extraction,
setup at slow and hold at fast:

.. list-table::
   :header-rows: 1

   * - End
     - Setup
     - Hold
     - Shift setup
     - Shift hold
   * - ``lost`` D, from the counters
     - 8.002
     - 0.279
     - 38.780
     - 0.137
   * - first stage D (crossing, untimed in the functional mode)
     - 8.672
     - untimed
     - 38.716
     - 0.216
   * - second stage D
     - 39.136
     - 0.099
     - 39.136
     - 0.099
   * - ``reg_rdata[0]`` D
     - 7.268
     - 0.452
     - 21.557
     - 0.452
   * - ``reg_rdata[1]`` D
     - 8.136
     - 0.496
     - 22.082
     - 0.496
   * - ``reg_rdata[5]`` D
     - 8.065
     - 0.204
     - 21.838
     - 0.204
   * - ``response_data[15]`` scan input, after ``lost``
     - 8.326
     - 0.216
     - 38.618
     - 0.216
   * - ``scan_lockup_5`` D, after the synchronizer
     - 19.223
     - 0.086
     - 19.223
     - 0.086

The path into ``lost`` at slow:

.. code-block:: text

   1.604    1.604   clock network delay (propagated)
   0.581    2.186 v u_detect.drops_full[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.186    2.372 ^ spare_6_11_nor/Y (sg13g2_nor2_1)
   0.119    2.491 v spare_6_11_nand/Y (sg13g2_nand2_1)
   0.202    2.693 v spare_6_11_mux/X (sg13g2_mux2_1)
            8.002   slack (MET)

No hold repair was needed, so no spare buffer or inverter pair was used
for it.

Checks run on the 1.4 layout while it was made
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the release build, sign-off's groups were run one at a time on the
working build (``--only``, each with its own ``--out``): logic and timing,
then ``equiv``, ``frozen`` and ``crossings`` again after the fix above,
``layout``, ``rtl``, and the bench with ``gatesim``. Each passed after the
fix. The project checks passed on the working build too: scan shift
with chain 5 at 1,376 flops, reset-X on the patched RTL and the spare
check with the 19 cells counted as used (these three on the first
version, before the fix, which changed no chain and swapped one used cell
for another), and on the fixed layout traces (IHP and sky130 netlists
identical, the memory test case included), the final floorplan, LEF, abstract, models, hand-off SDC, sky130 timing
(+0.073 ns), the DEF comparison and the GDS layers. The release runs in ``runs/release_1_4.rst`` repeat all of them
from an empty build folder.
