Unit interfaces
===============

The units of ``beamformer`` talk over the signals below, which
``rtl/beamformer.v`` wires together. Every unit runs on ``clk`` and is
reset by the synchronized core reset, except ``u_regs``, which spans both
clocks. This page gives what each signal means and when it may change, so
that a unit can be written and tested against it alone.

Conventions
-----------

* A pulse is high for exactly one cycle.
* Every unit drives its outputs from registers, except the memory request
  signals, which may be combinational from registers of the same unit.
* Every unit instantiates at least one ``clock_gate`` (enable, ``scan_en``
  as test enable) and clocks its datapath registers from the gated clock.
  A register that must see every cycle (a request flag, a counter) stays on
  ``clk``.

Memory requests
~~~~~~~~~~~~~~~

A unit asks for a memory by driving ``*_req`` high with the address (and,
where it writes, ``*_we`` and ``*_wdata``) in cycle ``c``. The arbiter
answers with ``*_gnt`` in the same cycle, combinationally, by fixed
priority. A granted access takes place at the end of cycle ``c``, and for a
read the data is on the memory's ``*_rdata`` throughout cycle ``c + 2``. A
unit must capture it then, because a later read by another unit replaces
it. A request that is not granted has no effect, and the unit may repeat it
or change it in the next cycle.

The solver's factor port has two more signals. ``factor_half`` (2 bits)
enables the write of bits 31 to 0 and of bits 63 to 32, and is ``2'b11``
for every write but that of an entry of ``L``. ``factor_first`` puts the
solver ahead of the beam unit in that cycle. It is high only with a
request, for every access to ``L``, so such a request is always granted,
and the beam unit waits. The
workspace layout and the cycles of these accesses are given in
``doc/plan.rst`` (Factor macro).

.. list-table::
   :header-rows: 1

   * - Memory
     - Priority, highest first
     - Read data
   * - Ring (192 bits, address ``{channel, stamp[8:0]}``)
     - writer (writes only, always granted), ``u_corr``, ``u_cov``,
       ``u_beam``
     - ``ring_rdata``
   * - Reference (64 bits, 256 words)
     - table write from ``u_regs`` (always granted), ``u_corr``, ``u_cov``
     - ``ref_rdata``
   * - Covariance (64 bits, 512 words)
     - ``u_solver`` (reads only), ``u_cov``
     - ``covram_rdata``
   * - Factor (64 bits, 512 words)
     - ``u_solver`` while it asserts ``factor_first``, ``u_beam``,
       ``u_solver``
     - ``factor_rdata``

Writer and correlator
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Signal
     - From
     - Meaning
   * - ``search_req_valid``, ``search_req_channel``, ``search_req_stamp``
     - writer
     - The oldest of at most two search requests. The stamp is that of the
       snapshot whose write made the request (the search's ramp is
       ``stamp - 491``).
   * - ``search_req_take``
     - correlator
     - Pulse in a cycle with ``search_req_valid`` high: the request is
       removed.
   * - ``written_stamp0``, ``written_stamp1``
     - writer
     - Snapshots written to each channel since the core reset, modulo 65,536,
       which is the stamp that the next one will get. It increments in the
       cycle after the ring write, so any read of a stamp below it sees the
       written word.
   * - ``filling[1:0]``
     - writer
     - A channel has had fewer than 492 snapshots written since the core
       reset.

The writer asks for a search with each snapshot it writes while
``search_enable`` is high and the channel is no longer filling. It writes a
snapshot only when it can also store the request it makes.

