Juazeiro-RDM interface
======================

Juazeiro-RDM takes the descrambled LLR stream of the downlink demapper,
cuts it into code blocks, undoes the bit interleave of each one, combines it
with the soft bits that the HARQ store holds for it, and sends the combined
circular buffer to the LDPC decoder and back to the HARQ store. The
arithmetic is that of 3GPP TS 38.212, section 5.4.2 (bit selection and bit
interleaving), read in reverse. This document describes what you see at the
ports and in the registers. It is the reference for the testbench and the
reference model.

An LLR is an 8-bit two's complement number, log(P(0)/P(1)), so +127 is a
certain zero. In every bus, LLR ``i`` occupies bits ``[8*i+7:8*i]``, and lane
0 carries the earliest LLR.

Clocks and resets
-----------------

=============  ====  =========================================================
Signal         Dir   Description
=============  ====  =========================================================
``clk``        in    Core clock, 1.35 GHz (740.7 ps). Every port except
                     ``s_axil_*`` is sampled and driven on its rising edge.
``reg_clk``    in    Register clock, 675 MHz (1481.4 ps), synchronous with
                     ``clk`` and edge-aligned: every rising edge of
                     ``reg_clk`` coincides with a rising edge of ``clk``.
``rst_n``      in    Core reset, synchronous, active low, sampled by ``clk``.
``reg_rst_n``  in    Register reset, synchronous, active low, sampled by
                     ``reg_clk``.
=============  ====  =========================================================

The two resets are independent. Each must be held low for at least its
minimum length:

=============  ======================  =====================================
Reset          Minimum length          What it clears
=============  ======================  =====================================
``rst_n``      8 ``clk`` cycles        Everything on ``clk``: code blocks in
                                       flight, buffers, decoder credit,
                                       counters, sticky errors.
``reg_rst_n``  4 ``reg_clk`` cycles    The register file (``CTRL``) and the
                                       AXI4-Lite channel state.
=============  ======================  =====================================

``rst_n`` passes two registers before it acts. Counting the first ``clk``
edge that samples ``rst_n`` low as edge 0, and calling R the first edge that
samples it high again, the core is in reset from edge 2 until edge R +
``RST_RELEASE`` (R + 8). In every cycle that follows an edge of that span:

- ``llr_ready``, ``desc_ready``, ``hld_ready``, ``hld_req_valid``,
  ``dec_valid`` and ``hwb_valid`` are low, so no transfer takes place;
- ``dec_sync`` and ``hld_flush`` are high;
- ``dec_credit_*`` and ``hld_flush_done`` are ignored.

A transfer that completes at edges 0 to 2 is discarded with everything else
in flight. After the release, the block accepts a transfer in the first cycle
in which it drives ``ready`` high. Until edge R + 8, a read of ``ERR``,
``STATUS``, the counters or ``CREDIT`` may return a value from before the
reset, events at edges 0 to 2 included, or the cleared value.

The register domain is in reset from the first ``reg_clk`` edge that samples
``reg_rst_n`` low until 2 ``reg_clk`` edges after the first edge that samples
it high. In that time ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low, and an
access that was under way is dropped without a response. ``CTRL`` returns to
its reset value, which is what the core sees during the reset. Counters,
``STATUS`` and ``ERR`` belong to the core and keep their values.

A core reset alone leaves ``CTRL`` as it is. Its effect on the peers is
resolved by two handshakes, described under the decoder and HARQ load
ports: the decoder advertises its free pool again, and the HARQ store
confirms that it has dropped every load request from before the reset.

Ports
-----

