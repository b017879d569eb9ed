Mutants and coverage
====================

The sign-off function checks (``make signoff-function``: lock, design,
bench, coverage and mutants) were run twice on the RTL. The first run
failed the mutants check, and the second passed after the search peak
registers and two bench checks were added. Two more runs at the RTL freeze
are recorded below, under `Survivors at the RTL freeze`_.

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

Survivors at the RTL freeze
---------------------------

The function checks were run twice on the RTL of f045131, which puts each
reset bypass into one mux cell (``reset_mux``), with the bench of this
record before and after its new tests::

    signoff run signoff/beamformer.toml -j 4 --out build/signoff/mutants_before --only lock,design,bench,coverage,mutants
    signoff run signoff/beamformer.toml -j 4 --out build/signoff/mutants_after --only lock,design,bench,coverage,mutants

The first attempt of the "before" run stopped before any mutant was
simulated, because one run failed with no mutant on:

.. code-block:: text

   error run: with no mutant on, run test=reset_min,seed=10,verilator+rand+reset+2 of beamformer_tb
   does not pass on the RTL as Yosys reads it: BENCH FAIL: 2 errors in test reset_min, after:
   ERROR at 1858.600 ns (clk 191): first reset: register 0x0d reads 0x399d7726, expected 0x00000000

In that build's random start state the second stage of ``u_core_reset``
was 0, so ``core_rst_n`` was low from the start and never fell. ``PEAK``
and ``PEAK_WHERE`` sit behind a clock gate that was closed, so they saw
neither a reset edge nor a clock edge and kept their random values. A
probe in a copy of the bench showed ``core_rst_n`` and ``stage2`` at 0 at
time 0. Silicon clears these registers, because an asynchronous reset acts
on its level, so this is a fault of the two-state simulation, not of the
RTL. The bench now starts every run in scan mode with both reset pins
high and leaves scan mode a quarter period before the first reset, so that
every internal reset falls whatever the start state. The "before" run was
then made with this change alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Coverage, lines and branches
     - Mutants, all modules (at least 26 of 30)
     - Mutants, control (at least 14 of 20)
     - Mutants time
   * - Before (11 runs)
     - 15 of 15
     - 99.05%, 98.35%
     - 27 of 30 (90.0%)
     - 16 of 20 (80.0%)
     - 571 s
   * - After (12 runs)
     - 16 of 16
     - 99.26%, 98.61%
     - 29 of 30 (96.7%)
     - 17 of 20 (85.0%)
     - 520 s

The "before" run left seven survivors. Survivor 25 is new with the mux
cell, and the other six are those of the last whole sign-off run:

.. code-block:: text

   survivor 3 (all): rtl/solver.v:253: bit 0 of the value after 'scale_out = 16'h8000;' stuck at 1
   survivor 6 (all): rtl/correlator.v:122: u_corr.issue_sample[5] stuck at 0 in 'issue_sample == 7'd79'
   survivor 25 (all): rtl/ihp/reset_mux.v:10: u_regs.u_core_reset_seen.u_bypass.scan_mode stuck at 0
                      at pin S of u_reg_reset.u_bypass.u_cell
   survivor 96 (control): rtl/covariance.v:799: u_cov.op_wo stuck at 1
   survivor 97 (control): rtl/beam_output.v:78: u_beam.u_output.count is never reset
   survivor 101 (control): rtl/covariance.v:948: '...' stuck at 1 as the condition, in the logic of u_cov.hold_seg
   survivor 103 (control): rtl/solver.v:929: u_solver.issue stuck at 1 as the condition of 'if (issue) begin',
                           in the logic of u_solver.q_kind

