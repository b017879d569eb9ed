Hold pessimism of the timing models at ``snap_valid``
=====================================================

Each hand-off timing model is written from the routed layout in a session that reads one corner's
libraries alone, and ``make check-liberty`` times it in a top level that holds only the model, with
its hand-off constraints, against the flat block's port slacks at the same corner. Every input pin of
a model carries a capacitance range, with the receivers alone as the low end and the whole routed
port net as the high end. Your timer loads the pin's driver with the low end on early paths and with
the high end on late ones, so the model reads no more slack than the block whatever drives the pin.

On the release 1.3 layout the slow models read the hold of ``snap_valid`` 0.280 ns below the flat
block (1.2: 0.138 ns), and the check's bound had been raised from 0.25 to 0.30 ns without a cause.
This run traced the figure on the existing 1.3 build, with its views unchanged.

What was seen
-------------

``make check-liberty`` on the 1.3 views gave these ranges for the functional models, and the scan
models read the same lowest figures:

.. code-block:: text

   692 slacks of 365 ports compared, model from -0.280 ns (snap_valid hold) to -0.007 ns (reg_rdata[8] setup) against the flat block
   692 slacks of 365 ports compared, model from -0.143 ns (snap_valid hold) to -0.005 ns (reg_ack setup) against the flat block
   692 slacks of 365 ports compared, model from -0.084 ns (snap_valid hold) to -0.004 ns (reg_rdata[15] setup) against the flat block

With both bounds set to 0, so that the check prints every port, the largest hold differences at
each corner belong to the three inputs with the longest port nets. The next input has a port net of
0.034 pF (``snap_data[22]``, -0.075 ns at slow).

.. list-table:: Model minus flat block, hold, functional and scan models alike (ns)
   :header-rows: 1

   * - Port
     - Port net at slow (pF)
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``snap_valid``
     - 0.224
     - -0.280
     - -0.143
     - -0.084
   * - ``snap_data[125]``
     - 0.140
     - -0.186
     - -0.099
     - -0.056
   * - ``snap_data[124]``
     - 0.114
     - -0.169
     - -0.093
     - -0.054

The worst hold path of ``snap_valid`` at slow runs from the port to
``u_writer.write_slot$_DFF_PN0_/D`` (sg13g2_sdfrbpq_1) through the port buffer ``input239``
(sg13g2_buf_1), ``u_writer._0873_`` (sg13g2_nand2_1) and ``u_writer._0875_`` (sg13g2_a22oi_1). Its
input delay counts from the reference register ``u_factor_ram.rdata[10]$_DFF_P_/CLK`` at its early
arrival of 1.564 ns, and the capture clock reaches ``write_slot`` late at 1.616 ns. The flat block
and the model read it as follows:

.. code-block:: text

   flat     Cap      Slew     Delay      Time
                              0.0000    1.5637 v input external delay
            0.2236   0.3019   0.2489    1.8126 v snap_valid (in)
                     0.3467   0.0000    1.8126 v input239/A (sg13g2_buf_1)
                              0.1973    2.0100 v input239/X (sg13g2_buf_1)
                                        0.8933   slack (MET)

   model                      1.5640    1.5640 v input external delay
            0.0032   0.0278   0.0034    1.5674 v snap_valid (in)
                              0.7872    0.9537   library hold time
                                        0.6138   slack (MET)

Both sessions count the input delay from the same register and time, and each read the libraries of
its own corner only. The log of the slow view reads ``sg13g2_stdcell_slow_1p08V_125C.lib`` and the
three SRAM views of that corner and no other.

Cause
-----

The pessimism comes from the routed port net. The port buffer ``input239`` is placed at
(1449.1, 1043.3) um, beside the writer's gate that it drives, while the ``snap_valid`` pin sits on
the west edge at (0.4, 800.9) um. The buffer is added at the port before global placement
(``flow/global_place.tcl``), which is free to move it towards its only load. The port net is
therefore 1.70 mm long (1,452 um on Metal5 and 242 um on Metal4), with 0.220 pF of wire and
0.9 kOhm at slow.