Every output is driven from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1
     - Descriptor handshake. One descriptor describes one code block.
   * - ``desc_e``
     - in
     - 15
     - E, the number of LLRs of the code block in the demapper stream.
   * - ``desc_qm``
     - in
     - 4
     - Qm, the modulation order: 2, 4, 6 or 8.
   * - ``desc_rv``
     - in
     - 2
     - Redundancy version 0 to 3.
   * - ``desc_bg``
     - in
     - 1
     - LDPC base graph: 0 for base graph 1, 1 for base graph 2.
   * - ``desc_zc``
     - in
     - 9
     - Lifting size Zc.
   * - ``desc_ncb``
     - in
     - 15
     - Ncb, the circular buffer length.
   * - ``desc_filler``
     - in
     - 11
     - F, the number of filler bits of the code block.
   * - ``desc_ndi``
     - in
     - 1
     - New data: 1 clears the soft bits, 0 loads them from the HARQ store.
   * - ``desc_sbuf``
     - in
     - 8
     - Soft-buffer identifier. It is returned on ``hld_req_sbuf`` and
       ``hwb_sbuf``.
   * - ``desc_tb_last``
     - in
     - 1
     - Last code block of its transport block (see the demapper stream).
   * - ``llr_valid``, ``llr_ready``
     - in, out
     - 1
     - Demapper stream handshake.
   * - ``llr_data``
     - in
     - 128
     - 16 LLRs in demapper order.
   * - ``hld_req_valid``, ``hld_req_ready``
     - out, in
     - 1
     - HARQ load request handshake.
   * - ``hld_req_sbuf``
     - out
     - 8
     - Soft buffer to load.
   * - ``hld_req_beats``
     - out
     - 10
     - Number of beats requested, ceil(Ncb / 32).
   * - ``hld_req_tag``
     - out
     - 2
     - Request tag, to be returned on each beat.
   * - ``hld_valid``, ``hld_ready``
     - in, out
     - 1
     - HARQ load beat handshake.
   * - ``hld_data``
     - in
     - 256
     - 32 soft bits, circular-buffer positions 32b to 32b + 31 of beat b.
   * - ``hld_tag``
     - in
     - 2
     - Tag of the request that the beat belongs to.
   * - ``hld_last``
     - in
     - 1
     - Last beat of its request.
   * - ``hld_flush``
     - out
     - 1
     - High from a core reset until the store confirms its flush.
   * - ``hld_flush_done``
     - in
     - 1
     - The store has dropped every request made before the reset.
   * - ``dec_valid``
     - out
     - 1
     - Decoder beat valid. The decoder takes every beat; it has no ready.
   * - ``dec_data``
     - out
     - 256
     - 32 LLRs of the decoder stream.
   * - ``dec_first``, ``dec_last``
     - out
     - 1
     - First and last beat of a code block.
   * - ``dec_sync``
     - out
     - 1
     - High from a core reset until the decoder's pool advertisement.
   * - ``dec_credit_valid``
     - in
     - 1
     - The decoder returns ``dec_credit_count`` beats of credit.
   * - ``dec_credit_count``
     - in
     - 12
     - Beats of credit returned or advertised, 1 to 4095.
   * - ``dec_credit_init``
     - in
     - 1
     - With ``dec_credit_valid``: the count is the decoder's whole free pool.
   * - ``hwb_valid``, ``hwb_ready``
     - out, in
     - 1
     - HARQ writeback handshake.
   * - ``hwb_data``
     - out
     - 256
     - 32 combined soft bits.
   * - ``hwb_first``, ``hwb_last``
     - out
     - 1
     - First and last beat of a code block's writeback.
   * - ``hwb_sbuf``
     - out
     - 8
     - Soft buffer that the beat belongs to.
   * - ``s_axil_*``
     - 
     - 
     - AXI4-Lite slave on ``reg_clk``: ``awaddr`` (8), ``awvalid``,
       ``awready``, ``wdata`` (32), ``wstrb`` (4), ``wvalid``, ``wready``,
       ``bresp`` (2), ``bvalid``, ``bready``, ``araddr`` (8), ``arvalid``,
       ``arready``, ``rdata`` (32), ``rresp`` (2), ``rvalid``, ``rready``.
       There is no ``prot`` signal.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13
     - One bit per scan chain (see Scan). Bit 12 exists in the netlist only.