Tests added
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Survivor
     - Test
     - Result
   * - 3
     - New case ``saturate`` and run ``late_channel``. With ``load_shift``
       15 the loading is 1, and the model clamps 8 weight parts, 3 forward
       unknown parts and 3 factor entries below -32,768.
     - Caught by ``late_channel``. The mutant's weights are one LSB high,
       and the beam differs from the model from sample 3 on (177 of 512
       samples differ in the model).
   * - 25
     - ``reset_min`` ends in scan mode: an ``ID`` read held across the
       release of ``reg_rst_n`` must be answered at the third ``reg_clk``
       edge, and a snapshot offered across the release of ``rst_n`` must be
       taken at the second ``clk`` edge.
     - Caught by both ``reset_min`` runs: the answer comes at the fifth
       edge, behind the synchronizer.
   * - 96
     - ``late_channel`` fills channel 1 in bursts of 20 snapshots a cycle
       apart while channel 0's candidate is in covariance. The writer takes
       the ring first, so each burst stops ``u_cov`` in the middle of a
       pass.
     - Caught by ``late_channel``. With ``mul_wo`` always 1 the write-out
       restarts after every slot and runs to its end in a gap of about 20
       cycles, so a pass is counted twice. The beam is wrong from sample 0.
   * - 97
     - ``core_reset`` now holds ``beam_ready`` low for 16 cycles from a
       sample inside a visit before the reset, and every run checks that
       the first sample after a core reset carries ``beam_first``.
     - Not caught, and no test can catch it (see below). The same test
       catches a ``count`` that is left out of the reset branch and holds
       its value through the reset.

The mutants check names ``late_channel`` for 3 and 96 and ``reset_min``
with seed 23 for 25 in ``mutants.csv``. Each test was also checked by hand
on a copy of the RTL with the mutation applied (in ``build/mutant_copies/``,
run with ``BENCH_DESIGN``). All twelve runs pass on the RTL.

