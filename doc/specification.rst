Juazeiro-RDM design specification
=================================

Juazeiro-RDM is the rate de-matcher of the handset modem's 5G NR LDPC
receive chain. It sits between the downlink demapper and the LDPC decoder.
It cuts the descrambled LLR stream into code blocks, undoes the bit
interleave of each code block, combines the result with the soft bits that
the HARQ store holds for it, and sends the combined circular buffer to the
decoder and back to the HARQ store. The arithmetic is that of
3GPP TS 38.212, section 5.4.2 (bit selection and bit interleaving), read in
reverse. The block is built in the ASAP7 PDK with the fakeram_256x64 SRAM
macro and is designed for 1.35 GHz at SS, 0.63 V, 100 C with 5% OCV.

The ports, registers and protocols are specified in the `interface
document`_, and the signals between the levels in the `partition
document`_. This document describes how the block is built and derives its
main sizes and margins. The targets that it quotes are those of the block
implementation specification, called the specification below.

Data flow
---------

A code block passes through the block in these steps.

1. Its descriptor (E, Qm, rv, base graph, Zc, Ncb, filler count, new-data
   flag, soft-buffer id, end of transport block) enters the front partition
   from the west edge. The descriptor unit checks it and derives N, the rv
   start k0, the filler range and the three beat counts ``cmb_beats``,
   ``hld_beats`` and ``dec_beats``.
2. The derived header goes to the top, which assigns the next slice in
   round-robin order and sends it the header as a header beat on the
   combine chain. For a retransmission the top then requests the prior soft
   bits from the HARQ store. They stream through the top into that slice
   while the front is still receiving the code block. For new data the
   slice clears its buffer instead.
3. The cutter cuts the 16-LLR demapper beats into code blocks of E LLRs.
   One beat can hold the end of one code block and the start of the next.
4. The deinterleaver writer fills one of two ping-pong buffers. Each row of
   the interleaver is assembled into 8-LLR words in flops, and the words are
   written in packed order.
5. Once the code block is complete, the front streams e(0) to e(E - 1) as
   32-LLR beats, one beat for each grant from the top, and the top forwards
   them down the combine chain to the slice.
6. The slice places each e(k) at its circular-buffer position, skipping
   filler positions, and accumulates with 8-bit saturation.
7. The drain scheduler in the top grants drain beats to the slices in
   dispatch order. One read of the buffer gives the decoder stream (2Zc
   zeros for the punctured columns, then d(0) to d(Ncb - 1) with filler at
   +127) and the HARQ writeback stream (d(0) to d(Ncb - 1) as stored).

The LLR sign convention is log(P(0)/P(1)), so +127 is a certain zero, which
is what a filler bit is.

Levels
------

The design has three levels. Each partition is hardened once, and the top
places the four slices as copies of one abstract.

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 7 10 10 9

   * - Level
     - Instances
     - Contains
     - SRAMs
     - Estimated cells
     - Trial synthesis
     - Starting utilization
   * - ``rdm_slice``
     - ``u_slice0`` to ``u_slice3``
     - Circular buffer, combine FIFO, realigner, read-modify-write pipeline,
       load, clear and drain
     - 16
     - 65,000
     - 29,124
     - 56%
   * - ``rdm_front``
     - ``u_front``
     - Input FIFOs, descriptor unit, cutter, deinterleaver writer, ping-pong
       buffers, reader
     - 16
     - 37,000
     - 29,467
     - 54%
   * - ``rdm_top``
     - top
     - Port registers, register file, header queue, dispatcher, combine
       chain, HARQ load router, drain scheduler, output chains, writeback
       FIFO
     - 0
     - 25,000 of its own
     - 25,731 of its own
     - not fixed

The plan estimated the block at about 320,000 cells and 80 SRAMs. The
trial synthesis, recorded in ``runs/``, gives about 172,000 cells, because
the slice came to 45% of its estimate. Each level stays below the 110,000
synthesized cells that the sign-off flow handles in one level on ASAP7.

Front partition
---------------

The front takes descriptors and demapper beats as the top received them
and hands each legal code block back as a header and a stream of e(k)
beats. Its ports are listed in the `partition document`_.

Input FIFOs
~~~~~~~~~~~

Descriptors enter a FIFO of ``DESC_FIFO_DEPTH`` (2) entries and demapper
beats a FIFO of ``LLR_FIFO_DEPTH`` (16) beats. The top sends into either
only against a credit, and the front returns a credit pulse for each entry
that leaves. Both FIFOs are sized against their credit loops under
`Buffer depths`_.

Descriptor unit
~~~~~~~~~~~~~~~

The descriptor unit applies the legality rules in the order of their cause
codes and derives the header ``cb_hdr_t`` of ``rdm_pkg``. The values that
it derives are defined in the `interface document`_ (section Descriptors).
The rv start k0 needs ``floor(a Ncb / (b Zc)) Zc``. Because Ncb is at most
N = b Zc, the quotient is at most a, which is at most 56, so a restoring
divider finds it in six steps of one quotient bit each. The unit is
therefore sequential and takes 11 cycles per descriptor (pop, check,
prepare, derive, six divider steps and emit), which the FIFO of two
descriptors hides behind the code block before. An illegal descriptor
gives no header, and its LLRs (none for cause 1) are discarded by the
cutter. The registers take descriptor errors from the top's own check at
the descriptor port.

Headers go to the top's header queue against credits. The front starts
with ``HDR_QUEUE_DEPTH`` (4) credits.

Cutter
~~~~~~

The cutter takes 16 LLRs per beat and hands each code block's LLRs f(0)
to f(E - 1) to the writer in stream order. A beat can close one code block
and open the next. After a code block whose descriptor has ``tb_last``
set, the rest of its beat is dropped and the next code block starts at
lane 0 of the next beat. LLRs that arrive before their descriptor wait in
the LLR FIFO.

Deinterleaver writer and buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

LLR f(m) belongs to row ``m mod Qm`` and column ``m / Qm``. Its packed
position is ``P = row (E / Qm) + column``, which is the index k of e(k).
Each of the Qm rows assembles its LLRs into 8-LLR words in flops. A word
that straddles two rows is completed in flops and written once both of its
parts are known.

Word w holds packed positions 8w to 8w + 7 and is stored in bank
``w mod 8`` at address ``w / 8``. A ping-pong buffer is 8 banks of
256 x 64 bits, 16,384 LLRs, which is E_MAX, so one buffer holds the
largest code block of every Qm. The packed mapping puts the words of the
finished e(k) sequence in the order that the reader needs, four
consecutive words per beat in four different banks.

Every row completes a word about every Qm / 2 cycles at the demapper rate
and moves on to the next bank. Rows whose current words lie in the same
bank complete them in about the same cycle. Within one code block a bank
can therefore receive up to Qm words at once but never more than Qm words
in 4 Qm cycles. Completed words wait in a queue of one entry per row and
bank. Where one code block ends and the next begins, a row can send one
bank two words within two cycles, its last word and the first word of the
next code block, and where every row starts in one bank the flush writes
all boundary words into that bank. The boundary words therefore have eight
entries of their own, one per boundary, and a bank writes one only in a
cycle without a row word. The row stage chooses each bank's write a cycle
ahead: the lowest busy row whose row points at the bank and is past its
head word, or else the lowest busy row. A row's head word goes to a
boundary word, not to the bank it points at. An entry takes a new word
whenever the bank writes the old one by the cycle in which the new one
arrives. Over the 65,536 ordered pairs of (Qm, E / Qm mod 64) that ``make
front-sweep`` drives, the row stage then never waits for an entry.
A skew of the bank number by the row index would not serve here, because
at Qm 6 and E 16,380 it needs 258 words in a 256-word bank.

Reader
~~~~~~

