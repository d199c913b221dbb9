Output load and slew at the partitions' pins
============================================

The top's sign-off failed its electrical check on 144 partition outputs. The
front's timing view gave 459 ps at ``u_front/cmb_data[130]`` against the
320 ps limit, where the flat timing across the levels read 182.6 ps::

    fail slew/func/SS: 144 pins over; worst u_front/cmb_data[130] 0.4594 ns (at most 0.32)

Cause
-----

The port buffers and port registers stood far from their pins, because the
placer put them next to the logic that feeds them and nothing held them at
the edge. In the front the BUFx3 of ``cmb_data[130]`` stood at y = 174 um and
its register at y = 193 um, with the pin at y = 0. In the slice the output
buffers stood a median 61 um and at most 188 um from their pins. The
partition's own wire then made up most of the load (48.6 fF of the 49 fF that
the BUFx3 drove), and its resistance slowed the edge on the way to the pin.

The view is right. Its output table is the slew at the pin, and for
``cmb_data[130]`` it gives 458 ps with no load outside. The flat figure is
the slew at the driver. In a flat session of the release front with 3 um of
top wire and a BUFx2 as first tap, the timer gives the same 183.0 ps at the
BUFx3 output and at the hierarchical pin ``u_front/cmb_data[130]``, which has
no node of its own in the parasitics, and 404.1 ps at the tap's input. So the
view needs no ``tool:`` row, and flat timing must be read at the top's load
pins, not at a partition's hierarchical pins.

Fix
---

In the slice each port buffer is now moved onto the row at its pin after
global placement (``flow/common/port_buffers.tcl``), and the port registers
are held in a band of rows along the pins through global placement
(``flow/common/port_band.tcl``), which the legalizer is then free to fill.
The same band in the front pulled the writer's slot queues apart across the
middle SRAM columns (global-route overflow 5,987 instead of 1,978). The
front therefore takes only the second half: each port buffer is moved to its
pin after global placement, and its outputs carry the same 16 fF. Its flow
ended at +1.0 ps of setup after the routed repair, and its whole sign-off run
gave +8.5 ps of setup, +6.5 ps of hold and a clean electrical check (layout of commit
464c51e).

The slice's outputs now carry 16 fF in its functional constraints in place
of 5 fF. It comes from the base top's routed layout (the release views, the
top's extracted parasitics): the top's wire and first tap on the 2,483
partition outputs take a median of 3.8 fF, 15.9 fF at the 99th percentile and
30.1 fF at worst. The worst output whose first tap stands within the 60 um of
top wire that the top's port budget allows (specification, section Partition
port budgets) reads 15.7 fF. The 132 outputs with their first tap 60 to
122 um away, mostly slice ``hwb_data``, need a repeater at the top.

=========================================  ==============  ==============
Slice, slow view (16 fF outside)           Before          After
=========================================  ==============  ==============
Worst output slew at the pin               598.2 ps        137.8 ps
Median output slew at the pin              227.0 ps        104.9 ps
Largest output pin capacitance             43.6 fF         4.3 fF
Port buffer to pin, median / worst         61 / 188 um     4.1 / 23.1 um
Port register to pin, median / worst       83 / 253 um     31.7 / 87.4 um
=========================================  ==============  ==============

"Before" is the release slice rebuilt unchanged, "after" the slice built
with these scripts (``build/rdm_slice/pnr``, the abstract step's slow view).
The buffers end a few microns from their pins because later legalization and
repair move them again. The front's view was not measured the same way; its
whole sign-off run and the top's electrical check judge it.

Front outputs at 16 fF, second attempt
--------------------------------------

With its port buffers at the pins, the routed front still missed setup in
the flow gate, which times it with the functional constraints and so with
16 fF on every output. The flow's own repair had ended at +1.0 ps::

    PASS slack: setup/func/slow -3.7 ps (TNS -3.7), listed in signoff/pending

Six outputs were within 10 ps of a miss, all of them ``cmb_data``. Of the
256 ``cmb_data`` registers, 157 stood within 50 um of their pins (+47.6 ps
at worst) and 99 stood 100 to 160 um north, beside the reader in the east
logic region, which lies right above the combine stream's pins (x = 75 to
100 um). The scan chains are stitched by location after the first global
placement, when no pin pulls on a register, and these registers stayed with
the reader flops that they were chained to. On ``cmb_data[28]`` the
register's INVx13 drove 144 um of wire to the port buffer at the pin, 51 um
of it on M3 (36 ohm/um in the platform's estimates, against 19 on M5, which
is full over the logic region). The path took 300 ps from the register's
clock pin, where the specification's port budget (section Partition port
budgets) allows the partition 88 ps::

    110.1  428.9 ^ cmb_data[28]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     18.2  447.1 v _32036_/Y (INVx13_ASAP7_75t_L)
    170.2  617.3 v output396/Y (BUFx2_ASAP7_75t_SL)

