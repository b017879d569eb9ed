Integration notes
=================

The beamformer is delivered as a hard block for IHP SG13G2, 3207.36 x
1617.84 um, with six SRAM macros inside. This page is for you if you place
it in the chip: where the pins and supplies are, what the clocks, resets
and test ports expect, and what each view leaves out. The figures are those
of the release 1.5 layout, which release 1.5.1 keeps, the metal-only
change of release 1.3: its views, the whole sign-off run of ``make
signoff`` on it and the project checks (``make project-checks``) on it.
Where a figure is release 1.3's, the text says so.

Pins
----

Every signal pin is a small rectangle on the die edge, on Metal2 or Metal4
on the north and south edges and on Metal3 or Metal5 on the west and east
edges. The table below is generated from the routed DEF by ``make
pin-table``. The LEF abstract has the exact shapes, and ``make check-lef``
holds them to the DEF.

.. include:: pins.rst

Supplies
--------

``VDD`` and ``VSS`` are the block's TopMetal1 straps, which run from the
south to the north die edge and are the supply pins of the abstract.
Connect them from TopMetal2, which the block leaves empty, at as many
straps as your grid crosses. The grid inside the block is derived in
:doc:`plan` (Power grid).

.. list-table:: Supply current on the workload
   :header-rows: 1

   * - Corner
     - Supply
     - Power
     - Current
   * - slow_1p08V_125C
     - 1.08 V
     - 29.8 mW
     - 27.6 mA
   * - typ_1p20V_25C
     - 1.20 V
     - 35.73 mW
     - 29.8 mA
   * - fast_1p32V_m40C
     - 1.32 V
     - 43.7 mW
     - 33.1 mA

The figures come from the workload activity of the whole sign-off run of
release 1.3, computed by ``make supply-current`` with each corner's
libraries and parasitics; the typical power is the sign-off power check's
own figure (``make supply-current`` reads 35.56 mW there). Release 1.2 drew
27.9, 30.0 and 33.5 mA. The memory test draws more: 59.5 mW at typical
(Memory test, below). The specification allows 3% of static drop per rail
from the pads to the cells. The block takes 1% of that and leaves 2% to
the chip. Sign-off measures the block's own drop from its TopMetal1 pins,
0.27% on ``VDD`` and 0.49% on ``VSS`` on the workload, and ``make
test-power`` 0.330% and 0.237% in the memory test, so your grid must keep
the drop at the block's pins within 2% of the supply.

Clocks
------

``clk`` (103 MHz) and ``reg_clk`` (25 MHz) are asynchronous in operation.
In scan shift both run at 25 MHz in phase. Each clock port drives one tree
inside the block (:doc:`plan`, Clock tree). The latency from the port to
the registers is:

.. list-table:: Clock latency from the port (ns), mean with early and late
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``reg_clk``
   * - slow_1p08V_125C
     - 1.646 (1.564 to 1.728)
     - 1.024 (0.971 to 1.074)
   * - typ_1p20V_25C
     - 1.057 (1.004 to 1.110)
     - 0.648 (0.616 to 0.681)
   * - fast_1p32V_m40C
     - 0.716 (0.680 to 0.751)
     - 0.433 (0.412 to 0.455)

The latencies are those of ``make views`` on the 1.5 layout. The two
loads that the change added to a ``reg_clk`` leaf and the rerouted nets
beside the tree moved the ``reg_clk`` figures by up to 4 ps against 1.3
(release 1.2: 1.855 and 1.100 ns at slow). The register
skew inside the block is in ``build/flow/reports/clock_tree.txt`` for each
clock, corner and clock gate. Sign-off measures the skew among the port
registers at 0.186 ns at most (``runs/release_1_3.rst``), against 0.212 ns
in release 1.2. The port budgets of the block's own constraints count from the mean
arrival at its registers. The hand-off SDC turns them into delays from the
clock port with the latencies above, so the chip's tree must reach the
block's clock ports early by the mean latency of each corner, as for any
hard macro, to keep the port registers in step with yours. The two clocks
need no balancing against each other in operation. In scan shift they are
in phase, and the block's own hold repair covers the skew between its two
trees.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and released
through two-flop synchronizers inside the block. Each must stay low for at
least 160 ns (sixteen ``clk`` and four ``reg_clk`` cycles) with both clocks
running. Either can be asserted alone, and their order is free. What each
does alone is given in :doc:`interface` (Resets). The hand-off SDC bounds
each reset pin's path to its synchronizer and flops by one core period less
the synchronizer's clock latency, because the timing model's reset arc
counts that latency.

Port budgets
------------