When every word of a code block is written, the front pulses ``cmb_rdy``,
in header order. The top then grants exactly ``cmb_beats`` beats. Beat b
is words 4b to 4b + 3 (e(32b) to e(32b + 31), zero beyond E) and leaves
the front ``FRONT_CMB_LATENCY`` (6) cycles after its grant, counted at the
pins. A buffer is free for the writer once its last beat has been read.
While neither buffer is free the writer stops, the LLR FIFO fills and the
top stops granting LLR credits.

Combining slice
---------------

Buffer organization
~~~~~~~~~~~~~~~~~~~

The circular buffer holds up to 32,768 LLRs in 16 banks of 256 x 64 bits,
8 LLRs to a word. Position p lies in word ``p / 8``. A quad is four
consecutive words, 32 positions aligned to 32. Quad q lives in bank group
``q mod 4`` (banks 4g to 4g + 3) at row ``q / 4``, with word slot i of the
quad in bank 4g + i. Each word slot therefore connects to exactly four
banks, one in each group, and the bank crossbar is a four-way select per
slot. The buffer is stored in position order with the filler positions
included, so that every load and drain beat is one whole quad. The largest
buffer, Ncb 25,344, is 792 quads in 198 rows of each group.

Combine FIFO and realigner
~~~~~~~~~~~~~~~~~~~~~~~~~~

Beats from the combine chain enter a FIFO of ``CMB_FIFO_DEPTH`` (16) beats
against credits. The first beat of a code block is its header. The
realigner turns the following e(k) beats into chunks. A chunk is a run of
consecutive positions inside one quad (inside one half quad at 16 lanes)
that crosses neither the filler range nor the end of the buffer, together
with its lane mask. e(0) goes to the first non-filler position at or after
k0, positions wrap from Ncb - 1 to 0, and the filler range is skipped. A
beat usually gives one chunk and leaves the rest of its LLRs for the next
one. An extra chunk comes where the stream crosses the filler range or
wraps.

Read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

One chunk issues per cycle, and the pipeline never stalls. It works on
whole quads with a fixed 6 cycles from the SRAM read to the write-back,
within the specification's limit of 7.

======  =====  ==============================================================
Stage   Cycle  Work
======  =====  ==============================================================
issue   t      Bank-group check, quad compare against the history, SRAM
               read unless the quad is still in flight
read    t+1    SRAM data registered beside the bank
select  t+2    Bank group to word slot, registered
sum     t+3    Forward select, add, saturate, registered
wdata   t+4    Word slot to bank, registered beside the bank
hold    t+5    Write data on the SRAM pins
write   t+6    SRAM write edge
======  =====  ==============================================================

A chunk whose quad was issued in the previous 6 cycles skips the SRAM read
and takes the sum of the youngest such chunk from the forwarding history
(ages 1 to 6 after the sum stage). The quad compare is made at issue and
registered, so that only the data select is in the loop. Age 1 is the sum
register itself, so forward select, add and saturate close in one cycle.
This covers buffers of one or two quads and the chunks on both sides of a
short filler range, which revisit a quad in the next cycle. Lanes outside
the chunk's mask pass the current value unchanged. The saturation is kept
in its own module (``rdm_slice_sat``) because ECO 1 changes it.

A bank has one port. With one quad per cycle, the write in cycle t comes
from the read in cycle t - 6, which lies two groups away, so a steady
stream never conflicts. Where the stream jumps (filler range, wrap, small
buffers), the issue stage leaves one cycle empty when the next chunk reads
the SRAM (its quad is not in flight) and its group equals the group written
in that cycle. A chunk whose quad is in flight reads no bank and issues at
once, so a buffer of one or two quads keeps one issue per cycle. An assertion in the slice checks
that no word is written back more than 7 cycles after its read.

Load, clear and drain
~~~~~~~~~~~~~~~~~~~~~

A load writes one quad per cycle from the HARQ stream. A clear writes zero
into all four groups at once, four quads per cycle, so it takes
``ceil(hld_beats / 4)`` cycles (198 at full size). Accumulation starts only
after the last load or clear write has landed. The slice raises
``sts_drain_rdy`` no earlier than 7 cycles after its last issue, which lets
the last write-back land before the first drain read.

The drain reads one quad per grant. The HARQ beat is that quad with the
lanes at or beyond Ncb set to zero. The decoder beat comes from an
alignment rotator by ``2Zc mod 32`` with a carry register, after which the
filler lanes are set to +127 and the lanes beyond Ncb to zero. The grant
numbering, with its leading all-zero beats and its final carry-only beat,
is given in the `partition document`_. Decoder and writeback beats leave
``SLICE_DRAIN_LATENCY`` (8) cycles after their grant. The drain never
pauses on its own and reads one quad for each grant.

Top
---

