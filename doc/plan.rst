Ticino-BF beamformer specification
==================================

The beamformer is the spatial front end of a satellite AIS receiver. It takes
8-antenna snapshots of both AIS channels, searches them for the known
preamble of an AIS packet, solves for minimum mean-square-error (MMSE)
weights for every packet it finds, and sends the weighted sum of the
antennas, demodulated to soft bits, to the framer. It runs on one core clock
of 103 MHz (9.708 ns) and a register clock of 25 MHz. The block is built
flat as one level, ``beamformer``, on IHP SG13G2 with six SRAM macros. The
same RTL synthesizes on sky130 behind that kit's memory, clock-gate and
reset-mux wrappers, so that the two netlists can be compared cycle by cycle.

The ports and registers are specified in :doc:`interface`. This document
gives the function, the arithmetic that the reference model and the RTL
share bit for bit, the cycle budgets, the memory maps, the clocking and the
floorplan.

Signal model
------------

AIS sends GMSK at 9,600 symbols/s. The channelizer delivers both channels at
two samples per symbol, 19.2 ksps each, as 12-bit I and Q for each antenna.
One snapshot is the 8 antennas of one channel at one sample instant. With
two channels the block receives 38,400 snapshots/s, one every 2,682 core
cycles on average, and 5,364 cycles apart within one channel.

A packet starts with a 24-bit training sequence and an 8-bit start flag,
preceded by an 8-bit ramp. These 40 symbols (80 samples) are known, except
for the carrier offset. Doppler at low earth orbit moves the carrier by up to
plus or minus 4.8 kHz, so the correlator tries ``HYPOTHESES`` carrier
offsets across that range.

Time and stamps
~~~~~~~~~~~~~~~

Each channel counts its snapshots. The stamp of a snapshot is that count
modulo 65,536, and the snapshot with stamp ``t`` is held in the ring at
index ``t mod 512``. Stamp arithmetic is modulo 65,536 throughout.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Unit (instance)
     - Job
     - Main figures
   * - Snapshot writer (``u_writer``)
     - Accepts snapshots on the ``snap_`` port, writes them into the ring
       and asks the correlator to search.
     - Two-entry input buffer. The ring write has top priority.
   * - Correlator (``u_corr``)
     - Correlates every antenna against every hypothesis in four
       segments and sums the squared segment magnitudes.
     - ``LANES`` complex multiply-accumulates per cycle. At most 2,150
       cycles per snapshot at 6 lanes.
   * - Detector and queue (``u_detect``)
     - Finds peaks of the metric over time and Doppler above the
       threshold and queues them as candidates.
     - 10 queue entries. A full queue drops and counts.
   * - Covariance accumulator (``u_cov``)
     - Builds the covariance ``R`` and the phase-aligned
       cross-correlation ``p`` over the candidate's 80 known samples.
     - Covariance and solve together at most 2,600 cycles per candidate.
   * - Solver (``u_solver``)
     - Cholesky factorization of the loaded covariance, then forward and
       back substitution to 8 complex weights.
     - One unknown to the next in at most 4 cycles.
   * - Beam and re-demodulator (``u_beam``)
     - Applies the weights to the candidate's 512 samples from the ramp,
       then one-symbol differential detection and NRZI decoding.
     - 48 beam slots. Ring read to the port register in exactly 11 cycles.
   * - Registers (``u_regs``)
     - Register port on ``reg_clk``, configuration, table load and status.
     - Toggle handshake to the core.

Search schedule
~~~~~~~~~~~~~~~

The correlator searches old data on purpose. When snapshot ``t`` of a
channel has been written, the search looks for a preamble whose ramp is
snapshot ``r = t - 491`` of that channel, over snapshots ``r`` to
``r + 79``. A candidate's slot (512 samples from its ramp) then ends at
``r + 511 = t + 20``, and all but its last 20 samples are already in the
ring when it is found. Its ramp is overwritten when stamp ``r + 512`` is
written, 21 channel snapshots (about 112,600 cycles at the nominal rate)
after the search. That is the deadline for its covariance and its first
beam read.

After a core reset each channel's search waits until 492 snapshots of that
channel have been written (stamps 0 to 491), so it never reads a ring word
written before the reset or never written. ``STATUS`` shows the wait.

Burst sizing
~~~~~~~~~~~~

The packets of one AIS slot reach a low orbit spread over the slant-range
delay, about 140 snapshots of a channel, so candidates arrive in bursts.
Storage is split by phase. A queue entry lives from detection until its
weights are written. The candidate then holds one of 48 beam slots in the
factor macro until its beam ends, about 21 channel snapshots later. With 48
candidates on each channel spread over 140 channel snapshots, about 14 beams
are active at once, and 48 slots cover a slot's whole burst on one channel
even if every beam overlapped. Covariance and solve take at most 2,600
cycles per candidate, so covariance and solve sustain one candidate per
snapshot of either channel (2,682 cycles), and the queue absorbs the rest
of a burst. The 48 beam slots bound the beams in flight, and beyond them
the solver waits for a free slot. The tenth queued candidate has its
weights about 26,000 cycles after detection, far inside the 112,600-cycle
ramp deadline.

The block has no slot timing input, so a window of 512 snapshots has no
fixed phase against the AIS slots. A cap of 48 candidates per such window
would drop valid candidates whenever a slot boundary fell inside a burst.
The detector therefore has no cap. The queue, the beam slots and the ramp
deadline bound the storage, and every drop is counted.

Arithmetic
----------

The reference model (``model/``) and the RTL compute the same integers.
The definitions below use these operations on signed integers:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Operation
     - Meaning
   * - ``asr(v, k)``
     - Arithmetic shift right, the floor of ``v / 2**k``. For ``k < 0``
       it is ``v * 2**-k``.
   * - ``sat(v, n)``
     - ``v`` clamped to the ``n``-bit two's-complement range.
   * - ``bitlen(v)``
     - For ``v > 0``, the number of bits of ``v`` (``bitlen(1) = 1``);
       ``bitlen(0) = 0``.
   * - ``isqrt(v)``
     - The floor of the square root of ``v >= 0``.
   * - ``a * b`` on complex values
     - The exact complex product, ``(aI bI - aQ bQ) + j (aI bQ + aQ bI)``.
   * - ``conj(a)``
     - ``aI - j aQ``.

Every sum of products is exact and has no rounding inside it, so the order
in which the hardware forms it is free. Rounding happens only where a
formula shows ``asr`` or ``sat``.

Snapshot
~~~~~~~~

``x_a[n]`` is antenna ``a`` (0 to 7) of snapshot ``n``: 12-bit signed I and
Q, from ``snap_data`` bits ``24a + 11 .. 24a`` (I) and
``24a + 23 .. 24a + 12`` (Q).

Reference table
~~~~~~~~~~~~~~~

The host computes the Doppler-rotated preamble for each hypothesis and
loads it into the reference macro (see the memory map). For hypothesis
``h`` and sample ``n`` (0 to 79), ``c_h[n]`` is a complex value with 4-bit
signed I and Q. It is already conjugated, so the hardware only multiplies.
The host also loads one rotation per hypothesis, ``u_h``, a complex value
with 16-bit signed I and Q in units of ``2**-14``. For the carrier offset
``f_h`` of hypothesis ``h``, the table generator in ``model/`` writes

* ``c_h[n] = sat4(round(7 * conj(s[n]) * exp(-j 2 pi f_h n / 19200)))``,
  where ``s[n]`` is the unit-magnitude preamble waveform and ``sat4``
  clamps each part to -8 to 7,
* ``u_h = round(16384 * exp(j 2 pi f_h * 2 / 19200))``, the carrier
  rotation over one symbol, clamped to 16 bits, and
* ``f_h = -4800 + h * 9600 / (HYPOTHESES - 1)`` Hz.

The hardware does not depend on these choices, only on the table.

Correlation metric
~~~~~~~~~~~~~~~~~~

For the search at ramp ``r`` of channel ``ch`` and each hypothesis ``h``:

.. code-block:: text

   for a in 0..7, k in 0..3:
       acc[h][a][k] = sum over n in 20k .. 20k+19 of x_a[r + n] * c_h[n]
       q = asr(acc[h][a][k], 7)                 # each part, 14-bit signed
       e[h][a][k] = qI*qI + qQ*qQ
   M[h] = sum over a, k of e[h][a][k]           # below 2**31

``acc`` needs 21 bits for each part and is exact. ``M`` is compressed to a
16-bit value that keeps its order:

.. code-block:: text

   compress(M) = M                              if M < 2048
               = (b - 11) * 2048 + (asr(M, b - 12) - 2048)   otherwise, b = bitlen(M)

All detector comparisons use ``m[h] = compress(M[h])``.

Peak detection
~~~~~~~~~~~~~~

The detector keeps, per channel, the compressed metrics of the previous two
searched ramps. After the search at ramp ``r`` it has ``m(r-2)``,
``m(r-1)`` and ``m(r)`` and judges ramp ``r - 1``. Hypothesis ``h`` at ramp
``r - 1`` becomes a candidate when all of these hold:

* ``m(r-1)[h] >= THRESHOLD``
* ``m(r-1)[h] > m(r-2)[h]`` and ``m(r-1)[h] >= m(r)[h]``
* ``m(r-1)[h] > m(r-1)[h-1]`` if ``h > 0``
* ``m(r-1)[h] >= m(r-1)[h+1]`` if ``h < HYPOTHESES - 1``

The strict and non-strict comparisons make a plateau of equal values give
exactly one candidate, at its earliest ramp and lowest hypothesis. Several
hypotheses of one ramp can be candidates, and they are queued in increasing
``h``. After a core reset, or while the search is disabled, both history
arrays of the channel are zero, and the first search after that judges no
ramp (it only fills ``m(r)``).

Covariance and cross-correlation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a candidate with ramp ``r`` and hypothesis ``h`` on channel ``ch``:

.. code-block:: text

   for i >= j:  R[i][j] = sum over n in 0..79 of x_i[r+n] * conj(x_j[r+n])     # 31-bit parts
   for k in 0..3, i in 0..7:
       P[k][i] = sum over n in 20k .. 20k+19 of x_i[r+n] * c_h[n]               # 22-bit parts

The diagonal of ``R`` is real. A packet can lie up to 253 Hz from the
nearest hypothesis, which turns its carrier by up to 1.05 turns over the 80
samples. A plain sum of ``P`` over the four segments would then cancel. The
segments are brought into phase before they are added:

.. code-block:: text

   Q[k][i] = asr(P[k][i], 8)
   z = sum over i in 0..7, k in 0..2 of Q[k+1][i] * conj(Q[k][i])
   s = max(0, bitlen(max(|zI|, |zQ|)) - 15)
   zn = asr(z, s)                                       # each part
   for d in 0..15:  D[d] = round(127 cos(2 pi d / 16)) + j round(127 sin(2 pi d / 16))
   step = the d that maximizes  znI * D[d]I + znQ * D[d]Q,  the lowest d on a tie
   p[i] = asr(sum over k in 0..3 of P[k][i] * D[(16 - k*step) mod 16], 7)

``step`` is the phase turn from one segment to the next, in sixteenths of a
turn, and ``p`` is the cross-correlation with each segment turned back by
``k * step``. The table ``D`` is, from ``d = 0``: (127, 0), (117, 49),
(90, 90), (49, 117), (0, 127), (-49, 117), (-90, 90), (-117, 49), (-127, 0),
(-117, -49), (-90, -90), (-49, -117), (0, -127), (49, -117), (90, -90),
(117, -49).

Solve
~~~~~

The solver normalizes ``R`` and ``p`` by block exponents, adds diagonal
loading, factors, and substitutes. ``ls`` is ``SCALE.load_shift``.

.. code-block:: text

   dmax = max over i of R[i][i]
   e = 0 if dmax == 0 else bitlen(dmax) - 14             # may be negative
   A[i][j] = asr(R[i][j], e)                             # each part; |A| < 2**14
   delta = asr(asr(dmax, e), ls) + 1
   A[i][i] = A[i][i] + delta                              # below 2**15

   pmax = max over i of max(|p[i]I|, |p[i]Q|)
   f = 0 if pmax == 0 else bitlen(pmax) - 14
   b[i] = asr(p[i], f)                                    # each part; |b| < 2**14

   for j in 0..7:                                         # Cholesky, A = L L^H
       D = A[j][j] * 2**14 - sum over k < j of (L[j][k]I**2 + L[j][k]Q**2)
       D = max(D, 1)
       L[j][j] = isqrt(D)                                 # 1 .. 23170
       g[j] = bitlen(L[j][j])
       v[j] = min(floor(2**(g[j] + 15) / L[j][j]), 65535) # reciprocal, 2**15 .. 65535
       for i in j+1..7:
           N = A[i][j] * 2**14 - sum over k < j of L[i][k] * conj(L[j][k])
           L[i][j] = sat(asr(N * v[j], g[j] + 15), 16)    # each part

   for i in 0..7:                                         # forward, L y = b
       S = b[i] * 2**14 - sum over k < i of L[i][k] * y[k]
       y[i] = sat(asr(S * v[i], g[i] + 15), 16)

   for i in 7..0:                                         # back, L^H w = y
       T = y[i] * 2**13 - sum over k > i of conj(L[k][i]) * w[k]
       w[i] = sat(asr(T * v[i], g[i] + 15), 16)