A handshake named valid and ready transfers one item at each rising edge of
its clock at which both are high. Once a sender raises valid it holds the item
and valid until the transfer. The block may lower any ready at any time.

Descriptors
-----------

Each descriptor describes the next code block of the demapper stream.
Descriptors and LLR beats are independent streams. A descriptor may arrive
before or after the first LLRs of its code block, and the block holds LLRs
that arrive early until their descriptor is there.

The block derives the following values from the fields. Zc, Ncb and F are
the values of the descriptor, and ``a / b`` is an integer division that
rounds down.

==================  ================================  ===========================
Value               Base graph 1                      Base graph 2
==================  ================================  ===========================
N                   66 Zc                             50 Zc
K                   22 Zc                             10 Zc
Filler range end    ``fill_end`` = 20 Zc              ``fill_end`` = 8 Zc
Filler range start  ``fill_start`` = fill_end - F     fill_end - F
k0 for rv 0, 1,     0, (17 Ncb / (66 Zc)) Zc,         0, (13 Ncb / (50 Zc)) Zc,
2, 3                (33 Ncb / (66 Zc)) Zc,            (25 Ncb / (50 Zc)) Zc,
                    (56 Ncb / (66 Zc)) Zc             (43 Ncb / (50 Zc)) Zc
==================  ================================  ===========================

The filler positions of the circular buffer are ``fill_start`` to
``fill_end - 1``. The beat counts of a code block are

- ``cmb_beats`` = ceil(E / 32), the combine stream,
- ``hld_beats`` = ceil(Ncb / 32), the HARQ load and writeback streams,
- ``dec_beats`` = ceil((2 Zc + Ncb) / 32), the decoder stream.

A descriptor is legal when all of the following hold. The first rule that
fails gives the cause code.

====  ==============  ===========================================================
Code  Name            Rule
====  ==============  ===========================================================
1     ``ERR_E``       1 <= E <= 16,384
2     ``ERR_QM``      Qm is 2, 4, 6 or 8
3     ``ERR_E_QM``    E is a multiple of Qm
4     ``ERR_ZC``      Zc is a lifting size of TS 38.212 Table 5.3.2-1, that is
                      a times 2^j for a in {2, 3, 5, 7, 9, 11, 13, 15}, at most
                      384 (51 values)
5     ``ERR_NCB``     fill_end <= Ncb <= N
6     ``ERR_FILLER``  F <= fill_end
====  ==============  ===========================================================

An illegal descriptor is consumed. It sets ``ERR.DESC``, records its cause in
``ERR.CAUSE`` if ``ERR.DESC`` was clear, and adds one to ``ERR_COUNT``. If E
is in range (cause 2 and above), the block consumes its E LLRs from the
demapper stream and discards them. With cause 1 it consumes none. Its
``desc_tb_last`` applies in both cases. It reaches neither the HARQ store nor
the decoder. A legal descriptor adds one to ``CB_IN``.

Demapper stream
---------------

``llr_data`` carries 16 LLRs per beat. The block cuts the stream into code
blocks of E LLRs in descriptor order. A beat can hold the end of one code
block and the start of the next. The LLRs of a code block, in stream order,
are f(0) to f(E - 1).

A transport block can end inside a beat. When a descriptor has
``desc_tb_last`` set, the LLRs that follow its code block in the same beat
are padding and are discarded, and the next code block starts at lane 0 of
the next beat. When the code block ends at lane 15, nothing is discarded.
A descriptor that consumes no LLRs discards the rest of the beat that the
stream stands in, and nothing at a beat boundary.

``CTRL.ENABLE`` low holds ``desc_ready`` low. Code blocks already accepted
are finished.

Rate recovery
-------------

Deinterleaving gives e(0) to e(E - 1) from f by

    e(i E / Qm + j) = f(i + j Qm),  for 0 <= i < Qm and 0 <= j < E / Qm.

