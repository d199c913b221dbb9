Juazeiro-RDM integration notes
==============================

Juazeiro-RDM is a hard block of the modem chip, placed between the downlink
demapper and the LDPC decoder. It is built in the ASAP7 PDK for 1.35 GHz at
SS, 0.63 V, 100 C, and you place it as one macro, ``rdm_top``, which holds
the front partition ``u_front`` (``rdm_front``) and four copies of the
combining slice, ``u_slice0`` to ``u_slice3`` (``rdm_slice``). The ports,
registers and protocols are specified in the interface document, and the
floorplan, clocking and budgets in the design specification.

Revisions
---------

The block is delivered in two revisions, and the chip takes one of them.

==========  ==================================================================
Revision    Content
==========  ==================================================================
base        The design as frozen at RTL freeze. Combined LLRs saturate to
            -128 to +127, and a code block's decoder stream starts as soon
            as the decoder has advertised one beat of credit.
ECO         The base with the two late changes, made as scripts on its routed
            layouts. ECO 1 saturates combined LLRs to -127 to +127 in all four
            slices. ECO 2 starts a code block's decoder stream only when the
            decoder has advertised credit for the whole code block.
==========  ==================================================================

The ECO revision is the base front, the ECO 1 slice in all four places and
the ECO 2 top. The two revisions have the same outline, pins, pin order,
power grid and clock tree, so you can swap one for the other without
changing the chip's floorplan. They also use the same cell and module names,
so keep the views of the two revisions in separate libraries. Which revision
the chip takes depends on the decoder's input format and flow control, and
the two changes always come together.

Views
-----

You build the views from the repository with ``make views``, which writes
both revisions, or with ``make views-base`` or ``make views-eco`` for one.
These targets only read layouts that the flow has built, and fail when a
file is missing, so ``make views-eco`` fails until the ECO stages have run.
Each revision gets a folder ``build/views/REVISION/`` with one folder for
each level (``rdm_top``, ``rdm_front``, ``rdm_slice``).

You place the top's views. The partitions' views are needed only to time the
block from its netlists rather than from its timing model, and to read the
partitions' own layouts.

======================  ======================================================
File                    Content
======================  ======================================================
``LEVEL.gds``           Layout. The top's GDS includes the partitions'.
``LEVEL.lef``           Abstract: outline, signal pins, supply pins (M9 at
                        the top, M6 in a partition) and blockages on every
                        layer that the level uses
``LEVEL_slow.lib``      Timing model at SS, 0.63 V, 100 C
``LEVEL_typical.lib``   Timing model at TT, 0.70 V, 25 C
``LEVEL_fast.lib``      Timing model at FF, 0.77 V, 0 C
``LEVEL.v``             Routed netlist with the scan chains stitched. The
                        top's netlist instantiates the partitions by module
                        name.
``LEVEL.spef``          Extracted parasitics of the level's own nets
``LEVEL.func.sdc``      Constraints of functional mode, as sign-off reads them
``LEVEL.shift.sdc``     Constraints of scan shift mode
``LEVEL.pins``          Pin order: each signal pin with its edge, position
                        along the edge, layer and direction
``manifest.txt``        Checksum of each file, the layout run (its inputs
                        hash) and the commit that made it
======================  ======================================================

Each timing model is written with only its own corner's cells loaded, from
the routed layout and its extracted parasitics. ASAP7's platform has a
single extraction model, so each level has one SPEF file, which serves the
slow, typical and fast corners alike. The constraint files hold no corner
and serve every corner. Sign-off checks setup at the slow corner and hold at
the slow and fast corners. The typical corner is given for information and
for power.

The constraint files are written by the timer from the project's constraints
on the routed layout. Every port delay counts from one register near the
mean clock arrival of its clock (``-reference_pin``), so the files name
instances of that layout and fit only its netlist. The manifest names the
constraints that each file was read from.

Placement and pins
------------------