In real terms ``L`` carries 7 fractional bits, ``y`` 7 and ``w`` 13, so a
weight of 1.0 is 8,192. ``N * v[j]`` and its like multiply a complex value by
the real ``v[j]`` (each part alone).

Beam and demodulation
~~~~~~~~~~~~~~~~~~~~~

For sample ``n`` (0 to 511) of a beam, ``x = x[r + n]``, with the candidate's
weights ``w``, rotation ``u = u_h`` and the ``SCALE`` fields ``bs``
(beam_shift) and ``ss`` (soft_shift):

.. code-block:: text

   acc = sum over i of conj(w[i]) * x_i                  # exact
   y[n] = sat(asr(acc, 4 + bs), 16)                      # each part: beam_i, beam_q
   v[n] = sat(asr(y[n] * u, 14), 16)                     # each part, rotated for the next symbol
   zq = y[n]Q * v[n-2]I - y[n]I * v[n-2]Q                # imaginary part of y[n] conj(v[n-2])
   sd[n] = sat(asr(zq, ss), 8)
   hard[n] = 1 if sd[n] >= 0 else 0
   beam_soft = sd[n] if hard[n-2] == 1 else sat(-sd[n], 8)

``v[-1] = v[-2] = 0`` and ``hard[-1] = hard[-2] = 1`` at the start of a
beam. ``beam_soft`` is the NRZI-decoded soft bit: positive for a data 1 (no
change of the NRZI level from the previous symbol). The framer picks one of
the two samples per symbol. Because ``u`` removes the hypothesis's carrier
turn over one symbol, the soft bits hold their sign over the whole Doppler
range. The residual offset, at most half a hypothesis step, turns the
product by at most 9.5 degrees.

Cycle budgets
-------------

Correlator
~~~~~~~~~~

The work for one snapshot is ``HYPOTHESES x 8 x 80`` complex
multiply-accumulates. At 6 lanes that is 12,800, or 2,134 cycles at one per
lane per cycle. The hypotheses run in four passes of
``ceil(HYPOTHESES / 4)`` or ``floor(HYPOTHESES / 4)`` hypotheses, so that
only one pass's accumulators (at most 48) exist at a time. Within a pass the
operations form one stream ordered by sample, then hypothesis, then antenna,
and the lanes take six consecutive operations of the stream every cycle, so
no lane waits for another. Consecutive passes run back to back in the same
stream. One ring word (a whole snapshot) serves 40 operations at 6 lanes,
so the correlator reads each snapshot once a pass, 320 ring reads a search,
and holds a window of three ring words (the current one, the next one and
one in flight). A ring read lost to the writer delays the stream by one
cycle.

Lane ``l``'s accumulator comes back to lane ``(l + D) mod LANES`` after
``(l + D) / LANES`` steps, where ``D`` is the number of accumulators of the
pass. Each lane therefore writes its result straight into a ring of its
own, ``ceil(D / LANES)`` slots deep (7 at 6 lanes), one slot a step, and
every slot has a clock gate of its own. The lanes read the slot of the
right lane and age through a multiplexer, and the metrics read each lane's
newest slot the same way. At 6 lanes a step clocks 252 of the 1,764
accumulator flops, where the shift line of release 1.0.1 clocked all 1,680.

.. list-table:: Correlator cycles per search (model, ``make model-cycles``)
   :header-rows: 1

   * - LANES
     - HYPOTHESES
     - Stream cycles
     - Search cycles with fill
   * - 4
     - 16
     - 2,560
     - see ``runs/model_cycles.rst``
   * - 5
     - 18
     - 2,304
     -
   * - 6
     - 20
     - 2,134
     -
   * - 7
     - 22
     - 2,012
     -
   * - 8
     - 24
     - 1,920
     -

``corr_cycles`` counts from the cycle in which a search starts to the cycle
after its last metric reaches the detector (``search_done``). The RTL takes
2,143 cycles at 6 lanes: 3 cycles to the first operation, the 2,134-cycle
stream, then the last accumulation, square, sum and metric. With search
enabled the writer takes at most two ring cycles during a search, because
it holds at most two requests. Above the nominal rate, while a channel is
still filling or the search is disabled, the writer can take more ring
cycles and a search that is still running takes longer. A search starts when the
previous one has ended and a request is waiting. The writer holds at most
two requests, so two snapshots that arrive together are searched one after
the other, and two snapshots per 5,364 cycles are sustained in any spacing.

Covariance and solver
~~~~~~~~~~~~~~~~~~~~~

``u_cov`` forms ``R`` in four passes of nine pairs over the 80 snapshots
with three complex 12 x 12 multipliers, and ``P`` on a separate 12 x 4
multiplier during the same passes, two antennas a pass. That saves a fifth
pass over the ring (320 reads a candidate instead of 400) and about 280
cycles. A candidate takes 1,116 cycles with no lost grant and about 1,220
beside a running search. Each complex multiplier forms ``a conj(b)`` from
three real products, ``bI (aI + aQ)``, ``aI (bI + bQ)`` and
``aQ (bI - bQ)``: the real part is the first less the third, the
imaginary part the first less the second.

Two multipliers would take 1,440 cycles for ``R`` instead of 960. The
queue bounds that: in the burst runs of the testbench a covariance that
takes 350 cycles longer still gives 3 full-queue drops, and one that takes
400 longer gives 4, one more than the bound.

The solver's substitution recurrence has two dependent multiplies per
unknown, the update by the newest unknown and the product with the stored
reciprocal, each in two cycles, so one unknown follows the next in 4
cycles. The other 21 updates of each pass run on a second multiplier in the
shadow of the recurrence, on a fixed earliest-deadline-first schedule. The
reciprocals come from an iterative unit during the factorization. A solve
takes 587 cycles, so covariance and solve take about 1,800 of the
2,600-cycle budget per candidate.

``L`` is kept in the factor macro's workspace, two entries a word, and the
reciprocals with their shifts stay in solver registers. Each substitution
pass needs 28 entries of ``L`` (21 updates and 7 loop operands). A read
through the wrapper returns two cycles after its request, so every update
reads its entry in the cycle in which it issues, and each loop operand is
read early enough to be taken into ``step_lower`` before the recurrence
uses it. The word map pairs the loop operand with the update entry of the
same cycle wherever both fall together, so a pass needs one word a cycle at
most. The solver has priority on the factor port for the whole
substitution, because one lost read would stretch a step beyond 4 cycles.
Releases up to 1.2 kept ``L`` in 896 solver flops, on the argument that the
port could not serve a pass. The word map below is what removed that
limit.

The solver's registers are clocked by bank. Each entry of ``L``, of the
unknowns and of the reciprocals (with its shift) has its own clock gate,
opened in the cycle that writes it. The request, operand, product, start
value, partial sum, merge, recurrence operand and square-root banks are
clocked only in the cycles that load them, and the stage controls follow
the request stage through a registered issue chain. The control registers
stop while the solver is idle and no entry waits.

Beam pipeline
~~~~~~~~~~~~~

A ring read issued in cycle ``c`` gives its beam sample in the ``beam_``
port register in cycle ``c + 11``, with ``beam_ready`` high. The combiner
has two complex multipliers, each with its own accumulator, and takes one
sample every four cycles. The rotation of ``y[n]`` for the next symbol runs
beside the output path, so the differential product needs only one
multiply on it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - c
     - Ring read request (address to the macros)
   * - c+1
     - Macro access; data at the macro pins late in the cycle
   * - c+2
     - Wrapper read register at the macro pins
   * - c+3
     - Beam capture register at the channel mouth
   * - c+4 to c+7
     - Antenna products, two antennas a cycle, summed in two accumulators
   * - c+8
     - Sum of the accumulators, shift and saturate to ``y[n]``
   * - c+9
     - Differential product with the rotated history
   * - c+10
     - Soft bit, saturation and NRZI decision, output selection (direct or
       skid buffer)
   * - c+11
     - ``beam_`` port register, ``beam_valid`` high

The beam unit issues a read only when the result can land without loss.
Samples in flight when ``beam_ready`` falls go to a skid buffer of 4
entries, and after a stall the unit issues nothing until the buffer has
drained, so that every sample sent with ``beam_ready`` high and no stall in
its flight has the same latency. The unit measures that latency itself
(``LATENCY`` register), because the ring read is not visible at the ports.
The cycle count of each ring read moves with its sample, in a register
beside the data of every pipeline stage that loads when that stage's data
loads, and the port register subtracts it from the count of the cycle in
which it takes the sample.

Beam scheduling
~~~~~~~~~~~~~~~

The unit visits the active beam slots in turn, from the slot after the
last one visited. A visit loads the slot's seven words, issues reads for
the beam's available samples, at most 64, one every four cycles, waits until
the last of them has passed the differential stage, and writes the history
and state words back. A sample is available when its snapshot has been
written. A beam whose next sample is more than 500 snapshots behind the
writer of its channel is about to be overrun: it ends at once with a sample
flagged ``beam_last`` and ``beam_error`` and is counted in ``OVERRUNS``.
A beam ends normally after sample 511, flagged ``beam_last``, and its slot
is freed.

Queue and deadlines
~~~~~~~~~~~~~~~~~~~

The queue holds 10 entries in order of detection. ``u_cov`` takes the
oldest entry that has no covariance yet, and the solver the oldest one that
has. The solver claims a free beam slot before it writes the weights. If
none is free it waits. An entry whose ramp lies 500 or more snapshots
behind its channel's writer when the solver would start it is dropped and
counted in ``DROPS_LATE``, and its queue entry is freed. Behind is the
channel's count of written snapshots (the next stamp) less the ramp's
stamp. A candidate found while all 10 entries are in use is dropped and
counted in ``DROPS_FULL``.

Memories
--------

Every memory sits behind a per-kit wrapper with one access per cycle
(enable, write, address, write data). A read requested in cycle ``c`` is on
the wrapper's ``rdata`` from cycle ``c + 2`` until the data of the next read
replaces it. A write does not change ``rdata``. The 512x64 wrapper has a
write enable for each 32-bit half (``half_we``), which drives the halves of
the macro's bit mask ``A_BM`` on IHP and the ``wmask0`` of one macro of the
pair on sky130. The factor macro takes it from the solver, and the
covariance macro ties it to ``2'b11``. The other wrappers tie the bit mask
to all ones. Every wrapper ties ``A_DLY`` to 1 and gives the memory test its
own port (see `Memory test`_), whose writes are always of the whole word.

.. list-table::
   :header-rows: 1

   * - Memory (instance)
     - IHP macro
     - sky130 macros
     - Contents
   * - Snapshot ring (``u_ring0``, ``u_ring1``, ``u_ring2``)
     - 3 x RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 12 x sky130_sram_2kbyte_1rw1r_32x512_8
     - 2 channels x 512 snapshots; ``u_ringK`` holds bits ``64K+63 .. 64K``
   * - Covariance (``u_cov_ram``)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2 x sky130_sram_2kbyte_1rw1r_32x512_8
     - ``R`` and ``p`` of the queue entries
   * - Factor (``u_factor_ram``)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2 x sky130_sram_2kbyte_1rw1r_32x512_8
     - Beam slots and the solver's workspace
   * - Reference (``u_ref_ram``)
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2 x sky130_sram_1kbyte_1rw1r_32x256_8
     - Correlation references and rotations

The sky130 macros give read data after the falling edge, and the wrapper
registers it on the next rising edge, so both kits have the same cycle
timing. At the slow corner the IHP macros' clock-to-output is 7.27 ns
(1024x64), 6.42 ns (512x64) and 5.15 ns (256x64), for a period of 9.708 ns.
The wrapper's read register therefore stands at the macro's pins, and the
macro's clock must not arrive later than that register's.

Ring
~~~~

Address ``{channel, stamp mod 512}``. Arbitration per cycle, highest first:
writer, correlator, covariance, beam. A unit whose request loses simply
asks again. Per snapshot interval the correlator takes 320 reads and a
candidate's covariance (320 reads) and catch-up (492 reads) fit in the rest.

Covariance macro
~~~~~~~~~~~~~~~~

Queue entry ``e`` (0 to 9) owns words ``48e`` to ``48e + 47``. The lower
triangle of ``R`` is packed by ``tri(i, j) = i (i + 1) / 2 + j`` for
``i >= j``. A complex word holds I in bits 31 to 0 and Q in bits 63 to 32,
each sign-extended to 32 bits.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - ``48e + tri(i, j)``
     - ``R[i][j]``, complex (the diagonal has Q = 0)
   * - ``48e + 36 + i``
     - ``p[i]``, complex
   * - ``48e + 44``
     - ``u_h`` of the candidate: I in bits 15 to 0, Q in bits 31 to 16
   * - ``480 + 8k + i``
     - ``P[k][i]`` of the entry in work, complex (scratch of ``u_cov``)

