Scan shift on the routed netlist
================================

``scripts/scan_shift.sh`` builds the routed netlist (``build/flow/9_final.v``, fill cells left
out) in Verilator with cell models that Yosys writes from the typical Liberty, the clock gate's model
from ``tb/scan_shift_tb.sv`` (Liberty gives it no function) and empty SRAMs. The testbench holds
``scan_mode`` and ``scan_en`` high, runs both clocks in phase at 40 ns from a random start state,
feeds each chain a pseudo-random sequence for twice the longest chain plus 64 cycles, and compares
``scan_out[k]`` with the bit sent into ``scan_in[k]`` as many cycles earlier as the chain has flops.
The lengths come from the stitching report ``build/flow/reports/scan_chains.txt``. Building takes
about 80 seconds and the run well under a second.

.. code-block:: text

   scan shift: 8 chains, longest 1465 flops, 2994 cycles at 40.0 ns
   chain 0: 1464 flops, 1530 bits out as sent
   chain 1: 1465 flops, 1529 bits out as sent
   ...
   chain 5: 1464 flops, 1530 bits out as sent
   chain 7: 1465 flops, 1529 bits out as sent
   SCAN SHIFT PASS

Chain 5 passes its lockup latch without losing or adding a bit, so the latch holds the last
``reg_clk`` flop's data for the low half of the cycle as intended.

A broken chain
--------------

To see the test fail, it was run once with ``BREAK_CHAIN=3``, which ties the scan input of the last
flop of chain 3 low in a copy of the netlist. It exited with 1:

.. code-block:: text

   chain 2: 1464 flops, 1530 bits out as sent
   chain 3: 1465 flops, 802 of 1529 bits wrong, first at cycle 1465
   chain 4: 1465 flops, 1529 bits out as sent
   %Error: scan_shift_tb.sv:132: Assertion failed in scan_shift_tb: SCAN SHIFT FAIL

Not covered: the clock trees run with no delay, so the test shows the connections of each chain and
its length, not its hold margins. Those are timed in the shift mode at both corners.

The same test on the layout of commit 44b47d6 (11,835 flops, chains of
1,479 or 1,480) printed ``SCAN SHIFT PASS`` for all 8 chains.