The top's own logic lies in an L of the die, a column along the west edge
and a strip along the south edge (the spine strip). The west column holds the AXI4-Lite register file on ``reg_clk`` and the
port registers of the west-edge ports (``desc_``, ``s_axil_``, resets and
scan). The spine strip holds the port registers of the four wide
interfaces, the header queue, the dispatcher, the HARQ load router, the
drain scheduler, the writeback FIFO and the buses to the partitions. Each
bus is one registered chain along the strip, registered once at each
partition's tap, so that no top path spans more than one partition pitch
(about 123 um, and 152 um in the plan's estimate). The dispatcher stands at
the front's tap at the west end of the strip, and the drain scheduler at
the east end beside the writeback port.

Dispatcher and combine chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher takes headers from a queue of ``HDR_QUEUE_DEPTH`` (4)
entries and assigns slices in the order 0, 1, 2, 3, 0 and so on. It waits
until the next slice is free, that is until its ``sts_done`` for the
previous code block (or a reset). It then sends the header beat and, for a
retransmission, makes the HARQ load request with the slice number as tag.
The front's beats and the header beats share the combine chain, which runs
east from the front's tap with a valid bit for each slice. The top grants
front beats for the oldest dispatched code block whose ``cmb_rdy`` has
arrived, against a credit counter for each slice's combine FIFO, and
leaves a slot open where a header is waiting, so that a header and a front
beat never meet.

HARQ load router
~~~~~~~~~~~~~~~~

Load beats go down a registered broadcast chain with a valid bit for each
slice, selected by tag. A retransmission's request waits until every
earlier code block with the same soft buffer has sent its last writeback
beat, so that the store answers with the latest soft bits. The router
closes each load on its ``hld_last`` or on its requested beat count and
discards the beats that the `interface document`_ (section HARQ load) names
as errors. After a core reset it keeps
``hld_flush`` high until the store confirms its flush.

Drain scheduler and output chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain scheduler keeps the 12-bit decoder credit count, the
``dec_beats`` of each queued drain and the beats that the current drain
still owes. It drains slices in dispatch order, starts a drain after that
slice's ``sts_drain_rdy`` and grants one beat per cycle at most, each only
against one decoder credit and one reserved slot in the writeback FIFO.
The next drain's first grant may follow the previous drain's last grant in
the next cycle. In the base revision a drain starts when the credit count
is at least 1. That compare stands in one place, because ECO 2 changes it.

Decoder and writeback beats leave the slices into OR chains toward their
ports, and a slice drives zero unless it is draining. The grant taps and the
nearer chain taps are padded with registers so that every slice has the
same latency from the scheduler's decision to each port, 14 cycles to
``dec_`` and 17 to ``hwb_``. A drain then follows the previous one with no
gap at ``dec_`` and no overlap at either port, even where the two slices lie
on opposite sides of a port. ``hwb_`` idles in the decoder beats that hold
no writeback beat, ``dec_beats - hld_beats`` of them in each code block (24
at Zc 384). An assertion in the top checks that no two slices drive an OR
chain in the same cycle.

Only the ``hwb_`` port has a FIFO. A decoder beat is granted against a
credit, and the decoder has no ready, so a granted beat cannot back up. A
writeback beat can meet a low ``hwb_ready``, and the FIFO holds every beat
that was granted before the drop. Its depth is derived under
`Buffer depths`_.

Protocol models
---------------

The message protocol between the top, its slices and the two peers, and
the slice's read-modify-write pipeline, are checked by two Murphi models,
described with their sizes, run times and counterexamples in the `models
document`_. Their findings are part of this specification.

- A peer answers a reset handshake with a level that it holds until it
  sees ``dec_sync`` or ``hld_flush`` low, and lowers it within 8 cycles of
  that. A single pulse can fall into the reset and be lost, and a level
  held too long can answer the next reset.
- The decoder advertises its whole pool only once it holds no beat from
  before the reset, and it drops a code block that the reset cut before its
  ``dec_last``.
- A retransmission is dispatched only while ``hld_flush`` is low, because
  its request is made at dispatch. New data is dispatched during the flush.
- A retransmission's request waits for the last writeback beat of every
  earlier code block with the same soft buffer.
- The block samples the peers' answers during the reset too but acts on
  them only outside it.
- The issue stage leaves a cycle empty only for a chunk that reads the
  SRAM, as stated above. The wider rule, a cycle for every chunk whose group
  is being written, halves the issue rate of one- and two-quad buffers
  without a need.

The failing cases of the design review and of the models, and the bench
runs that cover them, are listed in the `design review`_.

Floorplan
---------

Outline and partition row
~~~~~~~~~~~~~~~~~~~~~~~~~

The die is a rectangle about 2.5 times as wide as it is tall. The
partitions stand in one row above the spine strip, west to east
``u_front``, ``u_slice0``, ``u_slice1``, ``u_slice2`` and ``u_slice3``, with
10 um channels between them (the specification allows at most 12 um).
``u_front`` sits at the west, next to the descriptor pins and the demapper
pins. The top's own logic takes a 50 um column at the west edge and the
65 um strip along the south edge.

The height is the spine strip, the partition row and 9 um at the north
edge, rounded up to whole rows, plus a margin of 1.08 um on each side. The
width is 2.5 times the height. The partition row, with the west column and
10 um at the east edge, needs less than that, so the rest of the width is
left at the east edge as room for the top's own logic. The floorplan
script computes both from the partitions' abstracts and places the
partitions by query.

The outline was fixed at RTL freeze from the measured partition areas. Each
partition core holds its cells at the starting utilization (cell area with
every flop counted as its scan twin) and its 16 SRAMs, at the least height
of the SRAM stack and its port band (200.07 um of core, 202.23 um with the
margins):

=============================  ======================  ======================
Step                           rdm_slice               rdm_front
=============================  ======================  ======================
Cell area with scan twins      6,133.5 um2             6,329.9 um2
Starting utilization           56%                     54%
Cells at that utilization      10,952.7 um2            11,722.0 um2
SRAMs                          11,235.8 um2            11,235.8 um2
Core width at 200.07 um        110.9 um                114.8 um
Partition (w x h)              113.08 x 202.23 um      116.91 x 202.23 um
=============================  ======================  ======================

=============================  ==============================================
Figure                         Value
=============================  ==============================================
Partition row                  116.91 + 4 x 113.08 + 4 x 10 = 609.2 um
Width the row needs            50 + 609.2 + 10 = 669.2 um of core
Core height                    65 + 202.23 + 9 = 276.23, 276.48 um in rows
Die height                     276.48 + 2 x 1.08 = 278.64 um
Die width at 2.5:1             2.5 x 278.64 = 696.6, 696.654 um on the grid
Die                            696.654 x 278.64 um (194,116 um2)
Room at the east edge          35.3 um
=============================  ==============================================

The plan estimated 790 x 316 um. The slices came to 45% of their estimated
cells, so the partitions are narrower and the die is smaller. The figures
come from the floorplans of the RTL at freeze. Since the third and fourth
changes after freeze (RTL freeze) the front is 122.688 x 202.23 um: its
cells no longer fit the plan's width at the least height, and it widens
rather than grows, so that the outline stays as fixed. The row is then
615.0 um, the channel between the front and slice 0 10.37 um and the room
at the east edge 29.5 um.

Partition sizes
~~~~~~~~~~~~~~~

The starting utilization is the cell area over the part of the core that
the SRAMs leave free, with every flop counted as its scan twin (SDFH in
place of DFFHQN, 0.073 um2 more per flop). The sign-off report's
utilization also counts the macros, so it reads higher. A fakeram_256x64
is 16.72 x 42 um, and the 16 SRAMs of a partition take 11,236 um2.

A partition is at least as tall as four stacked SRAMs and a 30 um band of
port registers (200 um of core) and at least as wide as four SRAM columns
and two 12 um logic regions (92 um). Within those bounds its area is the
cell area divided by the utilization, plus the SRAMs. For the trial slice
netlist, 6,149 um2 of cells at 56% and the SRAMs come to 22,215 um2, which
is 111 um wide at 200 um of core height.

==========  ==========  ================  ===========  =================
Partition   Synthesis   Placed, with      Utilization  Utilization
            (cells)     scan and repair   at start     after placement
==========  ==========  ================  ===========  =================
rdm_slice   29,124      32,704            55.9%        58.9%
rdm_front   29,467      34,611            54.0%        57.0%
==========  ==========  ================  ===========  =================

The synthesized counts are 45% (slice) and 80% (front) of the plan's
estimates of 65,000 and 37,000 cells. At the plan's width of 142 um the
slice's area would not reach the height of the SRAM stack, so the core
keeps the least height and narrows instead. The figures come from the
trial synthesis and the first placement, whose records are in ``runs/``.

Macro columns
~~~~~~~~~~~~~

Each partition has its 16 SRAMs in four columns of four in its northern
169 um. One placement row (0.27 um) separates stacked macros, because
abutted macros put the lower one's VDD stripe 0.048 um from the upper one's
VSS stripe on M4, against 0.072 um in the technology LEF. The SRAM pins
all lie on one edge on M4. The two outer columns stand on the core edges
with their pins facing inward, and the two middle columns stand back to
back at the centre, so that every pin edge faces one of two logic regions.

In the slice, column i holds the four banks of word slot i, one from each
group. Each logic region then serves two word slots and their eight banks,
which is all that its part of the four-way crossbar reaches. In the front,
each half holds one ping-pong buffer, banks 0 to 3 in the outer column and
4 to 7 in the inner one, with the buffer's writer and reader in the region
between them. The southern band holds the port registers and, in the
slice, the realigner and the drain rotator across all 32 lanes. The
placement scripts find the macros by master name and order them by the
numbers in their instance names.

Pin sides and the spine
~~~~~~~~~~~~~~~~~~~~~~~

Every partition has all its signal pins on its south edge, facing the spine
strip. The wide buses run horizontally in the strip and turn north into
their partition. At the top, the four wide interfaces use the south edge
and every other port uses the west edge.

====================  =====  ==========================================
Edge                  Pins   Ports
====================  =====  ==========================================
South, west to east   957    ``llr_`` (130), ``dec_`` (274), ``hld_``
                             (285), ``hwb_`` (268)
West                  198    ``desc_`` (69), ``s_axil_`` (98), ``clk``,
                             ``reg_clk``, ``rst_n``, ``reg_rst_n``,
                             ``scan_en``, ``scan_in`` (13),
                             ``scan_out`` (13)
====================  =====  ==========================================

The south-edge order is the spine's bit order and is kept in the pin order
file of the top's flow (``flow/rdm_top/pin_order.cfg``): ``llr_``, ``dec_``, ``hld_`` and ``hwb_`` from west
to east, each in ascending bit order with its control signals beside its
data. The same file then lists the west-edge ports that have a place of their
own, south to north: ``clk`` and ``reg_clk`` at the height of the spine strip,
where their trunks start, and above them the resets and the scan ports. The
other west-edge ports are placed freely. At 957 pins on 669 um the mean pitch
is 0.70 um, and the west edge has 1.4 um, both far above the M5 and M4 track
pitch of 0.048 um.

The busiest cut of the strip lies between ``u_slice1`` and ``u_slice2``.
There the combine chain (261 wires), the HARQ load chain (261), the
decoder and writeback OR chains (259 each), the grants, credits and status
of the slices (about 16) and the HARQ request fields (22) cross, about
1,080 wires. In 65 um, M4 (0.048 um pitch) gives 1,354 horizontal tracks
and M6 (0.064 um pitch) 1,015, of which the top's M6 supply straps (a pair
of 0.288 um straps every 4.32 um) take about a fifth. The wires therefore
fill about half of the 2,180 free tracks, which leaves room for the turns
into the partitions. Header beats share the combine chain for this reason,
since a separate header bus would add 128 wires to every cut.