Access order: the solver first, then ``u_cov``.

Factor macro
~~~~~~~~~~~~

Beam slot ``s`` (0 to 47) owns words ``7s`` to ``7s + 6``. Words 336 to 511
are the solver's workspace, whose layout is the solver's own.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - ``7s + k``, k = 0 to 3
     - ``w[2k]`` in bits 31 to 0 and ``w[2k+1]`` in bits 63 to 32, each with
       I in the low and Q in the high 16 bits
   * - ``7s + 4``
     - History: ``v[n-1]`` in bits 31 to 0, ``v[n-2]`` in bits 63 to 32
   * - ``7s + 5``
     - State: next sample ``n`` (bits 9 to 0), ``hard[n-1]`` (10),
       ``hard[n-2]`` (11), channel (12), hypothesis (17 to 13), tag (25 to
       18), ramp stamp (41 to 26)
   * - ``7s + 6``
     - ``u_h``: I in bits 15 to 0, Q in bits 31 to 16

The solver writes all seven words of a slot before it starts the beam, with
``n = 0``, a zero history and both ``hard`` bits at 1.

Words 336 to 349 of the workspace hold the factor ``L``, two complex
entries a word, each with I in the low and Q in the high 16 bits. Every
entry is stored once and written once, in the cycle in which the
factorization makes it final, by a write of one 32-bit half (the other half
of the word may still be open). The pairs are chosen so that no cycle of
either substitution pass needs two words: where a pass needs the loop
operand ``L[m][m-1]`` and an update's entry in one cycle, the two share a
word, and every other loop operand has a read of its own in a cycle that no
update uses. Words 350 to 511 are not used, and the memory test covers
them with the rest.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31 to 0
     - Bits 63 to 32
     - Read together in
   * - 336
     - ``L[1][0]``
     - ``L[7][6]``
     - (two loop operands)
   * - 337
     - ``L[2][1]``
     - ``L[6][0]``
     - back pass, cycle 56
   * - 338
     - ``L[3][2]``
     - ``L[6][1]``
     - back pass, cycle 51
   * - 339
     - ``L[4][3]``
     - ``L[5][2]``
     - forward pass, cycle 16, and back pass, cycle 48
   * - 340
     - ``L[5][4]``
     - ``L[6][3]``
     - forward pass, cycle 21
   * - 341
     - ``L[6][5]``
     - ``L[7][2]``
     - forward pass, cycle 25
   * - 342
     - ``L[2][0]``
     - ``L[3][0]``
     -
   * - 343
     - ``L[3][1]``
     - ``L[4][0]``
     -
   * - 344
     - ``L[4][1]``
     - ``L[4][2]``
     -
   * - 345
     - ``L[5][0]``
     - ``L[5][1]``
     -
   * - 346
     - ``L[5][3]``
     - ``L[6][2]``
     -
   * - 347
     - ``L[6][4]``
     - ``L[7][0]``
     -
   * - 348
     - ``L[7][1]``
     - ``L[7][3]``
     -
   * - 349
     - ``L[7][4]``
     - ``L[7][5]``
     -

Access order: the solver first while it asserts ``factor_first``, then the
beam unit, then the solver. The solver asserts ``factor_first`` with every
read and write of ``L``, in the factorization and in the substitution, and
its weight writes wait for the beam unit. A beam visit whose accesses fall
on those cycles waits for the free ones. In the substitution a lost read
would stretch a step beyond 4 cycles, and in the factorization it would make
the solve time depend on the beam traffic.

Substitution reads
^^^^^^^^^^^^^^^^^^

Cycle ``t`` counts from 0 in the first cycle of the substitution. The
forward pass runs from cycle 0 and the back pass from cycle 32. An update in
slot ``s`` of the second multiplier's schedule issues in cycle ``s`` of its
pass and reads its entry in that cycle, so the entry is on ``factor_rdata``
in cycle ``s + 2``, when the operand stage takes it. The loop operand of
unknown ``u`` (``u`` = 1 to 7 forward, 9 to 15 back, counted over both
passes) is used in cycle ``4u + 4`` and taken into ``step_lower`` in one of
the cycles ``4u + 1`` to ``4u + 3``.

.. list-table::
   :header-rows: 1

   * - Loop operand
     - Forward: read in cycle, taken in cycle
     - Back: read in cycle, taken in cycle
   * - ``L[1][0]``
     - 5, 7
     - 61, 63
   * - ``L[2][1]``
     - 8, 10
     - 56 with ``L[6][0]``, 58
   * - ``L[3][2]``
     - 12, 14
     - 51 with ``L[6][1]``, 53
   * - ``L[4][3]``
     - 16 with ``L[5][2]``, 18
     - 48 with ``L[5][2]``, 50
   * - ``L[5][4]``
     - 21 with ``L[6][3]``, 23
     - 44, 46
   * - ``L[6][5]``
     - 25 with ``L[7][2]``, 27
     - 40, 42
   * - ``L[7][6]``
     - 29, 31
     - 37, 39

A pass therefore reads the factor macro in 25 of its 32 cycles (21 updates
and 4 loop operands of their own), one word a cycle at most.

Factorization reads and writes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An operation of the factorization that takes an entry of ``L`` reads it in
the cycle in which it issues, and it issues only in a cycle in which no
entry is written. The entry is held in the solver
until the operand stage takes it, which is later than cycle ``c + 2`` only
when the covariance read of the same operation waits. An entry of ``L`` is
written in the cycle in which the output stage makes it final, with
``factor_first`` high, ``factor_half`` selecting its half and the entry on
both halves of ``factor_wdata``. No read of an entry is issued before the
cycle after its write, because the column sequence waits for the pipeline
to drain before the next column.

Reference macro
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - ``10h + s``, s = 0 to 9
     - ``c_h[8s + t]`` for t = 0 to 7: I in bits ``8t + 3 .. 8t``, Q in bits
       ``8t + 7 .. 8t + 4``
   * - ``240 + floor(h / 2)``
     - ``u_h``: I in bits ``32(h mod 2) + 15 .. 32(h mod 2)``, Q in the next
       16 bits

At 24 hypotheses the table takes 252 of the 256 words. Access order: table
load from the register port, then the correlator, then ``u_cov``. A table
load is accepted only while the core is idle (see :doc:`interface`), so it
never meets a search or a covariance.

Memory test
-----------

``u_mbist`` (module ``memory_test``) tests the six macros with March C- over
a solid and a checkerboard background, at the core clock, through the
register port only. What the host sees, and the test's sequence edge by
edge, is in :doc:`interface`. March C- finds stuck-at, transition, address
decoder and unlinked coupling faults between words in 10 operations a word.
The checkerboard adds the coupling between neighbouring bits of a word and
between neighbouring rows, which a solid background cannot excite.

The six macros run in parallel under one address count, so the test takes
as long as one 1024-word macro: 2 backgrounds x 10 operations x 1024 words
= 20,480 accesses, or 0.199 ms at 103 MHz. The change of mode adds 7 cycles
before the first access and 3 after the last compare, so the test takes
20,490 cycles from the accepted start to ``DONE``. The 512- and 256-word
macros skip the addresses above their depth and stand idle in those cycles.

Change of mode
~~~~~~~~~~~~~~

The IHP datasheet asks for a cycle with the macro disabled before and after
each change of ``A_BIST_EN``, and the kit's model ignores the rule, so the
RTL has to make it. ``u_mbist`` accepts a start only in an idle core with no
beam active, so only the writer can still reach a macro. It holds
``snap_ready`` low, waits for the writer's two-entry buffer to drain into
the ring, masks the ring arbiter's requests, and then raises the test
select with every macro enable low at the edges before and after the rise.
The exit mirrors the entry. An assertion in the IHP wrapper checks every
change of ``A_BIST_EN`` against both enables. A core reset drops the
enables with the reset and the select one edge later, so even then the rule
holds at the clock edges. The access cut by the reset leaves the contents
undefined, which the test destroys anyway.

Test access
~~~~~~~~~~~

Each wrapper has a test port of select, enable, write, address, written
value and background. In IHP it drives the macro's BIST pins, with
``A_BIST_CLK`` on the same clock net as ``A_CLK`` and ``A_BIST_BM`` high.
The functional address and data pins carry the tightest paths of the block
(the ring address from the correlator and the 192-bit snapshot bus), and a
multiplexer in front of them would cost a mux delay of about 0.15 ns at slow
on each, for a setup slack of +0.47 ns in release 1.1. The BIST pins have
their own setup and hold arcs to ``A_BIST_CLK`` in the macro's Liberty, and
the test port comes from registers of ``u_mbist`` with the whole period to
reach them, so they cost no functional slack. ``A_BIST_EN`` has no timing
arc; it changes only between the idle cycles. Because ``A_BIST_CLK`` sits
on ``A_CLK``'s net, the lead of the macro's clock over its read register
holds for both pins (see `SRAM clocks`_).

In sky130 the 1RW+1R macros have no test pins, so the wrapper multiplexes
the test port onto port 0 of its halves. The sky130 netlist is synthesized
only, and its timing is judged at ss (:doc:`port`).

Compare
~~~~~~~

A comparator (``u_ring0_compare`` and the others, module
``memory_compare``) stands beside each wrapper and compares the wrapper's
read register, in the cycle after it loads, with the word that the element
and the background give. It returns a registered mismatch and the lowest
failing bit to ``u_mbist``. So the 64-bit read buses stay at their macros,
and only a few bits a macro run to ``u_mbist``, which keeps the sticky fail
bits and the first failure. The expected word of one chosen read can be
inverted from ``MBIST_CONTROL``, because with fault-free models no
comparator would ever see a mismatch, and the bench could not show that a
fail is caught and recorded.

Test power
~~~~~~~~~~

During the test all six macros are active in most cycles. From the
datasheet's access energy (111 pJ for a write of a 1024x64 macro at
typical) the macros alone draw about 52 mW, more than the whole block on
the workload (36 mW). The test's power and its static IR drop are measured
from a simulation of the test on the routed netlist (``make test-power``),
with the figures in ``runs/memory_test_power.rst``.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Derivation
   * - Snapshot interval, both channels
     - 103 MHz / 38,400 = 2,682 cycles
   * - Ring depth per channel
     - One slot of 512 samples from the ramp, so 512 snapshots
   * - Ramp deadline
     - Search at ``r + 491``, ramp overwritten at ``r + 512``: 21 channel
       snapshots, 112,644 cycles
   * - Correlator stream at 6 lanes
     - 20 x 8 x 80 / 6 = 2,134 cycles
   * - Correlator accumulators
     - ``ceil(HYPOTHESES / 4) x 8``: 40 at 6 lanes, 48 at 8
   * - Queue
     - 10 entries x 48 words = 480 words of 512
   * - Beam slots
     - 48 x 7 words = 336 words of 512
   * - Catch-up of a new beam
     - 492 samples x 4 cycles, plus a visit overhead of about 20 cycles per
       64 samples: about 2,140 cycles
   * - Beam latency
     - 11 cycles from ring read to the port register (table above)
   * - Skid buffer
     - Reads start at least 4 cycles apart, so at most 3 are in flight when
       the port stalls, the read in the cycle of the stall included: 4
       entries

``LANES`` is a parameter of ``beamformer`` (4 to 8, 6 by default), and
``HYPOTHESES = 2 x LANES + 8``. The first synthesis gave 92,501, 98,353
and 104,130 cells at 4, 6 and 8 lanes, about 2,800 cells a lane, with the
cells per unit in ``runs/first_synthesis.rst``. Every setting is far above
the 32,000-cell estimate, so the count cannot choose the setting. The block
runs at 6 lanes, the fewest that meet 2,150 cycles a search (5 lanes take
2,315 and 4 take 2,571).

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode func
     - Mode shift
   * - Core
     - ``clk``
     - 9.708 ns
     - 40 ns
   * - Register
     - ``reg_clk``
     - 40 ns, asynchronous to ``clk``
     - 40 ns, in phase with ``clk``

Uncertainty is 0.3 ns for setup and 0.05 ns for hold, with 5% OCV. Setup
is signed off at slow_1p08V_125C with maximum RC and hold at
fast_1p32V_m40C with minimum RC as well. The kit's SRAM fast view is at
-55 C, and it is used for the fast corner.

Each domain has its own reset (``rst_n``, ``reg_rst_n``), asserted
asynchronously and released through a two-flop synchronizer. Each reset is
also synchronized into the other domain, where it clears that domain's end
of the handshake. In scan mode (``scan_mode`` high) the synchronizers are
bypassed so that the resets are controlled from the pins. The bypass is one
mux cell behind the ``reset_mux`` wrapper (sg13g2_mux2_1 on IHP,
sky130_fd_sc_hd__mux2_1 on sky130). Synthesis must not merge it into other
logic: a merged mux gave the raw reset pin a path to every flop beside the
synchronizer, which the crossing check rejects.

