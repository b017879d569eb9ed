Beamformer interface
====================

This is what you see at the ports and registers of ``beamformer``. It is
complete enough to verify the block from, together with the arithmetic in
:doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - Core clock, 103 MHz
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``reg_clk``
     - in
     -
     - Register clock, 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - async
     - Register reset, active low
   * - ``snap_valid``
     - in
     - clk
     - A snapshot is offered
   * - ``snap_ready``
     - out
     - clk
     - The block takes the snapshot at this edge if ``snap_valid`` is high
   * - ``snap_channel``
     - in
     - clk
     - AIS channel of the snapshot (0 or 1)
   * - ``snap_data[191:0]``
     - in
     - clk
     - Antenna ``a`` in bits ``24a + 23 .. 24a``: I in the low 12 bits, Q in
       the high 12 bits, two's complement
   * - ``beam_valid``
     - out
     - clk
     - A beam sample is offered
   * - ``beam_ready``
     - in
     - clk
     - The framer takes the sample at this edge if ``beam_valid`` is high
   * - ``beam_i[15:0]``, ``beam_q[15:0]``
     - out
     - clk
     - Beam sample ``y[n]``
   * - ``beam_soft[7:0]``
     - out
     - clk
     - NRZI-decoded soft bit, two's complement, positive for a 1
   * - ``beam_tag[7:0]``
     - out
     - clk
     - Candidate tag: the count of queued candidates since the core reset,
       modulo 256, at the time this one was queued, not counting this one,
       so the first candidate after a core reset has tag 0
   * - ``beam_doppler[4:0]``
     - out
     - clk
     - Hypothesis index ``h`` of the candidate
   * - ``beam_stamp[15:0]``
     - out
     - clk
     - Stamp of the snapshot this sample was formed from, ``r + n``
   * - ``beam_channel``
     - out
     - clk
     - AIS channel
   * - ``beam_first``
     - out
     - clk
     - Sample 0 of the beam (the ramp)
   * - ``beam_last``
     - out
     - clk
     - Last sample of the beam: sample 511, or the sample at which an
       overrun ended it
   * - ``beam_error``
     - out
     - clk
     - With ``beam_last``: the beam ended early because its samples were
       about to be overwritten
   * - ``reg_req``
     - in
     - reg_clk
     - Access request
   * - ``reg_write``
     - in
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr[7:0]``
     - in
     - reg_clk
     - Register address
   * - ``reg_wdata[31:0]``
     - in
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - reg_clk
     - High for one cycle when the access is done
   * - ``reg_rdata[31:0]``
     - out
     - reg_clk
     - Read data, or the write response, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - both
     - Scan shift enable; also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - static
     - Scan test mode: bypasses the reset synchronizers
   * - ``scan_in[7:0]``
     - in
     - both
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - both
     - Scan chain outputs; low in functional mode before scan insertion

Every input is driven by sg13g2_buf_4 and every output drives 20 fF. The
``snap_`` port has 3.9 ns of the core period outside the block in each
direction, the ``beam_`` port 4.4 ns, and the ``reg_`` port 20 ns of the
register period. In shift mode every port has 10 ns each way.

Snapshot port
-------------

A snapshot moves at each rising edge of ``clk`` at which ``snap_valid`` and
``snap_ready`` are both high. ``snap_ready`` comes from a register and does
not depend on ``snap_valid`` in the same cycle. ``snap_valid`` may fall
without a transfer. The block holds up to two snapshots in its input
buffer, so ``snap_ready`` falls only when both entries are full, or while a
memory test runs (see `Memory test`_).

The writer moves the oldest buffered snapshot into the ring when its
channel can take it. While a channel is still filling (fewer than 492
snapshots written since the core reset) or the search is disabled, it can
always take it. Otherwise the snapshot also asks for a search. The
snapshot with stamp 491 is the first that asks for a search (ramp 0). The
writer holds at most two search requests, and a request is held from its
snapshot's write until its search starts. With both held the writer waits,
the buffer fills, and ``snap_ready`` falls. At the nominal rate, one
snapshot every 2,682 cycles on average, in any spacing of the two channels,
the port never stalls.

Beam port
---------

