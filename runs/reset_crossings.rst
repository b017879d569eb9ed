Reset crossings
===============

The whole sign-off run ``signoff_full`` failed two items of the crossing
check, both in the functional mode:

.. code-block:: text

   reset/rst_n  rst_n to core_idle_q: stage 1 of 2 (core_idle_q) must feed one flip-flop of its
                own clock and nothing else, and feeds u_regs.u_core.response_data[0], ...
                and 1154 more
   reset/u_core_reset.stage2  u_core_reset.stage2 to u_regs.u_host.access_launched: stage 1 of 2
                (u_regs.u_host.access_launched) must feed one flip-flop of its own clock ...

Cause
-----

The check follows a raw reset through the netlist with ``scan_mode`` held
at 0 and expects it to reach only the flops of its synchronizer. In the
routed netlist of ``signoff_full`` the reset of the 1,236 core flops came
from this pair of cells, not from the bypass mux alone:

.. code-block:: text

   sg13g2_mux2_1   _3281_  X = scan_mode ? rst_n : u_core_reset.stage2
   sg13g2_a21oi_2  _3282_  Y = !((u_core_reset.stage2 & rst_n) | _3281_.X)

Synthesis had added the redundant term ``stage2 & rst_n`` to the bypass
mux. The result is the same function, but the case analysis on
``scan_mode`` cannot block ``rst_n`` through the second cell, so the pin
had a path to every core flop. The register side showed the same pattern in
``u_regs.u_core_reset_seen``: the term of the core's synchronized reset and
the second stage reached the data inputs of 84 ``reg_clk`` flops through
``core_up``, which the register handshake reads as data.

Fix
---

The bypass is now one kit cell behind a per-kit wrapper, ``reset_mux``
(``sg13g2_mux2_1`` on IHP, ``sky130_fd_sc_hd__mux2_1`` on sky130), which
synthesis keeps like the clock-gate cells (commit f045131). The register
unit test and the eleven testbench runs pass on the new RTL. The netlist
holds four such cells, and the reset nets of the core and register flops
now start at them.

Result
------

The layout of the new RTL was run through the crossing and constraint
checks alone (``signoff run --only crossings,sdc``, out folder
``build/signoff/reset_fix``, layout of commit dfdfb24). Every crossing
item passed, and ``sdc`` passed 21 of 21 items. The run failed only on the
two pending rows that nothing failed under any more, which were then
removed from ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff_full``
     - After the fix
   * - ``reset/rst_n``
     - fail, 1,320 flops reached
     - pass, 4 crossings (each pin into the two stages of its synchronizer)
   * - ``reset/u_core_reset.stage2``
     - fail, 84 flops reached
     - pass, 4 crossings (each synchronized reset into the two stages of the other domain's copy)
   * - Crossings found
     - 1,874
     - 480