The block is a rectangle of 696.654 x 278.64 um. Place it with its south
edge along the downlink data spine. The four wide interfaces leave from the
south edge in the spine's bit order, west to east: ``llr_`` (demapper LLRs
in), ``dec_`` (decoder out), ``hld_`` (HARQ load in) and ``hwb_`` (HARQ
writeback out). Each interface has its control signals ahead of its data,
and each bus is in ascending bit order. Their 957 pins are on M5, spread
evenly under the partitions from 52.2 um to 670.9 um at a mean pitch of 0.65
um. The descriptors, AXI4-Lite, clocks, resets and scan use the west edge,
with 198 pins on M4. The top's pin order file gives the position of every
pin, and the design specification (section Pin sides and the spine) gives
the reasons for the order.

The block routes its signals on M1 to M7 and its supply mesh on M8 and M9,
and its LEF blocks every one of these layers over the whole outline. Route
no chip signal over the block.

Every data and handshake port of the top is registered next to its pin. The
chip's path between its own register and a block pin must fit in that
interface's budget of the design specification (section Top port budgets),
counted from the mean clock arrival at the block's port registers. The
constraint files carry these budgets, and the timing models give the arcs at
the pins. The block is timed with a BUFx2_ASAP7_75t_L driving each input and
5 fF on each output, and with a BUFx4_ASAP7_75t_L driving each clock port.

Clocks
------

=============  ===========  ==============================================
Port           Clock        Use
=============  ===========  ==============================================
``clk``        1.35 GHz     Core clock, every level, every port except
                            ``s_axil_*``
``reg_clk``    675 MHz      AXI4-Lite register file, top only
both           200 MHz      ``scan_clk`` in shift mode, one clock on both
                            ports
=============  ===========  ==============================================

Drive ``clk`` and ``reg_clk`` from one source, so that every rising edge of
``reg_clk`` falls on a rising edge of ``clk`` at the block pins. The block
times the paths between the two clocks as ordinary synchronous paths, with
the two pins edge-aligned, and has no synchronizer between them. Inside the
block the ``reg_clk`` tree is delayed at its root, so that its registers see
the edge when the ``clk`` registers do. The timing models give the insertion
delay behind each clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``), which your clock tree can balance against.

A phase error between the two pins comes out of the slack of the paths
between the two clocks. On the base layout the paths from ``clk`` to
``reg_clk`` keep 45 ps of hold slack at FF and those from ``reg_clk`` to
``clk`` 65 ps, and setup keeps over 180 ps at SS in both directions. At the
pins, ``reg_clk`` may therefore lag ``clk`` by at most 45 ps and lead it by
at most 65 ps, on top of the uncertainty that the block is signed off with
(22 ps for setup and 8 ps for hold).

In shift mode, apply ``scan_clk`` to both clock ports with ``scan_en`` high.
The block has no other clock.

Resets
------

``rst_n`` (core, on ``clk``) and ``reg_rst_n`` (registers, on ``reg_clk``)
are synchronous and active low. Drive each from a register in its own clock
domain, and hold it low for at least its minimum length: 8 ``clk`` cycles
for ``rst_n`` and 4 ``reg_clk`` cycles for ``reg_rst_n``, so that one pulse
of 5.9 ns serves both. The two resets are independent. What each reset
clears is specified in the interface document (section Clocks and resets).

After every core reset the decoder and the HARQ store must each answer a
handshake before the block sends them anything new. ``dec_sync`` and
``hld_flush`` stay high from the reset until the handshake completes. Each
peer answers with a level (``dec_credit_init`` with ``dec_credit_valid`` and
the whole free pool, or ``hld_flush_done``), holds it until it sees the
block's signal fall, and lowers it within 8 ``clk`` cycles of that. A single
pulse can be lost in the reset, and a level held longer can answer the next
reset. The interface document gives the peers' duties (sections Decoder
credit and HARQ load), and the decoder must also drop a code block that the
reset cut before its ``dec_last``. A core reset can end a writeback without
``hwb_last``, and the HARQ store must drop that unfinished writeback when
the next beat with ``hwb_first`` arrives.

Decoder pool
------------

The decoder advertises its free pool in beats of 32 LLRs, and returns one
credit for each beat that it has taken. The pool that the chip must give the
decoder depends on the revision.

==========  ================================  ================================
Revision    Least pool                        Behaviour
==========  ================================  ================================
base        1 beat                            A drain pauses when credit runs
                                              out and goes on when credit
                                              returns.
