Bound on the asynchronous resets
================================

The functional constraints bound each reset pin by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, as sign-off asks of an asynchronous input. The first bound was 2.5 ns, meant
for the wire from ``rst_n`` to the first stages of its synchronizer.

That bound does not stop there. A flop's clear has a timing arc to its output, so the bound runs on
through the synchronizer to every flop that the synchronized reset clears, and through the logic that
reads it. Synthesis, run before the covariance and solver units existed, found its latest path from
``rst_n`` to a ``reg_rdata`` register of ``u_regs`` and missed the 40 ns register clock by 0.11 ns on it
(``tools/log_excerpts.rst``).

The bound is now one core period, 9.708 ns, for both ``rst_n`` and ``reg_rst_n``. It covers the
assertion spreading from the pin to the last flop it clears, which a reset tree across the die meets with
room. The release is timed as before, by the recovery checks from the synchronizer's last stage.

.. list-table::
   :header-rows: 1

   * - Bound
     - Synthesis estimate
   * - 2.5 ns
     - reg_clk missed by 0.11 ns, path from ``rst_n``
   * - 9.708 ns
     - clk met with 0.31 ns to spare, no reset path among the latest