A sample moves at each rising edge of ``clk`` at which ``beam_valid`` and
``beam_ready`` are both high. While ``beam_valid`` is high and
``beam_ready`` low, the sample and all its fields stay unchanged.
``beam_ready`` may stay low for any time. The samples of one beam leave in
order, from ``beam_first`` to ``beam_last``. Samples of different beams
interleave in an order that is free.

A beam has 512 samples unless it is overrun. A beam is overrun when its
next sample is more than 500 snapshots behind the writer of its channel.
Behind is the channel's count of written snapshots (the next stamp) less
the sample's stamp. The beam then ends at once with one more sample that
carries ``beam_last`` and ``beam_error`` together. That sample has the
next sample's stamp and ``beam_first`` if it is sample 0, and its
``beam_i``, ``beam_q`` and ``beam_soft`` are 0, because its ring word may
already be overwritten and is never read. ``OVERRUNS`` counts the
beam. No sample of the next slot ever leaves under the old tag.

A sample whose ring read is granted in cycle ``c`` is in the port register
in cycle ``c + 11`` when ``beam_ready`` is high in every cycle from ``c`` to
``c + 10``. A sample that meets ``beam_ready`` low on its way can arrive
later. The block measures the latency itself. The cycle count of each ring
read moves with its sample through the pipeline registers, and ``LATENCY``
keeps the shortest and longest count at the port register of the samples
that went into it directly, without passing the skid buffer.

Register port
-------------

