Clock insertion of the partitions
=================================

The top's registers wait for the partitions' trees, whose clock tree paths
in the release views ran 265 to 328 ps at SS (slice) and 233 to 316 ps
(front). The aim is about 220 ps at SS.

The slice's tree was 6 to 9 buffers deep. Each of its 45 clock gates is the
ICGx1 that synthesis leaves, and the tree builder puts a root buffer behind
each gate and pads every other branch to the gated ones. On the placed slice
the builder's estimate of the mean register arrival at SS moved with the
gate's drive::

    ICGx1 271.1 ps, ICGx2 242.5 ps, ICGx3 254.6 ps, ICGx4 240.4 ps, ICGx5 259.6 ps (SLVT cells)

The tree cells stay LVT, so that the partition's tree tracks the top's across
corners (SLVT buffers drift about 22 ps at FF against the top's LVT trees).
Every clock gate is now ICGx4 (``flow/common/cts_partition.tcl``), and the
port registers stand in a band along the pins (``partitions-output-load.rst``),
which also moved the tree's trunk.

==================================================  ===============  ===============
Slice, routed and extracted                         Release          Now
==================================================  ===============  ===============
View clock tree paths, SS                           265.2-328.1 ps   235.4-300.9 ps
View clock tree paths, FF                           161.5-202.4 ps   151.7-199.0 ps
Mean register arrival behind clk, SS / FF           289.5 / n.r.     263.0 / 167.2 ps
Setup / hold, flow's routed figures                 +23.3 / +10.1    +18.3 / +13.4 ps
==================================================  ===============  ===============

A tree of SLVT buffers and SLVT gates (ICGx1) came to a mean arrival of
250.4 ps at SS in sign-off (setup +29.4 ps, hold +12.4 ps, port-register skew
8.0 ps), and was set aside for the corner tracking above. Neither reaches
220 ps. The front's tree was not changed: in its trial runs the gated slot
queues, split across the middle SRAM columns, gave 257 clock nets that cross
the columns, and one of them was routed 477 um round the crowded M6, which
left setup at -74.8 ps. Sign-off of the final slice runs in
``build/signoff/slice.run4``; the mean arrival of the release slice at FF was
not read the same way.

Third attempt
-------------

In the routed second-pass slice a gated register is reached through the
root buffer, two stages that carry the clock across the partition, the
clock gate, a buffer that the tree builder puts behind every gate, and two
more levels. The two crossing stages drive 118 um and 162 um of wire,
mostly on M5 and M6, which add 17.9 and 14.4 ps and slow the edge to 60 ps
at the next buffers::

    clkbuf_0_clk/Y          BUFx12f   slew 25.9   764.4
    clkbuf_1_0__f_clk/A               slew 60.5   782.3   (wire 17.9 ps)
    clkbuf_1_0__f_clk/Y     BUFx12f   slew 43.8   815.3
    clkbuf_leaf_1_clk/A               slew 61.3   829.7   (wire 14.4 ps)

Routing those nets at double width and spacing on M5 and M6 (118 nets of
40 um or more that drive no register) made the tree slower: the mean
register arrival at SS, read with the flow's extraction and no derates,
rose from 278.6 to 284.9 ps, and the first global route from 873 to 1,073
tracks. The x12 driver, not the wire, sets the pace of these stages, so the
wider wire's capacitance costs more than its lower resistance saves. The
estimate that the tree builder uses is already M5's (``cts_setup.tcl``).

On the placed second-pass slice the tree builder's options were then read
for what bounds the tree. Larger leaf clusters, other slew aims, x16
buffers, a full non-default rule, bounds on skew and clock gates split into
groups of 64 or 24 registers kept its latency within 236 to 310 ps, at 4 to
9 levels, against 254.6 to 280.0 ps for the base, and none lowered the mean
register arrival by more than 6 ps. The builder puts a buffer behind every
clock gate, and taking it out made the tree slower. The longest stage is the leaf
(36 to 38 ps with BUFx8 driving 16 to 20 registers). With BUFx12f at the
leaves the estimate fell to 254.2 to 274.3 ps.

The third-attempt slice drives the leaves with BUFx12f
(``flow/rdm_slice/config.mk``) and splits every clock gate whose registers
lie on both sides of the middle columns (``clock_gate_split.tcl``, 30
copies), with LVT cells throughout. Its tree estimate is 247.7 to 267.5 ps.
Its sign-off timing run is ``build/signoff/slice.p3.3``. The wide-wire run
was read with the flow's extraction only.

==============================  ===================  ============  ==============  ==============
Slice, routed and extracted     Mean register        Same, flow    Setup at SS /   Clock skew /
                                arrival, sign-off,   extraction,   hold at FF      port-register
                                SS / TT / FF         SS, no                        skew
                                                     derates
==============================  ===================  ============  ==============  ==============
Second pass (closure run)       266.9 / 204.4 /      278.6 ps      +22.0 / +13.2   49.1 / 9.3 ps
                                169.4 ps
Wide M5/M6 distribution wires   not run              284.9 ps      not run         not run
x12 leaves, split clock gates   256.0 / 196.1 /      266.4 ps      +31.4 / +11.3   39.4 / 12.4 ps
                                162.7 ps
==============================  ===================  ============  ==============  ==============

The mean arrival fell by 10.9 ps, not to 220 ps, and hold at FF is 1.9 ps
below the second pass. The slice's clock pin stands at its south-east
corner, and its farthest registers lie about 270 um away. The top's trunk
stages, BUFx16f on double-width M6, take 46 to 56 ps per 124 um at SS
(design specification, section Clock distribution), so an LVT tree spends
about 110 ps to reach that corner and, with the root, a gate and two levels
below it, about 230 ps for every register once the tree is balanced. The
target of about 220 ps therefore lies at or below what an LVT tree reaches
from this pin, and the tree builder's trees stay 25 to 35 ps above that
estimate. Neither change of this attempt is in the release flow.

The equivalence check did not prove the third-attempt slice. On its routed
netlist it ended INCONCLUSIVE (exit 2), with 6,067 registers left without a
partner, while the second-pass routed slice, checked by the same job, is
EQUIVALENT. The copied clock gates are the likely cause, since the other
change adds only buffers, and the front's third pass carries the same
copies. The copies must be proved before either layout is used.