Each e(k) is combined into one position of the circular buffer, which holds
Ncb soft bits d(0) to d(Ncb - 1). The positions visited start at k0 and
increase by one, wrap from Ncb - 1 to 0, and skip the filler positions. e(0)
goes to the first non-filler position at or after k0, and each later e(k) to
the next non-filler position after that of e(k - 1). When E is larger than
the number of non-filler positions, positions are visited again.

Before the first e(k), d holds zeros when ``desc_ndi`` is 1, and the beats
loaded from the HARQ store when it is 0. Each e(k), in increasing k, then
replaces its position's value v by sat(v + e(k)), which clamps the sum to
-128 to +127. The ECO revision clamps it symmetrically (see ECO revision).

A legal descriptor can make every position a filler position (F = fill_end =
Ncb, so fill_start is 0). Its E LLRs are then taken from the demapper stream
and discarded, and d keeps its values from before the first e(k). The code
block is otherwise handled as any legal one. It counts in ``CB_IN`` and
``CB_OUT``, makes its HARQ load request when ``desc_ndi`` is 0, and sets no
bit of ``ERR``. Its decoder stream is 2 Zc zeros followed by Ncb values of
+127, and its writeback returns the loaded soft bits unchanged (zeros when
``desc_ndi`` is 1).

HARQ load
---------

For a legal descriptor with ``desc_ndi`` low, the block makes one request on
``hld_req_*`` with the descriptor's soft buffer, ``hld_req_beats`` =
``hld_beats`` and a tag. Requests are made in descriptor order. A request waits until every earlier
code block with the same soft buffer has sent its last writeback beat, so the
store always holds the latest soft bits when it answers. The tag is
the number (0 to 3) of the slice that will combine the code block, and no
two requests with one tag are outstanding at once. A request is outstanding
from its transfer until the beat with ``hld_last`` of that tag.

The store answers with exactly ``hld_req_beats`` beats on ``hld_*``, each with
the request's tag, in increasing beat order, with ``hld_last`` on the last.
Beat b carries d(32 b) to d(32 b + 31). Lanes at or beyond Ncb in the last
beat are ignored. Beats of different requests may interleave in any order.

``hld_ready`` is high whenever the core is out of reset. A beat is discarded
and sets ``ERR.HLD`` when its tag has no outstanding request or when it comes
while ``hld_flush`` is high. A beat whose ``hld_last`` does not match the
requested count (``hld_last`` too early, or the count reached without it) is
kept as the last beat of its request, closes the request and sets
``ERR.HLD``.

After a core reset, ``hld_flush`` is high and the block makes no request. The
store must drop every request that it received before, and then hold
``hld_flush_done`` high until it sees ``hld_flush`` low, and lower it within 8
``clk`` cycles of that. The bound keeps an old confirmation from answering
the next reset, since the block leaves a reset at least 14 cycles after it
lowers ``hld_flush``. ``hld_flush`` falls at the first edge from R + 9 on
that samples ``hld_flush_done`` high, and only then does the block make
requests. It ignores
``hld_flush_done`` while ``hld_flush`` is low. Every beat that arrives while
``hld_flush`` is high is accepted and discarded.

Decoder stream
--------------

Code blocks reach the decoder in descriptor order. The decoder stream of one
code block is the sequence D of 2 Zc + Ncb LLRs:

- D(i) = 0 for i < 2 Zc, the punctured systematic columns;
- D(2 Zc + p) = +127 for a filler position p;
- D(2 Zc + p) = d(p), the combined value, for every other p < Ncb.

It is sent as ``dec_beats`` beats, beat b carrying D(32 b) to D(32 b + 31),
with zeros in the lanes beyond the end of D. ``dec_first`` marks beat 0 and
``dec_last`` beat ``dec_beats - 1``. The decoder treats positions Ncb to
N - 1 as zero, since limited-buffer rate matching never sends them.

Decoder credit
~~~~~~~~~~~~~~

One credit is one decoder beat. The block holds a 12-bit credit count. A
cycle with ``dec_credit_valid`` high and ``dec_credit_init`` low adds
``dec_credit_count``, and each beat sent subtracts one. Both take effect in
the same cycle when they meet. The count saturates at 4,095, and the decoder
must never have more than 4,095 beats of credit outstanding.