A budget is the time that the chip may take outside the block. An input
budget is the delay from the chip's launching register to the pin, and an
output budget is the delay from the pin to the chip's capturing register.
Both count from the mean clock arrival at the block's registers, as
sign-off measures them, with 0.3 ns of setup and 0.05 ns of hold
uncertainty and 5% OCV. The constraints assume a driver as strong as
sg13g2_buf_4 at every input and a load of 20 fF at every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode func
     - Mode shift
   * - ``snap_``
     - ``clk``
     - 3.9 ns in and out
     - 10 ns
   * - ``beam_``
     - ``clk``
     - 4.4 ns in and out
     - 10 ns
   * - ``reg_``
     - ``reg_clk``
     - 20 ns in and out
     - 10 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 10 ns, idle
     - 10 ns
   * - ``scan_en``, ``scan_mode``
     - ``clk``
     - held at 0
     - held at 1, 10 ns in the capture cycle
   * - ``rst_n``, ``reg_rst_n``
     - none in func, ``clk`` and ``reg_clk`` in shift
     - one core period to every flop
     - 10 ns

Sign-off measures a budget from one reference register, the one whose
clock arrival lies nearest the mean. Setup budgets count from its late
arrival and hold budgets from its early one. The hand-off SDC files
(``beamformer_func_<corner>.sdc`` and ``beamformer_scan_<corner>.sdc``,
which holds the shift mode) write each budget as a delay from the clock
edge at the block's clock pin. Each file names its reference registers and
their latency in its header. The resulting budget at the pins is:

.. list-table:: Port delays at the pins in mode func (ns), from the clock edge at the block's clock pin
   :header-rows: 1

   * - Ports
     - Delay
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``snap_valid``, ``snap_channel``, ``snap_data``
     - input, max and min
     - 5.628, 1.564
     - 5.010, 1.004
     - 4.651, 0.680
   * - ``snap_ready``
     - output, max and min
     - 2.172, -1.564
     - 2.790, -1.004
     - 3.149, -0.680
   * - ``beam_ready``
     - input, max and min
     - 6.128, 1.564
     - 5.510, 1.004
     - 5.151, 0.680
   * - ``beam_`` outputs
     - output, max and min
     - 2.672, -1.564
     - 3.290, -1.004
     - 3.649, -0.680
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - input, max and min
     - 21.074, 0.971
     - 20.681, 0.616
     - 20.455, 0.412
   * - ``reg_ack``, ``reg_rdata``
     - output, max and min
     - 18.926, -0.971
     - 19.319, -0.616
     - 19.545, -0.412
   * - ``rst_n``
     - bound to every flop
     - 8.193
     - 8.746
     - 9.061
   * - ``reg_rst_n``
     - bound to every flop
     - 8.749
     - 9.111
     - 9.316

The delays are those of the hand-off SDC files of the 1.5 layout in
``views/``. In mode shift every ``clk`` input takes the late ``clk``
latency plus 10 ns as its maximum (11.728 ns at slow) and every ``clk``
output 10 ns less the late latency (8.272 ns at slow), with the same
minimums as above. The ``reg_clk`` ports take 11.074 and 8.926 ns at
slow.

The timing model's reset arcs count the synchronizer's clock latency,
which the block's own one-period bound leaves out, so the reset bounds
above are one core period less that latency. The shift file holds
``scan_en`` and ``scan_mode`` high by case analysis. The capture cycle
runs at the same 25 MHz with ``scan_en`` low, and the scan model holds its
paths and the arcs of both test controls: remove the case analysis on the
two controls to time it. The model's delay arcs carry no derate and take
the file's 5% derates, while its setup and hold arcs already hold the
block's own.

The models never read more slack than the flat block, and at most 5 ps
more would fail ``make check-liberty`` (``runs/handoff_timing.rst``). Each
input pin's capacitance is a range: the routed pin net as the high end and
its receivers alone as the low end, so that your timer loads its driver
with the low end on early paths and the high end on late ones. In the
project checks of the 1.5 layout the models read up to 0.280 ns less hold
slack than the flat block at slow, at ``snap_valid``, 0.143 ns less at
typical and 0.084 ns less at fast, and at their closest 0.002 to 0.006 ns
less. The 0.280 ns comes from the layout: ``snap_valid``'s port buffer
sits 1.45 mm from its pin, so the port net carries 0.224 pF, and the
model loads your driver with the receivers' 0.003 pF on early paths, as it
must for any driver (``runs/liberty_hold_model.rst``). The check prints only that range, so how many ports lie close to
the flat block was not counted for 1.1 to 1.3 (546 of 692 slacks within
0.02 ns in 1.0.1).

Keep-outs
---------