Routing layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. A partition's grid has M1 and M2 rails and M5 and M6 straps, the M5
straps crossing the SRAMs' M4 supply pins, and its supply pins are its M6
straps, 47 of each rail, 0.288 um wide and 4.32 um apart. Outside the
partitions the top keeps M6 straps every 8.64 um and M7 straps every 10.8 um,
so that the spine strip keeps its M6 and M7 tracks. Over each partition it
lays M7 and M9 straps of its own, centred on the partition, and across the
whole die an M8 strap over every partition pin. A bump array over M9, which
the top's sign-off takes as its power sources, feeds the grid. The grid and
the bumps are derived under Top power grid.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

=========  ================  =========  ===================================
Clock      Port              Period     Reaches
=========  ================  =========  ===================================
clk        ``clk``           740.7 ps   Every level
reg_clk    ``reg_clk``       1481.4 ps  Top only (register file, AXI4-Lite)
scan_clk   ``clk``,          5000 ps    Every level, in shift mode
           ``reg_clk``
=========  ================  =========  ===================================

``reg_clk`` runs at half the rate of ``clk`` and is edge-aligned with it,
so that every rising edge of ``reg_clk`` falls on a rising edge of ``clk``.
Paths between the two are timed as ordinary synchronous paths, with one
``clk`` period for setup and the common edge for hold. The block has no
asynchronous clock and no synchronizer. The registers on port paths must lie
within the sign-off limit for ASAP7 around their clock's mean arrival (5% of
the period or 30 ps), and the project holds the mean clock arrivals of the
levels within 37 ps (5% of the period) of each other. The SRAM clock pins are
clocked from the register tree of their partition rather than from a tree of
their own, so that each SRAM is clocked with the registers that feed it and
read it.

Clock distribution
~~~~~~~~~~~~~~~~~~

Each partition builds its own tree behind its ``clk`` pin. At the top, the
``clk`` pin stands on the west edge at the height of the spine strip, and a
trunk of BUFx16f cells runs east along the strip. It has one node just inside
the west edge and one below each partition's clock pin, so its segments are
about one partition pitch (124 um) long. Each node feeds a tap buffer, which
drives the partition's clock pin and the top's own registers and clock gates
of that stretch of the strip, cut at the middle of each channel. The west
node's tap serves the west column, and is left out when the placer leaves no
``clk`` register there; the alignment below then measures at ``reg_clk``'s
tap, which has the same stages. The trunk and its delay stages are kept as
placed, carry a rule of double width and spacing and are held to M5 and M6,
so their east-west runs lie on M6.

Every tap is reached through the same number of stages of the same cell. A
node that lies west of the last one adds a delay stage for each node east of
it, a BUFx16f that drives about a segment's length of wire in the strip, so
the taps keep level with each other from corner to corner. The stages run back
and forth along the partition's stretch of the strip, and a line with an odd
number of runs starts at the nearer end, so that every last run ends beside
its tap: a last run of a whole span (148 um) put its partition 28.6 ps
later on the routed wires than on the placement estimates that the
alignment uses. The clock tree
builder then builds the trees behind the taps and behind the clock gates, and
balances the top's registers of a tap against the partition's insertion that
its timing view gives.

After the tree the flow aligns each level on its mean register arrival. A
partition's mean comes from its routed layout, in the file
``<level>.clock.txt`` beside its views (``rdm_slice.clock.txt``, for
example). A partition that leads the top registers of its tap is delayed at
its clock pin, and one that lags has those registers delayed instead. Every
tap that then leads the latest one is delayed at its input, which its
partition and its registers share. Each trim takes whole BUFx4 steps and one
buffer of the size, BUFx2 to BUFx12f, whose delay, measured in the same
session, comes closest to the rest. The west column and the register file
have no partition to wait for, so their taps take the longest trims, of the
same cells.

The builder balances a tap's free branch against its gated branches with
chains of single buffers, and a chain that ends in a long wire to the
southern band can leave port registers far behind the rest. The sign-off
bounds each port register's clock arrival to 37 ps from the port registers'
mean, so after the alignment the flow takes out the single buffer above
each leaf whose port registers lag that mean by more than 25 ps at SS, up
to four times, before the repair behind the tree and before routing.

``reg_clk`` follows the same path to the register file as ``clk`` does to
the west column: a node, five delay stages, a tap with its trim and the
builder's tree over the 60 registers. The register file and the ``clk``
registers that it reads and writes are therefore clocked through the same
sequence of cells, and the paths between them need no pad cells.

Every clock cell of the top is LVT. The latency of the top's registers is
the trunk to its last tap plus the partitions' insertion, since the top's
registers stand level with the partitions' registers. The 5% derates act on
all of it in every port path of the top, because a port's budget counts from
one reference register and shares no clock path with it, so each ps of
insertion that the partitions save gives the port paths about 0.1 ps.

===================================================  =========  =========
Figure (routed layout, flow extraction)              SS         FF
===================================================  =========  =========
Trunk stage, node to node (about 124 um on M6)       46-56 ps   not read
Partitions' mean insertion behind the clk pin        296-315    181-188
Mean clock arrival, top registers                    584 ps     373 ps
Mean clock arrival, partitions' registers            566-587    364-384
Spread of the levels' means (limit 37 ps)            20.9 ps    20.8 ps
reg_clk registers against the west column's          +4.8 ps    +3.4 ps
Derate and skew on the worst ``hld_*`` input path    71 ps      not read
Derate and skew on the worst ``hwb_*`` output path   66 ps      not read
===================================================  =========  =========

The figures come from the run record Top clock structure, with the
partitions of that run. The spread is measured by flat timing over
all registers of each level. The derate and skew of a port path is the
reference register's late arrival less the port register's early one.

Resets
~~~~~~

Both resets are synchronous and active low, and each belongs to one clock
domain. The port behaviour during and after each reset is specified in the
`interface document`_ (section Clocks and resets).

``rst_n`` alone clears everything on ``clk``: the code blocks in flight,
every FIFO and queue, the decoder credit count, the counters, ``STATUS``
and ``ERR``. The SRAM contents are not cleared, since every code block
starts with a clear or a load. ``CTRL`` keeps its value. ``rst_n`` is
registered once at the top and once more for the port registers of each
unit, so that every ready and valid at the ports is low from edge 2. The
top's units go through a hold of their own, and ``rst_n`` reaches the partitions through one register at
the top and one at each tap of the spine, in the order front, slice 0 to
slice 3. Each partition registers it again at its pin and once more for its
units.

The table counts ``clk`` edges from the first edge that samples ``rst_n``
low (edge 0) and from the first edge that samples it high again (edge R).

=====================  ==================  ==================
Logic                  First edge in       First edge out
                       reset               of reset
=====================  ==================  ==================
Top port registers     2                   R + 8
Top units              6                   R + 8
``u_front``            3                   R + 3
``u_slice`` s          5 + s               R + 5 + s
=====================  ==================  ==================

Every unit is therefore out of reset when the top opens its ports at
``RST_RELEASE`` (8) edges after the release. ``dec_sync`` and ``hld_flush``
stay high from edge 2 until the two handshakes with the decoder and the
HARQ store complete, and the top takes the peers' answers from edge R + 9
on.

