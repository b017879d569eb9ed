Hand-off timing models and constraints
======================================

This run rebuilt the timing models and hand-off constraints of the release layout (commit c228db1)
with ``make views`` and held them to the flat block with ``make check-liberty`` and ``make
check-handoff-sdc``. The models read more slack than the flat block at some ports, up to 45 ps on
this layout and 58 ps on the layout of ``views``. That is close to the 50 ps hold uncertainty, so a
chip could have passed a hold path at the block's pins that the block itself fails. The hand-off
SDC files also held Tcl variables, ``if`` blocks, the SRAM output pins and ``set_max_fanout`` on the
design, none of which exist against the model, and the scan files had an empty test-controls
heading.

Cause
-----

Each port budget counts from the clock arrival of one reference register, the one nearest the mean
latency. The flat slacks that the check compares against were taken in the layout session with port
delays whose reference register was chosen when the constraints were read, before the parasitics.
The hand-off file stated the latency of the register chosen after extraction. The two registers were
not the same. At typ, for example, the flat block counted ``snap_data[43]`` from a register with a
late arrival of 1.284 ns, while the hand-off delay used 1.245 ns:

.. code-block:: text

   flat   3.9000    5.1838 v input external delay       slack 4.5773
   model  5.1450    5.1450 v input external delay       slack 4.6191   (+0.042)

Neither register was the one that sign-off takes. Sign-off reads the constraints after its own
extraction in OpenSTA, whose helper ranks the registers differently from the layout tool's copy
(``u_cov.hold0_re[20]`` at slow in the release run, against ``u_corr.u_delay.line[1351]``). The
layout tool's timer also counted output budgets from an earlier arrival of the reference register
than OpenSTA does, which showed as 0.13 ns less flat slack at ``beam_valid`` at slow.

The other suspects were measured and are not the cause. The model's setup and hold arcs already
carry the block's 5% derates, and its delay arcs carry none, so the hand-off derates apply exactly
once. OpenSTA gives no reconvergence credit between the reference register and a port register
(0.000 in every path read). The driving cell is left out of the model, as before.

Fix
---

``flow/views.tcl`` now extracts first and writes only the models, the parasitics and the
constraint sets of each mode. ``flow/handoff_timing.tcl`` then reads the routed netlist, the
extraction and the block's own constraints in OpenSTA for each corner and mode, in the order that
sign-off uses. The flat port slacks, the reference registers and their early and late latency, and
the hand-off file all come from that one session. Setup budgets use the reference register's late
arrival and hold budgets its early one, at inputs and outputs alike, because that is how the timer
applies a reference pin.

The hand-off files are plain SDC: clocks, uncertainty, case analysis, drivers, loads, derates, port
delays as numbers, and the reset bounds. Variables are written out, and the helper, the SRAM pin
limit, the fanout rule and the clock-crossing exceptions, which match nothing in the model, are
left out. The shift files hold ``scan_en`` and ``scan_mode`` high by case analysis, carry the test
controls' 10 ns budget for the capture cycle, and say how to time that cycle. They keep the name
``beamformer_scan_*`` because the scan model covers the capture paths as well as shift, and the
committed views, the sign-off ``[[rebuilt]]`` entries and the integration notes name them so.

Port nets
---------

Budgets from one session left up to 14 ps of optimism, and 49 to 80 comparisons in each model above
5 ps. What was left came from the port nets. The model writer puts the whole routed port net on the
input pin as one capacitance, and a chip's driver sees it as a lumped load. In the flat block the
port buffer drives the routed net, whose resistance shields part of the wire, so the buffer switches
faster. ``snap_valid`` runs 0.106 pF of wire to its input buffer, and the lumped load made the data
33 ps later in the model, which read as 14 ps of hold at slow. The ``reg_clk`` pin carries 0.060 pF,
which put the register-side clock 7 to 8 ps late in the model (``reg_ack`` and ``reg_rdata`` hold,
``reg_addr``, ``reg_wdata`` and ``reg_write`` setup).

The driver's real load lies between the receivers' pin capacitance alone and the whole net.
``flow/views.tcl`` now writes the receivers' capacitance as the low end of each input pin's
``rise_capacitance_range`` and ``fall_capacitance_range``, clock pins included, and keeps the whole
net as the high end. The timer loads the driver with the low end on early paths and the high end on
late ones, so each side of the model is bounded from the safe side. The layout is unchanged.

Results
-------

``make check-liberty`` now bounds the optimism at 5 ps. No port of any model reads more slack than
the flat block.

