Top clock trees against the partitions
======================================

The top's clk tree feeds 12,764 registers of its own and the clock pins of the five partitions, whose
timing views carry their insertion delay as clock tree paths. The reg_clk tree feeds the 60 registers of
the register file. Paths between the two clocks are timed as synchronous, and flat timing holds the
top's registers and the partitions' port registers within 37 ps of each other.

Placement views
---------------

The first top run used the partitions' placement views. There a partition's ``clk`` pin stands for its
whole unbuffered clock net, 1,557 fF::

    [INFO CTS-0901]  Latency 1132.8 - 1170.3 ps, skew 37.5 ps, largest slew at a register 1902.6 ps
    [WARNING CTS-0915] ... The worst is at clknet_leaf_0_clk: slews of 1903 and 1465 ps

One leaf buffer drove each partition pin with a 1.9 ns edge, and the builder padded every other branch
with a chain of 26 BUFx12f to match it. Hold repair then added 9,336 buffers at the tree and 15,273 at
global route. With views written from the routed partitions the pin is 1.6 fF (slice) and 11.7 fF
(front), with clock tree paths of 265 to 328 ps (slice) and 233 to 316 ps (front) at SS, and the top's
tree came out at 640 to 670 ps with 6.6 ps of standard deviation over its registers.

Alignment after the tree
------------------------

Two gaps remained, both measured on the extracted layout at SS:

- The builder aligns a partition's latest registers with the top's, so the middle of each partition's
  tree, where its port registers stand, led the top by 40 to 57 ps.
- The reg_clk tree is three buffers deep and ended 60 ps after the edge, against about 650 ps for clk.
  The register file's read data missed setup by up to 51.6 ps and paths the other way needed 0.6 ns of
  hold padding.

``flow/rdm_top/post_cts.tcl`` now runs before the repair behind the tree. It puts BUFx4 cells in front
of each partition's clock pin until the pin's arrival plus the mean of the view's two clock tree paths
reaches the top's mean register arrival, and a chain of BUFx4 at the reg_clk root until the register
file reaches it too. The placement estimate puts the clk tree about 40 ps later and the chain 10 ps
earlier than the extracted layout does, and the chain gains less than the clk tree from SS to FF
(0.58 against 0.62 of its SS delay). With the two trees level at SS, the status reads into the
register file (two gates) missed hold by 20.7 ps at SS, where the flow's repair left them, and with
the chain 11 ps early at SS it stood 31 ps early at FF, whose hold padding on the shared clear net
cost the status counters 47 to 95 ps of setup. The chain now aims 30 ps short of the estimate (meant
to stand about 20 ps late at SS; the scratch run below measured 47), and three BUFx2 stand in front of each of the 32 read-data registers, whose setup
has over 200 ps to spare. The inserted cells are dont-touch.

=====================================  ============  ===========  ==========  ===========  ===========
Run (SS, flow's extraction)            clk mean      reg_clk      partitions  Hold SS      Hold FF
                                                     mean         (estimate)  (worst)      (worst)
=====================================  ============  ===========  ==========  ===========  ===========
Placement views                        1,133-1,170   60           not read    not read     not read
Scratch views, reg_clk at estimate     698.3         764.7 (a)    605-655     -23.5 ps     -9.0 ps
reg_clk aimed 50 ps short              649.2         648.9        592-604     -20.7 ps     +3.4 ps
Both aligned, chain 80 ps short        652.5         641.6        656-663     +11.2 ps     +3.4 ps
Chain 30 ps short, read data padded    654.8         701.6        658-666     +8.3 ps      +3.1 ps
=====================================  ============  ===========  ==========  ===========  ===========

(a) the chain aimed at the estimated clk arrival itself, and the scratch views came from the
partitions' 15:07 databases. The partition column is the pin's arrival plus the mid-point of the
view's clock tree paths, not a reading inside the partition.

The clock slew at registers stayed under 46 ps at SS in the builder's report. Not checked here: the
flat session across the levels (another script), sign-off's own extraction of the clock nets, and the
typical corner's clock slew limit.
