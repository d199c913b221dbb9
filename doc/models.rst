Protocol models
===============

The ordering and replay rules of the block are checked by two Murphi models
in ``models/``. The message model follows code blocks from dispatch to the
two output ports, through the HARQ load, the combine and the drain, with a
core reset at any point. The pipeline model follows the slice's
read-modify-write pipeline cycle by cycle. Both are written at the smallest
size at which requests collide, and both are checked exhaustively by the
explicit-state model checker Rumur.

Running the models
------------------

You run both with ``make model``. It needs the Debian package ``rumur`` and
stops with a message when the command is missing. It translates each model
to C, compiles it with ``-O2 -mcx16``, runs it on one thread and fails on
any error, deadlock, liveness failure or a run longer than five minutes.
The checker's output is written to ``build/models/NAME.log``, and the trace
of a failure is at its end.

===================  ==========  =========  ======================  ========
Model                States      Rules      Deadlock check          Run time
===================  ==========  =========  ======================  ========
``rdm_messages``     2,106,208   12.4 M     stuck states, liveness  37 s
``rdm_slice_rmw``    2,060,889   10.2 M     none (can always idle)  117 s
===================  ==========  =========  ======================  ========

The run times were measured on one core of the project machine. Each model
has constants near its top that select the variants discussed below. You
change a constant in a copy of the model and run that copy in the same way.

Message model
-------------

``rdm_messages.m`` holds the top's dispatcher, the HARQ load request port
and router, the combine chain, two slices, the drain scheduler with its
credit counter, the output pipeline, the ``hwb_`` FIFO, the HARQ store and
the decoder. A run offers four descriptors, each either new data or a
retransmission, and allows two core resets after the power-on reset, in
any state. Both revisions are checked in one run, the base revision and
the one with ECO 2, which starts a drain only on credit for the whole code
block.

Every message is checked where it arrives, and a message that its receiver
does not expect in its state is an error. The model checks the following.

- Ownership. A slice's buffer belongs to the load, the accumulation or the
  drain at any time. A load beat that reaches a slice which accumulates,
  drains or clears is an error, and so is a grant to a slice that is not
  ready.
- Data. Each quad records the soft buffer and beat it was loaded from, or
  that it was cleared, and whether it was combined. Each drained quad must
  hold its own code block's soft bits, in its own position, combined once.
  The credit count plus the beats in flight, held and freed by the decoder
  must equal the decoder's pool whenever both sides are in step, so that no
  credit from before a reset reaches a new code block. The writeback space
  reserved at grant must equal the beats in flight and in the FIFO.
- Order. The decoder and the store check that code blocks arrive in
  descriptor order and that no beat is lost or repeated. After a reset both
  expect the first code block accepted after it.
- Deadlock. A state with no enabled rule is a deadlock unless the run is
  complete. A liveness property requires that, once the last reset has
  passed, every state can reach one in which every accepted code block has
  drained and both handshakes have finished.