TopMetal2 is the chip's layer and the block has nothing on it. The
abstract blocks Metal1 to TopMetal1 over the whole block except at the pins.
Each signal pin has an opening on its own layer from its inner end to the
die edge, as wide as the pin plus 0.21 um on either side, so your router
reaches it along that layer from outside the block. Each TopMetal1 supply
strap is opened by 1.64 um all round, so that your TopVia2 vias land clear
of the obstruction. The timing models give the outline's area, 5,188,995
um2, as the LEF does. ``make check-abstract`` places the block from its LEF
and Liberty alone in a small top level, with a top pin in front of every
signal pin and TopMetal2 straps on the supply pins, and routes it
(``runs/abstract.rst``). On the 1.5 abstract it routed with no violation
in the project checks. Inside the block every macro has a halo of 15 um.
Leave the die edge free of your own wires on Metal2 to Metal5 in front of
the pins.

Test
----

The block has full scan in 8 chains, from ``scan_in[k]`` to
``scan_out[k]``, stitched by placement.

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Flops
     - 1,372
     - 1,372
     - 1,373
     - 1,372
     - 1,372
     - 1,376
     - 1,372
     - 1,373

The chains hold 10,982 flops in the 1.5 layout. Release 1.3 had 10,979,
866 fewer than release 1.2 (1,480 or 1,481 a chain), since the solver
keeps its factor in the factor macro, and the metal-only change adds three to chain 5:
``lost`` after ``u_regs.u_core.response_data[10]``, and the ``LOST``
synchronizer's two flops ahead of ``scan_lockup_5``. The first takes its
scan input through a spare multiplexer, since the spare flops are not scan
flops, and so does the synchronizer's first stage. The 219 unused flops of
the spare cells are in no chain. The scan shift simulation of the
project checks shifts every chain of the routed netlist (``SCAN SHIFT
PASS``).

``scan_mode`` high bypasses the reset synchronizers, so that the reset pins
reach the flops directly. ``scan_en`` high shifts the chains and holds
every clock gate open. In shift both clocks run at 25 MHz in phase. Chain 5
starts with the ``reg_clk`` flops and passes through one lockup latch
(sg13g2_dllrq_1) into the ``clk`` flops. Hold ``scan_mode`` and
``scan_en`` at 0 in operation.

Memory test
~~~~~~~~~~~

The block tests its six SRAMs itself, at the core clock, when the host
asks through the register port (:doc:`interface`, "Memory test"). Run it
in production test or at power-up, before the table load:

1. Hold ``CONTROL`` at 0 and let the core go idle: ``STATUS`` bit 2 reads 1
   once no search is running or queued and the solver is idle. Running
   beams must have ended (the start is refused while one is active).
2. Write ``MBIST_CONTROL`` = 0, which clears ``REFUSED``, then
   0xB5000001.
3. Read ``MBIST_STATUS`` (0x15). ``REFUSED`` (bit 2) set means that the
   start was refused. Otherwise read it until ``DONE`` (bit 1) is set,
   which takes 20,490 ``clk`` cycles, 0.199 ms at 103 MHz, or about 5,000
   ``reg_clk`` cycles.
4. Pass if ``FAIL`` (bits 13 to 8) is 0. Otherwise ``MBIST_FAIL`` (0x16)
   names the first failing macro, background, element, address and bit.
5. Load the reference table (256 words, see "Table load"), then write
   ``THRESHOLD``, ``SCALE`` and ``CONTROL`` as after power-up.

The snapshot port is held (``snap_ready`` low) during the test, and the
beam port is idle. The test destroys the contents of every macro, so the
reference table must be loaded again, and each channel fills its ring for
492 snapshots (about 26 ms at 19.2 ksps) before the first search, as after
a core reset. The block's counters are kept. Nothing else is lost: the
registers keep ``THRESHOLD``, ``SCALE`` and ``CONTROL``, but the search
stays off until the table is loaded again (``TABLE_LOADED``, bit 3 of
``MBIST_STATUS``).

During the test the six macros are active in nearly every cycle. A
simulation of the test on the routed netlist, timed at typ_1p20V_25C with
the layout's parasitics, gives the block 59.5 mW over the test's 20,490
cycles, 45.0 mW of it in the macros, against 36 mW on the workload: about
12 uJ a test. The static drop of that power from the block's TopMetal1
pins is 0.33% on ``VDD`` and 0.24% on ``VSS`` (``runs/memory_test_power.rst``,
``make test-power``). Plan the chip's supply for the test's power, not
the workload's.

To check that a failure is caught, a start with ``INJECT`` set inverts the
expected word of one read, and the test must end with that macro's
``FAIL`` bit and the record of that read.

Spare cells
-----------