The minimum length, ``RST_MIN_CYCLES`` (8 cycles), follows from the
difference between these edges. A unit that is still running can send an
item to one that is already in reset, and that item must arrive while the
receiver is still in reset. The worst case is a combine grant that the top
launches at edge 5, its last edge before the hold. It reaches the front's
pin register at edge 6 and its units at edge 7, so the front, in reset from
edge 3, must stay there for at least 5 cycles. Every other path is shorter,
because the chain and pipeline registers of the top are cleared by the hold
themselves. Items that the partitions send to the top arrive while the
top's units are in their hold, which lasts until R + 8. The minimum of 8
cycles leaves 3 cycles of margin over the front's case.

No reset length can clear the decoder's outstanding credit or the HARQ
store's pending load beats, because they depend on the peers' latency. Both
are resolved by handshakes after the reset (``dec_credit_init`` and
``hld_flush_done``), which the integration notes describe for the chip
team.

``reg_rst_n`` alone returns ``CTRL`` to its reset value (``ENABLE`` set)
and drops an AXI4-Lite access in progress without a response. The core
sees ``CTRL`` at its reset value and keeps running, and the counters,
``STATUS`` and ``ERR`` keep their values. Every register of the domain
takes ``reg_rst_n`` straight from the pin, so one edge resets it, and a
release counter keeps the slave closed for 2 ``reg_clk`` edges after the
release. The minimum of 4 ``reg_clk`` cycles (``REG_RST_MIN_CYCLES``) lasts
as long as the core's 8 ``clk`` cycles, 5.9 ns, so that one reset pulse of
that length serves both domains. A ``CLR_COUNTS`` write that the reset cuts
off is applied over both ``clk`` cycles of its ``reg_clk`` cycle or not at
all.

Modes, scan and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has two modes. In ``func``, ``scan_en`` is low and the clocks
run at their periods. In ``shift``, ``scan_en`` is high and ``scan_clk``
(200 MHz) is applied to both clock ports.

Flops are swapped to SDFH scan flops after the floorplan and stitched by
location after the first global placement. Once the clock tree is built,
and before any timing repair, each chain keeps its flops and is stitched
again in the order of a walk down its clock tree, so that consecutive flops
share their clock path down to the same leaf or clock gate wherever the
chain's route allows (the front walks tile by tile over 32 um squares); a
link whose flops part near the root needs hold padding that a link inside
one leaf does not. ASAP7's SDFH has only an
inverted output, so chains may invert. A chain stays inside one level and
one clock: the front and each slice have two ``clk`` chains of equal length,
and the top has two ``clk`` chains of equal length and one ``reg_clk``
chain. The top's ``clk`` flops are about as many as a partition's, so a single
chain of them would set the shift time at twice every other chain's. The
13 chain ports are assigned in the `interface document`_ (section Scan). The
RTL, frozen before the split, declares 12 of them, and the layout adds bit
12 for the top's second ``clk`` chain. No lockup latch is needed, since no
chain changes clock. ``scan_en`` gets its own buffer tree. The shift
constraints leave ``scan_en`` free, so that sign-off, the flow gate, flat
timing and the hand-off constraints time its change after the last shift
edge to every SE pin and clock gate test enable at SS and FF, within the
1500 ps that every port has in shift. The functional constraints hold it at
0 in those readings, since it changes only under the scan clock, and give
its tree four core cycles in the flow. At placement the
slice's chains hold 6,179 and 6,180 flops, the front's 6,138 and 6,139, and
the top's 6,382 and 6,383 on ``clk`` and 60 on ``reg_clk``, so one load takes
6,383 cycles of 5 ns (32 us). No chain of the top may be more than 5% longer
than the longest chain of a partition. Each chain starts at the flop
nearest its ``scan_in`` pin; its last flop, where the walk ends, drives the
``scan_out`` pin's buffer.

Clock gates are ICG cells behind the ``rdm_icg`` wrapper, with the test
enable on ``scan_en`` so that every gate is open in shift. The RTL
instantiates them on large register groups with a common enable (FIFO
entries, wide pipeline and chain registers), and synthesis keeps them as
instantiated. Every SRAM stands behind the ``rdm_sram_256x64`` wrapper.

Budgets
-------

Clocks and corners
~~~~~~~~~~~~~~~~~~

==========================  ============================================
Item                        Figure
==========================  ============================================
Core period                 740.7 ps
Register clock period       1481.4 ps
Shift period                5000 ps
Uncertainty                 22 ps setup, 8 ps hold, in every mode
Setup and hold corner       SS, 0.63 V, 100 C, and FF for hold
OCV                         5% early and late on cells and nets, 10% on
                            the SRAM, which has a typical view only
Read-modify-write           6 cycles, limit 7
==========================  ============================================

Top port budgets
~~~~~~~~~~~~~~~~

The port budgets at the top are the specification's. They count from the
mean clock arrival at the port registers, and an interface's budget applies
to both directions of its signals. Every top port is registered next to
its pin, and the right-hand column is what remains for the path between
the pin and its register after the budget and the setup uncertainty.

===============  ==========  ========  ==============  =================
Ports            Clock       Budget    Inside the top  Edge
===============  ==========  ========  ==============  =================
``llr_``         clk         330 ps    388.7 ps        South
``hld_``         clk         370 ps    348.7 ps        South
``dec_``         clk         300 ps    418.7 ps        South
``hwb_``         clk         370 ps    348.7 ps        South
``desc_``        clk         300 ps    418.7 ps        West
``s_axil_``      reg_clk     660 ps    799.4 ps        West
Other, func      clk         300 ps    418.7 ps        West
Every port,      scan_clk    1500 ps   3478 ps         Both
shift
===============  ==========  ========  ==============  =================

Each port is driven by a BUFx2_ASAP7_75t_L and loaded with 5 fF, and the clock
ports are driven by a BUFx4_ASAP7_75t_L. The hold budget is 0 ps at every
port.

The mean clock arrival stands for the register nearest it at every corner,
which the constraints choose when they are read. The flow reads them after
the clock tree, on placement estimates, and the routed repair of the front
and the top reads them again on the extracted wires before each repair, so
that it repairs against the register that the flow gate and sign-off choose
on the routed layout; at the top the two registers' clocks had stood
20.7 ps apart at SS on the same wires (run record The top and the ECO
stage on changed partition views).

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition beside its pin,
and the top registers the same signal at the partition's tap. A boundary
path therefore runs from one register to the other through a short stretch
inside the partition and a long stretch in the top, from the tap across the
strip to the partition pin. The budget of a partition port is the time that
the top takes, counted from the mean clock arrival.

The figures below are taken from the cell library at SS with the 5% late
derate: 51 ps from clock to output and 16 ps of setup for a DFFHQNx1, 22 ps
for a BUFx2 port buffer, 25 ps for one gate at the tap (the chain select or
the OR of an output chain), 40 ps for up to 60 um of top wire with one
repeater and 15 ps from a partition pin to its register. The top also
carries 60 ps for the difference between its clock tree and the
partition's, because each side counts from its own mean clock arrival.

=====================  ============================  ==========================
Direction              Top's stretch                 Partition's stretch
=====================  ============================  ==========================
Into a partition       Clock to output 51, gate 25,  Buffer 22, wire 15,
                       wire 40, trees 60: 176 ps     setup 16: 53 ps
Out of a partition     Wire 40, gate 25, setup 16,   Clock to output 51,
                       trees 60: 141 ps              buffer 22, wire 15: 88 ps
=====================  ============================  ==========================

In each direction the two stretches need 229 ps of the 718.7 ps that remain
after the setup uncertainty, and the spare 489.7 ps is shared equally, about
245 ps to each side, so that neither level can use the other's margin. A
partition input therefore gets an outside delay of 420 ps (176 + 245,
rounded) and a partition output 390 ps (141 + 245, rounded) in ``func``,
which leaves the partition 298.7 ps for its inputs and 328.7 ps for its
outputs. The hold budget is 0 ps, so each partition meets hold against data
that changes at the clock edge and the top needs no hold buffers of its own
on the boundary. In ``shift`` every partition port has 1500 ps, as at the
top. The top's own sign-off times every boundary path with the partitions'
timing views.

SRAM timing
~~~~~~~~~~~

