Juazeiro-RDM integration notes
==============================

Juazeiro-RDM is delivered as a hard block for the modem chip, placed
between the downlink demapper and the LDPC decoder. These notes tell you
what the hand-off contains and what the chip must provide around the block.
The ports and protocols are specified in the `interface document`_, and
the block's construction and budgets in the `design specification`_.

Hand-off
--------

The block is delivered in two revisions. The base revision is the design
as frozen, and the ECO revision adds the symmetric saturation (ECO 1) and
the whole-code-block credit rule (ECO 2). Both revisions have the same
outline, pins, power grid and clock tree. The Makefile builds every view
from the repository and the installed tools.

=====================  ========================================================
View                   Content
=====================  ========================================================
GDS                    The merged layout of the top with its five partitions
LEF                    Abstract of the top: outline, pins, routing blockages on
                       M1 to M7, supply pins
Liberty                One timing view per corner (SS 0.63 V 100 C, FF, and
                       typical), each written with only that corner loaded
Netlist                Verilog of the top and of each partition, with scan
                       stitched
SPEF                   Extracted parasitics per corner, one file per level
SDC                    Constraints of each mode (``func``, ``shift``)
Pin order              The south-edge pin order, west to east
=====================  ========================================================

The SRAM has a typical view only, which the block's timing uses with a 10%
derate, so every figure that includes an SRAM path is an estimate.

Placement
---------

The block is a rectangle about 2.5 times as wide as it is tall, 669.5 x
278.6 um on the trial netlists. The outline is fixed at RTL freeze, and the
figure in the LEF is binding. Place the block with its south edge along the
downlink data spine. All four wide interfaces leave from the south edge in
the spine's bit order: ``llr_`` (demapper LLRs in, 128 data bits), ``dec_``
(decoder out, 256), ``hld_`` (HARQ load in, 256) and ``hwb_`` (HARQ
writeback out, 256), from west to east, each in ascending bit order with
its control signals beside its data. The pin order file gives every
position. The descriptors, AXI4-Lite, clocks, resets and scan use the west
edge.

The block routes its signals on M1 to M7 and uses M8 and M9 for its supply
mesh. Chip-level signal wires over the block are not planned for.

Every port except ``scan_en`` is registered inside the block next to its
pin. Each interface has an external budget, counted from the mean clock
arrival at the block's port registers, and the chip's path between its own
register and the block pin must fit in it. The budgets, drivers and loads
are listed in the design specification (section Top port budgets).

Clocks
------

``clk`` runs at 1.35 GHz (740.7 ps). ``reg_clk`` runs at 675 MHz
(1481.4 ps) and must come from the same source, synchronous and
edge-aligned with ``clk``, so that every rising edge of ``reg_clk``
coincides with a rising edge of ``clk`` at the block pins. The block times
the paths between the two domains as ordinary synchronous paths and has no
synchronizer, so any phase error between the two pins comes out of the
8 ps hold uncertainty. The block has no other functional clock. In shift
mode, apply ``scan_clk`` (200 MHz) to both clock ports.

Resets
------

``rst_n`` (core, on ``clk``) and ``reg_rst_n`` (registers, on
``reg_clk``) are synchronous and active low. Drive each from a register in
its own clock domain and hold it low for at least its minimum length, which
the interface document gives with what each reset clears (section Clocks and
resets). The two are independent, and each may be asserted alone or
together with the other. One pulse of 5.9 ns meets both minimums.

After every core reset, the decoder and the HARQ store must each complete
a handshake before the block sends them anything new. ``dec_sync`` and
``hld_flush`` are high during the reset and after it until the handshake
completes, and the block acts on the answers only once its core is out of
reset. Each peer therefore answers with a level that it holds until it sees
the block's signal fall, and then lowers it within 8 ``clk`` cycles. A
single pulse can be lost in the reset, and a level held longer can answer
the next reset.

Decoder
  The decoder must drop a code block that the reset cut before its
  ``dec_last`` and stop returning credit for beats from before the reset.
  Once it holds no such beat, it presents its whole free pool on
  ``dec_credit_count``, with ``dec_credit_valid`` and ``dec_credit_init``
  both high, until it sees ``dec_sync`` low. The block takes the count and
  lowers ``dec_sync`` in the next cycle. Credit returned while ``dec_sync``
  is high is ignored.

HARQ store
  The block makes no load request while ``hld_flush`` is high. The store
  must drop every request that it received before the reset and then hold
  ``hld_flush_done`` high until it sees ``hld_flush`` low. The block lowers
  ``hld_flush`` and only then makes requests. Load beats that arrive while
  ``hld_flush`` is high are accepted and discarded.

A core reset can also end a writeback without ``hwb_last``. The store must
drop the unfinished writeback when the next beat with ``hwb_first``
arrives.

The block makes a retransmission's load request only after every earlier
code block with the same soft buffer has sent its last writeback beat. The
store must therefore apply the writeback beats that it has taken before it
answers a later request for the same soft buffer.

Decoder pool
------------

The decoder advertises its free pool in beats of 32 LLRs. In the base
revision any pool of at least one beat works, and a drain pauses when
credit runs out. The ECO revision starts a code block's drain only when the
credit covers the whole code block, ``dec_beats = ceil((2Zc + Ncb) / 32)``.
Its decoder must therefore have a pool of at least the largest
``dec_beats`` that it will receive, 816 beats at Zc 384 and Ncb 25,344.
With a smaller pool the first code block that needs more never drains.

A beat reaches ``dec_`` 14 cycles after the block grants it, and a credit
returned at ``dec_credit_*`` can be spent 4 cycles later. To receive one
beat in every cycle, the decoder's pool must therefore exceed 18 beats plus
its own time from taking a beat to returning its credit. A smaller pool
works, at a lower rate.

The block keeps pace with a demapper that delivers 16 LLRs in every cycle
for code blocks with E at least half of their decoder stream. The design
specification (section Throughput) gives the exact bound and the smallest
code block for which it holds.

Power
-----

The block's supply mesh on M8 and M9 is fed at its bump array, which its
own sign-off takes as the supply sources. Within the block the static drop
is held to 3% of the supply from those points, 2% in the top's grid and 1%
in each partition's. The chip's network up to the bumps comes on top of
that and is the chip's own budget. Each SRAM is counted at 3 mW, 240 mW for
the 80 SRAMs. The logic's power is that of the workload run, recorded with
the sign-off results.

Scan
----

The block is fully scanned. It has 12 chains, each inside one level and one
clock domain, with one ``scan_in`` and one ``scan_out`` bit each. The
interface document assigns the bits (section Scan). Raise ``scan_en`` and
apply ``scan_clk`` to both clock ports to shift. The clock gates are open
while ``scan_en`` is high. A chain may be inverting, and its length is
listed with the netlist. In functional operation hold ``scan_en`` low.

.. _interface document: interface.rst
.. _design specification: specification.rst