An access starts at the first rising edge of ``reg_clk`` at which
``reg_req`` is seen high after having been low (or after the register
reset). The host holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` until
it sees ``reg_ack``, and may then drop ``reg_req``. A new access needs
``reg_req`` low for at least one cycle. ``reg_ack`` is high for exactly one
cycle, and ``reg_rdata`` is valid in that cycle.

Local registers (``ID``, ``CONTROL``, ``THRESHOLD``, ``SCALE``,
``TABLE_ADDR``, ``TABLE_LO``, and reads of ``STATUS``) answer 2 cycles after
the access starts: ``reg_ack`` is high at the second rising edge of
``reg_clk`` after the edge at which the access starts. Writes of ``ID``,
``STATUS`` and the read-only registers (0x05 to 0x0E and 0x15 to 0x17)
answer 2 cycles after the access starts, with 0, and only ``STATUS`` bit 4
acts on them. Accesses that go to the core (writes of ``CONTROL``,
``THRESHOLD``, ``SCALE``, ``TABLE_HI`` and ``MBIST_CONTROL``, and reads of
the core's status registers) take a toggle handshake there and back, and answer within
16 cycles. Only one access is in flight at a time, so accesses never meet.

Registers
~~~~~~~~~

Addresses are word addresses. Reads of an address not listed return 0, and
writes to it are acknowledged and ignored. Bits that a register does not
define read 0, and so does ``TABLE_HI``. The response of a write is 0,
except for ``TABLE_HI``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 14 56

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - R
     - 0x54424632
     - Block identifier. The layouts of releases 1.4, 1.5 and 1.5.1 read
       0x54424632, and release 1.3's reads 0x54424631.
   * - 0x01
     - CONTROL
     - RW
     - 0
     - Bit 0: ``search_enable``
   * - 0x02
     - THRESHOLD
     - RW
     - 0xFFFF
     - Bits 15 to 0: compressed metric threshold
   * - 0x03
     - SCALE
     - RW
     - 0x0C64
     - Bits 3 to 0: ``load_shift``; bits 7 to 4: ``beam_shift``; bits 12 to
       8: ``soft_shift``
   * - 0x04
     - STATUS
     - R, W1C
     - see below
     - Bit 0: channel 0 filling; bit 1: channel 1 filling; bit 2: core idle;
       bit 3: core in reset; bit 4: table write refused (sticky, write 1 to
       clear); bit 5: ``LOST``, work was lost (read-only, from the 1.4 layout)
   * - 0x05
     - CANDIDATES
     - R
     - 0
     - Candidates queued since the core reset, 16 bits, saturating
   * - 0x06
     - DROPS_FULL
     - R
     - 0
     - Candidates dropped because the queue was full, saturating
   * - 0x07
     - DROPS_LATE
     - R
     - 0
     - Candidates dropped at the ramp deadline, saturating
   * - 0x08
     - OVERRUNS
     - R
     - 0
     - Beams ended by an overrun, saturating
   * - 0x09
     - CORR_CYCLES
     - R
     - 0
     - Longest search since the core reset, in cycles, 12 bits, saturating
   * - 0x0A
     - SOLVE_STEP
     - R
     - 0
     - Longest interval between successive unknowns in substitution, 8 bits
   * - 0x0B
     - LATENCY
     - R
     - 0x00FF
     - Bits 7 to 0: shortest, bits 15 to 8: longest ring-read-to-port latency
       of samples that met no stall
   * - 0x0C
     - BEAMS_DONE
     - R
     - 0
     - Beams that ended with sample 511, saturating
   * - 0x0D
     - PEAK
     - R
     - 0
     - Bits 30 to 0: the largest metric ``M[h]`` (uncompressed) of the most
       recent search since the core reset, the lowest ``h`` on a tie
   * - 0x0E
     - PEAK_WHERE
     - R
     - 0
     - Bits 4 to 0: its hypothesis ``h``; bit 8: the search's channel; bits
       31 to 16: the search's stamp (its ramp is the stamp minus 491)
   * - 0x10
     - TABLE_ADDR
     - RW
     - 0
     - Bits 7 to 0: reference word to write next
   * - 0x11
     - TABLE_LO
     - RW
     - 0
     - Low half of the next reference word
   * - 0x12
     - TABLE_HI
     - W
     -
     - Writes ``{wdata, TABLE_LO}`` to reference word ``TABLE_ADDR``
   * - 0x14
     - MBIST_CONTROL
     - W
     -
     - Bit 0: ``START``; bit 1: ``INJECT``; bits 4 to 2: ``INJECT_MACRO``;
       bit 5: ``INJECT_BACKGROUND``; bits 8 to 6: ``INJECT_ELEMENT``; bits 18
       to 9: ``INJECT_ADDRESS``; bits 31 to 24: ``KEY``. Reads return 0.
   * - 0x15
     - MBIST_STATUS
     - R
     - 0, bit 3 undefined
     - Bit 0: ``BUSY``; bit 1: ``DONE``; bit 2: ``REFUSED``; bit 3:
       ``TABLE_LOADED``; bits 13 to 8: ``FAIL``, one bit for each macro
   * - 0x16
     - MBIST_FAIL
     - R
     - 0
     - First failure of the last test. Bits 5 to 0: lowest failing data bit;
       bits 15 to 6: address; bits 18 to 16: march element; bit 19:
       background; bits 22 to 20: macro; bit 31: ``VALID``
   * - 0x17
     - MBIST_CYCLES
     - R
     - 0
     - Bits 15 to 0: core cycles of the last completed test, from the
       accepted start to ``DONE``

The status registers 0x05 to 0x0E and the memory test registers 0x14 to
0x17 live in the core. ``PEAK`` and
``PEAK_WHERE`` change together when a search ends, so you can set the
threshold from the metrics that the block sees. To read a consistent pair,
read ``PEAK_WHERE``, ``PEAK`` and ``PEAK_WHERE`` again, and keep the pair if
both stamps agree. Their reset values
apply after a core reset. ``STATUS`` bits 0 to 2 come from the core, bit 3
from the register side, and bit 4 lives on the register side.

``STATUS`` bit 5, ``LOST``, reads 1 once any of ``DROPS_FULL``,
``DROPS_LATE`` or ``OVERRUNS`` is not zero, so you can learn from a poll of
the local ``STATUS`` alone that a candidate or a beam was lost, and then read
the counters to see which. It is set in the core one ``clk`` cycle after a
counter's first increment and reaches the register side through a two-flop
synchronizer, so it reads 1 within one ``clk`` cycle and three ``reg_clk``
cycles of the counter's change. Only the core reset clears it. A register
reset keeps it, and a write to bit 5 is ignored. On the 1.3 layout bit 5
reads 0.

Writing ``CONTROL``, ``THRESHOLD`` or ``SCALE`` sends the whole
configuration (all three) to the core in one transfer. The core uses it from
the cycle in which it arrives. The detector compares each hypothesis with
``THRESHOLD`` as it holds when that hypothesis's metric is complete, so a
write during a search can apply to part of it. It queues a search's
candidates only if ``search_enable`` is high when the search ends and has
stayed high since the channel's previous search ended. A search that is
running when ``search_enable`` falls finishes, but the detector judges no ramp while the
search is disabled, and its history restarts when the search is enabled
again. A search that ends after the switch-on fills the new history.
Queued candidates and running beams go on.

Table load
~~~~~~~~~~

The reference table is loaded one 64-bit word at a time: write
``TABLE_ADDR`` once, then ``TABLE_LO`` and ``TABLE_HI`` for each word.
The write of ``TABLE_HI`` is accepted only while the core is idle:
``search_enable`` is 0 in the core, no search is running or waiting, the
queue is empty, and ``u_cov`` and the solver are idle (``STATUS`` bit 2).
Running beams do not count, because they never read the table. An accepted
write stores the word and increments ``TABLE_ADDR`` modulo 256. A refused
write stores nothing, leaves ``TABLE_ADDR`` unchanged, sets ``STATUS`` bit
4, and returns 1 in ``reg_rdata`` bit 0 of its acknowledge. An accepted one
returns 0. The next search after the load uses the new table.

The writer asks for searches only while ``TABLE_LOADED`` (``MBIST_STATUS``
bit 3) is set, besides ``search_enable``, and the detector treats the
search as disabled while it is clear. The flag is cleared when a memory test
starts and set by the 256th accepted ``TABLE_HI`` write after that, which
completes a table load from any ``TABLE_ADDR``. No reset changes it. Its
value after power-up is undefined, like the table itself, so load the table
before the first search. After power-up it is set at the latest by the
256th accepted ``TABLE_HI`` write.

Memory test
-----------

The block tests its six SRAM macros at the core clock with March C-
(``up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)``),
first over a solid background and then over a checkerboard. The six macros
run in parallel, each over its own depth, under one address count from 0 to
1023. A macro with fewer words skips the addresses above its depth, so the
test takes as long as the 1024-word macros: 2 x 10 x 1024 = 20,480
accesses.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Macro
     - Instance
     - Words
   * - 0
     - ``u_ring0``
     - 1024
   * - 1
     - ``u_ring1``
     - 1024
   * - 2
     - ``u_ring2``
     - 1024
   * - 3
     - ``u_cov_ram``
     - 512
   * - 4
     - ``u_factor_ram``
     - 512
   * - 5
     - ``u_ref_ram``
     - 256

.. list-table:: March elements
   :header-rows: 1
   :widths: 14 20 66

   * - Element
     - Order
     - Operations at each address
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

A 0 written over the solid background (background 0) is a word of zeros
and a 1 a word of ones. Over the checkerboard (background 1), bit ``i`` of
word ``a`` is the written value XOR ``i[0]`` XOR ``a[0]``. Every read is
compared with the word it should return. A mismatch sets the macro's bit of
``FAIL``, and the first one in the test also fills ``MBIST_FAIL``: macro,
background, element, address and the lowest bit that differs. On a tie in
one cycle the lowest macro number is recorded.

Starting a test
~~~~~~~~~~~~~~~

Write ``MBIST_CONTROL`` with ``START`` set and ``KEY`` 0xB5. The start is
accepted only if no test is running, the core is idle (``STATUS`` bit 2, as
for a table load) and no beam is active: no beam slot is claimed or
active, no sample is on its way through the beam pipeline and
``beam_valid`` is low. Otherwise it is refused: ``REFUSED`` is set and the
test state does not change. A write with ``START`` clear clears
``REFUSED`` and does nothing else. A wrong ``KEY`` with ``START`` set is a
refused start, so a stray write of all ones starts nothing.

An accepted start clears ``DONE``, ``FAIL``, ``MBIST_FAIL`` and
``TABLE_LOADED``, sets ``BUSY``, and takes the ``INJECT`` fields. With
``INJECT`` set, the word that macro ``INJECT_MACRO`` is expected to return at
``INJECT_ADDRESS`` in element ``INJECT_ELEMENT`` of background
``INJECT_BACKGROUND`` is inverted, so that this one read fails in all 64
bits and the record names exactly that read with bit 0. Elements 0, 6 and
7, macro numbers 6 and 7 and addresses beyond the macro's depth inject
nothing.

Test sequence
~~~~~~~~~~~~~

Counted in ``clk`` edges from the edge ``s`` at which the start is
accepted:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Event
   * - ``s``
     - ``BUSY`` is set; the snapshot port is held
   * - ``s + 1``
     - Last edge at which a snapshot can be taken; ``snap_ready`` is low
       from here until the test ends
   * - up to ``s + 3``
     - The input buffer is written into the ring
   * - ``s + 5``
     - Every macro enable is low at this edge and at ``s + 6``, while the
       test select rises between them
   * - ``s + 7`` to ``s + 20,486``
     - The 20,480 test accesses, one per cycle
   * - ``s + 20,488``
     - The test select has fallen between ``s + 20,487`` and this edge,
       with every macro enable low at both
   * - ``s + 20,490``
     - ``DONE`` is set, ``BUSY`` clears, ``MBIST_CYCLES`` reads 20,490, and
       the writer starts again as after a core reset
   * - ``s + 20,491``
     - ``snap_ready`` is high again

While the test runs, ``beam_valid`` stays low and ``STATUS`` bit 2 reads 0,
so ``TABLE_HI`` writes are refused. Writes of ``CONTROL``, ``THRESHOLD``
and ``SCALE`` are accepted and sent to the core as usual, so the register
and core copies agree, but no search starts: ``TABLE_LOADED`` is clear.
Reads of the core's status registers answer as usual.

After the test
~~~~~~~~~~~~~~

The test destroys the contents of every macro: the ring, the covariance and
factor words, and the reference table. The writer starts again as after a
core reset: the stamps of both channels restart at 0 and each channel fills
for 492 snapshots (``STATUS`` bits 0 and 1). The search stays off until the
reference table has been loaded again, which needs ``search_enable`` at 0 in
the core as every table load does. Then write ``CONTROL`` to enable the
search. The counters (``CANDIDATES`` and the others) are kept.

A core reset during a test ends it at once. ``BUSY``, ``DONE``, ``FAIL`` and
the registers 0x16 and 0x17 clear, ``TABLE_LOADED`` stays clear, and the
contents of every macro are undefined, because the reset may cut a test
access. A register reset alone does not touch the test, which runs on and
can be read once the register side is out of reset.

Resets
------

Both resets are asserted asynchronously and released synchronously to
their own clock through a two-flop synchronizer. Each is also synchronized
into the other domain by a two-flop synchronizer there, on its assertion as
well as its release, so the other domain acts on it two or three of its own
cycles later. Both clocks must run while either reset is low.
Outside reset, ``reg_clk`` may stop between accesses, and ``clk`` may stop
while the core is idle (``STATUS`` bit 2).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Core side
     - Register side
   * - ``rst_n`` alone
     - Everything clears: input buffer, fill counts (each channel waits for
       492 snapshots again), search requests, detector history, queue, beam
       slots, skid buffer, counters, ``STATUS`` bit 5. The configuration
       takes its reset values. The ring, covariance, factor and reference macros keep their
       contents, and the reference table stays valid. A memory test in
       progress ends, and the memory test registers clear except
       ``TABLE_LOADED``.
     - The register values are kept. ``STATUS`` bit 3 is 1 while the core is
       in reset. An access in flight to the core completes as if the core
       were in reset. One that the core carried out before its reset can
       complete normally instead. The register side sends the whole
       configuration again as soon as the core leaves reset, before it
       serves the next access that needs the core.
   * - ``reg_rst_n`` alone
     - The core's end of the handshake clears, and the configuration takes
       its reset values, so the search stops. Queued candidates and running
       beams go on.
     - All registers take their reset values, an access in progress is
       abandoned without ``reg_ack``, and ``STATUS`` bit 4 clears. ``STATUS``
       bit 5 keeps its value.
   * - Both
     - As for ``rst_n``.
     - As for ``reg_rst_n``.

While the core is in reset, ``snap_ready`` and ``beam_valid`` are low.
While the register side is in reset, ``reg_ack`` is low. While the core is
in reset, writes of the configuration update the registers and are
acknowledged at local speed, reads of the core's status registers return 0,
and writes of ``TABLE_HI`` are refused.

Each reset must stay low for at least 160 ns (four ``reg_clk`` cycles,
sixteen ``clk`` cycles). That covers the two-flop synchronizer into the
other domain and the clearing of every pipeline and handshake. A
``reg_req`` held high across the release of ``reg_rst_n`` starts an access
in the first cycle after the release.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are high and both clocks run at
25 MHz in phase. The 8 chains run from ``scan_in[k]`` to ``scan_out[k]``.
In functional mode ``scan_mode`` and ``scan_en`` must be 0.