Correlator and detector
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Signal
     - From
     - Meaning
   * - ``search_start``
     - correlator
     - Pulse when a search begins. ``search_channel`` and ``search_stamp``
       (the request's stamp) are valid from then until ``search_done``.
   * - ``metric_valid``, ``metric_hyp``, ``metric_value``
     - correlator
     - ``M[h]`` of the running search (31 bits, uncompressed), one
       hypothesis per pulse, each exactly once, in increasing ``h``.
   * - ``search_done``
     - correlator
     - Pulse in a cycle after the last metric of the search.
   * - ``busy``
     - correlator
     - A search is running.
   * - ``corr_cycles``
     - correlator
     - The longest search since the core reset, from the ``search_start``
       cycle to the ``search_done`` cycle, saturating at 4,095.

Queue
-----

The queue lives in ``u_detect`` as 10 entries in a ring of indices 0 to 9,
which are also the entries' places in the covariance macro. An entry holds
the channel, the ramp stamp, the hypothesis and the tag.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Signal
     - From
     - Meaning
   * - ``cov_entry_valid``, ``cov_entry``, ``cov_entry_channel``,
       ``cov_entry_stamp``, ``cov_entry_hyp``
     - detector
     - The oldest entry without a covariance. The stamp is the ramp ``r``.
   * - ``cov_entry_take``
     - covariance
     - Pulse: ``u_cov`` has started that entry.
   * - ``cov_entry_done``
     - covariance
     - Pulse: ``R``, ``p`` and ``u_h`` of the entry last taken are in the
       covariance macro.
   * - ``solve_entry_valid``, ``solve_entry``, ``solve_entry_channel``,
       ``solve_entry_stamp``, ``solve_entry_hyp``, ``solve_entry_tag``
     - detector
     - The oldest entry, when its covariance is done.
   * - ``solve_entry_release``
     - solver
     - Pulse: the oldest entry is finished (beam started, or dropped late)
       and its place is free.
   * - ``queue_empty``
     - detector
     - No entry is in use.
   * - ``candidates``, ``drops_full``
     - detector
     - Saturating 16-bit counts since the core reset.

Search peak
-----------

``peak_metric`` (31 bits), ``peak_hyp``, ``peak_channel`` and
``peak_stamp`` come from the detector and describe the most recent search
that has ended: its largest ``M[h]``, uncompressed, the lowest ``h`` that
has it, and the search's channel and stamp (the request's stamp, as on
``search_stamp``). All four change together in the second cycle after
``search_done``, also while ``search_enable`` is low, and they are 0 after
the core reset. ``u_regs`` returns them in ``PEAK`` and ``PEAK_WHERE``.

Beam slots
----------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Signal
     - From
     - Meaning
   * - ``free_slot_valid``, ``free_slot``
     - beam
     - The lowest slot that is neither claimed nor active.
   * - ``slot_claim``
     - solver
     - Pulse with ``free_slot_valid`` high: that slot is claimed. The
       beam unit shows the next free slot from the following cycle on.
   * - ``slot_start``, ``slot_start_id``
     - solver
     - Pulse: all seven words of the claimed slot are written, and the beam
       becomes active. A slot is free again once its beam has ended.

Solver timing figures
---------------------

``solve_step`` is the longest interval, in cycles, between two successive
unknowns of the sequence ``y[0]`` to ``y[7]`` then ``w[7]`` to ``w[0]``,
counted from the cycle in which one is final to the cycle in which the next
is, since the core reset. ``drops_late`` counts entries dropped at the ramp
deadline.

Beam figures
------------

``latency_min`` and ``latency_max`` are the shortest and longest number of
cycles from a ring read request to the cycle in which its sample is in the
port register, over the samples that went straight to the port register
without waiting in the skid buffer (reset values 255 and 0).
``overruns`` and ``beams_done`` are saturating 16-bit counts.

Registers and core
------------------

``u_regs`` drives ``search_enable``, ``threshold``, ``load_shift``,
``beam_shift`` and ``soft_shift`` from core-side registers, and writes the
reference table with a ``table_we`` pulse carrying ``table_addr`` and
``table_wdata`` when a ``TABLE_HI`` transfer arrives while ``core_idle`` is
high. It reads the status inputs when a read transfer arrives.

Memory test
-----------

``u_mbist`` (module ``memory_test``) sequences the test of
:doc:`interface`, and one ``memory_compare`` beside each wrapper checks that
macro's reads. Edges are counted from the edge ``s`` at which ``u_mbist``
takes an accepted start, as in :doc:`interface`. ``u_mbist`` runs on its own
gated clock, which is open during a test, in the cycle of an
``MBIST_CONTROL`` write or a table write, and in reset. Each comparator's
clock is open only while ``test_busy`` is high.