ECO         The largest ``dec_beats`` that    A drain starts only on credit
            the decoder will receive, 816     for its whole code block. With
            beats at Zc 384 and Ncb 25,344    a smaller pool, the first code
                                              block that needs more never
                                              starts, and the block stops
                                              taking descriptors and LLRs
                                              once its buffers fill. Only a
                                              core reset ends it.
==========  ================================  ================================

Here ``dec_beats = ceil((2 Zc + Ncb) / 32)``. The decoder's own time is the
number of cycles from the edge at which it takes a beat to the edge at which
it returns that beat's credit. To receive one beat in every cycle, the pool
must hold at least 21 beats plus the decoder's own time in the base
revision, and the largest ``dec_beats`` plus 20 plus that time in the ECO
revision, because a grant reaches ``dec_`` 14 cycles after the block makes
it and a returned credit is first spent 6 cycles after it arrives, 7 when it
starts a drain. The interface document gives
the credit rules of both revisions (sections Decoder credit and ECO
revision).

Power
-----

The block has one supply, ``VDD`` at 0.7 V nominal (0.63 V in the slow
corner) and ``VSS``. Its M8 and M9 mesh is fed from a bump array over the
block, with a ``VDD`` bump every 50 um along alternate M9 straps and a
``VSS`` bump offset by half a pitch in both directions. The block's own
sign-off takes the points under these bumps as its supply sources. The
specification's 3% of static drop within the block, counted from those
points, is shared as 2.25% for the top's grid and 0.75% for each partition.
The chip's network up to the bumps comes on top of that and is the chip's
own budget. Each SRAM is counted at 3 mW, 240 mW for the 80 SRAMs of the
block.

Scan
----

The block is fully scanned, with 13 chains, each inside one level and one
clock domain, and one ``scan_in`` and one ``scan_out`` bit for each chain.
The interface document assigns the bits (section Scan), and the design
specification gives the chain lengths (section Modes, scan and clock
gating). A chain may be inverting. To shift, raise ``scan_en`` and apply
``scan_clk`` to both clock ports, which opens every clock gate. Hold
``scan_en`` low in functional operation.

``scan_en`` has the budget of every port in shift. It may change from 0 to
1500 ps after a ``scan_clk`` edge reaches the block's registers, whose mean
arrival is about 335 ps after the edge at ``clk`` at FF and 535 ps at SS.
So it must not change before the last shift edge has reached the registers,
and must be settled 1500 ps after it, well before the next edge. The block's
shift constraints time it to every SE pin and clock gate test enable at
both corners, and the hand-off shift constraint files carry its input
delays from the reference register. The functional constraint files hold
it at 0.

In functional mode the block's constraints give the scan ports two cycles,
because the wire to the far slice takes most of one. A timing model cannot
carry that allowance, and the ``scan_out`` arcs of the top's models are
longer than one cycle. Time the scan ports in shift mode, where they have
1500 ps.

Timing from the netlists
------------------------

The timing models are enough to time the chip. To time the block itself in
the chip's context, link ``rdm_top.v`` with ``rdm_front.v`` and
``rdm_slice.v``, read ``rdm_top.spef`` for the top's nets and each
partition's SPEF once for each of its instances, with the instance as the
path (``u_front``, and ``u_slice0`` to ``u_slice3`` for the slice), and read
the top's constraint file of the mode. The constraint files need nothing but
the timer, and read back cleanly with the netlists and parasitics of their
own revision. The SRAM still needs its own timing view, as the next section
says.

Estimates
---------

The SRAM, ``fakeram_256x64``, is a stand-in from the platform: it has a LEF,
a typical timing view only and no layout, so its cells in the GDS are empty.
The block times every path into and out of an SRAM on that typical view at
all three corners, with its delays derated by 10%, so every figure of such a
path is an estimate. These paths lie inside the partitions, since each SRAM
is read and written by registers beside it. The port arcs of the timing
models do not go through an SRAM, but the setup and hold figures of the
partitions do rest on it. Before tape-out, you must place the memory's own
layout under the 80 instances and time the block again with the memory's
views at every corner. The SRAM's power is the specification's 3 mW each,
not a measured figure.

The README gives the sign-off verdict of each revision and the figures
measured on it.