For a metal-only fix after release, the block holds 111 groups of spare
cells, each of two inverters, a NAND, a NOR, an AOI21, an OAI21, a
two-input multiplexer, an XOR, a buffer, two resettable flops and three
tie-low cells that hold every spare input low. Every logic cell lies
within 150 um of a group (148.5 um at most, ``make check-spares``). The
unused spare flops are in no scan chain and no clock tree. Release 1.5
uses 21 cells of groups 6_11, 6_12, 7_11 and 5_12 for ``STATUS`` bit 5, the
new ``ID`` and the finish term of the reset crossings; 107 groups are
whole. The groups in the routed layout, with the
cells in use, generated by ``make spare-table``:

.. include:: spares.rst

Making the next metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change of release 1.5 shows the way, and its files serve as the
pattern:

#. Write the RTL and bench change as a patch in ``eco/`` (``make eco-src``
   applies every ``eco/*.patch`` to a copy of the frozen sources in
   ``build/eco/src``), and update the interface specification. The frozen
   RTL stays as it is, so that ``make gds`` rebuilds the released
   database.
#. Synthesize the patched RTL (``make eco-synth``) and read the changed
   registers' cones against the released netlist. No tool computes the
   patch: map the difference onto spare gates by hand, and keep it equal
   to the patched RTL in every state, not only in the reachable ones, since
   equivalence compares every state.
#. Add the connections to ``flow/metal_change.tcl`` or a stage like it.
   Take each clock from a free-running leaf with room below the fanout
   limit of 8, never from a gated leaf, and hang a scan multiplexer's select
   on a spare buffer, because every scan-enable leaf drives 8 pins. Put new
   flops into the nearest chain of their clock, ahead of the lockup latch
   for ``reg_clk``.
#. ``make eco`` routes the touched nets alone with every other net held
   and stops on any other change, on a router or antenna violation and on
   a negative slack. ``make eco-compare`` repeats the DEF comparison.
#. Sign off with a configuration like ``signoff/beamformer_eco.toml``: its
   ``[frozen]`` table starts from the released DEF, and its locked goals
   allow no added, removed, moved or resized cell. Run the project checks
   (``make project-checks``) on the changed layout, and regenerate the
   views (``make views``).

The next change can start from the 1.5 database in place of 1.3's: make
the 1.5 stages' output the start of the new stages, and keep 1.5's record,
so that the spare check knows its cells. A constant-high net for a pin
that must stay high is traced from the netlist's tie cells, as the 1.5
stage does for the reset-seen clears, so that no spare is spent on it.

Views
-----

``make views`` writes every view of the current layout into
``build/views/``. The LEF, Liberty and SDC files are also committed in
``views/``, as generated files, and sign-off checks that they equal a fresh
build.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Leaves out
   * - ``beamformer.gds``
     - Routed layout with the kit's cells and SRAMs merged
     - Metal fill and density, which the chip adds. The SRAMs are the kit's
       own layouts.
   * - ``beamformer.lef``
     - Abstract: outline, pins with antenna gate and diffusion areas,
       obstructions on Metal1 to TopMetal1 opened at the pins, supply pins
       on TopMetal1
     - Everything inside the obstructions
   * - ``beamformer_func_<corner>.lib``
     - Timing model of the functional mode, for slow_1p08V_125C,
       typ_1p20V_25C and fast_1p32V_m40C
     - Arcs on the scan ports, which are idle in this mode
   * - ``beamformer_scan_<corner>.lib``
     - Timing model of scan (shift and capture at 25 MHz), every data port
       timed
     - The functional 103 MHz paths
   * - ``beamformer_func_<corner>.sdc``, ``beamformer_scan_<corner>.sdc``
     - Stand-alone constraints: clocks on the ports, port delays as numbers
       from the clock port, the block's exceptions, the latency table
     - No sourced file; each file stands alone
   * - ``beamformer.v``
     - Routed netlist without fill cells
     - Supply pins
   * - ``beamformer_power.v``
     - Routed netlist with supply pins, for the chip's LVS
     - It has not been through LVS on its own
   * - ``beamformer_<corner>.spef``
     - Parasitics per corner
     - The corners are one nominal extraction with the capacitance scaled
       by 1.12 (slow) and 0.88 (fast)
   * - ``sky130/beamformer.v``, ``sky130/port.rst``
     - sky130 reference netlist and the kit mapping (:doc:`port`)
     - Layout; it is synthesized only

The timing models read up to 0.30 ns less slack than the flat block at a
port and at most 5 ps more before ``make check-liberty`` fails. On the
1.5 layout none reads more, at any corner or in either mode. The most
pessimistic arc is ``snap_valid``'s hold in the slow models, 0.280 ns
below the flat block (1.2: 0.138 ns), for the reason given in Port
budgets.

Open items
----------

* The functional models have no arcs on the scan ports.
* The SPEF corners are scaled from one nominal extraction.
* The SRAMs are black boxes in the block's DRC and LVS.
* The open items of the design itself are listed in the README.
