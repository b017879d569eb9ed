Planted faults for the project's own checks
===========================================

The sign-off faults check plants each ``[[fault]]`` of
``signoff/beamformer.toml`` in a copy of the project and its build, runs
the fault's command there and requires it to fail and print the given
message, while the same command passes on a clean copy. Three faults cover
the checks that the project runs beside sign-off.

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted by
     - Command
     - Message
   * - ``ring_macro_turned``
     - ``tests/faults/turn_macro.sh`` turns ``u_ring1`` from FS (MX) to N
       (R0) in ``build/flow/9_final.def``
     - ``make -o build/flow/9_final.odb check-floorplan
       CHECK_DEF=build/flow/9_final.def``
     - ``FAIL  u_ring1 orientation R0 (plan MX)``
   * - ``scan_flop_skipped``
     - ``tests/faults/skip_scan_flop.py`` connects the next cell of the
       chain to the scan input of ``u_regs.u_filling1_sync.stage1`` in
       ``build/flow/9_final.v``, so that chain 5 is one flop shorter than
       the stitching report says
     - ``make -o build/flow/9_final.odb scan-shift``
     - ``SCAN SHIFT FAIL``
   * - ``beam_gate_swapped``
     - ``tests/faults/swap_gate.py`` swaps the gate that drives the data
       input of ``u_beam.u_output.beam_i[3]`` in ``build/flow/9_final.v``,
       here an inverter for a buffer
     - ``make traces``
     - ``TRACES DIFFER``

The floorplan and scan commands name the routed database with ``-o``,
so that make takes it as up to date. A fault's copy may hold only the
built files that the fault lists under ``needs``, and without ``-o`` make
would rebuild the layout from synthesis there.

Checks by hand
--------------

Each fault was planted in a copy of the worktree whose build folder held
only the files that the command reads, copied with their times. The same
commands were then run on the clean build.

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted copy
     - Clean build
     - Time of the command
   * - ``ring_macro_turned``
     - exit 2, 1 of 25 items failed
     - exit 0, ``floorplan check: all passed``
     - 17 s
   * - ``scan_flop_skipped``
     - exit 2, chain 5 wrong from cycle 1,481
     - exit 0, ``SCAN SHIFT PASS``
     - 69 s
   * - ``beam_gate_swapped``
     - exit 2, 7,125 trace lines against 4,118
     - exit 0, ``TRACES MATCH``
     - 4 min 20 s

The planted copies printed:

.. code-block:: text

   FAIL  u_ring1 orientation R0 (plan MX)
   floorplan check: 1 failed

   chain 5: 1480 flops, 778 of 1544 bits wrong, first at cycle 1481
   %Error: scan_shift_tb.sv:132: Assertion failed in scan_shift_tb: SCAN SHIFT FAIL

   \u_beam._42360_ driving \u_beam._16165_: sg13g2_inv_1 swapped for sg13g2_buf_1
   ihp and sky130: DIFFER, first differences:
     1,1073c1,1053
   TRACES DIFFER: IHP and sky130 netlists

In the scan fault the skipped flop leaves chain 5 with 1,479 flops, so
every bit arrives one cycle early and about half of them differ. In the
trace fault bit 3 of ``beam_i`` differs from the first traced cycle on
(``4adf`` against ``4ad7``), because the flop takes its own output back
inverted whenever it should hold.

Run of the faults check
-----------------------

The faults check ran alone on a build folder that held only the
synthesized IHP and sky130 netlists and the layout (2.5 GB):

.. code-block:: text

   signoff run signoff/beamformer.toml --only faults -j 4 --out build/signoff/traces-faults

.. code-block:: text

   PASS  faults       3 of 3 items passed, 520 s
   SIGNOFF PARTIAL beamformer (not signed off): 1 passed; not run: lock, design, ...

It took 8 min 40 s. Every clean copy passed, and in the copy of the trace
fault the sky130 netlist was taken as up to date, so nothing was
synthesized again.

Weaknesses
----------

* Each script finds its target by name (``u_ring1.u_macro``,
  ``u_regs.u_filling1_sync.stage1``, ``u_beam.u_output.beam_i[3]``). A
  layout that renames it, or that puts a kind of gate without a listed
  swap ahead of the beam flop, stops the build with a message, and the
  fault then fails instead of being caught.
* The trace fault takes about 5 minutes. Where the copy's sky130 netlist
  is older than the RTL, its synthesis adds about 4 minutes more.
* The floorplan fault tests the orientation item alone. The keep-out and
  channel items were seen to fail in ``floorplan_check.rst``.
* The scan fault shows a chain of the wrong length. A chain with its flops
  in another order but the same length still passes, because the test
  compares the bits that come out, not the order of the flops.
