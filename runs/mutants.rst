Mutants and coverage
====================

The sign-off function checks (``make signoff-function``: lock, design,
bench, coverage and mutants) were run twice on the RTL. The first run
failed the mutants check, and the second passed after the search peak
registers and two bench checks were added.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Coverage
     - Mutants, all modules (at least 26 of 30)
     - Mutants, control (at least 14 of 20)
   * - Before (RTL and bench of d8ddd56)
     - 15 of 15
     - pass
     - 25 of 30, fail
     - 16 of 20
   * - After (RTL of 5aa2b35, bench of e083aba)
     - 15 of 15
     - pass
     - 28 of 30, pass
     - 16 of 20

The first run's survivors in all modules were:

.. code-block:: text

   survivor 3: rtl/solver.v:253: bit 0 of the value after 'scale_out = 16'h8000;' stuck at 1
   survivor 4: rtl/register_host.v:89: 'link_open & !need_resend' stuck at 1
   survivor 6: rtl/correlator.v:122: u_corr.issue_sample[5] stuck at 0 in 'issue_sample == 7'd79'
   survivor 12: rtl/correlator_mac.v:29: u_corr.mac[5].u_mac.previous_q[6] stuck at 1
   survivor 27: rtl/correlator_delay.v:34: u_corr.u_delay.line[1055] stuck at 1

Survivors 12 and 27 change the correlator's metrics by a little, which the
ports showed only through detection. The ``PEAK`` and ``PEAK_WHERE``
registers now show each search's largest metric, and the bench compares
every search's peak with the model. A one-bit fault in one lane's
accumulator then fails nine of the eleven runs.

Survivors left, with the reason no test catches them:

* 3 (all): the negative saturation value of the solver's output. No case
  drives a weight or a forward unknown below -32,768, so the value of the
  clamp is not seen. The solver's unit test covers it (12 to 15% of its
  cases saturate).
* 6 (all): bit 5 of the correlator's sample counter is 0 in 79, and the
  counter never passes 79, so the mutant changes nothing that any input
  reaches. The proof did not settle it within its time.
* 96, 97, 101, 103 (control): a covariance write-out condition, the
  skid buffer's count without a reset, a covariance segment hold condition
  and the solver's issue flag. These have not been analysed yet. Each
  stays open until a directed test catches it or a proof shows that it
  changes nothing.

The second run took 494 s for the mutants at 4 threads. The whole
function check takes about ten minutes.