Configuration lives on the ``reg_clk`` side and reaches the core by a
toggle handshake with one transfer in flight. The request carries a held
bus that the receiver takes only after the synchronized toggle has
changed, so the bus crossing is qualified by the toggle. What each reset
does alone is given in :doc:`interface`.

Every unit has at least one clock gate, through the ``clock_gate``
wrapper (sg13g2_slgcp_1 on IHP, sky130_fd_sc_hd__sdlclkp_1 on sky130), whose
test enable is ``scan_en``. Full scan runs in 8 chains of nearly equal
length, stitched by placement. A chain that passes from ``reg_clk`` to
``clk`` registers does so through a lockup latch, and no chain ends on a
synchronizer's first stage.

Area and power recovery
-----------------------

Release 1.0.1 has 1,720,130 um2 of standard cells without the macros and
takes 54.15 mW on the workload run at the typical corner. Release 1.1
must reach at most 1,450,000 um2 and 40 mW with the function unchanged.
The figures below are those of the 1.0.1 layout (commit 22f95d1) and its
sign-off power check, whose cell table ``make area-power`` reads
(``runs/area_power_1_0_1.rst`` has every sub-block). A flop belongs to
the register group that its name gives. A logic cell is shared among the
register groups that its fan-out reaches, in proportion to the register
pins it reaches, and a clock buffer goes to the registers and gates below
it. Internal and switching power are those of the data cells, flops
included, and clock power is that of the tree's buffers and gates.

.. list-table:: Release 1.0.1 by unit (layout, typical corner, workload)
   :header-rows: 1

   * - Unit
     - Flops
     - Area (um2)
     - Internal (mW)
     - Switching (mW)
     - Clock (mW)
     - Total (mW)
   * - ``u_corr``
     - 3,236
     - 400,216
     - 20.16
     - 6.66
     - 5.60
     - 32.42
   * - ``u_beam``
     - 2,066
     - 396,537
     - 4.13
     - 1.17
     - 1.72
     - 7.03
   * - ``u_solver``
     - 2,202
     - 357,920
     - 1.17
     - 0.12
     - 0.63
     - 1.92
   * - ``u_cov``
     - 1,809
     - 290,744
     - 2.43
     - 0.83
     - 0.99
     - 4.26
   * - ``u_detect``
     - 1,393
     - 117,111
     - 1.01
     - 0.01
     - 0.77
     - 1.78
   * - ``u_writer``, ``u_regs``
     - 862
     - 84,237
     - 0.70
     - 0.00
     - 0.51
     - 1.20
   * - SRAM wrappers
     - 390
     - 40,339
     - 1.70
     - 0.52
     - 0.98
     - 3.18
   * - Macros
     - 
     - 1,185,224
     - 2.12
     - 0.04
     - 
     - 2.16

Three facts decide the plan. The correlator takes 60% of the power, and
its accumulator line alone 17.7 mW: 1,680 flops that move six entries
along at every step of the 80% of all cycles in which a search runs. The
flops are 44% of the cell area (11,963 scan flops at 63.5 um2), and most of
them sit behind one clock gate per unit that is open whenever the unit
works, with their enables built as multiplexers. Buffers and inverters
that synthesis and repair add for nets over the fanout limit of 8, most of
them on those enables, take 150,000 um2. The beam combiner's four complex
multipliers (16 products of 16 x 12 bits) take 147,500 um2 with their
product registers, although a sample is needed only every few cycles.

.. list-table:: Planned changes, estimated at the layout
   :header-rows: 1

   * - Change
     - Area (um2)
     - Power (mW)
     - Cycles and timing
   * - Correlator accumulators in one ring of slots a lane, each slot
       behind its own gate, so that a step clocks 252 flops, not 1,680
     - +33,000 (read multiplexers, measured at synthesis)
     - -7.5
     - The stream is unchanged. The read multiplexer lies on the lanes'
       accumulate path.
   * - A gate for every register bank that holds its value in most
       cycles, in every unit, in place of enable multiplexers
     - -60,000 to -80,000 (multiplexers and their fanout trees)
     - -8 to -10
     - None. More gates, each with a short tree of its own.
   * - SRAM wrappers clock their read registers only after a read
     - -1,000
     - -1.5
     - None. The read registers stay in the strips at the macro pins.
   * - Beam combiner with fewer multipliers over more product cycles, if
       the fixed 11-cycle latency allows
     - up to -70,000
     - -0.5
     - A beam sample every four cycles in place of two. Catch-up of a new
       beam grows to about 2,100 cycles, far inside the ramp deadline.
   * - Covariance with fewer multipliers over more cycles, if the
       2,600-cycle budget of covariance and solve allows
     - -30,000 to -50,000
     - -0.3
     - More covariance cycles per candidate.
   * - Solver's factor store in the factor macro, if the 4-cycle solve
       step allows
     - up to -100,000
     - -0.3
     - More solve cycles, shared port with the beam unit.

The changes are made one unit at a time, each judged by its own figures,
and ``doc/design_review.rst`` (Area and power recovery) gives each one's
measured saving beside its estimate. Scan stitching, the clock trees,
repair and hold buffers grew the cell area by 8.4% from the floorplan to
the routed layout of 1.0.1, so the floorplan's cell area must come to
about 1,340,000 um2 for the goal.

Area recovery, second round
---------------------------

Release 1.2 has 1,602,431 um2 of standard cells without the macros, and
the goal is 1,450,000 um2, so 152,431 um2 must go. Release 1.3 makes two
savings of different kinds, the factor store and one more, and copies
``l2_valid`` for timing. Each is estimated here from the 1.2 layout and
measured later on a layout after it. The function at the ports, the memory
test and the spare cells stay as in 1.2.

Where the area is
~~~~~~~~~~~~~~~~~

``make area-table`` reads a routed database, by default
``build/flow/9_final.odb``, and writes the table below to
``build/area_table/area_table.rst`` with the same figures in a CSV file
beside it. ``AREA_FLOW`` names the stage folder of another build, so you can
run it again on the 1.3 layout and set the two tables side by side. The copy
below is that of the 1.2 closure build. Its rows add up to the 1,602,431
um2 that sign-off measured, and the script fails if a cell is left out.

A cell is attributed as follows:

* A flop or clock gate belongs to its register group, which is its RTL
  name without bit indices. Synthesis keeps the register names.
* A cell that the layout flow added for repair (``rebuffer``, ``fanout``,
  ``hold``, ``load_slew``, ``max_cap``, ``split``, the port buffers
  ``input`` and ``output``, and antenna diodes) is a repair or hold buffer
  of the unit whose registers its output cone reaches. Those in front of
  the smaller units and the ports have a row of their own, as have the
  clock tree, the scan enable tree and the spare cells.
* Any other logic cell stays in the unit that its name gives. It is shared
  among the register groups that its output cone reaches before the next
  register, in proportion to the register and macro pins that it reaches,
  clock pins not counted. A share that ends in another unit, a macro or a
  port is other logic.
* A logic cell whose fan-in holds one bit of a register array, and
  otherwise only registers of 8 flops or fewer (the selects), is that
  array's read multiplexer, and so is select logic that feeds only such
  cells. This separates the L store's ``a_word`` and ``step_lower``
  multiplexers from the operand registers that they load.
* Where products reach an accumulator without a product register (the beam
  combiner and the correlator lanes), logic that does not have the
  accumulator in its own fan-in counts as the multiplier.

Read the table with what the method cannot separate in mind:

* Shared logic is split by pin count, not by what would go with one of its
  users. A wide register takes most of a cone that it shares, and the reset
  and tie trees are spread over every group in this way.
* Where synthesis merged a multiplier's final adder into the accumulation,
  that adder counts as accumulator.
* A multiplexer stage that joins an array with another source stays with
  the registers that it loads, such as the choice between ``L`` and the
  unknowns for the ``b`` operand.
* The table cannot tell what a change adds, or how a new layout will be
  buffered and sized. Flow settings alone moved the trial layouts of
  ``runs/area_trials.rst`` by -10,600 to +8,400 um2.

.. Generated by scripts/area_table.py (make area-table) from the routed layout of release 1.2 (closure build of commit 9f89071, final DEF e6d18eaa)

.. list-table::
   :header-rows: 1
   :widths: 24 30 10 10 14 10

   * - Unit
     - Sub-block
     - Cells
     - Flops
     - Area (um2)
     - Share (%)
   * - ``u_corr``
     - whole unit
     - 24,448
     - 3,324
     - 408,843
     - 25.5
   * - 
     - accumulators
     - 4,692
     - 1,764
     - 142,447
     - 8.9
   * - 
     - energy and metrics
     - 8,816
     - 471
     - 111,129
     - 6.9
   * - 
     - operand and pipeline registers
     - 2,302
     - 622
     - 54,968
     - 3.4
   * - 
     - multipliers
     - 3,947
     - 0
     - 37,183
     - 2.3
   * - 
     - reference slots
     - 973
     - 330
     - 26,543
     - 1.7
   * - 
     - repair and hold buffers
     - 2,973
     - 0
     - 21,168
     - 1.3
   * - 
     - other logic
     - 649
     - 137
     - 13,332
     - 0.8
   * - 
     - clock gates
     - 97
     - 0
     - 2,074
     - 0.1
   * - ``u_solver``
     - whole unit
     - 19,949
     - 2,164
     - 305,190
     - 19.0
   * - 
     - multipliers
     - 9,004
     - 132
     - 94,966
     - 5.9
   * - 
     - L store: lower flops
     - 1,093
     - 896
     - 58,741
     - 3.7
   * - 
     - operand and pipeline registers
     - 1,654
     - 363
     - 35,549
     - 2.2
   * - 
     - unknowns and reciprocals
     - 1,257
     - 408
     - 34,377
     - 2.1
   * - 
     - accumulators
     - 1,885
     - 204
     - 29,527
     - 1.8
   * - 
     - repair and hold buffers
     - 2,569
     - 0
     - 17,980
     - 1.1
   * - 
     - square root and divider
     - 748
     - 75
     - 10,965
     - 0.7
   * - 
     - other logic
     - 677
     - 86
     - 10,876
     - 0.7
   * - 
     - L store: read multiplexers
     - 878
     - 0
     - 9,230
     - 0.6
   * - 
     - clock gates
     - 102
     - 0
     - 1,694
     - 0.1
   * - 
     - L store: clock gates
     - 83
     - 0
     - 1,285
     - 0.1
   * - ``u_cov``
     - whole unit
     - 18,019
     - 1,809
     - 271,507
     - 16.9
   * - 
     - multipliers
     - 8,293
     - 250
     - 94,271
     - 5.9
   * - 
     - accumulators
     - 4,257
     - 734
     - 82,931
     - 5.2
   * - 
     - operand and pipeline registers
     - 2,595
     - 596
     - 58,028
     - 3.6
   * - 
     - other logic
     - 1,219
     - 229
     - 23,895
     - 1.5
   * - 
     - repair and hold buffers
     - 1,540
     - 0
     - 10,941
     - 0.7
   * - 
     - clock gates
     - 114
     - 0
     - 1,439
     - 0.1
   * - ``u_beam``
     - whole unit
     - 18,755
     - 1,633
     - 262,339
     - 16.4
   * - 
     - multipliers
     - 7,621
     - 79
     - 77,490
     - 4.8
   * - 
     - operand and pipeline registers
     - 2,700
     - 624
     - 59,084
     - 3.7
   * - 
     - accumulators
     - 3,654
     - 136
     - 43,084
     - 2.7
   * - 
     - other logic
     - 1,974
     - 306
     - 34,186
     - 2.1
   * - 
     - weight registers
     - 523
     - 320
     - 22,272
     - 1.4
   * - 
     - repair and hold buffers
     - 1,949
     - 0
     - 13,519
     - 0.8
   * - 
     - queue
     - 283
     - 168
     - 11,716
     - 0.7
   * - 
     - clock gates
     - 50
     - 0
     - 988
     - 0.1
   * - ``u_detect``
     - whole unit
     - 3,321
     - 1,393
     - 105,973
     - 6.6
   * - 
     - metric history
     - 750
     - 720
     - 46,008
     - 2.9
   * - 
     - other logic
     - 1,084
     - 373
     - 30,216
     - 1.9
   * - 
     - queue
     - 645
     - 300
     - 22,653
     - 1.4
   * - 
     - repair and hold buffers
     - 732
     - 0
     - 5,715
     - 0.4
   * - 
     - clock gates
     - 110
     - 0
     - 1,382
     - 0.1
   * - clock tree
     - 
     - 2,272
     - 0
     - 47,115
     - 2.9
   * - ``u_writer``
     - 
     - 1,116
     - 477
     - 35,791
     - 2.2
   * - SRAM wrappers (read registers, ties)
     - 
     - 1,711
     - 390
     - 35,682
     - 2.2
   * - ``u_regs``
     - 
     - 1,171
     - 386
     - 31,915
     - 2.0
   * - repair and hold buffers of the other units and ports
     - 
     - 2,744
     - 0
     - 26,264
     - 1.6
   * - spare cells
     - 
     - 1,554
     - 222
     - 23,564
     - 1.5
   * - memory comparators (six)
     - 
     - 1,305
     - 78
     - 18,157
     - 1.1
   * - ``u_mbist``
     - 
     - 647
     - 186
     - 16,059
     - 1.0
   * - scan enable tree and scan ports
     - 
     - 1,786
     - 0
     - 13,036
     - 0.8
   * - top-level logic and resets
     - 
     - 80
     - 5
     - 996
     - 0.1
   * - block
     - 
     - 98,878
     - 12,067
     - 1,602,431
     - 100.0

