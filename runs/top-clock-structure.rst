Top clock structure
===================

The top's clk tree was one tree from the clock port, delayed by the tree
builder until the top's registers stood level with the partitions' latest
registers, and then shifted by BUFx4 cells in front of each partition's clock
pin. The top's registers were clocked 650 to 720 ps after the edge. reg_clk
was brought level by a chain of 25 BUFx4 cells at its root that shared no
path with clk, and each of the register file's 32 read-data registers had
three BUFx2 pad cells. Flat timing of the base top put the levels 47.1 ps
apart at SS against the project's bound of 37 ps::

    FAIL clock/levels/slow: 47.1 ps between the levels' mean arrivals (top against u_slice2: +43.8 ps), limit 37.0 ps
    FAIL clock/levels/fast: 39.6 ps between the levels' mean arrivals (top against u_slice2: +36.2 ps), limit 37.0 ps

The clock now runs from the port on the west edge along a trunk of BUFx16f
cells in the spine strip, with a node below each partition's clock pin and a
tap buffer behind each node for the partition and the top's registers of its
stretch. Taps nearer the port get delay stages of the trunk's own cell, so
that every tap is reached through the same stages. reg_clk repeats the west
column's path with the same cells. After the tree the flow aligns every
level on its mean register arrival, with whole BUFx4 steps and one sized
buffer from a delay table (the specification, section Clock distribution).

Three faults were found on the way. A delay branch that started at the far
end of its stretch doubled the load of its node (stage 56 ps against 46 ps
at SS on the estimate), so the branch now starts beside the node. Nets named
like their driving instance were read by sign-off's parasitics as pins of
that instance and lost their wire (sign-off timed the trunk stages at 20 ps),
so every net of the trunk carries its own name. The front's view gives clock
tree paths of 250.5 to 420.9 ps at SS, whose mid-point lies 21 ps above the
mean of its registers (314.7 ps, measured on its routed layout), so the
alignment takes each partition's mean from a file beside its views.

The base top is the lead's build of the same partitions (slice 21:54, front
22:07). Levels and port paths come from flat timing and from a session of
the top with the partitions' views, both on the flow's extraction; setup,
hold, latency and port skew from `signoff run --only slack,clocks,electrical`
(build/signoff/top.topclk3).

======================================================  =============  ==============
Figure                                                  Base top       Trunk and taps
======================================================  =============  ==============
Levels' spread at SS / FF (limit 37 ps)                 47.1 / 39.6    20.9 / 20.8
Top registers' mean clock arrival, SS / FF              636.9 / 387.2  584.4 / 372.9
Partitions' means, SS                                   633.6-680.7    566.0-586.9
reg_clk registers' mean, SS / FF                        676.5 / 393.0  587.4 / 363.3
Worst hld\_ input, flow extraction: derate+skew/setup   89.3 / +6.5    71.4 / +17.6
Worst hwb\_ output, flow extraction: derate+skew/setup  86.1 / +62.4   66.4 / +2.5
Worst hld\_ / hwb\_ setup at SS, sign-off extraction    -19.9 / n.r.   +18.8 / +74.5
Hold at FF on hld\_ / hwb\_, sign-off extraction        n.r.           +9.8 / +55.1
Sign-off clock latency, SS                              718 (release)  596.4
Sign-off setup SS / hold FF                             -19.9 / +4.7   +0.1 / +9.8
Sign-off port skew, clock skew                          20.9 / n.r.    30.3 / 61.1
Clock delay cells                                       35 BUFx4,      34 BUFx16f,
                                                        96 BUFx2 pads  31 trims
Hold buffers                                            10,705         13,816
======================================================  =============  ==============

The latency fell by about 50 ps and not more, because the top still waits for
the partitions' insertion (296 to 315 ps at SS in these partitions). The
derate and skew on the port paths fell with it, by about 20 ps. The worst
setup path at sign-off moved to ``desc_valid`` (+0.1 ps), whose capture
register hangs from the front's tap: the taps' levels on the extracted
layout spread over 20 ps (571.0 to 590.6 ps at SS), where the placement
estimate that the alignment uses had them within 8 ps. The slice1 tap, which
carries 8,481 registers behind the writeback FIFO's clock gates, stands 20 ps
late at both corners. In the flow's extraction the hwb\_ outputs lost their
base margin, because their port registers hang from that tap and gained hold
cells (386 on outputs); sign-off's extraction picks another reference
register, nearer the hwb\_ port registers, and reads +74.5 ps there. The
release row of the table is the release run's sign-off ("n.r.": not read).

Hold cells rose by 3,111: 1,010 on scan inputs, 1,380 on data inputs and the
rest on logic and outputs. Registers of different taps now share only the
trunk, and each tap carries the builder's padding (up to 12 cells) below it,
which the derates then count on both sides.

Not done or not checked: the partitions' new trees (about 220 ps) were not
ready, so the partition means come from files measured here on the base
partitions and not from the partitions' own flow; the levels were not
realigned on extracted parasitics; the hold cells were not reduced; the
electrical check still fails on the partitions' output slew (their class).