.. list-table:: Hand checks on mutated copies
   :header-rows: 1

   * - Copy
     - Mutation
     - Runs that fail
   * - m3
     - ``scale_out = 16'h8001`` on negative overflow
     - ``late_channel`` only
   * - m25
     - ``.scan_mode(1'b0)`` on ``u_reg_reset``
     - both ``reset_min`` runs
   * - m96
     - ``mul_wo <= 1'b1``
     - ``late_channel`` only
   * - m97
     - ``count`` in its own register with no reset, as the tool has it
     - none
   * - m97_hold
     - ``count`` left out of the reset branch, so that it holds
     - ``core_reset`` (2 samples in the skid buffer at the reset)
   * - m101
     - ``hold_seg <= mul_seg - 2'd1`` in every cycle
     - none
   * - m103
     - ``q_kind <= n_kind`` in every cycle of the gated clock
     - none

Survivors that remain
~~~~~~~~~~~~~~~~~~~~~

Four survivors change nothing that any legal input sequence can reach.
They stay listed as survivors, because the mutants check's own proof does
not settle them. The arguments below were first made by reading the RTL.
Each now also has a formal proof on its unit alone, described under
`Proofs of the survivors`_.

Survivor 6. ``issue_sample`` is cleared by the reset and by
``search_take`` (``correlator.v`` lines 348 and 355), and otherwise only
counts up by one and wraps to 0 at 79 (lines 365 to 372), so it never
exceeds 79. The mutant compares ``{issue_sample[6], 0,
issue_sample[4:0]}`` with 79 on line 122, which differs from the original
only at 111. SymbiYosys proved both ``issue_sample <= 79`` and the equality
of the mutated and the original ``final_sample`` by k-induction (depth 4,
yices) on ``correlator.v`` with the outputs of its lane, slot, delay and
metric instances left free and the clock gates passing the clock. A bounded
check of ``issue_sample <= 2`` failed at step 25, so the assertions are
live. That harness was not kept.

``scripts/prove_survivor6.sh`` (``make survivor6-proof``, run by the test
command) now holds the proof. It adds the two assertions to a copy of
``correlator.v``, cuts every instance inside the correlator out so that
their outputs are free, starts in reset, and proves both by induction
(SymbiYosys, yices, depth 4), then runs a bounded check of
``issue_sample <= 2``, which must fail. On the RTL of f045131 the proof
passed in under a second and the bounded check failed in step 25. With the
copy's counter wrapping at 111 in place of 79 (``BAD_WRAP=111``) the proof
ended undecided (the counterexample is over 80 cycles deep) and the script
failed, as it must for anything but a proof. The mutants check itself still
lists 6 as a survivor, since its own proof did not settle it.

Survivor 97. The tool ties the reset of ``count`` off, so the register
keeps its clock during a reset (``beam_output.v`` lines 78 to 93). While
``rst_n`` is low, ``beam_valid`` is 0 (line 111), so ``port_free`` is 1
and ``take_skid`` is 1 whenever ``count`` is not 0 (lines 64 to 67).
Nothing is pushed, because ``arrive`` is ``pipe_valid[10]`` of the beam
unit, which the reset clears. ``count`` therefore falls by one each cycle and is 0 after at
most 8 of the 16 ``clk`` cycles that a reset lasts at least. The moves of
the skid buffer during the reset touch only registers that are held in
reset (``read_pointer``, ``beam_valid``, ``stamp``) or that sit on
``gclk``, whose enable ``gate_enable`` is cleared by the reset
(``beam_unit.v`` line 407). The probe in m97_hold counted 2 samples in the
skid buffer when ``core_reset`` asserts ``rst_n``, and the m97 copy passed
every run.

A formal check of 97 was tried and did not settle. SymbiYosys compared
``beam_output`` with a copy whose ``count`` has no reset, both fed the same
inputs, with resets of at least 16 ``clk`` cycles, ``arrive`` and the
gate enable held low in reset, and the gate open whenever a sample arrives
or waits. With independent start states, the port's data was asserted
equal only under ``beam_valid``. The first version, without the gate
assumption, failed in step 34, where a sample reached the port with the
gate closed. That cannot happen in the beam unit, whose gate enable
includes every pipeline flag. With the assumption added, the IC3 engine
(``abc pdr``) ran 15 minutes without a result, both from independent start
states and from all-zero ones. The harness was not kept, and 97 rests on
the reading above.

Survivor 101. ``hold_seg`` and ``hold_pass`` are read only in the address
of ``WRITE_HOLD`` (``covariance.v`` line 573). The mutant loads
``mul_seg - 1`` in every cycle instead of at the capture on line 948. The
two differ at a hold write only if ``mul_seg`` changed between the capture
and the write. ``mul_seg`` follows ``cur_seg`` two cycles later (lines 844
and 861), and ``cur_seg`` changes only when snapshot 20, 40, 60 or 0 is
entered. ``hold_ok`` (line 504) keeps snapshots 20, 40 and 60 out while a
hold is waiting. Snapshot 0 of the next pass waits for ``written_ok``
(line 505), that is for the end of the pass's write-out, and a new
candidate starts only after all four write-outs. ``WRITE_HOLD`` comes
before ``WRITE_PASS`` in the port order (lines 546 and 548), so no
write-out ends while a hold waits. The address is therefore the same in
every hold write, whatever the grants of the ring, reference and
covariance ports.

Survivor 103. The solver is port 0 of ``u_covram_arbiter``, the highest
priority (``beamformer.v`` lines 528 and 539), so ``covram_gnt`` equals
``covram_req = q_valid & q_read`` (``solver.v`` line 808), and ``q_take``
(line 411) equals ``q_valid``. ``q_valid`` is then 1 in a cycle exactly
when ``issue`` was 1 in the cycle before (lines 757 to 761). The mutant
loads ``q_kind`` in cycles without ``issue`` too, so its value differs only
in cycles with ``q_valid`` at 0. It reaches ``p1_kind`` two cycles later
with ``p1_valid`` at 0 (lines 764 and 765), and ``p1_kind`` is read only
under ``p1_valid`` (lines 766 and 997) or in ``shift_code`` (line 864),
whose result is used under ``p1_valid`` or in ``S_SCALE``, where
``scaling`` selects ``escale`` regardless. The gated clock of these stages
runs in every state that issues, and the solver leaves those states only
with an empty pipeline (``pipe_busy``), so the kinds and the valid flags
move together.

Proofs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~

Each survivor has a script that proves the core of its argument by
induction on its unit alone (SymbiYosys, smtbmc with yices), with the
inputs of the unit free except for the assumptions in the table. Each
script starts in reset, changes a copy of the RTL in the build folder and
finds the registers it needs by name. Each was also seen to fail once on a
changed copy or a wrong assumption. All four run in the test command.

.. list-table::
   :header-rows: 1
   :widths: 8 22 26 22 22

   * - Survivor
     - Script and target
     - What is proved
     - Assumptions
     - Seen to fail
   * - 6
     - ``prove_survivor6.sh``, ``survivor6-proof``
     - ``issue_sample <= 79``, and the mutant's ``final_sample`` equals
       the original's
     - None beyond the free instances
     - Bounded check of ``issue_sample <= 2``, step 25
   * - 97
     - ``prove_survivor97.sh``, ``survivor97-proof``
     - In the mutant, ``count`` is 0 in the first cycle after every
       reset of at least 16 ``clk`` cycles, from any start value
     - While ``rst_n`` is low, ``arrive`` is 0 and the gated clock does
       not run
     - Resets of 14 cycles admitted: counterexample in step 14, with
       ``count`` at 1 after the release
   * - 101
     - ``prove_survivor101.sh``, ``survivor101-proof``
     - At every ``WRITE_HOLD`` the mutant's ``hold_seg`` and
       ``hold_pass`` equal the unit's
     - ``scan_en`` is 0. The ring, reference and covariance grants are
       free.
     - ``hold_ok`` always 1: counterexample in
       step 125, where snapshot 40 is entered while the hold of segment 0
       still waits. With ``LONG=1``, ``written_ok`` always 1:
       the hold address differs in step 248
   * - 103
     - ``prove_survivor103.sh``, ``survivor103-proof``
     - The mutant's ``q_kind``, ``p0_kind`` and ``p1_kind`` equal the
       solver's in every cycle in which that stage is valid, and its
       ``shift_code`` equals the solver's under ``p1_valid`` and in
       ``S_SCALE``
     - ``covram_gnt`` equals ``covram_req`` (port 0 of the fixed-priority
       arbiter), ``scan_en`` is 0
     - Grant left free: counterexample in step 13, where a request waits
       and the mutant's ``q_kind`` changes under it

On the RTL of f045131 the scripts passed in 1.5 s (97), 14 s (101) and
6.2 s (103), bounded checks included. The bounded check of 101 runs on the
``abc bmc3`` engine, which found its counterexample in 17 s, where yices
took 7 minutes 46 seconds.
They close the step of each argument that the reading found hardest, and
the rest still rests on the reading above:

* 97: the mutant's ``count`` is the only register that differs during a
  reset. Every other register of ``beam_output`` is reset or sits on
  ``gclk``, so with ``count`` at 0 after the release both designs are in
  the same state. During the reset the mutant's ``skid_empty`` can be 0,
  and the beam unit reads it only in ``visit_start``, ``hold`` and
  ``gate_enable``, which are qualified by ``state`` or are registers held
  in the same reset. The two assumptions are facts of ``beam_unit.v``
  (``pipe_valid`` and ``gate_enable`` are cleared by ``rst_n``), and the
  script stops if those lines change.
* 101: ``hold_seg`` and ``hold_pass`` are read only in the hold address,
  so equal addresses mean equal outputs. The script stops if either name
  appears in ``covariance.v`` more often than its four known places
  (declaration, reset, capture, address).
* 103: the kinds are read only in ``p2_valid``, the operation case and
  ``shift_code``, and the script stops if ``q_kind``, ``p0_kind`` or
  ``p1_kind`` gains a place in ``solver.v``. The grant assumption holds
  while the solver stays port 0 of ``u_covram_arbiter``, which
  ``beamformer.v`` sets, and the script stops if that connection or the
  arbiter's fixed priority changes.

The induction of 101 needed supporting assertions about the pass sequence,
which the script lists. A first set that also asserted the next snapshot
to be ``cur_n + 1`` while a hold waits, and no write-out while a hold
waits, failed in the induction step. Both are wrong: a hold of segment 2
can still wait when snapshot 79 is entered and the write-out is set going,
when the covariance port is not granted. The bounded check with
``hold_ok`` always 1 breaks a supporting assertion, not the equality of the
addresses. It shows that the proof depends on ``hold_ok``, not that the
mutant would be caught without it. By reading, entering snapshot 40
captures the hold again in the same cycle in which ``mul_seg`` changes, so
the addresses may still agree there. A difference needs a hold that waits
across snapshot 0 of the next pass, which ``written_ok`` and the port
order prevent. ``LONG=1`` adds a bounded check of a copy without
``written_ok`` and with the address assertion alone (260 steps on
``abc bmc3``, 8 minutes 41 seconds by hand and 8 minutes in the script). It found the mutant's hold address different
in step 248: the hold of segment 2 waited, with the covariance port not
granted, while snapshot 0 of pass 1 was entered, and at the next hold
write the mutant's address held segment 3 of pass 1 where the unit's held
segment 2 of pass 0.

The report does not say why a proof stays undecided. Two of the reasons
are visible in the help of the check: its proof cuts instances out, so
there the arbiter's grant is a free input and 103 does change the
solver's work, and it knows no minimum reset length, so a reset of one
cycle leaves ``count`` of 97 standing. 101 holds under any grants, but its
argument spans a whole segment of about 60 cycles.

Release 1.1
-----------

The area and power recovery changed every unit's RTL, so the mutants
check drew its mutants anew. ``make signoff-function`` on the merged RTL
of commit 2e1ef4a (``build/signoff/function``, 3 threads) passed lock,
design, bench (16 of 16), coverage (3 of 3) and mutants (2 of 2): lines
99.30%, branches 98.49%, all modules 100% and control 90% of mutants. Two
survived:

.. code-block:: text

   survivor 96 (control): rtl/beam_output.v:93: u_beam.u_output.count is never reset
   survivor 101 (control): rtl/covariance.v:967: 'mul_r && mul_hold && (mul_slot == SLOT_A || mul_slot == SLOT_B)' stuck at 1 as the condition of 'if (mul_r && mul_hold && (mul_slot == SLOT_A || mul_slot == SLOT_B)) begin', in the logic of u_cov.hold_seg

Survivor 96 is the mutation that survivor 97 was before. With the skid
buffer cut to 4 entries it is no longer out of reach: the beam unit bench
run ``reset_stall`` resets the core while a stall holds two samples in the
skid buffer and then starts new beams, and it fails on this mutation
(checked by hand on a mutated copy). The sign-off bench reaches the design
only through its ports and cannot make that case, so the survivor stays in
the sign-off figure. The proof of survivor 97 rested on an argument that
the new buffer no longer meets, and it was removed with its target.

Survivor 101 is the covariance mutation of before, and
``make survivor101-proof`` still proves it. The mutation of survivor 103
can no longer be formed, because ``q_kind`` now sits behind a clock gate
of its own with no ``if (issue)``, so its proof was removed too. The
proof of survivor 6 still passes and stays in the test command, although
its mutation did not survive this draw.

Release 1.2
-----------

The memory test added ``memory_test``, the six ``memory_compare``
instances and the wrappers' test ports, so the draw was made again over
the 1.2 RTL. ``signoff run signoff/beamformer.toml --only
coverage,mutants`` on the RTL of 153e2a3 and the bench of that commit,
and again with ``design`` and ``bench`` after the bench gained the memory
defect (473dde3):

.. list-table::
   :header-rows: 1

   * - Run
     - Coverage, lines and branches
     - Mutants, all modules (at least 26 of 30)
     - Mutants, control (at least 14 of 20)
     - Mutants time
   * - 153e2a3
     - pass
     - 29 of 30
     - 19 of 20
     - 243 s
   * - 473dde3
     - 99.32%, 98.41%
     - 30 of 30
     - 19 of 20
     - 285 s

The first run left two survivors:

.. code-block:: text

   survivor 23 (all): rtl/memory_compare.v:56: bit 3 of the value after 'lowest = position[5:0];' stuck at 1
                      in 'lowest = position[5:0];', in the logic of u_cov_ram_compare.lowest (Yosys's $mux, pin A, bit 3 of 6)
   survivor 102 (control): rtl/covariance.v:967: 'mul_r && mul_hold && (mul_slot == SLOT_A || mul_slot == SLOT_B)'
                      stuck at 1 as the condition of 'if (...) begin', in the logic of u_cov.hold_seg

Survivor 102 is survivor 101 of the RTL freeze: the same condition, on
line 948 then and on line 967 in release 1.1 and 1.2, where
``covariance.v`` is unchanged. Its argument and its proof
(``survivor101-proof``, run by the test command) stand as above.

Survivor 23 is new. The loop that finds the lowest failing bit unrolls
into a chain of 64 multiplexers, and the mutant forces bit 3 of the value
that passes position 27 when bit 27 does not differ. It changes the
record only when the lowest failing bit lies at 32 to 39 or 48 to 55 of
macro 3. Every injection inverts the whole expected word, so its record
names bit 0, and no run could see the mutant. The kit's models never fail,
so the sign-off bench now has a memory defect: the 512x64 macro's model
(``tb/models/sram_512x64_defect.sv``) is the kit's behavioural core with
one bit flip that the bench arms through a package, named as the macro's
model in the sign-off configuration. The ``overrun`` run flips bit 32 of
word 200 of ``u_cov_ram`` after the test's element 0 has written it, and
requires the record of element 1, address 200, bit 32. With the mutant
the record names bit 40, and the mutants check now lists 23 as caught by
``overrun``. A first version bound a checker into the kit's model from
the bench; sign-off's design check refused it as a bench that reaches
inside the design (``bench/inside``), and the model took its place.