The flow read this path at +11.8 ps, not -3.7 ps. The parasitics are not the
cause, because on the same routed database the routed repair's selective
extraction and the gate's full one agree to 0.1 ps. The difference lies in
the register from which the port budgets count. The flow reads the
constraints once, after the clock tree on placement estimates, and kept
``u_slots.g_bank[5].g_row[4].data_q[34]``. The gate reads them again on the
extracted wires and takes ``u_slots.g_bank[2].g_row[4].data_q[40]``. On the
routed wires the first stands 5.7 ps after the mean clock arrival at SS and
shares 9.3 ps more of the tree with the ``cmb_data[28]`` register, 15.5 ps
in all. Sign-off picks its own register in each corner's session
(``u_slots.g_bank[3].g_row[0].data_q[39]`` at SS), so a port path can read
about 15 ps worse there than in the flow.

The fix holds the output registers of the combine stream (``cmb_data``,
``cmb_valid`` and ``cmb_rdy``, 258 flops) in rows along their pins through
the second global placement (``flow/rdm_front/cmb_band.tcl``, 27.6 x 6 um),
and frees them with the other regions afterwards. Only these output
registers are held, so the writer's slot queues and the input registers are
placed as before. The band is set once the pins are placed. In a trial that
held them through the first global placement as well, the pin placer then
moved every signal pin (those of the combine stream by 3 um), although that
trial overflowed less (1,425 tracks). After placement each chain's held
registers are taken out of it and put back as one run beside the nearest
flop of the same chain (``flow/rdm_front/cmb_chain.tcl``), so that no scan
link runs back to the reader and both chains keep their lengths (6,138 and
6,139). The worst path into a held register now comes from the reset
register, at +84.2 ps.

=============================================  ==============  ==============
Front, SS unless named                         Before          After
=============================================  ==============  ==============
Flow gate, setup (func)                        -3.7 ps         +13.0 ps
Flow gate, hold SS / FF                        +11.1 / +10.1   +11.7 / +10.1
Worst output at 16 fF                          -3.7 ps         +77.3 ps
Outputs within 10 ps of a miss                 6               0
``cmb_data`` register to pin, median / worst   14.6 / 158.5    4.3 / 8.1 um
``cmb_data`` register-to-pin wire, med. / w.   27.8 / 285.5    8.9 / 48.2 um
Ports whose first cell is not a buffer         10 (INVx2)      0
First global route overflow (tracks)           1,667           1,664
Routed repair, start / end                     -10.6 / +1.0    +13.1 / +13.1
Sign-off setup at SS (5 fF)                    +8.5 ps         +19.7 ps
Sign-off hold, worst corner (FF)               +6.5 ps         +7.4 ps
Sign-off port skew (at most 37.0 ps)           18.8 ps         25.3 ps
Hold buffers                                   8,888           13,883
Design area with SRAMs                         19,086 um2      19,513 um2
=============================================  ==============  ==============

"Before" is the front of commit b6d79fe, rebuilt here to the same database,
and "after" the same netlist built with the change. The sign-off figures
come from ``signoff run signoff/rdm_front.toml --only timing`` on each
layout, which also passed its electrical, clock and constraint checks. The
worst port skew after the change is that of an input register
(``llr_data_q[101]``, 262.5 ps against a mean of 287.8 ps at SS), which the
band does not hold. The pins and the outline are unchanged, the floorplan
and scan check passes on the placed design, the scan shift simulation
passes on both chains, and the routed netlist is equivalent to the RTL
(the equivalence check, scan_en held at 0).