In the flat block the port driver of the constraints (sg13g2_buf_4) charges this wire through its
resistance, which takes 0.249 ns and leaves 0.35 ns of slew at the buffer. In the model the same
driver sees only the receivers' 0.0032 pF on the early path, so it takes 0.003 ns and leaves 0.03 ns
of slew. The driver accounts for 0.245 ns of the 0.280 ns, and the faster edge into ``input239``
accounts for the rest. ``snap_data[124]`` and ``snap_data[125]`` follow the same pattern. Their hold
buffers (``hold19234``, ``hold19206``) and port buffers (``input74``, ``input75``) sit at x = 885 to
893 um, so 0.90 mm of wire lies between each pin and its first cell.

The low end of the range was raised in scratch copies of the slow functional model, and the
difference closes as the low end approaches the whole net:

.. list-table:: ``snap_valid`` hold against the low end of its range, slow (ns)
   :header-rows: 1

   * - Low end (pF)
     - 0.0032
     - 0.02
     - 0.05
     - 0.10
     - 0.15
     - 0.18
     - 0.2235
   * - Model minus flat
     - -0.280
     - -0.255
     - -0.213
     - -0.143
     - -0.084
     - -0.049
     - +0.001

With the low end set to the whole net on every input pin of all six models, the three ports come
within 0.008 ns of the flat block at every corner and in both modes. The corner, the clock
latencies and the arcs of the views therefore agree with the flat block, and the whole difference
lies in the early load of these port nets. The same copies read 0.008 ns of optimism at
``snap_data[125]`` hold, and 0.013 ns on the setup of many snapshot inputs. The setup optimism comes
from the ``clk`` pin alone, as a copy with only that pin changed showed (267 differences above the
5 ps bound). The receivers-alone low end is needed there.

The pessimism has followed the length of this one net in every release. The capacitances below are
the high ends of ``snap_valid`` in the committed model of each release:

.. list-table:: ``snap_valid`` port net and hold pessimism, slow
   :header-rows: 1

   * - Layout
     - Port net (pF)
     - Model minus flat (ns)
   * - Release 1.0
     - 0.106
     - -0.138
   * - Release 1.1
     - 0.148
     - -0.182
   * - Release 1.2
     - 0.102
     - -0.138
   * - Release 1.3
     - 0.224
     - -0.280

Fix
---

The views and the check are unchanged. Any low end above the receivers' capacitance depends on the
driver: a chip driver that switches faster than the port buffer of the constraints sees less of the
wire, and the model would then read its early arrivals too late. The bound of ``make
check-liberty`` stays at 0.30 ns, and the Makefile now gives this reason beside
``LIBERTY_PESSIMISM``.

The pessimism should leave the model when the layout keeps the port buffers of the snapshot port at
their pins, because the long wire then lies behind the buffer, inside the model. That is a change of
the global placement stage for a later layout, and it was not made here.

.. list-table:: Checks on the unchanged 1.3 views
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-liberty`` (bound 0.30 ns)
     - PASS in all six models, -0.280 ns at ``snap_valid`` hold at slow
   * - ``make check-liberty LIBERTY_PESSIMISM=0.25``
     - FAIL in both slow models, ``snap_valid hold: model 0.614 ns, flat 0.893 ns, off by -0.280 ns``
   * - Fault ``optimistic_model_arc`` on a copy of the views
     - caught, ``snap_data[69] hold: model 0.523 ns, flat 0.510 ns, off by +0.013 ns``
   * - ``make check-lef``
     - PASS
   * - ``make check-handoff-sdc``
     - PASS, 6 files

The fault's 30 ps shift still rests on 17 ps of pessimism at ``snap_data[69]``, so its entry was
left as it is.

Not checked
-----------

No views were written again and no layout was built with the buffer at its pin, so the pessimism of
such a layout is not measured. The release 1.0 to 1.2 figures come from their records and committed
models, whose layouts were not opened here. The setup of ``snap_valid`` reads 0.167 ns pessimistic
at slow. With every low end raised it reads 0.035 ns, so most of it is the early load of the ``clk``
pin on the capture clock and the rest the lumped port net on the late side. It was not traced
further.
Sign-off was not run.