The block starts a code block's stream when the count is at least 1, sends a
beat whenever the count allows, and pauses when it is 0. The ECO revision
waits for credit for the whole code block instead (see ECO revision).

After a core reset the count is 0 and ``dec_sync`` is high. Credit returns
are ignored while ``dec_sync`` is high. The decoder must drop a code block that the reset cut
before its ``dec_last``, stop returning credit for beats from before the
reset, and, once it holds no such beat, present its whole free pool on
``dec_credit_count`` with ``dec_credit_valid`` and ``dec_credit_init`` both
high. It holds them until it sees ``dec_sync`` low and lowers them within 8
``clk`` cycles of that. ``dec_sync`` falls at the first edge A from R + 9
on that samples the advertisement, the count takes ``dec_credit_count`` at
A + 5, and ``CREDIT`` shows it from A + 9. While ``dec_sync`` is low, a
cycle with ``dec_credit_init`` high is ignored.

HARQ writeback
--------------

Each code block's combined buffer is written back in descriptor order, as
``hld_beats`` beats on ``hwb_*``, in step with its decoder stream. Beat b
carries d(32 b) to d(32 b + 31) as combined, filler positions included as
stored, and zero in lanes at or beyond Ncb. ``hwb_first`` marks beat 0,
``hwb_last`` the last beat, and every beat carries the code block's
``hwb_sbuf``. A drain is counted in ``CB_OUT`` with its last decoder beat.

``hwb_ready`` may drop for any time. The block then pauses the decoder stream
as well, since both come from one read of the buffer, so a long pause can
also delay decoder beats that credit would allow.

A core reset ends an unfinished writeback without ``hwb_last``. The next
beat with ``hwb_first`` starts a new code block, and the store must drop the
unfinished one.

Order and throughput
--------------------

Code blocks leave in the order of their descriptors, on both output streams,
and the streams of two code blocks never interleave. With the decoder
credit and ``hwb_ready`` never limiting, the drain of one code block follows
the previous one with no idle cycle.

The block keeps pace with a demapper that delivers 16 LLRs in every cycle,
less the front's cost given below, when every code block meets

    E >= 16 ceil((2 Zc + Ncb) / 32),

the exact form of "E at least half of Ncb": the decoder port carries
``dec_beats`` beats per code block, one per cycle, while the demapper takes
E / 16 cycles to deliver it. At Zc 384 and Ncb 25,344 the bound is
E >= 13,056. The specification gives the per-code-block overhead. Smaller
code blocks, and circular buffers with fewer than 32 non-filler positions
that E visits many times, are accepted at a lower rate.

The front takes at most ceil(E / 16) + 1 cycles for each code block,
whether or not Qm and E change between code blocks, so 99% of the
demapper's rate needs E of about 1,600 when E is a multiple of 16, and up
to about 3,000 otherwise. A code block that follows a much larger one can
also wait for a free buffer (the specification gives the front condition).

Registers
---------

The registers are 32 bits wide, on ``reg_clk``, at byte addresses that are
multiples of 4. ``wstrb`` is ignored: every write writes the whole register.
An access to an address that is not listed returns ``SLVERR`` (2), with read
data 0, and changes nothing. Every other access returns ``OKAY`` (0). Bits
that the table does not name read as 0, and writes to them are ignored.

========  ==============  ====  ===========  =====================================
Address   Name            Type  Reset        Fields
========  ==============  ====  ===========  =====================================
0x00      ``ID``          RO    0x52444D01   Block identifier and version 1.
0x04      ``CTRL``        RW    0x00000001   Bit 0 ``ENABLE``: accept descriptors.
                                             Bit 1 ``CLR_COUNTS``: writing 1
                                             clears ``CB_IN``, ``CB_OUT`` and
                                             ``ERR_COUNT``; it reads as 0.