.. list-table::
   :header-rows: 1
   :widths: 24 8 14 54

   * - Signal
     - Width
     - From
     - Meaning and timing
   * - ``test_control_write``, ``test_control_data``
     - 1, 32
     - ``u_regs``
     - Pulse with the ``MBIST_CONTROL`` write data. ``u_mbist`` takes it at
       the edge at which the core answers the transfer.
   * - ``test_status``, ``test_fail``, ``test_cycles``
     - 32, 32, 16
     - ``u_mbist``
     - ``MBIST_STATUS``, ``MBIST_FAIL`` and ``MBIST_CYCLES`` as read
   * - ``beam_busy``
     - 1
     - ``u_beam``
     - Registered: a slot claimed or active, a sample in the pipeline or the
       skid buffer, or ``beam_valid``. A start needs it low, and
       ``core_idle`` high.
   * - ``test_busy``
     - 1
     - ``u_mbist``
     - High from ``s`` to ``s + 20,490``. It holds ``snap_ready`` low in the
       writer and keeps ``core_idle`` low.
   * - ``writer_empty``
     - 1
     - writer
     - The input buffer is empty and no ring write is decided. ``u_mbist``
       waits for it from ``s + 4`` on.
   * - ``memory_block``
     - 1
     - ``u_mbist``
     - Masks the ring arbiter's requests from ``s + 4`` to ``s + 20,490``
   * - ``writer_restart``
     - 1
     - ``u_mbist``
     - Pulse ending at ``s + 20,490``: the writer's stamps return to 0,
       both channels fill again and neither is searchable
   * - ``table_loaded``
     - 1
     - ``u_mbist``
     - ``TABLE_LOADED``, without reset. The writer and the detector see
       ``search_enable & table_loaded``, and ``core_idle`` the raw
       ``search_enable``.
   * - ``test_select``
     - 1
     - ``u_mbist``
     - High at the macros from edge ``s + 6`` to ``s + 20,487``. It has no
       reset and follows a core reset one edge later.
   * - ``test_enable``
     - 6
     - ``u_mbist``
     - One bit a macro (``u_ring0`` to ``u_ref_ram``), high for an access to
       an address below the macro's depth, at edges ``s + 7`` to
       ``s + 20,486``. Cleared at once by a core reset.
   * - ``test_write``, ``test_addr``, ``test_value``, ``test_checker``
     - 1, 10, 1, 1
     - ``u_mbist``
     - The access: write or read, address, written or expected value and
       background. Each wrapper takes its own low address bits.
   * - ``test_invert``
     - 6
     - ``u_mbist``
     - With ``test_enable``: the expected word of this read is inverted
       (``INJECT``)
   * - ``mismatch``, ``mismatch_bit``
     - 6, 36
     - comparators
     - Registered at ``c + 2`` for a read at the end of cycle ``c``: the
       read differed, and its lowest differing bit (6 bits a macro).
       ``u_mbist`` records them one edge later.

The op stream leaves ``u_mbist`` from registers and reaches the macro pins
without another register stage. The BIST pins' setup to ``A_BIST_CLK`` is
negative at slow, so the wires to macros up to 3 mm away have the whole
period. The comparator delays the expected even and odd bits of each read
by two cycles and compares them with the wrapper's ``rdata``, so no read bus
leaves its macro. The first failure needs the read's address, element and
background, which ``u_mbist`` carries along three registers to the cycle in
which the mismatch arrives. On a tie in one cycle the lowest macro is
recorded.

Wrapper test port
~~~~~~~~~~~~~~~~~

Every wrapper has the same test port, with an address of its own width.
The expected and written word has bit ``i`` equal to ``test_value`` XOR
(``test_checker`` AND (``i[0]`` XOR ``test_addr[0]``)). The read register's
gate also opens after a test read, so ``rdata`` follows test reads as it
follows functional ones.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - IHP
     - sky130
   * - ``test_select``
     - ``A_BIST_EN``; ``A_BIST_CLK`` is on ``clk``, as ``A_CLK``
     - Selects the test port onto port 0 of every half
   * - ``test_enable``
     - ``A_BIST_MEN``
     - ``csb0`` (inverted, with the bank from the address in 1024x64)
   * - ``test_write``
     - ``A_BIST_WEN`` and, inverted, ``A_BIST_REN``, both with
       ``test_enable``
     - ``web0`` (inverted)
   * - ``test_addr``
     - ``A_BIST_ADDR``
     - ``addr0``
   * - ``test_value``, ``test_checker``
     - ``A_BIST_DIN``, expanded; ``A_BIST_BM`` is all ones
     - ``din0``, expanded

In IHP the functional pins keep their own nets, with no multiplexer. The
IHP wrapper asserts that ``A_MEN`` and ``A_BIST_MEN`` are low at both edges
around every change of ``A_BIST_EN`` (immediate assertion
``enable_around_select``). A simulation that starts with the reset low
clears the flops only at the first edge, so the values at the second edge
are the first that the reset has set, and the check compares each edge from
the third on with the one before. From random start values, as the trace
comparison runs, a check from the second edge failed at once. The
assertion is an immediate one in a clocked block, with registers of the
previous edge and an edge count that feed nothing else, because sign-off's
reading of the RTL takes no clocked property. Synthesis removes the
assertion and its registers, and the simulator runs it.
In sky130 the multiplexer sits on port 0's enable, write, address and data
pins, because the 1RW+1R macros have no test pins. Port 1 stays unused.

The unit test ``tb/unit/run_memory_test.sh`` runs ``u_mbist`` and the six
comparators on behavioural memories with stuck-at, address and coupling
faults and every injection, and again on the IHP wrappers with the kit's
models, where it also provokes the assertion once.