The fakeram_256x64 has a clock-to-output of 218 ps in its only (typical)
view, 240 ps with the 10% derate, and 50 ps of setup and of hold on every
input. A read leaves 740.7 - 22 - 240 = 478.7 ps for the wire to the
register beside the bank and its setup, and a write leaves 668.7 ps for
the path from the register to the SRAM pins. The 50 ps hold needs delay
buffers on every SRAM input at every corner, and the logic regions beside
the pins leave room for them. Every figure that rests on this view is an
estimate, because the macro has no slow or fast view.

IR drop
~~~~~~~

The specification allows a static drop of 3% on each rail, with each SRAM
taken as 3 mW. The drops of the levels add, because a partition's grid
hangs from the top's. The share is 0.75% in each partition, from its M6
supply pins to its cells and macros, and 2.25% in the top, from the bumps
to the partition pins and the top's own cells. The partitions' shares
follow their first measured drops (0.26% in the slice and 0.50% in the
front). At the typical corner's 0.7 V, that is 5.25 mV in a partition
and 15.75 mV in the top. The 16 SRAMs of a
partition alone draw 48 mW (69 mA), and the 80 SRAMs of the block
240 mW. The logic's share comes from the workload run.

Top power grid
~~~~~~~~~~~~~~

The top's grid is sized for the current of each partition, taken from the
partition's own sign-off run (workload power at the typical corner, 0.7 V):

=====================  ==========  ==========  ========================
Load                   Power       Current     Per M6 pin strap
=====================  ==========  ==========  ========================
``rdm_slice``, each    122.3 mW    174.7 mA    3.72 mA
``rdm_front``          127.8 mW    182.6 mA    3.88 mA
The top's own cells    23.2 mW     33.1 mA     on the M1 and M2 rails
=====================  ==========  ==========  ========================

Sign-off gives a partition's whole current to one node, which it ties to
the middle of each M6 pin strap. For the top's grid a partition is therefore
a load of 47 taps on each rail along its vertical centre line, one every
4.32 um, and the current must reach that line. Over a partition the top has
no horizontal layer for it but M8, because M7 runs vertically and the
partition's own M6 straps conduct poorly (1.32 ohm/um at 0.288 um). Sign-off
takes 0.38 ohm a square on M6 and 0.40 on M7, M8 and M9, 8.2 ohm a cut on V6
and V7 and 6.3 ohm a cut on V8. The first grid put the nearest M7 strap 5 um
from a slice's centre line and had M8 and M9 straps only every 25 um, so the
pin straps and M8 carried the current sideways and took most of its 49 mV
(see the table below).

Each element of the path from a bump to a pin strap's middle gets a share of
the 15.75 mV and is sized for it, at 3.9 mA a pin strap and 183 mA a
partition:

=========  =============================================  ======  ========================================
Element    Choice                                         Share   Reason
=========  =============================================  ======  ========================================
M6 pins    M7 pair over the centre line, strap centres    1.5 mV  The cuts nearest the middle lie within
           0.32 um to either side                                 0.3 um of it, at most 0.4 ohm
V6         4 x 7 cuts at 0.078 um under each M7 and       1.5 mV  0.29 ohm, 1.1 mV at one strap's current
           pin crossing
M7         0.544 um (the widest M7), every 5.12 um        1.5 mV  The run from an M8 strap to its pin is
           over a partition, every 10.8 um elsewhere              0.57 um, 0.42 ohm; over a partition M7
                                                                  carries no signal route, since M1 to M6
                                                                  are blocked there
V7         5 x 9 cuts at 0.114 um under each M7 and       1 mV    0.18 ohm, 0.7 mV
           M8 crossing
M8         0.99 um, one strap of each rail over every     1.5 mV  One strap for each pin, so that no M8
           partition pin pair (4.32 um), VSS below the            strap carries more than its pin's
           pair and VDD above, 0.54 um apart                      current, and 0.99 um is the widest that
                                                                  needs only 0.5 um of spacing; the M9
                                                                  pair's edges stand 0.5 um from the line
V8         8 x 14 cuts at 0.114 um under each M8 and      0.5 mV  0.056 ohm; four crossings of each rail
           M9 crossing                                            lie within 5 um of the centre line
M9, bumps  1.6 um straps alternating between the rails    4 mV    The deck allows at most 2 um on M9;
           1 um apart over a partition, a pair                    0.25 ohm/um a strap, 31% of M9 for each
           straddling each centre line; 1.6 um every              rail, and each 16 um pad covers three
           10.8 um elsewhere                                      straps of its rail
=========  =============================================  ======  ========================================

The shares add up to 11.5 mV, which leaves 4.25 mV for the top's own cells,
which share M8 and M9 with the partitions, and for growth in the partitions'
power. The offsets of the M8 straps come from the partitions' pin positions
and those of the M7 and M9 straps from each partition's width, both read
from the abstracts by the grid script.

The bumps are 16 um pads. They stand in columns on each partition's centre
line and 50 um to either side of it, with one more column in the middle of
the west column and one in the east room, and each pad covers three M9
straps of each rail. Along a column the pads are 25 um apart and alternate between the
rails, and neighbouring columns of a partition start with opposite rails, so
that each rail has a bump every 50 um along a column. The pitch has three
reasons:

* Sign-off's load lies on the partitions' centre lines, 0.9 mA for each
  micrometre of line, so a bump of each rail must stand on every centre
  line. A bump every 50 um feeds 43 mA of that load, half of it each way
  along the M9 straps under its column.
* A partition really draws its current across its whole width. From a
  column the current reaches the cells through M8 and the partition's M6 in
  parallel (0.31 ohm/um for each pin pair, 0.033 mA/um of load), and the
  drop midway between columns D apart is 0.31 x 0.033 mA/um x D^2 / 8. At
  D = 50 um that is 3.2 mV, while one column for each partition would leave
  16 mV at the partition's edges.
* The Pad layer needs 3 um between pads of 12 um and wider, so 16 um pads
  can stand no closer than 19 um. A pitch of 25 um along a column keeps
  the pads apart and makes the rails alternate at half the 50 um that
  the first two reasons allow.

M9 is thin, so sign-off takes each bump as the points of its rail's M9
straps under its pad, every 4 um, rather than as one point. ``make
bumps-rdm_top`` writes those points from the top's layout into the top's
sign-off configuration.

Sign-off gives these drops for the first grid and for this one, on the same
partitions at their own runs' power (640 mW in all, of which 23 mW in the
top's own cells). The run record in ``runs/`` splits them by layer.

=====  ================================  ================================  =======
Rail   First grid                        This grid                         Limit
=====  ================================  ================================  =======
VDD    6.91%, 48.4 mV at ``u_slice0``    0.66%, 4.61 mV at ``u_front``     2.25%
VSS    6.48%, 45.3 mV at ``u_front``     0.66%, 4.65 mV at ``u_front``     2.25%
=====  ================================  ================================  =======

Sign-off's load at the middle of the pin straps is not how a partition
draws its current. With each partition's current spread evenly along its
pin straps instead, the same analysis gives 0.84% on VDD and 0.60% on VSS,
so the grid also holds for the current as it is really drawn.

Threshold voltages
~~~~~~~~~~~~~~~~~~

At most 25% of the cells of each level may be SLVT, and LVT is
unrestricted. Synthesis maps LVT first, with RVT and SLVT allowed, and the
flops and clock buffers are LVT.

Throughput
----------

Keep-pace bound
~~~~~~~~~~~~~~~

The demapper delivers 16 LLRs per cycle, so a code block of E LLRs arrives
in E / 16 cycles. The decoder port carries one beat per cycle and each
code block needs ``dec_beats = ceil((2Zc + Ncb) / 32)`` of them. The HARQ
load port carries ``hld_beats = ceil(Ncb / 32)``, which is never more. The
ports keep pace when ``E / 16 >= dec_beats``, that is

    E >= 16 ceil((2Zc + Ncb) / 32).