0x08      ``STATUS``      RO    see below    Bit 0 ``DEC_SYNC`` and bit 1
                                             ``HLD_FLUSH``, as on the ports.
                                             Bits 7:4 ``SLICE_BUSY``, one per
                                             slice, set from the dispatch of a
                                             code block to the slice until its
                                             drain ends. Bit 8
                                             ``FRONT_BUSY``: the front holds
                                             a descriptor or LLRs.
0x0C      ``ERR``         W1C   0            Bit 0 ``DESC``: an illegal
                                             descriptor was seen. Bit 1 ``HLD``:
                                             a load beat was discarded as an
                                             error. Bits 11:8 ``CAUSE`` (RO):
                                             cause code of the first illegal
                                             descriptor since ``DESC`` was
                                             cleared. A W1C of ``DESC``
                                             leaves ``CAUSE`` as it was.
0x10      ``CB_IN``       RO    0            Legal descriptors accepted.
0x14      ``CB_OUT``      RO    0            Code blocks fully sent to the
                                             decoder.
0x18      ``ERR_COUNT``   RO    0            Illegal descriptors.
0x1C      ``CREDIT``      RO    0            Bits 11:0: the decoder credit count.
========  ==============  ====  ===========  =====================================

After a core reset ``STATUS`` reads 0x00000003 until the two handshakes
complete. The registers follow the events at the ports by up to 10 ``clk``
cycles: a register read that follows an event by fewer cycles may return the
value from before it (see Register timing). The counters are 32 bits and
wrap. ``ERR``, ``STATUS``, the counters and ``CREDIT`` are kept on ``clk``
and cleared by ``rst_n``. ``CTRL`` is kept on ``reg_clk`` and reset by
``reg_rst_n``.

The slave takes one write and one read at a time. A write completes when both
its address and its data have been accepted, in either order. Its response
is sent in the cycle after, and the next write address is accepted only after
the response has been taken. Reads are alike. A register reads as it stood at
the ``reg_clk`` edge that accepted the read address.

Register timing
~~~~~~~~~~~~~~~

Edges are counted on ``clk``. The edge of a transfer is the rising edge at
which the port samples it: valid and ready both high, ``dec_valid`` for a
decoder beat, ``dec_credit_valid`` for a credit return. For a register
write, W is the ``reg_clk`` edge at which the later of its address and data
transfers takes place. ``s_axil_bvalid`` rises just after W. A read whose
address is accepted at edge R returns the state left by edge R - 1.

=========================================  ===================================
Event at edge T                            Takes effect at edge
=========================================  ===================================
Legal descriptor transfer                  ``CB_IN`` counts at T + 3
Illegal descriptor transfer                ``ERR_COUNT`` counts and
                                           ``ERR.DESC`` is set at T + 3
Decoder beat with ``dec_last``             ``CB_OUT`` counts at T + 3
Load beat that is discarded or closes its  ``ERR.HLD`` is set at T + 5
request off its count
Credit return                              The credit count changes at T + 5,
                                           and ``CREDIT`` shows it from
                                           T + 9
Advertisement, first sampled at T from     ``dec_sync`` falls at T, the count
R + 9 on                                   takes ``dec_credit_count`` at
                                           T + 5, and ``CREDIT`` shows it
                                           from T + 9
Decoder beat                               Its credit was taken from the
                                           count at T - 14
Write of ``CTRL`` with ``CLR_COUNTS`` at   The counters are cleared at
W                                          W + 2 and W + 3
Write of ``ERR`` at W                      The W1C acts at W + 1
Write of ``CTRL`` at W                     The new ``ENABLE`` governs
                                           descriptor transfers from edge
                                           W + 2
=========================================  ===================================

Where requests meet
-------------------

=====================================  ========================================
Meeting                                Outcome
=====================================  ========================================
Write and read of one register in one  The read returns the value from before
``reg_clk`` cycle                      the write.
``CLR_COUNTS`` and a counted event in  The clear wins, and the event is not
the same ``clk`` cycle                 counted. Seen at the ports, an event at
                                       an edge up to W is cleared and one at
                                       W + 1 or later is counted. Events at
                                       W - 1 and W meet the clear.
