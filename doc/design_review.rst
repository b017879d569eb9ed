Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the plan and the
requirements alone. Each finding below was shown with a failing case and
was fixed in the specification before the RTL was written. The last column
names the testbench run (``tb/README.rst``), model test or layout run that
covers it. A run name such as ``workload`` is the bench run started with
``+test=workload``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Queue entries held from detection to the end of the beam (about
       115,000 cycles). Eleven candidates in 20 snapshots overflow 10
       entries, and only about 35 of a slot's 48 candidates are beamed.
     - serious
     - Storage split by phase: 10 queue entries until the weights are
       written, then 48 beam slots in the factor macro. Covariance and
       solve at most 2,600 cycles per candidate.
     - ``workload`` (``slot_candidates`` at least 48, no drop), ``burst``
       (drop counters)
   * - R2
     - One best metric per snapshot: two packets at the same or adjacent
       snapshot at other Dopplers lose the weaker one.
     - serious
     - Peaks over time and Doppler, several candidates per snapshot.
     - ``workload`` and ``small`` cases hold same-snapshot and
       adjacent-snapshot pairs, each beamed and compared with the model
   * - R3
     - A combiner of one sample per cycle needs eight complex multipliers,
       most of the cell budget, for throughput that nothing needs.
     - serious
     - Four complex multipliers, one sample every two cycles.
     - First synthesis, cells per unit in ``runs/``; ``beam_latency_cycles``
       at 11 in every run
   * - R4
     - With one skid register, two beam reads in flight when
       ``beam_ready`` falls and a correlator read behind them lose a
       sample or change the latency.
     - serious
     - Skid buffer of 8 entries; the unit drains before it issues again.
     - ``stalls`` (a stall in each cycle position of a catch-up, random
       stalls); the bench fails if the latency varies
   * - R5
     - Toggle handshake with a reset on each side: ``reg_rst_n`` alone
       after an odd number of writes makes the core see a write that
       nobody made; ``rst_n`` alone replays only the last write.
     - serious
     - Each reset clears both ends of every handshake through a
       synchronized copy in the other domain; the whole configuration is
       sent again after a core reset.
     - ``core_reset``, ``reg_reset``, ``reset_min`` (each reset alone
       after odd and even numbers of writes, in each cycle of a transfer,
       first access after each reset)
   * - R6
     - After a reset the search reads ring words never written, or written
       before the reset, giving unknown or duplicate candidates.
     - serious
     - Each channel's search waits until 492 snapshots are written;
       ``STATUS`` shows the wait.
     - Four-state reset simulation (``make reset-x``); ``core_reset`` (no
       duplicate candidate after a reset in mid-traffic)
   * - R7
     - Substitution needs two entries of ``L`` a cycle, one macro access
       gives one, so a step takes more than 4 cycles.
     - moderate
     - ``L`` and the reciprocals held packed or in solver registers and
       prefetched.
     - ``solve_step_cycles`` at most 4 in every run; model recurrence
       schedule (``runs/model_cycles.rst``)
   * - R8
     - The beam history (two samples and the last bit, 65 bits) was given
       one 64-bit word.
     - moderate
     - Beam slot of 7 words: weights (4), rotated history (1), state with
       both decisions (1), rotation (1).
     - Soft bits compared with the model across changes of beam in
       ``workload``
   * - R9
     - A table load while the search is disabled can still change the
       reference under queued candidates or a running search.
     - moderate
     - A load is accepted only with the core idle; a refused write sets an
       error bit and answers 1.
     - ``registers`` (loads refused while searching and with candidates
       queued, accepted when idle and used by the next search)
   * - R10
     - A long ``beam_ready`` stall lets the writer overwrite a beam's
       samples, and the next slot's data leaves under the old tag.
     - moderate
     - Read index compared with the writer's; an overrun beam ends with
       ``beam_last`` and ``beam_error`` and is counted.
     - ``overrun``
   * - R11
     - Two snapshots sampled at the same instant: measured from acceptance,
       the second search ends about 4,300 cycles later and
       ``corr_cycles`` fails although throughput holds.
     - moderate
     - ``corr_cycles`` counts from the start of the search; two requests
       are held.
     - ``nominal`` (staggered channels at the nominal rate) and ``simultaneous``
   * - R12
     - Four equal passes do not exist at 5 or 7 lanes, and 4 lanes need 8
       accumulators per lane.
     - moderate
     - Unequal passes, accumulators from ``LANES``, every setting within
       2,682 cycles.
     - Model cycle counts for ``LANES`` 4 to 8 (``runs/model_cycles.rst``);
       correlator unit test at 4, 6 and 8 lanes
   * - R13
     - Three macros on the north edge take 2,353 um, which leaves little
       for the register gap in a 2.6 mm core.
     - moderate
     - Register gap of at least 120 um; the factor macro moves if the
       outline is narrower.
     - Floorplan check in CI (``make check-floorplan``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A packet at +2.4 kHz turns 90 degrees per symbol, so the
       one-symbol differential product lies near the real axis and the
       soft bits carry no information. Tests near zero Doppler pass.
     - serious
     - The table carries a one-symbol rotation ``u_h`` per hypothesis. The
       beam unit rotates each sample by it for the product two samples
       later, outside the 11-cycle path.
     - Model test at -4.8, -2.4, 0, +2.4 and +4.8 kHz
       (``model/test_model.py``); ``small`` case packet at +2.4 kHz in the ``stalls`` run,
       compared bit for bit
   * - S2
     - A packet midway between two hypotheses turns about one full turn
       over the 80 known samples, so a coherent ``p`` cancels and the
       solver gets noise while detection still works.
     - serious
     - ``p`` accumulated per 20-sample segment; the phase step between
       segments is estimated over all antennas to a sixteenth of a turn,
       and the segments are turned back into phase before they are added.
     - Model test midway between hypotheses (``model/test_model.py``);
       ``small`` case packets between hypotheses in the ``stalls`` run,
       compared bit for bit
   * - S3
     - The cap of 48 candidates per 512-snapshot window has no fixed phase
       against the AIS slots, so two slots of 48 that straddle a window
       boundary lose 32 candidates.
     - serious
     - No cap. The queue, the beam slots and the ramp deadline bound the
       storage, and every drop is counted.
     - ``workload`` (no drop); ``burst`` (drops counted, every beam that
       leaves matches the model)

Open findings
-------------

These were found by the reference model and the first synthesis, after the
specification was fixed. Each is listed with its evidence and stays open
until a run closes it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 45

   * - #
     - Finding and case
     - Severity
     - Status
   * - O1
     - With 48 full-length packets on one channel in 140 snapshots, about
       17 preambles overlap at any time. Each overlapping signal adds about
       1/20 of a packet's peak to the metric, and the training sequence
       gives a sidelobe at 0.57 of the peak 8 samples away. The peak test
       against ``t - 1`` and ``t + 1`` then queues sidelobes, and a threshold
       low enough to find every packet gives over 1,000 candidates.
     - serious
     - Open. The ``workload`` case measures capacity with bare 80-sample
       preambles (``model/README.rst``): 100 candidates, 48 on the sparser
       channel, of which 56 lie at no packet. A peak test over about 16
       ramps would remove the sidelobes but needs that much metric history
       per channel; it is not in the specification.
   * - O2
     - The synthesized netlist of the frozen RTL has 98,774 cells (94,473
       without buffers and ties) against the 32,000 of the estimate. The
       correlator, covariance, solver and beam units hold 93% of them,
       mostly multipliers and their operand registers (shares from
       ``runs/first_synthesis.rst``).
     - moderate
     - Open. Within the sign-off size bar of 96,000 logic cells, with 1.6%
       to spare (``runs/signoff_whole.rst``).
   * - O3
     - The die was sized for 53% from the synthesized cell area, and the
       tree, repair, scan stitching and hold buffers add cells, so the
       routed layout was at 55.3%.
     - minor
     - Fixed. The floorplan sizes the core with the cell area grown by
       7.6%, the growth measured from the floorplan to the routed layout
       (``runs/final_outline.rst``).
   * - O4
     - The crossing check followed ``rst_n`` into 1,320 flops and the
       core's synchronized reset into 84 register-side flops, and took
       them for synchronizer stages with several loads.
     - moderate
     - Fixed. Synthesis had merged each reset bypass mux with a redundant
       term of the pin and the second stage. The bypass is now one kit mux
       cell behind the ``reset_mux`` wrapper, and both items pass
       (``runs/reset_crossings.rst``).

Layout review at the freeze
---------------------------

The repository was read again after the whole sign-off run at the RTL
freeze, as a block is read before it is accepted, without running a flow.
Each finding below was then fixed at its cause and shown by the run that
the last column names. ``signoff_closure`` is the whole sign-off run of
``make signoff`` from an empty build folder (``runs/signoff_closure.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The outline was derived from the cell area at every run, so an RTL
       change after the freeze moved it. After the beam combiner change the
       die came to 5,578,736 um2, above the die-area goal of 5.48 to 5.54
       mm2 that holds the frozen outline.
     - serious
     - The floorplan keeps the frozen core of 3294.24 x 1648.08 um
       (``frozen_core``), die 3314.40 x 1670.76 um.
     - ``signoff_closure`` (goal ``die_area_um2``); ``make
       check-floorplan`` (utilization 53.2%)
   * - L2
     - The power grid joined the Metal1 rails straight to TopMetal1 straps
       at stock width, pitch and offset, with 14,521 via stacks, and the
       stacks caused the global-route overflow at a strap in ``u_cov``.
     - serious
     - The TopMetal1 pitch and width are derived in :doc:`plan` (Power
       grid) from the current at each corner, the kit's electromigration
       limits and a 1% block share of the 3% budget: 9 spans of about
       366 um, 3,510 stacks. Metal5 straps stay over the macros only,
       because Metal5 runs parallel to the rails in this kit and cannot
       feed them, as the plan explains. The static drop rose from
       0.065% to about 0.45%, within the block's 1% share.
     - ``power_grid``; ``signoff_closure`` (``grid``, ``ir``)
   * - L3
     - The clock trees were the builder's defaults with no plan. Sign-off
       skew (0.184 ns) was above the script's own bound, the latency was
       stated nowhere, and the SRAM clock lead was reported for three of
       six macros.
     - moderate
     - :doc:`plan` (Clock tree) gives the root, the clock-gate placement,
       latency and skew targets per clock, and the SRAM lead for setup and
       hold. The clock gates are placed at the centre of their registers,
       each SRAM clock is hung at a derived 0.30 ns lead, and the finish
       stage reports every clock, corner, gate group and all six macros
       (``clock_report.tcl``). The bound applies to the builder's estimate
       before routing, which adds about 60 ps. The ``clk`` pin was not
       moved; no run tried it.
     - ``clock_tree``; ``signoff_closure`` (``clocks``)
   * - L4
     - The flow had no ECO stage, so a miss found at sign-off had no
       scripted repair on the routed database.
     - moderate
     - ``flow/eco.tcl`` between route and finish: all modes and corners on
       extracted parasitics, sizing and buffering, legalization of the
       changed cells only, incremental routing and antenna repair. It
       changes nothing on a clean layout.
     - ``eco`` (``make eco-demo``: planted setup miss of -1.194 ns
       repaired to +0.098 ns, hold -0.113 ns (fast) to +0.090 ns, 218 slew and 3
       capacitance violations to none); ``signoff_closure``
   * - L5
     - The sky130 netlist of the frozen RTL missed 9.708 ns at
       ss_100C_1v60 on the reset path from ``reg_rst_n`` (-0.737 ns) and
       in the beam combiner (-0.441 ns), and nothing said so.
     - serious
     - The combiner selects the antenna half before its product registers
       (11-cycle latency kept). The reset pins get a clock for the
       synthesis estimate, which otherwise timed the unclocked pin against
       the nearest ``clk`` edge; the constraints are unchanged. Estimate
       +0.010 ns. ``make sky130-timing`` fails on a miss.
     - ``sky130_synthesis``; ``make signoff``
   * - L6
     - The equivalence job passed only with the RTL's unknowns taken as
       don't-care, because the RTL read past array ends in the detector,
       covariance and solver units.
     - moderate
     - The reads are kept inside their arrays. Equivalence is proved with
       unknowns free. The ``rtl`` check settles all but 1,096 of 37,705
       compare points by proof.
     - ``equivalence``; CI (``make equivalence``)
   * - L7
     - The ``set_max_delay`` bounds between ``clk`` and ``reg_clk``
       assume that each side holds its bus until the other side has seen
       the toggle, and no test checked it.
     - moderate
     - Testbench checks on the request and response buses
       (``tb/crossing_checks.sv``), bound into the register block by the
       bench runners. The sign-off bench reaches the design through its
       ports only, so it does not carry them.
     - ``crossing_assertions`` (three planted faults, each caught);
       ``signoff_closure`` (``faults``)
   * - L8
     - Mutant survivors 97, 101 and 103 rested on arguments from reading
       the RTL.
     - minor
     - Each was settled by an induction proof on its unit with its
       invariant stated, each seen to fail on a wrong assumption. The
       mutants check still listed them. In release 1.1 the mutation of 97
       is caught by the beam unit bench and that of 103 can no longer be
       formed, so only ``make survivor101-proof`` remains
       (``runs/mutants.rst``, Release 1.1).
     - ``mutants``; CI
   * - L9
     - Records: a runs row without a record, a sign-off paragraph without
       the open items, a layout picture without a legend.
     - minor
     - The row was dropped, the README lists the open items beside the
       verdict, and the picture has a legend of units and macros.
     - ``README.rst``, ``runs/layout.png``

Hand-off reading of release 1.0
-------------------------------

Release 1.0 was built again from a clean checkout with an empty build
folder, and its hand-off set was then read as a chip integrator reads it,
without running a flow. The layout and its sign-off stood. Each finding
below on the views, their checks and the records was fixed at its cause and
shown by the run that the last column names. ``release_1_0_1`` is the
record of the release 1.0.1 runs (``runs/release_1_0_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1a
     - The models read up to 58 ps more hold slack than the flat block
       (``snap_valid``), more than the 50 ps hold uncertainty, so a chip
       could pass a hold path at the pins that the block fails. The flat
       slacks and the hand-off budgets counted from different reference
       registers, chosen before and after extraction.
     - serious
     - The flat port slacks, the reference registers and the hand-off
       file come from one timer session after extraction
       (``flow/handoff_timing.tcl``), which left 14 ps.
     - ``handoff_timing`` (fault ``optimistic_model_arc``)
   * - H1b
     - The remaining 14 ps came from the port nets: the model put the
       whole routed pin net on the pin as a lumped load, which made its
       early arrivals at long pins, ``reg_clk`` included, later than the
       flat block's.
     - serious
     - Each input pin's capacitance range takes the receivers alone as
       its low end and the whole net as its high end. ``make
       check-liberty`` bounds the optimism at 5 ps, and no port reads more
       slack than the flat block at any mode or corner.
     - ``handoff_timing``; ``release_1_0_1``
   * - H1c
     - An optimistic error at a port is caught only where it exceeds that
       port's own pessimism by 5 ps (0.138 ns at ``snap_valid`` hold at
       slow).
     - minor, open
     - None. The record states it, and the planted fault sits on a port
       whose model is within 6 ps of the flat block.
     - ``handoff_timing``
   * - H3
     - The hand-off SDC files held Tcl control flow, variables, SRAM pins
       and ``set_max_fanout``, which do not exist against the model, and
       the scan files had an empty test-controls heading.
     - moderate
     - Plain SDC per mode and corner: clocks, uncertainty, case analysis,
       drivers, loads, derates and port delays as numbers, with the
       budget convention and the latency per clock in each header; the
       shift files hold the test controls and state the capture cycle.
       ``make check-handoff-sdc`` reads each file against the model alone
       and fails on any warning or unknown object.
     - ``handoff_timing`` (fault ``internal_handoff_sdc``)
   * - H2a
     - The abstract had one obstruction over the whole die on Metal1 to
       TopMetal1, over all 367 signal pins and the TopMetal1 supply straps.
       In a chip top level 367 signal wires and 331 TopVia2 vias lay on it.
     - serious
     - Each layer's obstruction is opened at every pin, with a corridor
       to the die edge at the layer's spacing, and the supply straps are
       opened by 1.64 um. ``make check-abstract`` places the block from
       its LEF and Liberty alone in a small top, ties every signal pin to
       a top pin, drops a TopMetal2 strap and via onto every supply strap
       and routes it.
     - ``abstract`` (faults ``obstructed_abstract_pin``,
       ``lowered_supply_pin``); ``release_1_0_1``
   * - H2b
     - The models' Liberty ``area`` (5,275,698 um2, the cells) differed
       from the LEF size (5,537,567 um2).
     - moderate
     - The models take the die's area. ``make check-lef`` compares every
       model's area with the LEF size, and fails on an obstruction over a
       pin or its corridor.
     - ``abstract`` (faults ``changed_model_area``,
       ``obstructed_lef_pin``)
   * - H2c
     - The router routed a pin through its own block's obstruction with
       no violation, so a clean route alone does not prove an abstract.
     - moderate
     - The chip-style check compares the routed top's shapes with the
       block's obstructions itself.
     - ``abstract`` (old abstract: 367 signal and 331 supply shapes on
       obstructions, 0 router violations)
   * - H4
     - The records gave slacks but named no path, so nothing said what
       limits the layout.
     - moderate
     - ``make worst-paths`` lists the worst three paths of every group
       from the sign-off run's layout and parasitics, in both modes, with
       start, end, slack, data delay and largest stage. The record says
       what limits the layout and what would be tried next.
     - ``worst_paths``
   * - H5
     - The tree stage hung each SRAM clock at a derived lead and only
       printed it. A macro clocked after its read registers passed.
     - moderate
     - The stage measures every macro's lead at slow and fast after the
       SRAM clocks are hung and after repair, and stops outside the window
       that :doc:`plan` (Clock tree) derives. ``make check-sram-clocks``
       runs the same check on a DEF.
     - ``sram_clock_lead`` (fault ``sram_clock_moved``: -2.313 ns at slow)
   * - H5a
     - The window's outer sides are wide (up to 4.5 ns at slow, down to
       -4.5 ns at fast), so a macro clocked 1.7 ns late at fast passes the
       check.
     - minor, open
     - None. The paths into the macro pins are judged by repair and by
       the block's timing, as the plan states.
     - ``sram_clock_lead``
   * - H6
     - ``make eco-demo`` planted setup misses only, and reported figures
       without judging them.
     - moderate
     - A hold miss and a slew and capacitance miss are planted beside the
       setup misses. ``scripts/check_eco.tcl`` makes the demonstration
       fail unless each kind is planted and repaired, and it was seen to
       fail with each repair turned off.
     - ``eco`` (setup -1.194 to +0.098 ns, hold -0.113 to +0.090 ns at
       fast, 218 slew and 3 capacitance violations to none)
   * - H7
     - The supply currents, the views' figures and the clock-gate row came
       from earlier layouts, and the README did not say plainly what DRC,
       the crossing check and the extraction corners left out.
     - moderate
     - The figures were made again from the release layout (``make
       supply-current``, ``make clock-gates``, ``make views``). The README
       states the DRC rule counts, density, the SRAM black boxes, the
       crossing check in the shift mode, the bench-only bus checks, the
       scaled extraction, the grid's layers and the port budgets'
       reference.
     - ``release_figures``, ``views``, ``README.rst``
   * - H8
     - Five scripts fell back to installed folders of the build machine
       when a variable was unset, and a record named a temporary file.
     - minor
     - Each takes ``FLOW_HOME`` or ``PDK_ROOT`` and stops with a message
       when it is unset or wrong. ``.ci/run`` sets both. The constraints'
       source of the sign-off command's SDC helper is that command's
       documented use, as ``tools/README.rst`` says.
     - ``sram_clock_lead`` (each script seen to stop with the variable
       unset)
   * - H9
     - The hand-off set of release 1.0 could not be used by a chip as
       delivered (H1a to H3), so a release of the same layout with the
       new views and checks was needed.
     - serious
     - Release 1.0.1 at commit 22f95d1: ``make signoff`` from an empty
       build folder and ``signoff run --release`` on the same build, with
       every project check. Release 1.0 still builds from c228db1.
     - ``release_1_0_1``

Area and power recovery
-----------------------

Release 1.1 takes the cell area and the workload power of release 1.0.1
down with the function unchanged. Each row below is a finding or a
change, the figure that justified it, what was done, and the run that
shows it. ``area_power_recovery`` is the record of the layouts between
1.0.1 and 1.1 with their power checks (``runs/area_power_recovery.rst``),
and ``release_1_1`` the record of the release runs
(``runs/release_1_1.rst``). Synthesis areas are those of
``build/synth/cells_by_module.txt`` with plain flops; layout areas count
scan flops and every cell the layout adds.

.. list-table::
   :header-rows: 1
   :widths: 5 27 22 26 20

   * - #
     - Finding or change
     - Figure
     - Fix, estimate and measured saving
     - Covered by
   * - P1
     - Where the area and power of 1.0.1 go, by unit and sub-block,
       before any change.
     - 1,720,130 um2, 54.15 mW; the correlator 32.42 mW, its
       accumulator line 17.66 mW; 11,963 flops are 44% of the area.
     - ``make area-power`` on the release layout's power check; the
       plan's section Area and power recovery with each planned change.
     - ``runs/area_power_1_0_1.rst``
   * - P2
     - The beam latency register counted from a fixed ten-stage chain,
       so it would read 11 whatever the combiner's depth.
     - Locked latency goal of 11 cycles, spread 0.
     - The read's cycle count moves with its sample through the stage
       registers. ``tb/latency_checks.sv``, bound into the beam unit by
       the bench runner, requires each granted read with the port ready
       in the port register 11 cycles later. Fault ``beam_stage_added``
       adds one combiner register and is caught.
     - bench (latency reads in every run); ``release_1_1`` (faults)
   * - P3a
     - Correlator accumulators in a ring of slots per lane, each slot
       behind its own gate, in place of a line that moved all 40
       entries every step.
     - 17.66 mW in the line and its lane adders; 98% of cycles clocked.
     - Estimate -7.5 mW for +33,000 um2. Measured on the layout: the
       group 17.66 -> 9.84 mW, the correlator's synthesis area
       330,339 -> 363,351 um2.
     - ``area_power_recovery`` (step 1); correlator unit bench at 4 to 8
       lanes, which fails with a read age one step off
   * - P3b
     - SRAM wrappers clock their read registers through a gate only after
       a read.
     - 3.18 mW in the six wrappers, on the free clock.
     - Estimate -1.5 mW. Measured 3.18 -> 1.19 mW, wrapper area
       40,339 -> 31,846 um2.
     - ``area_power_recovery`` (step 1)
   * - P3c
     - Beam combiner with two complex multipliers over four product steps,
       a read every four cycles, skid buffer of 4 entries.
     - 147,500 um2 in the four multipliers and their products; a beam
       needs a sample far less often than every two cycles.
     - Estimate -97,000 um2. Measured at synthesis: beam unit
       350,030 -> 255,919 um2. Catch-up of a new beam 2,137 cycles, 48
       candidates, 3 full-queue drops and no late drop, latency 11.
     - beam unit bench; bench; ``area_power_recovery`` (step 2)
   * - P3d
     - Beam unit: a gate for every register bank.
     - One gate for 1,668 flops; 7.03 mW.
     - Estimate -20,000 to -30,000 um2. Measured at synthesis
       255,919 -> 234,705 um2; with P3c the unit's power
       7.03 -> 4.72 mW on the layout.
     - ``area_power_recovery`` (step 2)
   * - P3e
     - Solver: a gate for every entry of L, the unknowns and the
       reciprocals and for every bank, the control flops behind a gate
       that stops when idle, products and accumulators narrowed where no
       result changes.
     - One gate for 2,084 flops, 1,926 enable multiplexers; 1.92 mW.
     - Measured at synthesis 311,168 -> 266,207 um2, 2,202 -> 2,164
       flops; power 1.92 -> 0.85 mW on the layout.
     - solver unit bench; ``area_power_recovery`` (step 2)
   * - P3f
     - Solver's factor store in the factor macro, as the requirements
       place it.
     - 86,500 um2 in ``lower``.
     - Not done in 1.1, on the argument that each substitution pass
       reads L 30 times in 32 cycles, with two reads in 6 of them, that a
       macro read returns a cycle later, and that the beam unit, first on
       the port, would stretch a step past the 4-cycle limit. Release 1.3
       replaced the argument by the result (row S2): a word map that pairs
       the two entries of each such cycle, reads issued two cycles ahead
       and the solver first on the port keep the step at 4, for 69,499
       um2 on the layout.
     - ``doc/plan.rst`` (Solve)
   * - P3g
     - Correlator, covariance, detector, writer and register block: a
       gate for every bank that holds its value in most cycles.
     - Enable multiplexers with fanout trees; the register block's
       configuration clocked every core cycle.
     - Measured at synthesis -8,356 um2 over the five units (with P3h);
       power 41.84 -> 36.26 mW on the layout, with P3h and P3i, the
       correlator 25.73 -> 21.79 mW and the detector 1.74 -> 1.02 mW.
     - unit benches; ``area_power_recovery`` (step 3)
   * - P3h
     - Covariance products with three real multiplies each.
     - 82,100 um2 in the three complex multipliers.
     - Measured at synthesis -4,200 um2. Fewer multipliers over more
       cycles was not done: covariance and solve take 1,805 of their
       2,600 cycles, but with 350 more cycles the burst runs reached 4
       full-queue drops against the bound of 3.
     - covariance unit bench; bench (schedule checks)
   * - P3i
     - Synthesis at high effort.
     - Spare setup slack after layout (+0.65 ns).
     - 12,000 um2 less than medium effort on the same RTL.
     - ``area_power_recovery`` (step 3)
   * - P4
     - Clock gating and the tree as a power plan.
     - 5,522 of 11,969 sinks clocked in an average cycle; tree 11.23 mW.
     - 2,050 of 11,585 sinks clocked in an average cycle, tree 6.21 mW;
       the plan's section Clock tree (Tree power) derives the tree's
       power from its sinks and their gated share (``make clock-plan``).
     - ``area_power_recovery``; ``release_1_1``
   * - P5a
     - New outline for the cells at 53%, pins on the same edges, macros
       by the data flow.
     - Floorplan cell area 1,586,491 -> about 1,408,000 um2.
     - The frozen outline was dropped; the floorplan check holds
       utilization within 1 point of 53%, the goals' band, on the final
       layout. Before the clock tree (CI's global placement, 51.7%) it
       asks only that the band can still be reached with the planned
       cell growth, after CI failed there on dbe2ffa.
     - ``release_1_1`` (goals, floorplan check); ``floorplan_check``
       (Utilization before the clock tree)
   * - P5b
     - The beam unit lay in two pieces on either side of the detector,
       and the detector in two.
     - ``runs/layout.png`` of 1.0.1.
     - The detector is kept in an area under the reference macro, sized
       from its cells; the beam unit then forms one piece. A fenced beam
       area crowded its cells on its edges and overflowed global routing
       (121% of the tracks) and was dropped.
     - ``runs/layout.png``; ``area_power_recovery``
   * - P5c
     - The scan swap dropped every flop from its placement region, so the
       wrappers' read registers were never kept in their strips.
     - 0 of 65 read registers of ``u_factor_ram`` in the region after the
       swap.
     - The swap keeps each flop's region.
     - ``area_power_recovery`` (step 1)
   * - P5d
     - The ring macros' clocks, hung on nets up to three levels above
       their leaves, came 0.21 and 0.25 ns after their read registers at
       slow once the read registers were gated.
     - The tree stage's SRAM clock check (fail).
     - The stage measures each candidate net's lead at the macro pin, with
       its wire, up to five levels.
     - tree stage log; ``make check-sram-clocks``
   * - P5e
     - The SRAM clock window was up to 4.5 ns wide.
     - Window of ``runs/sram_clock_lead.rst``.
     - The outer sides now come from the worst paths into the macros' own
       pins (``make sram-window``): 0.0 to 2.0 ns at slow, -0.1 to 1.6 ns
       at fast.
     - ``release_1_1`` (sram-window)
   * - P5f
     - Global routing overflowed at channel A's west mouth and at the
       factor macro's south-east corner.
     - 27 of 22 tracks in channel A; 121% by the factor macro.
     - Channel A 120 um, east column 100 um, beam pins kept 100 um below
       the factor macro's read strip.
     - ``area_power_recovery``
   * - P5g
     - Hold was repaired to 0.17 ns on the global routes at every
       endpoint, meant for the SRAM data inputs.
     - 4,128 hold buffers on the 1.1 layout, mostly on scan paths.
     - Route stage at 0.1 ns; 509 hold buffers and 701 delay cells remain,
       hold +0.073 ns at fast, and the ECO stage repaired nothing.
     - ``area_power_recovery`` (step 4)
   * - P5h
     - The scan enable tree's upper nets spanned a third of the die each.
     - Sign-off slew 3.06 ns (sg13g2_buf_8) and 3.50 ns (sg13g2_buf_16)
       against 2.51 ns; the flow's repair skipped them, since the
       functional mode holds ``scan_en`` at 0.
     - The tree's levels from 2 up take 4 loads; electrical 19 of 19.
     - ``area_power_recovery``; ``release_1_1`` (electrical)
   * - P5i
     - Global routing left one track over in a single gcell beside a ring
       macro, and each layout change moved it.
     - 1 track, 19 of 18 on Metal4; a 20 um halo gave 744.
     - The route stage leaves up to two tracks, one in a gcell, to the
       detailed router, which must end with no violation.
     - ``area_power_recovery``; ``release_1_1`` (routing, drc)
   * - P6
     - Closure and views on the new layout; scripts that read the kit
       and flow variables stop with their own message.
     - Release 1.0.1's open item.
     - Views, model, abstract and hand-off SDC checks made again; the
       sky130 reference synthesized again; ``tools/`` and
       ``flow/settings.tcl`` name the variable that is missing.
     - ``release_1_1``
   * - P6a
     - The sky130 reference missed 9.708 ns at ss by 0.040 ns by its
       estimate, on the solver's reciprocal product.
     - ``make sky130-timing`` (fail).
     - Synthesis of the reference at max effort, +0.006 ns; the IHP layout
       is unchanged.
     - ``release_1_1`` (project checks)
   * - P6b
     - Four planted faults no longer failed as written: a pin on another
       layer, a flop without its enable form, and a port whose model
       pessimism hid the planted optimism.
     - ``late_step6`` faults, 14 of 19.
     - Texts and targets follow the 1.1 views and netlist; the optimistic
       arc moved to ``snap_data[69]``, 0.009 ns of pessimism.
     - ``release_1_1`` (faults)
   * - P7
     - Cell area goal of 1,450,000 um2.
     - 1,535,677 um2 on the final layout.
     - Open after the attempts above (P3a to P3i, P5g). What limits it:
       11,579 scan flops at 63.5 um2 are 735,000 um2, the correlator's
       accumulator rings cost 33,000 um2 for 7.8 mW, and the two larger
       savings (P3f, fewer covariance multipliers) break the solve step
       or the full-queue drop bound.
     - ``release_1_1`` (goals)

Memory test and spare cells
---------------------------

Release 1.2 adds a memory test of the six SRAMs and spare cells for
metal-only fixes, with the function at the ports otherwise unchanged. The
plan's section on them was reviewed as the rest of the plan was, and rows
M1 to M6 are its findings. The other rows are the changes of the job. The
last column names the run records: ``memory_test_bench`` is the sign-off
bench with the memory test (``tb/README.rst``, section "Memory test"),
``spare_cells`` the spare layout and its check (``runs/spare_cells.rst``),
``memory_test_power`` the test's power and drop
(``runs/memory_test_power.rst``), and ``release_1_2`` the release runs
(``runs/release_1_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 27 22 26 20

   * - #
     - Finding or change
     - Figure or case
     - Fix
     - Covered by
   * - M1
     - A bench run of its own for the test would make thirteen, one more
       than the sign-off bench allows, and the design check would fail
       before anything ran.
     - design.json already lists twelve runs.
     - The test joins eight existing runs after their traffic; the twelve
       names stay, and ``workload`` holds no test.
     - ``memory_test_bench``; ``release_1_2`` (design, bench)
   * - M2
     - With fault-free models no comparator ever sees a mismatch, so a blind
       comparator or a fail bit stuck at 0 cannot fail the bench, and a stuck
       functional pin says nothing about the test.
     - A planted blind comparator changed no port before the injection.
     - ``MBIST_CONTROL`` inverts the expected word of one read. Each of the
       six macros gets one injection in some run, with its fail bit and the
       exact record checked. Planted faults on the BIST-only pins (a stuck
       ``A_BIST_DIN`` bit, a stuck ``A_BIST_ADDR`` bit) and a blind
       comparator.
     - ``memory_test_bench``; ``release_1_2`` (faults
       ``bist_din_stuck``, ``bist_addr_stuck``, ``compare_blind``; mutants)
   * - M3
     - A snapshot taken at the start's edge is written into the ring in the
       cycle before ``A_BIST_EN`` rises, against the datasheet's idle cycle,
       and the kit's model ignores the rule.
     - Snapshot offered at ``s``, ring write at ``s + 2``.
     - ``u_mbist`` holds ``snap_ready``, drains the writer, masks the ring
       arbiter and leaves every enable low at the edges before and after each
       change of the select. An assertion in each IHP wrapper checks it.
     - ``memory_test_bench`` (``core_reset``: one snapshot in each cycle from
       ``s - 4`` to ``s + 4``); the unit bench shows the assertion firing
   * - M4
     - A control register at 0x0F or 0x13, which the registers run writes with
       all ones, would start a test that destroys the table.
     - The released registers run.
     - The registers at 0x14 to 0x17; a start needs the key 0xB5.
     - ``memory_test_bench`` (``registers``: all-ones writes to 0x14 to
       0x17, keys 0xB4 and 0x5B)
   * - M5
     - About 1% of the cell area at a pitch of 224 um leaves a cell up to
       158 um from a group, and a spare flop clocked from a leaf net would
       pass the fanout limit of 8.
     - 78 groups at 224 um.
     - Pitch 210 um, reach 148 um; a used spare flop takes its clock through
       its group's buffer. The spare check lists every group, prints the
       largest distance and fails on a missing or floating group.
     - ``spare_cells`` (fault ``spare_input_untied``)
   * - M6
     - Refusing ``search_enable`` during the test would acknowledge a
       ``CONTROL`` write that the core does not take, and a later
       configuration transfer would start the search unasked.
     - ``CONTROL`` written to 1 during a test.
     - ``CONTROL`` writes are taken as usual; ``TABLE_LOADED`` and the ring
       fill keep the search off until the table is loaded again.
     - ``memory_test_bench`` (``registers``: ``CONTROL`` read back as 1, no
       search until the reload, the model's beams after it)
   * - T1
     - Specification first: registers 0x14 to 0x17, ``TABLE_LOADED``, the
       outcome of each request that can meet the test.
     - :doc:`interface`, "Memory test"; :doc:`plan`, "Memory test";
       :doc:`units`; :doc:`port`, "Test access".
     - Written before the RTL; the RTL met the edge-by-edge sequence as
       written (20,490 cycles).
     - ``memory_test_bench``
   * - T2
     - RTL: ``u_mbist`` with its own clock gate, test ports in both kits'
       wrappers, a comparator beside each wrapper.
     - 2,036 cells, 31,248 um2 in synthesis (683 in ``u_mbist``, 1,353 in
       the six comparators); 83,727 cells against 82,088.
     - Unit bench against a March C- reference with stuck, address and
       coupling faults and every injection; equivalence of RTL and netlist.
     - ``release_1_2`` (bench, gatesim, equiv, rtl, coverage, mutants)
   * - T3
     - Survivor 96 of release 1.1 (``u_beam.u_output.count`` never reset)
       was caught only by the beam unit bench.
     - Mutant 96 of the 1.1 draw.
     - The sign-off bench checks that the beam fields hold while
       ``beam_valid`` is low across a core reset with samples waiting.
     - ``memory_test_bench``; ``release_1_2`` (mutants)
   * - T4
     - Layout: the die follows the cells, the test logic by its macros, the
       SRAM clock window on both clock pins, hold into the BIST pins
       repaired, spare groups, 8 chains.
     - Die 3245.28 x 1636.74 um (1.983), 53.6%, pins on the same edges in
       the same order; 12 macro clock pins in their windows; BIST pins
       +3.442 ns setup, +0.121 ns hold (flow); 111 groups, 145.7 um at
       most; 8 chains of 1,480 and 1,481 flops.
     - ``A_BIST_CLK`` hangs on ``A_CLK``'s branch; the lead check covers
       both; ``u_mbist`` below the register gap and each comparator in its
       wrapper's read strip; spares placed at global placement.
     - ``spare_cells``; ``release_1_2`` (timing, layout, project checks)
   * - T5
     - The test's own power and static drop, which the workload run does not
       show.
     - About 52 mW in the macros by the datasheet.
     - A simulation of the test on the routed netlist, timed and summed at
       typical, and the static drop on both rails.
     - ``memory_test_power``
   * - T6
     - Release 1.2 from an empty build folder.
     - See ``release_1_2``.
     - ``make signoff`` and ``signoff run --release``.
     - ``release_1_2``
   * - T7
     - Survivor 23 of the 1.2 draw: bit 3 of the comparator's lowest
       failing bit stuck at 1 after position 27. Every injection inverts a
       whole word, so every record names bit 0.
     - 29 of 30 caught before, 30 of 30 after.
     - The 512x64 macro's model in the sign-off bench is the kit's core
       with one bit flip that the bench arms; ``overrun`` requires the
       record of bit 32 at word 200 of macro 3.
     - ``mutants`` (Release 1.2); ``release_1_2`` (mutants)
   * - T8
     - The IHP wrappers' check on the enables around ``A_BIST_EN``: sign-off's
       RTL check could not read it as a concurrent property, and as an
       immediate one from the second edge it stopped the release trace
       comparison, which starts from random values.
     - Syntax error at '@' (``sram_1024x64.v:69``); assertion at 15 ns in
       ``u_ref_ram``.
     - An immediate assertion that compares each edge from the third on
       with the one before; the unit bench's probe still stops on it.
     - ``release_1_2`` (rtl, trace-release)

Second area round
-----------------

Release 1.3 makes the second and third attempts at the cell area goal,
with the function at the ports unchanged. Rows F1 to F4 are the findings
of the review of the plan's section on this round. The other rows are the
items of the job. The last column names the run records:
``factor_store`` is the record of the factor store's benches and layouts
(``runs/factor_store.rst``), ``area_trials`` the trial layouts of flow
settings (``runs/area_trials.rst``), ``tree_and_hold`` the tree and hold
changes on the 1.2 netlist (``runs/tree_and_hold.rst``), and
``release_1_3`` the release runs (``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 27 22 26 20

   * - #
     - Finding or change
     - Figure or case
     - Fix
     - Covered by
   * - F1
     - A beam visit that starts with a substitution pass takes the port for
       its seven reads, so the loop operand arrives late and a step takes
       6 cycles. A prefetch queue would need 8 words.
     - Any beam read in a cycle in which the solver reads ``L``.
     - The solver goes ahead of the beam unit with every access to ``L``
       (``factor_first``), so its reads are never lost. The word map puts
       each loop operand in the word of the update that needs the port in
       the same cycle, so a pass reads one word a cycle at most and needs
       no queue.
     - Solver unit bench: a beam visit started in each of the 64
       substitution cycles, step 4 in every case, every read of ``L``
       with ``factor_first``; sign-off bench ``solve_step_cycles`` 4.
       ``factor_store``
   * - F2
     - A longer factorization takes the same queue margin as a longer
       covariance: 350 more cycles before the first weights keep 3
       full-queue drops and 400 give 4.
     - ``simultaneous`` frees one entry before the second search's
       candidates arrive.
     - The schedule checks print the first candidate's covariance and
       solve cycles, and the check fails if they grow by more than 350
       over release 1.2. The factor store adds 5 cycles.
     - ``make bench`` (+5 in every run); ``bench_max_drops_full`` 3 in
       both burst runs, no late drop. ``factor_store``, ``release_1_3``
       (bench)
   * - F3
     - The named candidates cannot reach the goal: 1,602,431 less 86,500
       and 50,000 is 1,465,931 um2, and the covariance change breaks F2.
     - 152,431 um2 needed.
     - The table of ``doc/plan.rst`` (Area recovery, second round)
       estimated 78,300 um2 for the factor store and power recovery, and
       said before the layouts that no set within the targets reaches the
       goal. The layout saved 86,959 um2.
     - ``make area-table``; ``factor_store``; ``release_1_3`` (goals)
   * - F4
     - Every wrapper tied the bit mask high, so a write of one entry would
       overwrite the other entry of its word.
     - Writing ``L[7][3]`` after ``L[7][1]`` in word 348.
     - The 512x64 wrapper has ``half_we``: the halves of ``A_BM`` on IHP,
       ``wmask0`` of one macro of the pair on sky130. The memory test
       keeps whole-word writes on its own pins.
     - Solver unit bench (each half written once, with one enable bit,
       the entry on both halves; ``L`` checked against the model); the
       sky130 and IHP traces (``release_1_3``, project checks)
   * - S1
     - Where the area goes, before any change.
     - 1,602,431 um2 by unit and sub-block; flops 47%.
     - ``make area-table`` on the 1.2 layout, in ``doc/plan.rst`` with
       each change's estimate and cycle growth.
     - ``area_trials``
   * - S2
     - Factor store (second attempt).
     - 896 flops and two 28-to-1 multiplexers, 75,067 um2 by the table.
     - ``L`` in factor words 336 to 349, written once a half-word; the
       solver first on the port with every access to ``L``; ``l2_valid``
       in four copies, one per multiplier.
     - ``factor_store`` (69,499 um2 on the layout); ``release_1_3``
   * - S3
     - Second saving (third attempt).
     - Trial 7 of ``area_trials``: 9,466 um2, no cycles.
     - Power recovery after setup repair at the tree stage (0.1 ns kept)
       and on the global routes (0.4 ns kept).
     - ``factor_store`` (17,460 um2 on the layout); ``release_1_3``
   * - S4
     - Hold into the ring macros' data pins, +0.027 ns at fast in 1.2,
       read 0.021 ns worse by sign-off than by the flow.
     - ``u_writer.entry_data0[145]`` to ``u_ring2`` ``A_DIN[17]``.
     - The ECO stage pads every SRAM input that the flow reads under 0.06
       ns with one buffer, and the rest of the block keeps 0.03 ns.
     - ``tree_and_hold``; sign-off +0.052 ns at fast (``factor_store``)
   * - S5
     - Port registers of each interface at one depth in the tree.
     - Port skew 0.054 ns in 1.0.1, 0.212 ns in 1.2.
     - A move of the late port registers up their branch gave 0.116 ns on
       the 1.2 netlist, but 1.296 ns and 1,300 more hold buffers on the
       1.3 netlist, whose placement estimate read the writer's gated
       branches up to 1.1 ns wrong. It is not in the flow. Open: the
       snapshot port's registers sit at depth 8 and 9, the latest 0.177
       ns after the mean at sign-off in the functional mode (0.186 ns in
       shift, at ``u_detect.peak_metric[23]``), because the builder hangs
       those apart from their gate's registers one level deeper.
     - ``tree_and_hold``; ``factor_store``
   * - S6
     - Layout, closure and views of the new netlist.
     - See ``release_1_3``.
     - The die follows the cells at 53% and 2:1 with the pins as before;
       spares laid again with their check; views and the sky130 reference
       made again.
     - ``release_1_3``
   * - S7
     - Release 1.3 from an empty build folder.
     - See ``release_1_3``.
     - ``make signoff`` and ``signoff run --release``.
     - ``release_1_3``

Metal-only change
-----------------

Release 1.4 changes the 1.3 layout in its metal and via layers alone, for
``STATUS`` bit 5 (``LOST``) and the new ``ID``. Rows E1 to E4 are the
findings of the review of the plan's section on the change, and rows M1 to
M7 the items of the job. The last column names the run records:
``metal_change`` is the record of the change's stages and checks
(``runs/metal_change.rst``), ``release_1_4`` the release runs
(``runs/release_1_4.rst``) and ``liberty_hold_model`` the cause of the
models' hold pessimism (``runs/liberty_hold_model.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 27 22 26 20

   * - #
     - Finding or change
     - Figure or case
     - Fix
     - Covered by
   * - E1
     - A used flop on a gated leaf (the register unit's access gates, the
       memory test's gate) is clocked only on an access, so firmware that
       polls the local ``STATUS`` never sees ``LOST``, and a synchronizer
       there returns a value two reads old. A buffer hung on a full leaf
       makes 9 loads.
     - ``lost`` on the response gate's leaf; a poll of ``STATUS`` alone
       after the first drop.
     - The stage takes each flop's clock from a free-running leaf with
       room, found by tracing the leaves of the core register side's flops
       (``clknet_leaf_76_clk``, 2 to 3 loads) and of the status
       synchronizers (``clknet_leaf_4_reg_clk``, 3 to 5), and stops on a
       gated leaf or a full net.
     - Equivalence of the changed netlist with the patched RTL; the bench
       case ``lost`` polls the local ``STATUS`` alone; electrical check.
       ``metal_change``, ``release_1_4``
   * - E2
     - Every scan-enable leaf drives 8 pins, so a multiplexer select on the
       nearest leaf makes 9.
     - Both selects on a scan-enable leaf.
     - Both selects hang on spare_6_12_buffer, fed from ``net16336`` (1 to
       2 loads); the second synchronizer stage follows the first in the
       chain directly. Chain 5 grows from 1,373 to 1,376 flops.
     - Electrical check; scan shift simulation on the new lengths.
       ``metal_change``, ``release_1_4``
   * - E3
     - The released ECO stage mends antennas with diodes, and the router
       moves neighbouring wires and clock trunks, which shifts hold on paths
       that the change never named.
     - A branch of about a millimetre on a counter's bit 0.
     - The route stage holds every other net as special wires and routes
       the 46 touched nets alone; no diode (an antenna miss would be taken
       up a layer); the stages stop on a changed held net, a router or
       antenna violation or a changed cell, and the DEF comparison fails on
       any difference beyond the touched nets.
     - ``frozen`` (base layers, locked goals on cells), ``nets_rerouted``,
       ``antenna``, hold at fast; fault ``held_wire_moved``.
       ``metal_change``, ``release_1_4``
   * - E4
     - The register unit bench and the memory test power bench also expect
       ``ID`` 0x54424631, and the spare check fails every used spare input
       as not tied.
     - ``make check-spares`` on the changed layout.
     - The bench patch changes every bench that names the value; the spare
       check reads the change's record and takes its 19 cells as used.
     - Project checks on the 1.4 layout; fault ``spare_input_untied``.
       ``release_1_4``
   * - M1
     - Specification first.
     - ``doc/interface.rst``: ``STATUS`` bit 5 with latency and reset
       rules, ``ID`` of each layout. ``doc/plan.rst``, Metal-only change.
     - The netlist, spares, clocks, resets, scan, loads, timing,
       ``[frozen]`` settings and expected masks in the plan.
     - ``metal_change``
   * - M2
     - Patch of the RTL and benches.
     - ``eco/rtl.patch``, ``eco/bench.patch``; the sign-off bench on the
       1.3 RTL.
     - The patched bench checks ``ID``, ``LOST`` at 0 without loss, set
       within its latency of the first drop and overrun, kept through a
       register reset and a write of 1, cleared by the core reset.
     - Bench, coverage and mutants of the patched design; fault
       ``change_without_rtl``. ``release_1_4``
   * - M3
     - The ECO stage on a copy of the routed database.
     - 19 spare cells of groups 6_11, 6_12 and 7_11; 46 touched nets.
     - ``make eco`` (``flow/metal_change.tcl``, ``metal_route.tcl``,
       ``metal_finish.tcl``); the 1.3 DEF rebuilt first.
     - ``metal_change``, ``release_1_4``
   * - M4
     - Sign-off of the change.
     - ``signoff/beamformer_eco.toml``.
     - Locked limits, patched design and synthesis, ``[frozen]`` from the
       1.3 DEF, the new crossing listed.
     - ``release_1_4``
   * - M5
     - Project checks and records on 1.4.
     - Scan shift, reset-X, traces, floorplan, spares, LEF, abstract,
       models, hand-off SDC, DEF comparison, GDS layers.
     - ``make project-checks`` on the changed layout.
     - ``release_1_4``, ``metal_change``
   * - M6
     - The models read ``snap_valid``'s hold 0.280 ns below the flat block
       at slow (1.2: 0.138 ns), past the old bound of 0.25 ns.
     - Its port buffer sits 1.45 mm from the pin, so the port net carries
       0.224 pF (1.2: 0.102 pF), and the model loads the chip's driver with
       the receivers' 0.003 pF on early paths; with the whole net as that
       load the model reads +0.001 ns.
     - The cause lies in the layout, so the views and the check stay as
       they are and the bound stays at 0.30 ns with this reason in the
       Makefile. A layout that keeps the snapshot port's buffers at their
       pins is the fix for a later netlist.
     - ``liberty_hold_model``
   * - M7
     - Release 1.4 from an empty build folder.
     - See ``release_1_4``.
     - ``make signoff`` (the 1.3 database rebuilt, the change applied, its
       whole sign-off) and ``signoff run --release``.
     - ``release_1_4``

Reset crossings
---------------

Release 1.5 mends the way each domain saw the other's reset, in the same
metal-only change. Rows R1 to R6 are the findings and items of that work.
``reset_seen`` is its run record (``runs/reset_seen.rst``), and
``release_1_5`` the release runs (``runs/release_1_5.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 27 22 26 20

   * - #
     - Finding or change
     - Figure or case
     - Fix
     - Covered by
   * - R1
     - The register side saw the core reset through a reset synchronizer,
       whose clear asserts it asynchronously, and used it as data in the
       access sequence. Its fall reaches the sequence flops at different
       times.
     - Core reset 0.2 ns before the decode edge, ``local_done``'s copy
       late: every state bit 0, no ``reg_ack`` until a register reset. The
       opposite split acknowledges twice.
     - ``u_core_reset_seen`` is a plain two-flop synchronizer, and every
       use on the register side, the clears of its end of the handshake
       included, comes from it.
     - Register unit bench, reset during a core access (67 of 384 trials
       fail on the 1.4 RTL, none on 1.5); fault ``reset_seen_async``;
       equivalence. ``reset_seen``
   * - R2
     - The core side cleared its configuration registers with the register
       reset's asynchronous copy, and the writer, the detector and the beam
       pipeline read them as data.
     - A ``SCALE`` that changes bit by bit within a ``clk`` cycle.
     - ``u_reg_reset_seen`` is a plain two-flop synchronizer in ``clk``.
     - Crossing check with the narrowed entry (R5); equivalence.
       ``reset_seen``
   * - R3
     - With both copies synchronized, the core's end of the handshake still
       clears at once, so its cleared response toggle can reach the
       register side up to one cycle before ``core_up`` falls and look like
       the response.
     - The synchronizer's copy of the reset 39.9 ns late: a stale read, or
       a ``TABLE_HI`` write accepted with no word stored.
     - The finish cycle uses ``finish_in_reset | !core_up``.
     - The same bench case with the synchronizer delay; fault
       ``finish_without_core_down`` (40 failures); arrival of the reset at
       both first stages in the finish stage (2.121 and 3.829 ns against
       40 ns). ``reset_seen``
   * - R4
     - In the other direction the cleared request toggle can reach the core
       up to one ``clk`` cycle before ``reg_up`` falls and set ``act`` and
       the kind flags.
     - A register reset after a ``TABLE_HI`` or ``MBIST_CONTROL`` write with
       the request toggle at 1.
     - None needed: every effect of a request comes a cycle after the
       flags, and the clear from ``reg_up`` comes first.
     - Register unit bench, register reset with the link idle (80 trials,
       16 of them see the false request, none acts); fault
       ``control_write_uncleared``; paths from ``reg_up`` through the clears
       timed in the finish stage (worst 5.445 ns); arrivals 2.678 and 4.059
       ns against 9.708 ns. ``reset_seen``
   * - R5
     - The crossing entry of the two synchronized resets had scheme
       ``reset`` and the reason "clears the other domain's end of the
       handshake". The check does not follow a clear to the flop's output,
       so it never saw the data uses.
     - The crossing check of the 1.4 netlist passed.
     - Scheme ``synchroniser`` with the two first stages as the only
       destinations, in both sign-off configurations.
     - Crossing check: fails on the 1.4 netlist and, with the 1.3
       configuration, on the 1.3 netlist; passes on 1.5.
       ``reset_seen``
   * - R6
     - Release 1.5 from an empty build folder.
     - See ``release_1_5``.
     - ``make signoff`` and ``signoff run --release``.
     - ``release_1_5``