Every level signal between the block and a peer (``hld_flush``,
``hld_flush_done``, ``dec_sync``, the decoder's pool advertisement) is
sampled by its receiver in every cycle. The model therefore lets a level
change only after its receiver has seen the current value, while the peer
may take any number of cycles to react to it.

Sizes and what the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model has two slices, code blocks of two quads, a decoder pool of two
beats and an ``hwb_`` FIFO of two beats. Runs with a pool of three beats
(2,504,042 states, 38 s) and with three resets after power-on (2,971,814
states, 42 s) found nothing more. It leaves out the following.

- The front. The combine data of a code block is one message, sent in
  header order. Cutting, deinterleaving, the LLR and descriptor FIFOs, the
  combine FIFO credits and illegal descriptors are not modelled.
- The punctured and carry-only decoder beats. Every grant reads a quad, so
  ``dec_beats`` equals ``hld_beats``.
- Timing inside the block. A reset clears every level in one step, and
  beats take any number of steps between the grant and the ports.
- A store that breaks the load protocol (wrong tag, ``hld_last`` off the
  count). Such a beat is an error in the model rather than the documented
  discard.
- The registers, ``CTRL.ENABLE`` and the 12-bit saturation of the credit
  count.

Decisions
~~~~~~~~~

The following choices were needed to write the model. The first four are
not stated in the interface document yet.

1. A peer must lower ``hld_flush_done``, and the decoder must withdraw its
   pool advertisement, within ``RST_MIN_CYCLES`` (8) cycles after it
   samples ``hld_flush`` or ``dec_sync`` low. The block lowers the level
   at least 14 cycles before it can next leave reset, so a peer that
   reacts within 8 cycles never leaves a stale answer for the next reset.
2. The decoder advertises its pool only once it holds no beat from before
   the reset, and then advertises its whole pool. A decoder that advertised
   only its free slots, while it also stops returning credit for the beats
   from before the reset, would lose those slots for good.
3. The decoder drops a code block whose stream a core reset ended before
   ``dec_last``, as the store does for an unfinished writeback.
4. A retransmission may name a soft buffer only after the earlier code
   block of that buffer has finished its writeback (``hwb_last``). The
   block makes the load request at dispatch, and nothing orders it behind a
   writeback that is still in the block.
5. A retransmission is dispatched only while ``hld_flush`` is low, because
   its request is made at dispatch. New-data code blocks are dispatched
   during the flush.
6. The block samples ``hld_flush_done`` and the advertisement in reset too,
   but acts on them only outside reset.

Pipeline model
--------------

``rdm_slice_rmw.m`` steps the accumulate pipeline one clock per rule: issue,
read, select, sum, write data, hold and write, with the forwarding history
of ages 1 to 6 and the read suppression for a quad in flight. Each cycle
either issues a chunk, which is a quad with a lane mask, or stays empty.
The chunks are chosen freely, which includes every order the realigner can
produce for the layout. Three buffer layouts are checked.

===============  =============================================================
Layout           Quads
===============  =============================================================
``ONE_QUAD``     Quad 0 only, a buffer of at most 32 positions
``TWO_QUADS``    Quads 0 and 1, in bank groups 0 and 1
``FILLER_JUMP``  Quads 0 and 4, both in group 0, as when a filler range or
                 the wrap skips three quads
===============  =============================================================

Each stored value is kept as its lag behind a sequential reference, per
lane half, which is the number of contributions it does not yet hold. The
model checks the following.

- Every write-back equals the sequential reference less the contributions
  still in flight behind it, and a quad with nothing in flight equals the
  reference.
- No bank group is read and written in one cycle.
- No SRAM read is written back more than 7 cycles later.
- When the first drain read comes 7 cycles after the last issue, the
  pipeline is empty and the buffer equals the reference.

The model leaves out the lane values and the saturation (the lag stands for
any value), chunks that cover only the high half of a quad (the mirror of
the low half), a third quad in flight, the 16-lane build, and the load,
clear and drain data paths.

Bank rule
~~~~~~~~~

The bank rule was first written as "leave a cycle empty when the next quad's
group equals the group written in that cycle". Checked that way
(``WIDE_BANK_RULE``, 392,718 states, 12 s), the pipeline is correct, but
it empties cycles that no read needs. With a one-quad buffer, six issues
are followed by six empty cycles, because every write-back is to group 0.
The model therefore uses the narrower rule that the slice RTL implements:
the cycle is left empty only when the next chunk reads the SRAM, that is
when its quad is not in flight. A chunk whose quad is in flight does not
read the bank, so it cannot conflict. Under this rule the check
``CHECK_NEEDLESS_BUBBLE`` finds no empty cycle that the bank port does not
need. The design specification should state this rule.

Forwarding from age 6 is used only under the narrower rule. A chunk whose
quad was issued exactly 6 cycles earlier meets that quad's write-back. The
wide rule makes it wait a cycle and read the written value instead, and
a forwarding window of ages 1 to 5 with the narrower rule does the same.
All three choices pass.

Counterexamples
---------------

The interface document first stated the two reset handshakes differently.
Checked as first written, the message model gave the first three
counterexamples below, and the interface document now holds the fixes. The
others are kept as variants of the models.

.. list-table::
   :header-rows: 1
   :widths: 22 40 20 18

   * - Setting
     - Trace
     - Consequence
     - Bench run
   * - ``FLUSH_AS_FIRST_WRITTEN``, no reset after power-on
     - The store drops its requests and raises ``hld_flush_done`` for one
       cycle while the block is still in reset. The block ignores it and
       waits for ever.
     - Deadlock at the first retransmission
     - ``core_reset`` (answer during the reset)
   * - ``FLUSH_AS_FIRST_WRITTEN``
     - After the flush handshake the block requests a load. The store
       keeps ``hld_flush_done`` high, a second reset comes, and after its
       release the block takes the old ``hld_flush_done`` without a new
       drop. A beat of the old request arrives.
     - Load beats from before the reset reach a new code block
     - ``core_reset`` (second reset during the handshakes)
   * - ``SYNC_AS_FIRST_WRITTEN``
     - The decoder advertises its pool once while the block is in reset.
       ``dec_sync`` never falls.
     - Deadlock at the first drain
     - ``core_reset`` (advertisement during the reset)
   * - ``LATE_RELEASE``
     - The store still holds ``hld_flush_done`` from the last handshake
       when the next reset ends. The block lowers ``hld_flush`` without a
       drop (same outcome as the second row). With the store prompt, a
       decoder that withdraws its advertisement late gives the block a pool
       that no longer holds the beats sent since, and the credit count
       exceeds the pool.
     - Stale beats, then decoder overflow
     - None, the bench's peers react in one cycle. Decision 1 above.
   * - ``LATE_RELEASE`` and ``ABSENT_FIRST``
     - The block takes an answer only after it has seen the line low since
       the reset began. A reset during a pending handshake leaves the store
       holding ``hld_flush_done`` high, and the block waits for ever.
     - Deadlock, so this alternative to decision 1 is rejected
     - None
   * - ``SHARED_BUFFERS``
     - Code blocks 0 and 2 share a soft buffer. Block 0's last grant frees
       slice 0, block 2 is dispatched there, and its load request reaches
       the store while block 0's writeback beats are still in the output
       pipeline.
     - The load returns soft bits from before block 0
     - ``qm_sweep`` and ``small_buffers`` reuse soft buffers, against a
       store model that waits for the writeback. Decision 4 above.
   * - ``POOL`` 1, ECO 2 revision
     - The credit count never reaches the two beats of a code block.
     - Deadlock, as the interface document requires a pool of at least the
       largest ``dec_beats``
     - ``backpressure`` (pool of 816 beats)
   * - ``WIDE_BANK_RULE`` and ``CHECK_NEEDLESS_BUBBLE``
     - One-quad buffer, six full-quad issues, then a forced empty cycle.
     - Half the issue rate for buffers of one or two quads
     - ``small_buffers``

Seeded faults
-------------

To show that the checks can fail, each model was run once with a fault put
into a copy. Every fault below was found, most within a second.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Fault
     - First error
   * - Retransmission dispatched during the flush
     - second request with one tag
   * - Slice freed at ``sts_drain_rdy`` instead of at its last grant
     - load beat while accumulate or drain owns the buffer
   * - Grant without writeback space
     - reserved count out of range (the FIFO would overflow)
   * - Decoder credits beats from before the reset
     - decoder credit conserved (invariant)
   * - ECO 2 drain started on one beat of credit
     - drain ran out of credit after its start
   * - Load beats taken during the flush
     - load beat with no open request
   * - Oldest instead of youngest forwarding match
     - write-back differs from the sequential reference
   * - No read suppression for a quad in flight
     - bank read and write in one cycle
   * - No bank rule
     - bank read and write in one cycle
   * - Read-to-write limit of 5 cycles
     - SRAM read to write-back beyond the limit
   * - Drain read 6 cycles after the last issue
     - drain finds the buffer written back (invariant)

One fault was not found: taking credit returns while ``dec_sync`` is high.
It changes nothing, because the advertisement then sets the count.