This is the exact form of the specification's "E at least half of Ncb".
The decoder stream carries the 2Zc punctured columns as well, and beats
are whole. At full size (base graph 1, Zc 384, Ncb 25,344) the bound is
E >= 13,056, or 0.515 Ncb.

===========================  ======  =========  ==========  ============
Case                         Zc      Ncb        dec_beats   Bound on E
===========================  ======  =========  ==========  ============
BG1, full size               384     25,344     816         13,056
BG1, limited buffer          384     16,896     552         8,832
BG2, full size               384     19,200     624         9,984
BG2, small                   15      750        25          400
BG2, smaller                 7       350        12          192
===========================  ======  =========  ==========  ============

The bound holds only if the drains at the decoder port follow each other
with no idle cycle, which the padded output chains provide, and if the
slices and the front keep up. The next two conditions cover those.

Slice condition
~~~~~~~~~~~~~~~

A slice is busy from one dispatch to the next. Four slices take turns, so
the block keeps pace when no slice is busy for more than
``4 (E / 16) = E / 4`` cycles per code block. The time is made up of the
load (H = ``hld_beats``) or the clear (``ceil(H / 4)``), the accumulate
issue cycles A, the drain (D = ``dec_beats``) and fixed latencies.

The fixed latencies below are taken from the RTL and its status notes.
They are counted for slice s, at the pins of the slice and of the top.

=====================================================  ==========  ============================
Step                                                   Cycles      Rests on
=====================================================  ==========  ============================
Dispatch to the load request at ``hld_req_``           4           top request pipeline
Load beat at ``hld_`` to the slice pin                 4           top port register and taps
Slice pin to the SRAM write of a load beat             3           slice pipeline
Dispatch to the header at the slice pin                10 + s      top header slot, aligned with
                                                                   ``FRONT_CMB_LATENCY``
Header at the slice pin to the first clear write       7           slice FIFO and sequencer
Last load or clear write to the first issue            3           slice sequencer
Last issue to ``sts_drain_rdy`` at the pin             7           read-modify-write depth
``sts_drain_rdy`` to the first grant at the slice pin  9 - 2s      top return and grant taps
Last grant to ``sts_done`` at the pin                  9           ``SLICE_DRAIN_LATENCY`` + 1
``sts_done`` to the next dispatch                      s + 3       top return taps, dispatch
                                                                   register
=====================================================  ==========  ============================

For new data the steps add up to

    T = ceil(H / 4) + A + D + 45.

For a retransmission the load runs in parallel with the header's path, and
with L_s the store's latency from the request's transfer to the first load
beat's transfer,

    T = A + D + max(H + L_s + 39 - s, 46).

A is the number of chunks plus the empty issue cycles. The positions of a
code block form R runs of consecutive positions, one more than the number
of filler crossings and wraps. A run that starts at an offset a inside a
quad and covers r positions gives ``floor((a + r - 1) / 32) + 1`` chunks
(16 in place of 32 at 16 lanes), so the R runs give fewer than
``E / LANES + 2R`` chunks. A jump leaves at most one issue cycle empty when
the jumps lie at least 6 cycles apart, because one empty cycle moves the
next quads off the groups being written. Together

    A <= ceil(E / LANES) + 3R - 2,

and a single pass over the buffer (E no larger than Ncb - F) has R <= 3,
which gives ``A <= ceil(E / LANES) + 7``.

The combine stream can also hold A back. The combine FIFO of 16 beats is
shorter than its credit loop, which takes 17 + 2s cycles (the grant, 6
cycles in the front, the merge register, s + 1 taps, the slice's pin
register, FIFO and issue, the credit register and s + 1 return registers).
Up to 16 beats wait in the FIFO before the accumulation starts, and later
beats arrive at no more than 16 per 17 + 2s cycles, from 0.94 beats per
cycle into slice 0 to 0.70 into slice 3. At 32 lanes A is therefore at
least ``16 + (ceil(E / 32) - 16) (17 + 2s) / 16`` for long code blocks. At
16 lanes the accumulation takes a beat every two cycles, and the credit
loop does not bind.

At full size (H 792, D 816, E 16,384) a retransmission keeps slice 3 busy
for about 736 + 816 + 792 + 36 = 2,380 cycles plus the store latency,
against E / 4 = 4,096. On the bound (E 13,056) it is about 2,230 cycles
against 3,264, so the slices keep up with any store that answers within
about 1,000 cycles.

At 16 lanes A is about E / 16, and the slice condition for a
retransmission becomes ``E >= (16 / 3) (H + D + 46 + L_s)``. At full size
that is E >= 8,822 plus 5.3 L_s, below the port bound of 13,056, so the
port bound also decides at 16 lanes for full-size code blocks.

Front condition
~~~~~~~~~~~~~~~

The front has two buffers. While it writes code block k + 1, it must read
out code block k, so that code block k + 2 finds a free buffer. Let F be
the time from the last LLR of a code block at the front's pin until its
buffer is free, leaving out the read itself. It is made up of the write
pipeline, the bank queues (up to Qm words), the word count and the
``cmb_rdy`` register, the top's ready register and grant, and the 3 cycles
from a grant at the front's pin to a free buffer. From the pipelines in the
RTL F is about 25 cycles, an estimate that the small_burst run checks.

The read gives its first 16 beats at once and the rest at the rate of the
slice's credit loop, so the front keeps pace when

    16 + (ceil(E / 32) - 16) (17 + 2s) / 16 + F <= E / 16.

With F = 25 that holds from E = 850 for slice 0 and from E = 1,050 for
slice 3. Between code blocks of different sizes the read of code block k
must fit the write of code block k + 1, so E on the right is E of code
block k + 1. A small code block that follows a much larger one can
therefore wait for its buffer: the boundary sweep (record The front's wait
at code block boundaries) shows it at 80 of 65,536 boundaries, for up to 8
cycles, where Qm 8 code blocks of E 2,048 to 2,160 follow larger ones.
With a combine FIFO deeper than its credit loop the read would take
``ceil(E / 32)`` cycles and the limit would be E >= 32 F, about 800.

The descriptor unit takes 11 cycles per descriptor, and the dispatcher
dispatches at most one code block per 9 cycles, so code blocks below
E = 176 are limited there as well.

Smallest code block
~~~~~~~~~~~~~~~~~~~

On the bound (E = 16 D, so A <= ceil(D / 2) + 7 while the code block fits
in the FIFO credits), the slice condition for a retransmission on slice 0
holds when ``1.5 D >= 46 + L_s``, that is from D = 31 (``2Zc + Ncb > 960``)
with a store that answers at once. Each cycle of store latency adds 2/3 to
that D. For new data it holds from D = 24.

The front condition is the stricter one. The keep-pace bound alone decides
for every code block with E of at least about 1,050, and for a store that
answers a load request within about 50 cycles at that size. Smaller code
blocks are accepted at a lower rate, and the top's ``llr_ready`` throttles
the demapper. The example of the review (BG2, Zc 15, Ncb 750, bound 400)
lies below this limit.

This estimate leaves out the front's own cost. The front takes at most
ceil(E / 16) + 1 cycles for each code block, one cycle beyond E / 16 when E
is a multiple of 16, and otherwise also the unused part of the last beat,
since it realigns each code block to lane 0. 99% of the demapper's rate
therefore needs E of about 1,600 when E is a multiple of 16, and up to about
3,000 otherwise. The bound holds where Qm or E changes as well, and a code
block that follows a much larger one can also wait for its buffer (Front
condition).

Buffers with few non-filler positions and many repetitions are a separate
case. There A grows with the number of passes, and a code block with
``Ncb - F`` below 32 positions can take more accumulate cycles than E / 4
however large E is.

Buffer depths
~~~~~~~~~~~~~

Each buffer that is counted by credits or slots must cover its loop, or the
stream behind it cannot run at one beat per cycle.

======================  =====  ==================================  ===================
Buffer                  Depth  Loop                                Result
======================  =====  ==================================  ===================
Front LLR FIFO          16     About 8 cycles from ``llr_ready``   Full rate
                               to the returned credit