The change costs 4,995 hold buffers (427 um2 of cells, 2 points of
utilization), which the repair at global route inserted. Most of them stand
before slot-queue registers whose clock gates hang from two leaf nets of the
ungated tree, ``clknet_leaf_5_clk`` and ``clknet_leaf_9_clk``. Each of these
leaves feeds clock gates on both sides of the middle SRAM pair, where every
east-west wire must use M6, which is full, and the router took both around
the SRAM stack (362 and 327 um of wire for a 50 um span). On the extracted
wires the late clock of such a gate arrives at 252 ps, where the tree was
built for 162 ps, and that of its registers at 441 ps, against about 300 ps
for the average register, so the buffers answer a real skew. Over 200 clock
nets cross the middle pair in either layout, and which of them the router
sends around changes from run to run. A clock net counts as detoured below
when its wire is over twice its span plus 20 um.

===============================================  ==========  ==========
Hold buffers                                     Before      After
===============================================  ==========  ==========
In all                                           8,888       13,883
Before registers behind a detoured clock net     581         4,177
Of those, behind the two leaves above            -           3,421
Detoured clock nets                              17          32
===============================================  ==========  ==========

Two changes after the clock tree were tried against it. In the first, each
clock buffer whose net crosses the middle pair gives its far loads to a copy
of itself on their side, wherever its own input net already reaches that
side. That took the crossing clock nets from about 220 to 138 and the
overflow to 1,333 tracks, but the copies unbalanced the gated trees and left
the flow gate at +0.7 ps of setup. The second makes the same copies in the
ungated tree alone, which moved the far loads of exactly the two leaves that
had been detoured, and the router then sent gated trunks around the stack
instead.

==================================  ==========  ==========  ==========
Front, flow gate and layout         Change      With all    Ungated
                                                copies      copies
==================================  ==========  ==========  ==========
Setup (func, SS)                    +13.0 ps    +0.7 ps     +15.7 ps
Hold SS / FF                        +11.7 /     +22.4 /     +18.0 /
                                    +10.1 ps    +10.0 ps    +10.1 ps
First global route overflow         1,664       1,333       1,590
Hold buffers                        13,883      12,042      12,327
Of those, behind detoured nets      4,177       1,166       2,350
Design area with SRAMs (um2)        19,513      19,326      19,356
==================================  ==========  ==========  ==========

Neither removes the buffers, so neither is kept. The lasting cure is less
traffic across the middle pair, so that M6 there has room for the clock,
which is the front's open overflow (Global-route overflow of the
partitions).

The change is kept as a patch against commit b6d79fe
(``runs/trials/front-cmb-band.patch``, applied with ``git apply``), which no
make target reads. Commit 57e6a86 put it into the flow, and the front's
whole run then passed (SIGNOFF PASS, setup +19.7 ps, hold +7.4 ps, IR
0.32%), but the top built on its views failed the flow gate, and commit
8ac8f77 took it out again (record The top and the ECO stage on changed
partition views).

Front outputs at 16 fF, third attempt
-------------------------------------

The third attempt removes the cause that the second one found: the flow's
port budgets counted from another register than the gate's. The routed
repair of the front now reads the constraints again on the extracted wires
before each repair, so that it repairs against the gate's and sign-off's
register (``tools/pnr.mk``, commit b69e79b). Without the band, its first
reading gave +5.4 ps of setup and -51.9 ps of hold, and it ended at +1.0 /
+10.0 ps.

=============================================  ==============  ==============
Front, SS unless named                         Release 1.0     Third attempt
=============================================  ==============  ==============
Flow gate, setup (func, 16 fF)                 -3.7 ps         +0.8 ps
Flow gate, hold SS / FF                        +11.1 / +10.1   +11.2 / +10.0
Sign-off setup at SS (5 fF), timing checks     +8.5 ps         +5.2 ps
Sign-off hold, worst corner (FF)               +6.5 ps         +6.5 ps
Hold buffers                                   8,888           8,887
First global route overflow (tracks)           1,667           1,667
=============================================  ==============  ==============

The sign-off figures of the third attempt come from ``signoff run
signoff/rdm_front.toml --only timing`` (8 checks passed) on a trial build of
the same scripts, before commit deaac1b; the Release 1.0 figures from that
release's whole run. The layout is the Release 1.0 front up to the routed
repair, so the overflow is unchanged. The flow gate's +0.8 ps is thin,
since the front's routed repair aims at 0 ps; its last reading was
+1.0 ps. With the gate passing, the
pending row of the front's flow gate was removed in commit deaac1b. No whole
run has yet been made on this front.