Flops take 47% of the area, as 11,845 scan flops of 63.5 um2, the smallest
scan flop of the kit. The cells that the flow added for repair and hold
take 95,587 um2 (6.0%) and the clock tree 47,115 um2. The L store takes
69,256 um2 of the solver in its three rows.

Planned changes
~~~~~~~~~~~~~~~

The cycles that count are those of covariance and solve before the first
weights of a burst. The burst run ``simultaneous`` frees exactly one queue
entry, the first candidate's, before the second search's candidates arrive.
Release 1.1 measured that a covariance 350 cycles longer still gave 3
full-queue drops there, and one 400 cycles longer gave 4, one more than the
bound. The changes of 1.3 share those 350 cycles. Savings are estimates
from the table, net of what each change adds.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Change
     - Saving (um2)
     - Growth before the first weights (cycles)
   * - Factor store: ``L`` in factor words 336 to 349, in place of the 896
       ``lower`` flops, their 28 gates and the ``a_word`` and
       ``step_lower`` multiplexers
     - 75,067 removed, about 6,000 added: about 69,000
     - 20 to 100, in the factorization alone (estimate)
   * - ``l2_valid`` copied for each operand group of the solver's
       multipliers
     - about -200 (three flops)
     - none
   * - Spare setup slack spent on smaller cells at the tree and route
       stages (second saving, below)
     - 9,466 on a trial layout
     - none
   * - Together
     - about 78,300 of 152,431
     - 20 to 100 of 350

Factor store
^^^^^^^^^^^^

The cells that go with the L store come to 75,067 um2 by the script's
count: the 896 flops and 28 gates (57,763), the read multiplexers with
their select logic (10,897, of which 1,667 are repair buffers inside
them), the clock buffers whose sinks are all L flops or their gates
(3,977), and the repair buffers and logic that feed the L store alone
(2,430). The logic that forms an entry stays, because the unknowns and
``newest`` take the same value.

.. list-table:: What the factor store adds (estimate)
   :header-rows: 1
   :widths: 75 25

   * - Addition
     - Area (um2)
   * - 32-bit hold register for an entry read behind a covariance read, with
       its gate and load select
     - 2,100
   * - Half select of ``factor_rdata`` into the operand stage and into
       ``step_lower``
     - 650
   * - Word and half map of the 28 entries, for reads, loop operands and
       writes
     - 700
   * - Request, priority (``factor_first``) and address select of the
       factor port
     - 1,000
   * - An entry on both halves of ``factor_wdata``
     - 600
   * - ``factor_half`` through the arbiter to the halves of ``A_BM``, in
       place of the wrapper's 64 tie cells on that pin
     - about 0
   * - Repair buffers and clock tree of the above, about a tenth
     - 500
   * - Total
     - about 5,600

Only the factorization can grow, because the substitution keeps its
schedule and has the port first. The factorization reads ``L`` about 112
times and writes it 28 times in about 460 cycles. A read waits while the
beam unit holds the port, and no operation issues in a cycle that writes an
entry. A beam visit holds the port for 9 cycles: the state word, the other
six words, and the history and state writes at its end. A visit with one
new sample lasts about 24 cycles, so the visits that follow a snapshot take
about 37% of the port cycles. A catch-up visit of 64 samples lasts about
270 cycles and takes about 3%, and a parked beam's visit reads one word in
about 7 cycles. If the reads that the factorization wants meet the beam
unit's cycles at random, with share ``u``, they wait ``112 u / (1 - u)``
cycles in all: none with no beam active, about 4 beside catch-up visits,
and about 67 if a whole factorization fell among the visits after a
snapshot. The writes add at most 28 cycles, fewer where no operation waits
to issue. The growth is therefore 20 to 100 cycles. It remains an estimate
until the burst runs measure it.

The copies of ``l2_valid`` load in the same cycle as the flag, so they add
no cycle. They take about three flops and shorten the repair chain on the
flag's fanout, which limits setup in 1.2.

Second saving
^^^^^^^^^^^^^

The second change must be of another kind than moving registers into macro
words, and must fit in what the factor store leaves of the 350 cycles and
within every other target. The candidates, ranked:

.. list-table::
   :header-rows: 1
   :widths: 6 22 22 50

   * - Rank
     - Candidate
     - Saving (um2)
     - Cost
   * - 1
     - Spare setup slack spent on smaller cells after the setup repair of
       the tree and route stages
     - 9,466 on a trial layout of the 1.2 netlist
     - No cycles and no RTL change. The flow's final setup slack falls from
       +1.105 to +0.444 ns, and sign-off read 0.116 ns less than the flow
       on 1.2, so about +0.33 ns is to be expected there. Hold, slew and
       routing held on the trial (no router violation, nothing left for the
       ECO stage). Smaller cells draw less power. Low risk.
   * - 2
     - Covariance with two multipliers, with a shorter solve
     - 54,113 removed (the ``a2`` and ``b2`` operands, ``prod2``, the three
       ``third`` accumulators, their logic and clock buffers), less about
       4,000 for six passes and a faster root and reciprocal: about 50,000
     - 480 more covariance cycles. With 250 to 330 cycles left after the
       factor store, the factorization must lose 150 to 230. Root and
       reciprocal at two bits a cycle (about 130) and row products issued
       while the reciprocal is formed (about 50) would give about 180,
       enough only if the factor store takes under 50 of the margin, and
       would rework the solver a second time beside the factor store. Not
       within the cycle margin as it stands. High risk.
   * - 3
     - Memory comparators
     - at most 3,000 of 18,157
     - Each comparator is 64 XOR gates, an OR tree, a lowest-bit encoder
       and 13 flops, close to its minimum, and the test and its failure
       record stay as in 1.2. Small gain.
   * - not ranked
     - Detector's registers
     - metric history 50,105 (720 flops with their buffers and clock
       tree), queue 22,653
     - Their widths follow the bit-exact metric and peak test, so only a
       move into macro words would make them smaller. That is the factor
       store's kind of change. As a third change the history would take 10
       factor words and about 40 accesses a search on the factor port, for
       about 46,000 net.

The rest of the table offers nothing cheaper. The correlator has 7 cycles
to spare in its 2,150-cycle search, the solver's multipliers carry the
4-cycle step, the beam combiner's multipliers were halved in 1.1 and its
latency is fixed, and the kit has no smaller scan flop.

Candidate 1 is recommended. It is the only change of another kind that
fits within the cycle margin and every other target, it leaves the RTL
untouched, and its saving was measured on a layout rather than estimated.
Two steps are added to the flow, each ahead of the hold repair of its
stage:

* In ``flow/cts.tcl``, after the setup repair, a power recovery
  (``repair_timing -recover_power 100``) that keeps the setup margin of
  0.1 ns.
* In ``flow/route.tcl``, after the setup repair on the global routes, the
  same recovery keeping 0.4 ns of setup slack, a new setting in
  ``flow/settings.tcl``.

The trials in ``runs/area_trials.rst`` compared this with other flow
settings on the 1.2 netlist. Less buffering in global placement made the
area larger, because the timing-driven placement also removes synthesis's
buffers, and a lower hold margin saved nothing, because the route and ECO
stages put the hold buffers back.

Against the goal
^^^^^^^^^^^^^^^^

The three changes come to about 78,300 um2, which would bring release 1.3
to about 1,524,000 um2, about 74,000 um2 above the goal. No set of changes
within the targets reaches 1,450,000 um2. The detector's metric history in
the factor macro as a third change would save about 46,000 more and still
leave about 28,000. Only the covariance with two multipliers on top would
pass the goal, and the burst runs' cycle margin does not allow it. The
goal therefore stays on the pending list after 1.3, with the measured
figure of its layout.

Measured
^^^^^^^^

The layout of release 1.3 has 1,515,472 um2, 86,959 less than 1.2. The
factor store saved 69,499 um2 on a layout with the 1.2 flow, against the
estimate of about 69,000, and cost 5 cycles of the factorization in every
bench run, where 20 to 100 were estimated, because the solver goes first
on the factor port and waits only for its own writes. Power recovery saved
17,460 um2 more, against the 9,466 of the trial on the 1.2 netlist.
``runs/factor_store.rst`` and ``runs/release_1_3.rst`` give the runs.

Floorplan
---------

The outline is about 2:1, long side west to east, sized for 53%
utilization (cells and macros over the core area). The six macros take
1.19 mm2 (3 x 784.48 x 336.46, 2 x 784.48 x 191.34 and 784.48 x 118.78
um). The IHP macros have all their pins on the bottom edge on Metal2 and
block Metal1 to Metal4.

* West: a logic column of about 90 um along the west edge holds the
  writer. East of it the three ring macros are stacked from the north edge
  to the south edge. ``u_ring0`` at R0 (pins down) and ``u_ring1`` at MX
  (pins up) face each other across channel A, and ``u_ring2`` at MX faces
  channel B below ``u_ring1``. The snapshot pins on the west edge line up
  with the mouths of the two channels, so the write bus runs straight into
  them. Each wrapper's read register sits in its channel at the pins, and
  the read bus leaves by the channels' east mouths. The memory test's
  comparator of each wrapper reads that register, so it is kept in the
  same strip.
* Centre: the correlator lanes, ``u_cov`` and the beam combiner stand at the
  east mouths of the channels. ``u_ref_ram`` is on the north edge above the
  lanes at R0, pins down.
* East: ``u_factor_ram`` on the north edge at R0 and ``u_cov_ram`` on the
  south edge at MX face the solver between them. The re-demodulator and the
  ``beam_`` port registers run along the east edge.
* North: the register block and the clock, reset and ``reg_`` pins sit in
  the gap between the reference and factor macros, kept at 120 um or more.
  The detector is kept in an area under the reference macro, below its
  read strip, as deep as its cells need at 45% fill, where it takes the
  correlator's metrics. Left free, it settled in two pieces on either side
  of the beam unit and split the beam unit too. ``u_mbist`` is left to the
  placer, which puts it below the register gap, beside the register block
  that drives it. The test pins are on the south edge.

Signals route on Metal2 to Metal5, and only Metal5 is free over the macros.
The power grid uses Metal1, Metal5 and TopMetal1 (see Power grid below).
TopMetal2 belongs to the chip and is left empty.

The floorplan script (``flow/floorplan.tcl``) derives the core from the
synthesized cell area, each flop counted as its scan twin, grown by 7.6%
for scan stitching, the clock trees, timing repair and hold buffers, and
sized for 53% at an aspect of 1:2, with the spare cells' area added (see
`Spare cells`_). Release 1.0.1 kept the outline of the RTL freeze.
Release 1.1 sizes it for its own cells again, so the die follows the
cells: a floorplan cell area of about 1,408,000 um2 gives a core of about
3190 x 1600 um, and the routed layout comes to 53.3%. Release 1.2 adds
the memory test (34,200 um2 in ``u_mbist`` and the comparators) and the
spare cells (23,564 um2). Its floorplan cell area of 1,443,179 um2 gives a
core of 3225.12 x 1614.06 um, and the routed layout comes to 53.6%. The
ring stack keeps its channels against the north edge. Channel A is
120 um and the east column 100 um, because global routing overflowed at
channel A's west mouth and at the factor macro's south-east corner at
110 and 60 um. The beam pins stay 100 um below the factor macro's read
strip, whose vertical tracks they had crowded. The figures of the
current layout are in ``README.rst``.

Timing is repaired after the clock trees (``flow/cts.tcl``) and again on
the global routes (``flow/route.tcl``). An ECO stage (``flow/eco.tcl``)
then runs between routing and fill on the routed database. It times the
extracted layout in both modes at both corners and repairs only what
misses: slew, capacitance and fanout limits, setup below the flow's 0.1 ns
margin and hold below 0.03 ns, by sizing and buffering. The hold margin
covers the 0.021 ns by which sign-off read hold worse than the flow at the
freeze. The SRAM inputs keep the least hold of the block, so they have a
margin of their own, 0.06 ns: each input below it gets one ``sg13g2_buf_1``
in front of the pin, in up to four rounds, and sign-off then reads 0.03 ns
or more there. The hold repair is not used for this, because it also pads
endpoints that meet its margin (330 buffers, 170 of them on scan data, for
five short SRAM inputs of the 1.2 layout). Only the changed cells are
legalized and only their nets are routed again, and the stage stops on a
router or antenna violation or on any other cell that moved. ``make
eco-demo`` plants setup, hold, slew and capacitance misses in a copy of the
routed layout, runs the stage there and fails unless the stage brings every
miss back within the limits (``runs/eco.rst``).

