Reset seen in the other domain
==============================

Releases 1.3 and 1.4 passed the crossing check, but each domain took
decisions on the other domain's reset from a copy whose assertion was
asynchronous. Release 1.5 mends it in the same metal-only change as
``LOST``.

Cause
-----

``u_core_reset_seen`` was a reset synchronizer in ``reg_clk`` whose clear
was the core's synchronized reset, so only the release of ``core_up`` was
synchronous. ``register_host`` used ``core_up`` as data in
``local_done``, ``core_done``, ``decode_to_core``, ``finish_in_reset``,
``resend_pending`` and the read data, and each flop of the one-hot access
sequence reads it through its own logic. A core reset that falls close to
a ``reg_clk`` edge reaches them at different times. If ``state_core``
takes the new value and ``state_idle`` the old one in the decode cycle,
every state bit is 0, and ``reg_ack`` never rises again until a register
reset, which also returns ``CONTROL``, ``THRESHOLD`` and ``SCALE`` to their
reset values. The opposite split acknowledges twice. In the core,
``u_reg_reset_seen`` cleared the configuration registers asynchronously to
``clk``, while the writer, the detector and the beam pipeline read them.

The crossing check passed both, because the crossing entry of the two
synchronized resets (scheme ``reset``, "clears the other domain's end of
the handshake") let the raw reset clear both stages of each synchronizer,
and the check does not follow a clear to the flop's output.

Fix
---

``eco/rtl.patch`` makes both reset-seen instances plain two-flop
synchronizers (module ``reset_seen``, scan bypass kept). Every use in a
domain, the clears of its end of the handshake included, comes from their
output. The core's end of the link still clears at once with the core's
own reset, so the register side finishes an access in the cycle in which
it sees the core go down as in reset (``finished_in_reset``). In the
layout each first stage takes the reset at its D pin, both stages' clears
go to constant-high nets, and the finish term takes two spare cells of
group 5_12 (``runs/metal_change.rst``). The crossing entry is now a
synchroniser whose only destinations are the two first stages.

Checks before and after
-----------------------

The bench case is the last case of the patched register unit bench
(``make eco-unit``, ``tb/README.rst``, Reset during a core access). The
release 1.4 figures come from the same bench on the 1.4 patch, the crossing
figures from ``signoff run --only crossings`` on the 1.4 and 1.3 netlists
(build at 7aafc93) and on the changed layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4
     - Release 1.5
   * - Reset during a core access, trials failed
     - 67 of 384
     - 0 of 384
   * - No ``reg_ack`` for the access or any later one
     - 12
     - 0
   * - Two acknowledges
     - 12
     - 0
   * - Read returned the last response
     - 16
     - 0
   * - ``TABLE_HI`` accepted with no word stored
     - 31
     - 0
   * - Crossing check with the narrowed entry
     - FAIL (1.3 configuration on 1.3: FAIL)
     - PASS, 1,354 crossings
   * - Crossing check with the old entry
     - PASS, 1,356 crossings
     - not run

On the 1.4 netlist the narrowed entry fails as follows:

.. code-block:: text

   FAIL  crossings    8 of 10 items passed, 90 s
           fail unlisted/func: 4 crossings with no [[crossing]] entry: u_core_reset.stage2 (clk) to
                u_regs.u_core_reset_seen.stage2 (reg_clk), u_reg_reset.stage2 (reg_clk) to
                u_regs.u_reg_reset_seen.stage2 (clk).
           fail synchroniser/u_core_reset.stage2: u_core_reset.stage2, u_reg_reset.stage2,
                u_regs.u_core_reset_seen.stage1, u_regs.u_reg_reset_seen.stage1: matches no crossing
                that an earlier entry has not taken

and on the changed layout it passes with ``synchroniser/u_core_reset.stage2:
2 crossings``. Two faults of the change's configuration plant the 1.4
synchronizer (``reset_seen_async``: 140 errors, hangs and double
acknowledges among them) and a finish cycle that ignores ``core_up``
(``finish_without_core_down``: 40 errors, all with the synchronizer
delay) in the patched copy.

Handshake after the fix
-----------------------

With both copies synchronized, the two ends of the handshake clear at
different times. The finish stage of ``make eco`` measures the reset's
arrival at the two first stages that decide each direction, with clear arcs
enabled because the handshake's path runs through a flop's clear, and
times every path from a reset-seen output through the clears:

.. code-block:: text

   reset                    first stage                                    arrival
   u_core_reset.stage2      u_regs.u_core_reset_seen.stage1$_DFF_PN0_/D      2.121
   u_core_reset.stage2      u_regs.u_response_sync.stage1$_DFF_PN0_/D        3.829
   u_reg_reset.stage2       u_regs.u_reg_reset_seen.stage1$_DFF_PN0_/D       2.678
   u_reg_reset.stage2       u_regs.u_request_sync.stage1$_DFF_PN0_/D         4.059

   from                                     worst end through the clears       setup
   u_regs.u_core_reset_seen.stage2          u_regs.u_response_sync.stage1/RESET_B     37.934
   u_regs.u_reg_reset_seen.stage2           u_regs.u_core.threshold[0]/RESET_B         5.445

Both spreads lie well within the receiving period (40 ns and 9.708 ns), so
the first stages take a reset at most one edge apart. A false response
then meets ``core_up`` low in its finish cycle, and a false request in the
core is cleared before any of its effects.

The register unit bench's register reset case gives ``u_reg_reset_seen``
a copy of ``reg_rst_n`` delayed by up to 9.6 ns. In 16 of its 80 trials
the cleared request toggle reached the core an edge before ``reg_up``
fell and set ``act``, and in none did ``table_we`` or
``test_control_write`` stand high at a ``clk`` edge or the configuration
take other than its reset values. On the 1.4 RTL, whose core end clears at
once, the false request never came, and the case failed on its own guard
against a window that never opens. The fault ``control_write_uncleared``
makes it fail four trials.

What was not checked
--------------------

The bench cases model the spread on ``core_up`` inside ``register_host``
and on each reset's path to its reset-seen synchronizer. It does not model
metastability itself, and it does not reach the core's readers of the
configuration, which the crossing check and equivalence cover. Where the
core answered before its reset, the case accepts the normal answer (160 of
384 trials on 1.5).