Front descriptor FIFO   2      About 8 cycles, and 11 cycles per   One descriptor per
                               descriptor in the descriptor unit   11 cycles
Top header queue        4      A header leaves at its dispatch     One dispatch per
                                                                   9 cycles
Slice combine FIFO      16     17 + 2s cycles                      16 / (17 + 2s) beats
                                                                   per cycle
Writeback FIFO          18     A slot is held 17 cycles, from the  Full rate
                               grant to the port register
======================  =====  ==================================  ===================

The decoder's credit has a loop of its own. A grant reaches ``dec_`` 14
cycles after the scheduler makes it, and a credit returned at the port is
first spent 6 cycles after it arrives, 7 when it starts a drain. The
decoder's pool must therefore hold at least 21 beats plus its own time from
taking a beat to returning its credit in the base revision, and the largest
``dec_beats`` plus 20 plus that time in the ECO revision, or the decoder
stream pauses.

Workload
~~~~~~~~

The bench's workload run streams twelve full-size code blocks with Qm 8,
rv cycling 0, 2, 3, 1 and half of them retransmissions, with the demapper
valid in every cycle and the decoder and HARQ store always ready. It
prints ``FIGURE llr_in_per_cycle``, the LLRs accepted at ``llr_`` per cycle
from the first accepted beat of the fourth code block to the last one.
E 16,384 is above the full-size bound, so the block keeps pace and the
figure must reach 15.84 (99% of 16), the top's locked goal. A slice is busy
for at most about 2,400 cycles per code block in this run, so four slices
need about 600 cycles per code block against the demapper's 1,024, and the
front reads a code block in at most about 730 cycles.

Sizing parameter LANES
----------------------

``LANES`` in ``rdm_pkg`` sets the width of the accumulate path only. It is
planned at 32 and takes 16 or 32. Load and drain move 32 LLRs per cycle at
either value. At 16 lanes they read or write two half quads in different
groups in each cycle, and a chunk covers at most a half quad.

24 lanes is not offered. A 24-lane chunk spans three word slots, which does
not divide the four slots of a quad, so the load and drain beats would
straddle bank groups and the crossbar would no longer be a four-way select
per slot. Grouping the banks in threes instead would leave one of the 16
banks unused (30,720 LLRs).

LANES moves the slice's size most, through the adders, saturation,
forwarding history (6 ages of LANES LLRs), realigner and crossbars. The
trial synthesis gave 29,124 cells at 32 lanes and about 26,000 at 16, both
far below the planned 65,000, so LANES stays at 32, the value nearest the
plan. The slice condition above shows that 16 lanes would also keep pace
at full size.

RTL freeze
----------

The RTL was frozen at commit 4cbb252. From then on an RTL change needs a
reason from a report, a review or a failing test, and the change and its
reason are recorded in ``runs/``. The last changes before the freeze came
from the first full pass through layout and sign-off:

* The writeback port register is cleared by the port reset as well as by
  the unit hold, so ``hwb_first`` and ``hwb_last`` are known from the second
  edge after the reset in the netlists' four-state run.
* ``CLR_COUNTS`` is registered on ``clk`` beside the counters, because the
  path from the register file missed setup by 46.7 ps at SS in flat timing.
  The interface document states the clear's cycles.

=========  ==================  ====================
Level      Synthesized cells   Core (w x h)
=========  ==================  ====================
rdm_slice  29,150              110.92 x 200.07 um
rdm_front  30,870              114.75 x 200.07 um
rdm_top    26,854 of its own   694.49 x 276.48 um
=========  ==================  ====================

The die outline that these sizes give, 696.654 x 278.64 um at 2.5:1, is
derived under Floorplan.

Four changes followed the freeze. First, the front's descriptor error outputs
(``sts_desc_err`` and ``sts_desc_cause``) were removed, because the top
left them unconnected, so their flops served no function and two of the
front's mutants could never be caught. ``ERR.DESC``, ``ERR.CAUSE`` and
``ERR_COUNT`` are kept by the top's own descriptor check, which judges
each descriptor in the cycle after the descriptor port accepts it. The
front judges a descriptor only after the one before it has been handed to
the cutter, which waits for that code block's LLRs and a free buffer, so
a report from the front could not keep the registers within 10 ``clk``
cycles of the port event. Every other partition port is unchanged.

Second, a bank queue entry of the front now takes a new word in
the cycle in which its bank writes the old one (``rdm_front_rows``). At
Qm 2 every row completes a word in every cycle, and at a code block boundary
a row sends one bank two words within two cycles. The row stage waited until
the old word had left, one or two cycles at every boundary, so the front
took 15.813 LLRs per cycle at E 2,704 and 15.690 at E 3,202 against the
15.84 that the bench's ``qm_sweep`` run asks, and up to 2 cycles more than
ceil(E / 16) + 1 for each code block. With the change the run reads 15.906
and 15.845, and runs of code blocks of one Qm and E, at Qm 2, 4, 6 and 8,
take ceil(E / 16) + 1 cycles each on average, the interface's bound.

Third, the boundary words that a flush writes take bank queue entries of
their own, and the row stage chooses each bank's write a cycle ahead,
preferring a row that points at the bank (``rdm_front_rows``,
``rdm_front_slots``). Where Qm or E changed between code blocks, the row
stage still waited at 363 of the 65,536 ordered pairs of settings that
``make front-sweep`` drives, for up to 5 cycles: a flush could fill the
entries of one bank that the next code block's rows needed at once, and
where every row ended in one bank, the bank wrote the highest row's word
last while that row's next word waited for it. The change adds 721 flops.
The front's scan chains are ordered in tiles of 48 um to keep its hold
cells at SI pins within their limit, and the front widens at the least
height (record The front's wait at code block boundaries).

Fourth, the write choice no longer prefers a row that is in its head word
(``rdm_front_rows``), because that word goes to a boundary word and never to
the bank that the row points at. After a Qm 6 code block whose rows all end
in bank 7, rows that start inside bank 7 words had their old words written
first, and a row that completed its first whole word in bank 7 waited a
cycle for its entry, one cycle beyond ceil(E / 16) + 1. That was the last
of the 65,536 boundaries of ``make front-sweep`` at which the row stage
waited. The change adds no flop, and its 157 cells widen the front by one
site to 122.688 um.

Late changes
------------

Two functional changes follow netlist freeze, and the base and the
revision with both changes are each delivered. Each change is a script on
the routed database that keeps the floorplan, power grid and clock tree, is
proved equivalent to its changed RTL and is signed off again. Each may add
or move at most 400 instances in an affected partition. New flops join
existing clock leaves and scan chains.

ECO 1 changes the saturation of the slice's sum stage from -128 to +127 to
the symmetric -127 to +127, in all four copies. The clamp is one small
module in the accumulate loop (``rdm_slice_sat``, one lane per instance),
and the change moves its lower limit. It costs about 5 gates per lane, 160
instances at 32 lanes. The loaded soft bits and the +127 of filler
positions are not affected.

ECO 2 makes the drain scheduler start a drain only when the decoder credit
count is at least that drain's ``dec_beats``, instead of at least 1. Once
started, such a drain never pauses for credit. The base already holds the
beat count of each queued drain, the beats still owed and the 12-bit credit
counter, and it hands a drain over only after the previous drain's last
grant, so the count at the hand-over holds no credit that the previous
drain still owes. The start compare takes its limit from one operand
(``start_need`` in ``rdm_top_drain``, 1 in the base), and ECO 2 feeds it the
next drain's ``dec_beats`` from a register that the base already has. The
change is one 12-bit compare, about 100 instances. The decoder's pool must
hold at least the largest ``dec_beats`` that it will receive, 816 at full
size, or a drain never starts.

The base is prepared for both changes. The slice pads the cells of the sum
stage with free sites from the first placement on, and the top keeps room
beside the drain scheduler. Neither change needs a new flop.

.. _interface document: interface.rst
.. _partition document: partitions.rst
.. _models document: models.rst
.. _design review: design_review.rst