Spare cells
-----------

Spare groups give a metal-only ECO gates and flops close to any logic
cell. They are placed after global placement on a grid over the logic
area, so that every logic cell has a group within 150 um.
``flow/spare_cells.tcl`` runs in the global placement stage before
``4_global`` is saved, so CI's floorplan check at global placement already
sees them. Each group holds the cells below, named
``spare_<row>_<column>_<kind>`` after its grid square. The areas are the
Liberty areas.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Inputs
     - Area (um2)
   * - ``inverter0``, ``inverter1``
     - sg13g2_inv_1
     - 1 each
     - 5.44 each
   * - ``nand``
     - sg13g2_nand2_1
     - 2
     - 7.26
   * - ``nor``
     - sg13g2_nor2_1
     - 2
     - 7.26
   * - ``aoi``
     - sg13g2_a21oi_1
     - 3
     - 9.07
   * - ``oai``
     - sg13g2_o21ai_1
     - 3
     - 9.07
   * - ``mux``
     - sg13g2_mux2_1
     - 3
     - 18.14
   * - ``xor``
     - sg13g2_xor2_1
     - 2
     - 14.52
   * - ``buffer``
     - sg13g2_buf_2
     - 1
     - 9.07
   * - ``flop0``, ``flop1``
     - sg13g2_dfrbp_1
     - 3 each
     - 52.62 each
   * - ``tie0`` to ``tie2``
     - sg13g2_tielo
     - none
     - 7.26 each
   * - Group
     - 14 cells
     - 24
     - 212.28

Every input of a group is tied low by a tie cell of the group, at most 8
to a tie cell, because the library's fanout limit of 8 holds on the tie
nets (``spare_<row>_<column>_low0`` to ``low2``) too. The outputs are left
open. The gates, the buffer, the tie cells and the tie nets are
dont_touch, so repair neither sizes nor buffers them. The flops are not,
so that a flop taken into use is free for the tree builder and repair.

The flops are clocked by their tie cell. The tree builder never sees
them, and the flow's timing checks pass their held clock pins, as sign-off
does. They are plain sg13g2_dfrbp_1: flops are swapped for scan flops after
the floorplan, before the spares exist, and the stitcher takes only scan
flops, so the spares stay out of the 8 chains. The floorplan check counts
them apart from the chain flops.