W1C of ``ERR.DESC`` or ``ERR.HLD``     The new error wins, and the bit stays
and a new error of that kind in the    set. An illegal descriptor at W - 2 or
same ``clk`` cycle                     later, or a load error at W - 4 or
                                       later, leaves its bit set, and earlier
                                       ones are cleared. If ``DESC`` was set
                                       before the meeting, ``CAUSE`` keeps its
                                       old value, and otherwise it takes the
                                       new cause.
Credit return and a decoder beat in    Both apply in one step, and the sum is
one cycle                              clamped: the count becomes
                                       min(count + returned - 1, 4,095). A
                                       return at edge C meets the beat at
                                       C + 19.
Credit return beyond 4,095             The count stays at 4,095 and the excess
                                       is lost. For example, with the count
                                       at 4,095 before the first beat of a
                                       drain at edge B, a return of 1 at
                                       B - 19 leaves 4,095 after that beat,
                                       and one at B - 20 leaves 4,094.
Load beats of two requests             Both proceed. Each beat goes to its
                                       tag's code block.
Two code blocks ready to drain         The one whose descriptor came first
                                       drains first.
Descriptor and LLR beats               Independent. LLRs wait for their
                                       descriptor.
=====================================  ========================================

Scan
----

``scan_en`` high selects shift mode, in which ``scan_clk`` (200 MHz, 5 ns) is
applied on both ``clk`` and ``reg_clk``. Each scan chain lies in one level
and one clock domain. Bit 0 of ``scan_in`` and ``scan_out`` is the top's
``clk`` chain, bit 1 the top's ``reg_clk`` chain, bits 2 and 3 the front's
chains, bits 4 + 2s and 5 + 2s the chains of slice s, and bit 12 the top's
second ``clk`` chain. The RTL declares bits 0 to 11, and the layout adds bit
12 to the netlist and the pins. Chains are
inverting or not as the stitched netlist gives them, and their lengths are
listed with the netlist. Clock gates are enabled while ``scan_en`` is high.

ECO revision
------------

The ECO revision carries two functional changes that followed netlist
freeze. Its ports, registers and register timing, and every outcome that
this section does not name, are those of the base revision.

Symmetric saturation
~~~~~~~~~~~~~~~~~~~~

Each e(k) replaces its position's value v by sat(v + e(k)) clamped to -127
to +127, so no combined value is -128. This includes an e(k) of 0 on a
loaded soft bit of -128, which becomes -127. A position that no e(k) visits
keeps its value, so a loaded -128 there is written back and sent to the
decoder as -128. Filler positions still reach the decoder as +127.

Drain start on whole-block credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block starts a code block's decoder stream only when the credit count
is at least that code block's ``dec_beats``. Once started, the stream never
pauses for credit, only while ``hwb_ready`` holds the writeback back. The
start compare takes account of the beat that the previous code block sends
in the same cycle, so with enough credit the next drain still follows with
no idle cycle. When a credit return at edge C brings the count up to
``dec_beats`` of a code block that waits for nothing else, its first beat
reaches the decoder at edge C + 21.

The decoder's pool must hold at least the largest ``dec_beats`` that it
will receive, 816 at Zc 384 and Ncb 25,344. The count reaches a code
block's ``dec_beats`` only after the decoder has returned the credit of
enough earlier beats, so the decoder must return credit for the beats that
it has taken without waiting for the next code block.

With a smaller pool, a code block whose ``dec_beats`` exceeds the pool never
starts, and no error is reported. ``dec_valid`` stays low, ``CREDIT`` holds
the count, the slice that holds the code block stays busy in
``STATUS.SLICE_BUSY``, and later code blocks wait behind it. The block
stops taking descriptors and LLRs once its buffers are full. Only a core
reset ends the wait, after which the decoder advertises its pool again.