.. list-table:: Model against the flat block, worst optimistic and worst pessimistic port (ns)
   :header-rows: 1

   * - Mode, corner
     - Release 1.0
     - Budgets from one session
     - With capacitance ranges, highest
     - With capacitance ranges, lowest
   * - func, slow_1p08V_125C
     - +0.020 (``snap_valid`` hold)
     - +0.014 (``snap_valid`` hold)
     - -0.004 (``beam_q[15]`` setup)
     - -0.138 (``snap_valid`` hold)
   * - shift, slow_1p08V_125C
     - +0.020 (``snap_valid`` hold)
     - +0.014 (``snap_valid`` hold)
     - -0.000 (``scan_out[2]`` setup)
     - -0.138 (``snap_valid`` hold)
   * - func, typ_1p20V_25C
     - +0.042 (``snap_data[43]`` setup)
     - +0.013 (``snap_valid`` hold)
     - -0.003 (``snap_ready`` setup)
     - -0.070 (``snap_valid`` hold)
   * - shift, typ_1p20V_25C
     - +0.045 (``scan_in[5]`` setup)
     - +0.013 (``snap_valid`` hold)
     - -0.000 (``scan_out[4]`` setup)
     - -0.070 (``snap_valid`` hold)
   * - func, fast_1p32V_m40C
     - +0.007 (``snap_data[100]`` setup)
     - +0.009 (``snap_valid`` hold)
     - -0.002 (``beam_ready`` setup)
     - -0.037 (``snap_valid`` hold)
   * - shift, fast_1p32V_m40C
     - +0.011 (``scan_in[5]`` setup)
     - +0.009 (``snap_valid`` hold)
     - -0.000 (``scan_out[4]`` setup)
     - -0.037 (``snap_valid`` hold)

The release 1.0 figures are those of the old models against the flat slacks of this run's session.
The price is pessimism on the hold side of the longest port nets: ``snap_valid`` reads 0.138 ns
less hold slack at slow and 0.037 ns less at fast than the flat block, and ``snap_data[121]`` 0.122
and 0.035 ns. Of the 692 slacks of the slow functional model, 2 lie more than 0.1 ns below the flat
block, 95 between 0.05 and 0.1 ns, 49 between 0.02 and 0.05 ns, and 546 within 0.02 ns. A chip pays
for this in hold buffers only where its own path to such a pin is that short. The flat block's worst slack in this run is
+0.796 ns setup and +0.320 ns hold at slow, and +0.105 ns hold at fast.

.. code-block:: text

   beamformer_func_slow_1p08V_125C: capacitance range from the receivers alone on 251 input pins
   692 slacks of 365 ports compared, model from -0.138 ns (snap_valid hold) to -0.004 ns (beam_q[15] setup) against the flat block
   LIBERTY CHECK PASS
   ...
   HANDOFF SDC READ beamformer_scan_typ_1p20V_25C.sdc: 21 commands
   HANDOFF SDC PASS: 6 files

The release hand-off files fail the new check, for example:

.. code-block:: text

   beamformer_func_slow_1p08V_125C.sdc:32: 'if' is not a plain SDC command
   beamformer_func_slow_1p08V_125C.sdc:39: 'set_max_fanout' is not a plain SDC command
   beamformer_func_slow_1p08V_125C.sdc:47: 'get_pins' is not a port or clock query
   HANDOFF SDC FAIL: 2 of 2 files

Bad inputs
----------

A copy of the slow functional model with the ``snap_data[43]`` hold arc made 20 ps optimistic in
both tables (``tests/faults/optimistic_arc.tcl``) failed the model check with ``snap_data[43] hold:
model 0.894 ns, flat 0.880 ns, off by +0.014 ns``. An optimistic error at a port is caught only where
it exceeds that port's pessimism by 5 ps, so the same 20 ps on ``snap_valid`` hold, which reads
0.138 ns pessimistic at slow, would pass. A line on ``u_*.u_macro/A_DOUT[*]`` added to a hand-off
file (``tests/faults/internal_sdc.tcl``) failed the SDC check with ``'get_pins' is not a port or
clock query`` and the timer's own ``pin 'u_*.u_macro/A_DOUT[*]' not found``. Run with no files, the
SDC check fails with ``no hand-off constraints``. Both damages are sign-off faults
(``optimistic_model_arc``, ``internal_handoff_sdc``).

Not checked
-----------

The hand-off files were read against the models in OpenSTA only. The scan models are compared with
``scan_en`` and ``scan_mode`` free, as the capture cycle has them, so the shift case analysis itself
is checked only for being read cleanly. The flat slacks come from the views' own extraction (the
nominal one scaled by 1.12 and 0.88), not from sign-off's. On that extraction sign-off's reference
registers of the release run lie within 4 ps of this run's at slow (``u_cov.hold0_re[20]`` early
1.757 ns, late 1.942 ns, against 1.761 and 1.946 ns for ``clk``, and 0.3 ps apart for ``reg_clk``),
so hold at the ``clk`` inputs reads up to 4 ps less in sign-off than in the hand-off files.

The faults and rebuilt groups were run again on the views with the capacitance ranges; their result
is in ``runs/release_1_0_1.rst``.