To use a spare gate, you take its inputs off the tie net and connect them
to the new logic. A used spare flop takes its clock from a free-running
leaf with room below the fanout limit of 8, or, where the leaf is full,
through the group's buffer from the net one level up (`Metal-only
change`_).

Grid
~~~~

In a square of side ``p``, the point farthest from the centre is a
corner, ``p / sqrt(2)`` away. A group at the centre of every square of
210 um (``spare_pitch``) therefore reaches all of it within 148 um, inside
the 150 um of ``spare_reach``. The script divides the extent of the rows
into the fewest equal squares no wider than the pitch. For release 1.2
the rows span the core of 3225.12 x 1614.06 um, which gives 16 x 8
squares of 201.6 x 201.8 um and 142.6 um to a corner.

The number of groups is about the logic area over ``p**2``. The rows,
which end at the macro halos, cover 3.87 mm2, which gives 88 groups. The
floorplan makes this estimate from the core less the macros and their
halos (86 groups for release 1.2) and sizes the core for their area at the
target utilization. The grid places more. A square whose centre lies on a
row gets a group there (92 squares). A square whose centre falls on a
macro or its halo gets a group only for logic that no other group reaches,
at the point of its rows that reaches most of that logic (19 squares, in
channels A and B, the west column, the read strips and the register gap).
To find that logic, the script samples the middle line of every row every
4.8 um and covers every sample within 147.6 um, 150 um less half the
sample step. A group whose place lies in the detector's area or in a read
strip joins that region, because the legalizer keeps every other cell out
of it (15 groups in release 1.2).

The 111 groups of release 1.2 take 111 x 212.28 = 23,564 um2, 1.47% of the
1,602,431 um2 of standard cells in the routed layout. That is half a point
above the 1% of a uniform grid, because the macros cut so many squares.
The global placement stage's log gives the grid, the number of groups and
their area.

Check
~~~~~

``make check-spares`` reads the final DEF (``SPARE_DEF`` selects
another), lists every group with its place (the mean of its cells'
centres), its tie cells and its tied inputs, and prints the largest
distance from a logic cell to the nearest group. It fails when a group
lacks a cell or holds the wrong one, when an input of a spare cell is
floating or held by anything but a tie cell of its own group, and when a
logic cell lies more than 150 um from every group. It runs among the
project checks of ``make signoff``. The largest distance in release 1.2 is
145.7 um (``runs/spare_cells.rst``).

A cell that a metal-only change takes into use is listed in that change's
record (``SPARE_USED``, the ``used`` lines of
``build/eco/flow/reports/metal_change.txt``). The check then takes it as
used: its output must drive a load and no input may float, while a cell
that drives a net without being listed fails. The groups and the reach
stay as built, because a used cell keeps its place.

Metal-only change
-----------------

Release 1.5 is the 1.3 layout changed in its metal and via layers alone,
with the spare cells, as a chip on a second metal set would be, and
release 1.5.1 keeps its layout and netlists. It adds
``STATUS`` bit 5 (``LOST``) and the new ``ID`` value, whose behaviour the
register table of the interface specification gives, and it synchronizes
each reset into the other domain on its assertion as well as its release
(see `Reset crossings`_). Every cell, fill cell and place of 1.3 stays, and
so do the pins, the outline and the power grid. The frozen RTL, flow and
constraints of 1.3 rebuild the 1.3 database exactly, and the change is a
patch and three layout stages on a copy of that database. Release 1.4 has
the first two changes alone, and the scripts and patches of commit c603b03
build it.

Netlist
~~~~~~~

The patch (``eco/rtl.patch``) adds a core flop ``lost``, a two-flop
synchronizer ``u_regs.u_lost_sync`` into ``reg_clk`` and bit 5 of the
``STATUS`` read value, and changes ``BLOCK_ID``, and it holds the reset
mend of `Reset crossings`_. Synthesis of the patched RTL
(``build/eco/synth``) gives 83,135 cells, 579 more than 1.3's 82,556,
because it maps the register side afresh. The three
new registers are ``lost$_DFF_PN0_`` with ``or4_1`` of ``lost`` and the
counters' bit 0 (nets ``_0112_``, ``_0144_`` and ``_0244_``, the same nets
as in the 1.3 netlist) on its D pin, and ``u_regs.u_lost_sync.stage1`` and
``stage2``. The layout takes the same function from spare gates. For the
read data, ``reg_rdata`` takes the local value of address 0x00 or 0x04 in
the decode or finish cycle of a read, so the change in that value is

* bit 0: ``D0 xor id_read``, because ``ID`` bit 0 goes from 1 to 0,
* bit 1: ``D1 xor id_read``, because bit 1 goes from 0 to 1,
* bit 5: ``D5 or (status_read and lost_sync)``, because bit 5 of
  ``STATUS`` read 0,

where ``D0``, ``D1`` and ``D5`` are the 1.3 read data functions,
``id_read`` is ``addr == 0x00 and not access_write and (state_decode or
state_finish)`` and ``status_read`` the same for 0x04. No access to 0x00 or
0x04 reaches the finish cycle, but the read data register would take the
local value there, and equivalence compares every state, so the finish
cycle is part of the term. The address decodes are nets of the released
netlist: the gate that puts ``refused`` on read data bit 4 selects 0x04 on
its A2 pin (``u_regs._0325_``) and 0x00 on C1 (``u_regs._0216_``), since
``ID`` bit 4 is 1.

Reset crossings
~~~~~~~~~~~~~~~

Each domain decides on the other's reset. The register side ends a core
access as in reset, shows ``STATUS`` bit 3 and resends the configuration,
and the core side clears its end of the handshake and the configuration
registers, which the writer, the detector and the beam pipeline read. In
1.3 and 1.4 each domain saw the other's reset through a reset
synchronizer, whose clear asserted it asynchronously. The fall reached the
flops of the register side's one-hot access sequence at different times,
so a core reset close to a ``reg_clk`` edge could clear every state bit
(no ``reg_ack`` until a register reset) or set two (two acknowledges). In
the core, the configuration could change bit by bit within a cycle.

The patch makes ``u_core_reset_seen`` and ``u_reg_reset_seen`` plain
two-flop synchronizers of the other domain's reset (module ``reset_seen``,
in a file of its own, ``rtl/reset_seen.v``, with the scan bypass kept),
and every use in a domain, the clears of its end of the handshake
included, comes from their output. The two ends of the handshake then
clear at different times:

* Core reset. The core's end clears at once with the core's own reset,
  the register side's end two or three ``reg_clk`` cycles later, together
  with the access sequence. If an access is in flight, the core's cleared
  response toggle can look like its response. The reset reaches the
  reset-seen synchronizer 2.1 ns and the response synchronizer 3.8 ns
  after its clock edge, against a 40 ns period, so their first stages take
  it at most one edge apart, and ``core_up`` falls at the latest one cycle
  after such a response. The finish cycle therefore uses ``finished_in_reset =
  finish_in_reset | !core_up``: an access that finishes as the core goes
  down answers as in reset.
* Register reset. The register side's end clears at once, the core's end
  two or three ``clk`` cycles later. The cleared request toggle can pass
  the request synchronizer one ``clk`` cycle before ``reg_up`` falls, and
  the core then sets ``act`` and the kind flags. Every effect of a request
  (the configuration or table write, the response toggle, the memory
  test's control word) comes a cycle after those flags, and the clear from
  ``reg_up`` comes before it, so the false request does nothing. The
  register reset reaches the two first stages 2.7 and 4.1 ns after its
  clock edge, against the 9.708 ns period of ``clk``.

In the layout, each first stage takes the reset at its D pin, from the
reset net that cleared it (``net9824`` of the core reset, ``net4583`` of
the register reset), and both stages' clears go to the nearest
constant-high net with room, found by tracing the netlist's tie cells
(``net858``, ``net12313`` and ``net12315``). The first stage's D was on
such a net, since synthesis fed the constant 1 of a flop cleared by its
own input from the tie net. ``finished_in_reset`` is the NAND of
``finish_in_reset``'s inverted output and ``core_up``, and every use of
``finish_in_reset`` but its own hold and the scan chain moves to it or to
its inverse: the NOR that refuses a table write and the NAND3 that selects
the core's response.

Timing leaves a path through a flop's clear out unless clear arcs are
enabled. The finish stage enables them to measure these arrivals and to
time every path from a reset-seen output through the clears to their
readers (worst 5.445 ns at slow, from ``reg_up``), and it stops if either
reset reaches the two first stages more than half a period apart.

Spares
~~~~~~

The change uses 21 cells of four groups near the register unit. The
distances are Manhattan distances from the cell to the farthest pin that it
joins.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Group
     - Cells used
     - Function
   * - ``6_11``
     - flop0, nor, aoi, nand, mux, xor
     - ``lost`` (flop0) with its set term ``nand(nor(drops_full[0],
       drops_late[0]), aoi(lost, lost, overruns[0]))`` and its scan
       multiplexer; read data bit 1's XOR. Up to 235 um to the counters.
   * - ``6_12``
     - flop0, flop1, mux, nor, nand, oai, inverter0, inverter1, buffer
     - The synchronizer (flop0, flop1) with the first stage's scan
       multiplexer; ``nor(state_decode, state_finish)``; the ``STATUS``
       term ``oai(nand(addr 0x04, local read), lost_sync_n, not D5)``; the
       reset hold (inverter1 on the group's tie net); the scan-enable buffer.
       Up to 261 um to the clock leaf's driver.
   * - ``7_11``
     - nor, nand, inverter0, xor
     - The local read ``nor(not (decode or finish), access_write)``,
       ``id_read`` and read data bit 0's XOR. Up to 271 um to the 0x00 decode.
   * - ``5_12``
     - nand, inverter0
     - ``finished_in_reset`` and its inverse.

Group 7_10 and the two inverters and the oai left in 6_11 stay free. The
oai's output has no access point while its neighbours' wires are held, so
the finish term takes a group of its own. The
change uses ``Q_N`` of the second synchronizer stage, so the ``STATUS``
term needs no inverter.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

Each used flop hangs on a free-running leaf of its clock with room below
the fanout limit of 8, found by query among the leaves of the flops it
belongs with (E1 of the review). A gated leaf of the register unit's access
gates or of the memory test would clock the flag only on an access.

.. list-table::
   :header-rows: 1

   * - Flop
     - Clock leaf
     - Loads before, after
     - Reset
   * - ``lost`` (spare_6_11_flop0)
     - ``clknet_leaf_76_clk``, ungated ``clk`` leaf of the core register
       side (``u_regs.u_core``)
     - 2, 3
     - ``net9928`` of the core flops' reset tree after the scan reset
       multiplexer, 6 to 7 loads
   * - first stage (spare_6_12_flop0)
     - ``clknet_leaf_4_reg_clk``, leaf of the released status
       synchronizers
     - 3, 5
     - held high by spare_6_12_inverter1 from the group's tie cell
   * - second stage (spare_6_12_flop1)
     - ``clknet_leaf_4_reg_clk``
     - counted above
     - as the first stage

No leaf needed the group buffer one level up. Every other tapped net gains
one load and stays within the limit: the counters' bit 0 (5 to 6, 4 to 5,
5 to 6 loads), ``state_decode`` and ``state_finish`` (5 to 6),
``access_write`` (2 to 3), the decodes (6 to 7, 4 to 5) and the scan
enable net ``net16336`` (1 to 2), which feeds the group buffer that drives
both multiplexer selects (E2). The stage stops if any tapped net exceeds 8.

``lost`` joins chain 5 between ``u_regs.u_core.response_data[10]`` and
``[15]`` (the nearest ``clk`` link, 59.5 um). The synchronizer joins the
same chain at the end of its ``reg_clk`` part, between
``u_regs.u_host.bus_data[11]`` and ``scan_lockup_5`` (253.8 um), with the
second stage directly after the first. Chain 5 grows from 1,373 to 1,376
flops, and the other seven keep 1,372 or 1,373. The stage writes the new
lengths to its own ``reports/scan_chains.txt``, which the scan shift
simulation reads.

Stages
~~~~~~

``make eco`` runs three stages on ``build/flow/9_final.odb`` into
``build/eco/flow``:

#. ``flow/metal_change.tcl`` finds every object by query (registers by
   their RTL names, spare cells by group, clock leaves, the reset tree and
   the scan enable tree by tracing, chain links from the stitching report),
   cuts the used spare inputs from their tie nets, connects the cells and
   writes the touched nets (58) to ``reports/metal_change.txt``. It stops
   if any cell changed, a spare is already in use or a net exceeds the
   fanout limit.
#. ``flow/metal_route.tcl`` routes the touched nets alone. The router moves
   its neighbours' wires whatever their wire type, so every other net is
   copied into special wires, which the router keeps as they are, and
   marked special for the route. Afterwards the copies are removed, and
   the stage stops if a held net's shapes changed, a touched net is left
   unrouted or the router reports a violation on a touched net.
#. ``flow/metal_finish.tcl`` checks antennas (a miss would be mended by
   taking the branch up a layer, never with a diode, E3), times the
   extracted layout, writes the new paths' slack to
   ``reports/metal_timing.txt`` and saves ``9_final``. Hold would be
   repaired with spare buffers and inverter pairs only. None was needed.

``scripts/compare_metal_change.py`` then compares the 1.4 DEF with 1.3's
and fails on any difference beyond the touched nets (components, pins,
special nets, every other net's pins and wires, the via definitions).

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

Slack in ns from ``reports/metal_timing.txt`` of ``make eco``, setup at
slow and hold at fast, in the functional and shift modes. The crossings
into the first stages are bounded by the 9.708 ns maximum delay between
the clocks, and their hold is not timed.

.. list-table::
   :header-rows: 1

   * - End
     - Setup
     - Hold
     - Shift setup
     - Shift hold
   * - ``lost`` D, from the counters
     - 8.001
     - 0.284
     - 38.780
     - 0.137
   * - first stage D
     - 8.705
     - untimed
     - 38.719
     - 0.214
   * - second stage D
     - 39.136
     - 0.099
     - 39.136
     - 0.099
   * - ``reg_rdata[0]`` D
     - 7.247
     - 0.451
     - 21.132
     - 0.451
   * - ``reg_rdata[1]`` D
     - 8.031
     - 0.520
     - 21.580
     - 0.520
   * - ``reg_rdata[5]`` D
     - 8.057
     - 0.205
     - 21.491
     - 0.205
   * - ``u_core_reset_seen`` first stage D
     - 7.228
     - untimed
     - 26.345
     - 1.136
   * - ``u_reg_reset_seen`` first stage D
     - 6.641
     - untimed
     - 27.182
     - 0.613
   * - through ``finished_in_reset``
     - 34.880
     - 0.640
     - 21.132
     - 0.640
   * - ``response_data[15]`` scan input, after ``lost``
     - 8.358
     - 0.207
     - 38.650
     - 0.207
   * - ``scan_lockup_5`` D, after the synchronizer
     - 19.225
     - 0.085
     - 19.225
     - 0.085

Sign-off
~~~~~~~~

``signoff/beamformer_eco.toml`` includes the change's locked limits (the
block's limits with goals of at most 0 on cells added, removed, moved and
resized). Its design, bench and ``files.synth`` are the patched RTL, the
patched bench and the patched RTL's synthesis under ``build/eco``. Its
``[frozen]`` table starts from the 1.3 DEF and keeps ``base_layers``,
``ports``, ``pins``, ``pin_order`` and ``outline``, and the layers
TopMetal1 and TopVia1, the grid's top. The new crossing ``lost`` is listed
as a synchronizer, and so is each reset's crossing into the other domain,
with the reset-seen first stage as its only destination, so that a reset
that reaches any other flop of the other domain fails the check. The masks that a second metal set needs are the layers
that the router can touch: Metal1 (pin access) to Metal5 and Via1 to
Via4. ``runs/metal_change.rst`` gives the layers that differ in the GDS.

Clock tree
----------

Both clocks enter on the north edge in the register gap, between
``u_ref_ram`` and ``u_factor_ram``. The ``clk`` tree is rooted in an
sg13g2_buf_16 at the pin and built by the tree builder from sg13g2_buf_2
to sg13g2_buf_16 cells, with at most 8 loads on every net, because the
library's fanout limit binds clock nets too. The builder lays the trunks
itself. From the gap they run west over the lanes to the ring stack and
the writer, and east and south to the solver, the covariance macro and
the beam port. The ``reg_clk`` tree stays inside the register gap, where
all its 244 registers are placed.

.. list-table:: Trees of the routed layout (``runs/clock_tree.rst``)
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Levels
   * - ``clk``
     - 11,598 (11,592 registers, 6 SRAMs)
     - 2,235
     - 10 to 12
   * - ``reg_clk``
     - 244
     - 60
     - 6 to 7

Clock gates
~~~~~~~~~~~

Each of the 203 clock gates (sg13g2_slgcp_1 behind the ``clock_gate``
wrapper) is moved to the centre of its registers before the tree is built,
and legalized there. The gated branch then starts among its loads, and the
builder balances it against the free registers from that point. A gate
itself is reached up to 1.25 ns before the last register, since it stands
several levels up its own branch. A gate that drives a register directly
gets a buffer of its own, so that every gated branch is a built tree.
``build/flow/reports/clock_tree.txt`` lists each gate with its arrival
and the latency and skew of its registers.

Tree power
~~~~~~~~~~

The tree's power follows the sinks that it clocks in an average cycle,
not the sinks it has. A gate counts its registers in the share of
cycles in which its enable is high on the workload, which the gated
clock's toggle rate in the power check's activity gives, and a free
register counts in every cycle. ``make clock-plan`` makes this count from
a sign-off run. Release 1.0.1 clocked 5,522 of its 11,969 sinks in an
average cycle, 2,957 of them behind the correlator's two gates, which
were open in 98% of the cycles, and its tree took 11.23 mW, or 19.7 fJ a
clocked sink and cycle.

Every register bank that holds its value in most cycles of the workload
now sits behind a gate of its own, placed at the centre of its registers
as before, so that the tree below each gate stays within its bank. The
correlator's accumulator rings have one gate a slot and lane (42), the
solver one a factor entry and bank (66), and the beam unit one a bank
(24). Release 1.1 clocks 2,050 of its 11,585 sinks in an average cycle:

.. list-table:: Clocked sinks of release 1.1 (``make clock-plan``)
   :header-rows: 1

   * - Clock or unit
     - Sinks
     - Gates
     - Clocked in an average cycle
   * - ``clk``, free
     - 845
     - 
     - 845
   * - ``u_corr``
     - 3,150
     - 56
     - 831
   * - ``u_beam``
     - 1,380
     - 24
     - 138
   * - ``u_cov``
     - 1,590
     - 21
     - 109
   * - ``u_regs``
     - 352
     - 6
     - 27
   * - ``u_solver``
     - 2,163
     - 66
     - 23
   * - SRAM wrappers
     - 384
     - 6
     - 60
   * - Others
     - 1,721
     - 24
     - 17

The tree then takes 6.21 mW, or 29.4 fJ a clocked sink and cycle, on
the layout of release 1.1 (``runs/release_1_1.rst``). The
energy per clocked sink rose because the trunks up to the gates run in
every cycle whatever the gates below them do. The 845 free registers are
the units' control, the wrappers' read flags and the synchronizers, which
must see every edge.

Targets
~~~~~~~

Skew and latency are the rising-edge arrival at register clock pins, with
5% OCV and the flow's extraction. The builder's skew bound
(``clock_max_skew``, 0.15 ns) applies to its estimate on the placed
design, and routing adds about 60 ps to that estimate. The routed
targets are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Latency, slow
     - Latency, fast
     - Skew, slow
     - Skew, fast
   * - ``clk``
     - func and shift
     - at most 2.1 ns
     - at most 1.1 ns
     - at most 0.21 ns
     - at most 0.16 ns
   * - ``reg_clk``
     - func and shift
     - at most 1.2 ns
     - at most 0.6 ns
     - at most 0.08 ns
     - at most 0.06 ns

The trees are the same in both modes. The shift mode only holds every
clock gate open through ``scan_en``, and clocks ``reg_clk`` in phase with
``clk``, so hold between the two trees is repaired in that mode. Sign-off
allows each port register 0.5 ns from the mean arrival of its clock,
because the block holds macros, and the skew targets keep well inside
that. The routed layout of ``runs/clock_tree.rst`` missed the ``clk``
skew target at slow (0.259 ns at sign-off). The layout of
``runs/signoff_closure.rst``, on the later RTL and grid, meets every
target: ``clk`` skew 0.199 ns at sign-off and 0.195 ns in the flow's
report at slow, 0.140 ns at fast, latency 1.96 ns and 0.95 ns, and
``reg_clk`` skew 0.034 ns with latency 1.02 ns at slow.

Port registers
~~~~~~~~~~~~~~

Sign-off measures each register on a port path against the mean arrival
of its clock over all registers, which is also the reference of the port
budgets (``at_mean_arrival`` in the constraints). The builder hangs port
registers that lie apart from the rest of their gate's registers on
branches of their own, one or two levels deeper than their neighbours. In
release 1.2 these were 19 of the snapshot writer's entry registers in
channel A and beside the column, up to 0.21 ns after the mean at
sign-off.

A tree stage that moved every port register more than 0.05 ns later than
the mean up its own branch, at most four levels and never past its clock
gate, took the snapshot port's offset from 0.208 to 0.113 ns on the 1.2
netlist (``runs/tree_and_hold.rst``). On the 1.3 netlist it chose its
nets by the placement estimate, which read the writer's gated branches up
to 1.1 ns wrong, so that the routed port ended 1.30 ns from the mean
(depth 4 to 9) and hold repair at the tree stage added 1,300 buffers
(15,800 um2). The move is therefore not in the flow, and the port
registers stay where the builder hangs them. ``clock_tree.txt`` lists the
port registers of each interface (the first word of the port names) with
their depth in clock cells and their offset from the mean at slow and
fast. A leaf buffer that the SRAM clocks below leave without loads is
removed with any parent that it leaves idle.

SRAM clocks
~~~~~~~~~~~

Each SRAM's ``A_CLK`` is hung up its own branch after the tree is built,
so that the macro is clocked ahead of its wrapper's read registers. The
lead gives the late read data time, and it costs the same time on the
paths into the macro pins. ``A_BIST_CLK`` is on the same net as
``A_CLK`` and moves with it, so the memory test's port sees the same
lead. Its pins (``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM`` and the
enables) have setup and hold arcs to ``A_BIST_CLK``. They are timed in
the functional mode at 103 MHz with no exception, and hold into them is
repaired to the same 0.1 ns margin as into the functional data pins.

The lead is measured at each clock pin of the macro against the earliest
of its wrapper's registers. Setup and hold of the read register give it a window
at each corner.

Setup of the read register at slow bounds the lead from below. The ring
macros' clock-to-output is 7.16 to 7.41 ns in the slow view, 7.58 ns with
the 5% derate and the load of the read strip. With 0.3 ns of uncertainty
and about 0.3 ns of setup at the read register (sg13g2_sdfrbp_1), 1.5 ns
of the 9.708 ns period are left for the wire and the wrapper's logic,
plus the lead. Those 1.5 ns are the budget of the read wire and the
wrapper's enable mux, so the lead at slow must not be negative. The factor
and covariance macros (6.31 to 6.56 ns) and the reference macro (5.04 to
5.29 ns) leave more.

Hold of the read register at fast bounds the lead from above. The
shortest clock-to-output in the fast views is 1.85 ns (256x64), 1.76 ns
with the early derate. Less 0.09 ns of hold and 0.05 ns of uncertainty,
a lead of up to 1.6 ns needs no hold buffer on the read data. Paths into
the macro gain hold from the lead, which matters because the macro's
inputs ask for up to 0.41 ns of hold at fast (``A_DIN``, ``A_BM``).

The other two sides come from the macros' own pins. A lead takes time
from the paths into the macro (address, data, mask and enables), whose
setup at slow asks up to 0.97 ns, and a lag takes hold from them, of
which they ask up to 0.64 ns at fast. ``make sram-window`` reads both on
a sign-off run: at slow each macro's lead plus the worst setup slack into
its pins, the BIST pins included, is the most lead it can take, and at fast its lead less the
worst hold slack is the least. On the 1.1 layout the tightest macro at
slow is ``u_ring2``, which could take 2.52 ns (``u_ring1`` 2.11 ns on an
earlier layout of the recovery), so the highest lead is 2.0 ns. At fast
the paths into the pins are repaired for hold to 0.1 ns against the lead
that the tree gives (0.14 to 0.26 ns), and they keep 0.04 to 0.12 ns. A
lag therefore costs hold buffers on every data pin of the macro, so the
lowest lead at fast is -0.1 ns, about one buffer of the tree. The read
register's own bounds (4.5 ns at slow, -4.5 ns at fast) lie outside
these.

.. list-table:: Window of the SRAM clock lead
   :header-rows: 1

   * - Corner
     - Lowest lead
     - Highest lead
   * - slow_1p08V_125C
     - 0.0 ns (setup of the read register)
     - 2.0 ns (setup into the macro pins)
   * - fast_1p32V_m40C
     - -0.1 ns (hold into the macro pins)
     - 1.6 ns (hold of the read register)

The tree stage measures the lead of every macro clock pin at both corners
after the SRAM clocks are hung and again after repair, with the stage's
placement estimate. It stops, naming the macro, pin, corner, lead and
window, when a lead leaves its window, when a pin is not clocked by
``clk``, or when ``A_BIST_CLK`` is not on ``A_CLK``'s net. A tie cell on
``A_BIST_CLK``, as in release 1.1, leaves that pin out of the check. ``make
check-sram-clocks`` runs the same check on the stage's DEF, or on a routed
one (``SRAM_CHECK_DEF=build/flow/9_final.def``), which it extracts first.

The check mainly catches a macro clocked after its registers at slow, or
far ahead of them at fast. A macro clocked late at fast costs hold on the
paths into its pins, and hold repair and the block's timing judge those,
not this window. By the placement estimate of the tree stage, ``u_ring0``
and ``u_ring1`` are clocked 0.105 ns after their earliest register at
fast, inside the window but against the rule of Memories above. Their
branch drives all three ring macros along the stack, and the estimate
leads that wire round the macros. Routed and extracted, their lead at fast
is 0.054 ns (``runs/sram_clock_lead.rst``).

Setup of the paths into the macro pins bounds the lead in practice, and
the block's setup slack covers them. The flow aims at a lead of 0.30 ns
at slow (``sram_clock_lead``), about two levels of the tree. It walks up
from the macro's leaf, at most five levels (``sram_clock_levels``), and
takes the lowest net with room for both clock pins below the fanout limit
whose driver leads the earliest read register by that much. The lead at
the macro pin comes out different from the driver's, because the branch
then carries the macro's wire, so ``clock_tree.txt`` reports each macro
clock pin against all 65 of its wrapper's registers, at both corners.

Power grid
~~~~~~~~~~

The grid has three layers. Metal1 rails run along the cell rows and are
joined by via stacks to vertical TopMetal1 straps, which are the block's
supply pins. Metal5 straps cross the macros and join their Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) to the TopMetal1 straps.
``flow/grid.tcl`` builds it, and ``flow/settings.tcl`` holds the values
derived here.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch
     - Joined to
   * - Metal1
     - Rails on the row edges
     - 0.44 um
     - 3.78 um (one row)
     - TopMetal1, by stacks of Via1 to TopVia1
   * - TopMetal1
     - Vertical straps from die edge to die edge, the supply pins
     - 2.2 um
     - 365.78 um for each net, VSS halfway between two VDD straps
     - Metal1 rails, Metal5 straps over the macros
   * - Metal5
     - Horizontal straps over the six macros only
     - 2.0 um
     - 30 um for each net, offset 8 um
     - Macro Metal4 pins, TopMetal1
   * - TopMetal2
     - None, the chip's layer
     - -
     - -
     - -

Metal5 runs horizontally in this kit, parallel to the rails, so a Metal5
strap over the logic would lie on one rail and could not feed the others.
Every rail must reach a vertical layer of the grid, and TopMetal1 is the
only one. The grid generator also refuses a Metal5 layer between the rails
and TopMetal1 for this reason. Metal5 straps are therefore placed only over
the macros, where they cross the Metal4 pins, and the via stacks from the
rails to TopMetal1 stay. What can be chosen is how many there are, through
the TopMetal1 pitch.

Current
^^^^^^^

The figures below are the power of the routed layout at the RTL freeze on
the workload, computed at each corner with that corner's libraries and
extracted parasitics and with the sign-off power check's switching
activity. The typical corner gives 54.1 mW, against 54.28 mW from the
sign-off power check (clock tree 11.79 mW). The densest 75.6 um square of
the core holds 75.5 mW/mm2 at the typical corner, 6.6 times the mean of the
occupied squares. The densest square at the slow and fast corners is this
figure scaled by the corner's total power. A rail serves the two rows on either side of it, so a
rail carries ``i = D x 7.56 um / V`` per micron of its length at a power
density ``D``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Power
     - Current
     - Densest square
     - Rail current
   * - slow_1p08V_125C
     - 1.08 V
     - 44.6 mW
     - 41.3 mA
     - 62.2 mW/mm2
     - 0.436 uA/um
   * - typ_1p20V_25C
     - 1.20 V
     - 54.1 mW
     - 45.1 mA
     - 75.5 mW/mm2
     - 0.476 uA/um
   * - fast_1p32V_m40C
     - 1.32 V
     - 66.4 mW
     - 50.3 mA
     - 92.7 mW/mm2
     - 0.531 uA/um

Limits of the kit
^^^^^^^^^^^^^^^^^

The electromigration limits come from the SG13G2 Process Specification
(Rev. 1.2), section 2.15, Maximum Current Densities, given for 11 years at
105 C. The resistances are the maxima of sections 2.13 (sheet resistance)
and 2.14 (contact and via resistances) of the same document, the values
that the sign-off drop analysis uses.

.. list-table::
   :header-rows: 1

   * - Layer
     - Current limit
     - Resistance (maximum)
   * - Metal1 (wider than 0.36 um)
     - 1 mA/um
     - 0.135 ohm/sq
   * - Metal2 to Metal5 (wider than 0.3 um)
     - 2 mA/um
     - 0.103 ohm/sq
   * - TopMetal1
     - 15 mA/um
     - 0.021 ohm/sq
   * - Via1 to Via4
     - 0.4 mA per via
     - 20 ohm per via
   * - TopVia1
     - 1.4 mA per via
     - 4 ohm per via

IR budget
^^^^^^^^^

The specification's 3% per rail covers the block and the chip together,
since the chip's drop from its pads to the block's pins adds to the
block's own. The block takes 1% of the supply (12 mV at 1.2 V) and leaves
2% to the chip. The grid is sized so that the estimate below stays within
half of the block's share at every corner. The other half is kept for
what the estimate leaves out, which is the spread of the power within a
75.6 um square and the macros' own pins. Sign-off's drop on each supply net
must not exceed 1%.

TopMetal1 pitch
^^^^^^^^^^^^^^^

A rail between two straps of its net that are ``P`` apart is fed from both
ends. Its worst drop lies midway, the drop along the rail plus the drop in
the via stack that carries the current of one span:

.. code-block:: text

   dV = i x (P x Rs + r x P**2 / 8)
   Rs = 4 x 20 ohm / 5 + 4 ohm / 2 = 18 ohm     (5 cuts on each of Via1 to Via4, 2 on TopVia1)
   r  = 0.135 ohm/sq / 0.44 um = 0.307 ohm/um

At the freeze's pitch of 75.6 um this gives 0.063% at the typical corner,
where sign-off measured 0.065% on that layout, so the via stacks, not the
rails, set the drop. Half of the block's share (0.5%) allows ``P`` up to
380 um at the slow corner, 381 um at the fast one and 385 um at the
typical one (``top_max_pitch``). The script divides the core width less
one strap width into the fewest equal spans within that limit, and puts the
first and last VDD straps on the west and east core edges, so that no rail
end at a core edge lies more than half a span from a strap of its net. A
rail that ends at a macro halo can lie up to a whole span from its strap,
which this estimate does not cover. The core of
3294.24 um gives 9 spans of 365.78 um and an estimated drop of 0.47% at the
slow and fast corners and 0.46% at the typical one. That is a quarter of
the freeze's via stacks (3,510 against 14,521). Where a row segment between
macros meets no strap of one net (the west column beside the ring macros,
the register gap and the east column), the grid generator adds a short
TopMetal1 strap in that segment.

Release 1.1 takes 35.98 mW on the workload at the typical corner, two
thirds of the figure above, on a core of 3192.48 um, which the same rule
divides into 9 spans of 354.48 um. The hot spot's density was not measured
again. Scaled by the power alone, the estimate falls to about 0.31% at
the slow corner, and sign-off measured 0.389% on VDD and 0.631% on VSS,
both within the block's 1%. The VSS figure lies above the estimate, so
some rails are fed from farther than one span, such as those that end at
a macro halo, which the estimate does not cover. Where they lie was not
looked at. The grid stays as derived.

The currents stay far below the kit's limits, which also covers the slow
corner's 125 C above the 105 C of the limits:

.. list-table::
   :header-rows: 1

   * - Element, fast corner
     - Current
     - Limit
   * - Rail beside a stack, ``i x P / 2``
     - 97 uA
     - 0.44 mA (0.44 um of Metal1)
   * - Via1 to Via4 cut, ``i x P / 5``
     - 39 uA
     - 0.4 mA
   * - TopVia1 cut, ``i x P / 2``
     - 97 uA
     - 1.4 mA
   * - TopMetal1 strap fed from one end, with one span's share of the block
     - 5.6 mA
     - 33 mA (2.2 um)

The TopMetal1 width is set by its vias, not by its current. 2.2 um is the
narrowest strap that takes two columns of TopVia1 cuts (0.42 um cuts,
0.42 um apart, 0.42 um of TopMetal1 around them) and one column of the
chip's TopVia2 cuts (0.9 um with 0.5 um around them).

Metal5 over the macros
^^^^^^^^^^^^^^^^^^^^^^

The macros draw 2.2 mW together at the typical corner, well under 1 mA
each, against 4 mA for a 2 um Metal5 strap, so their straps are placed for
the pins. The short ``VDD!`` pins reach only 38.8 um from the pin edge,
and at a pitch of 30 um and an offset of 8 um a VDD strap crosses them in
both orientations. Each pair of straps then takes
12 to 13 of the 71 Metal5 tracks of a 30 um pitch, 142 of the 802 tracks
over a ring macro, 51 of 283 over ``u_ref_ram`` and 84 of 456 over
``u_factor_ram`` and ``u_cov_ram``. The channels between the ring macros
carry no Metal5 strap, so the grid takes no Metal5 track there along its
length. Only the via stacks under the TopMetal1 straps that cross a channel
cut single tracks.

RTL freeze
----------

The RTL was frozen at commit f045131. The proposed die outline is
3314.40 x 1670.76 um (core 3294.24 x 1648.08 um, 10.08 um margins west
and east and 11.34 um south and north), long side west to east. Every
later RTL change needs a reason from a sign-off or flow report, a review
finding or a failing test, named in its commit message.

Verification
------------

The reference model in ``model/`` is bit-exact for every output, and
cycle-accurate where this document fixes cycles (the correlator stream, the
substitution recurrence and the beam pipeline). It generates the reference
table and every test case in ``tests/cases/`` with its expected outputs.

The self-checking testbench in ``tb/`` is written from this specification
and :doc:`interface`. It compares every beam, keyed by channel, ramp stamp
and hypothesis, sample by sample with the model; the interleaving of beams
on the port is free. It prints these figures, read from the status
registers at the end of a run:

.. list-table::
   :header-rows: 1

   * - FIGURE line
     - Meaning
     - Target
   * - ``corr_cycles``
     - Longest search, from its start to its last metric
     - at most 2,150
   * - ``solve_step_cycles``
     - Longest interval between two successive unknowns in substitution
     - at most 4
   * - ``beam_latency_cycles``
     - Ring read to the port register with ``beam_ready`` high; the bench
       fails if the minimum and maximum differ
     - 11, fixed
   * - ``slot_candidates``
     - Fewest candidates fully beamed on one channel in the workload's slot
     - at least 48
