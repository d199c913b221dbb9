Scan chains in clock-tree order
===============================

Release 1.1's layouts carry about 43,000 hold cells on the scan shift paths
(the slice's counted four times): cells that hold repair inserted between
one flop's QN and the next flop's SI.
This record is the diagnosis, the fix in the flow of every level, the trials
that chose its setting for each level, and the before-and-after figures.

How the cells are counted
-------------------------

``scripts/hold_cells.py`` reads a level's final netlist. A hold cell is an
instance that hold repair named ``hold<N>``; each is followed through any
chain of such cells to the pins where the chain ends, and counts as ending at
an SI pin when any of those pins is the SI pin of an SDFH flop (the
``only_at_si`` column counts those whose every end is one). Areas are the
masters' LEF sizes; the standard-cell area counts every instance whose master
is a standard cell (no SRAM, no partition). On the netlists of the Release
1.1 run (its own build folder) it reads:

==========  ==========  ==========  ==========  ============  ===============
Level       Hold cells  End at SI   Only at SI  Hold area     Std-cell area
==========  ==========  ==========  ==========  ============  ===============
rdm_slice   10,336      7,027       6,909       770.2 um2     7,516.4 um2
rdm_front   8,887       6,906       6,874       688.7 um2     7,762.2 um2
rdm_top     11,797      8,447       8,399       768.7 um2     7,298.2 um2
==========  ==========  ==========  ==========  ============  ===============

The totals and the standard-cell areas equal the issue's table; the counts
at SI are 2 to 5% higher than its 6,753, 6,566 and 8,225, and the front's
hold area 45 um2 lower than its 733 um2. The issue does not say how it
followed a chain or which pins it took as its end, so the figures here use
this one method before and after. ``make hold-cells`` applies it to a
revision's three final netlists and fails when a level keeps more than a
fifth of the counts above at SI (``HOLD_SI_LIMITS`` in the Makefile); on
Release 1.1's build it fails at every level (7,027, 6,906 and 8,447 against
1,405, 1,381 and 1,689), and ``make hold-cells-bad`` shows it refusing a
small netlist with two hold cells on a shift link.

Diagnosis at the tree stage
---------------------------

The flow of Release 1.1 was run again to the tree stage with
``flow/common/scan_order.tcl`` reporting before it changes anything (its
placement is byte-equal to Release 1.1's: the same SHA-1 of ``3_place.odb``).
At that point no timing repair has run. The report times every shift link,
QN of one flop to SI of the next, on placement parasitics at both corners
and sorts the links by how much of the clock path the two flops share: the
same leaf net, the same clock gate (different leaves), or less ("apart").
Hold slack before repair, mostly at FF; the flow's repair pads every link
below its 10 ps margin:

==========  =====  ======  ==============  ===========  =====  ==========
Level       Class  Links   Median slack    Worst        < 0    < 10 ps
==========  =====  ======  ==============  ===========  =====  ==========
rdm_slice   leaf   3,526   27.3 ps         9.3 ps       0      1
rdm_slice   gate   870     24.8 ps         8.2 ps       0      1
rdm_slice   apart  7,961   11.6 ps         -8.0 ps      254    3,214
rdm_front   leaf   1,434   25.1 ps         9.7 ps       0      1
rdm_front   gate   303     29.8 ps         9.0 ps       0      1
rdm_front   apart  10,538  10.9 ps         -25.0 ps     1,171  4,835
rdm_top     leaf   4,602   27.6 ps         13.7 ps      0      0
rdm_top     gate   1,091   27.2 ps         11.1 ps      0      0
rdm_top     apart  7,129   11.3 ps         -25.5 ps     482    2,762
==========  =====  ======  ==============  ===========  =====  ==========

So the links that need repair are, all but a handful, links between flops
whose clock paths part above their gate or leaf. The worst slice link (the
report's full-clock path, FF)::

    launch  clk -> clkbuf_0_clk 13.5 -> clkbuf_1_0__f_clk 44.3 -> clkbuf_leaf_3_clk 71.8
            -> u_banks.u_icg_wd.u_icg/GCLK 85.6 -> clkbuf_0__13423_ 98.7 -> clkbuf_2_1__f__13423_ 123.4
            -> clkbuf_leaf_10__13423_ 144.7 -> u_banks.wd_data[130]/CLK 145.4, QN 183.5, SI 183.5
    capture clk -> clkbuf_0_clk 15.6 -> clkbuf_1_0__f_clk 50.5 -> clkbuf_leaf_4_clk 86.5
            -> clkbuf_3_6__f_clk 115.9 -> clkbuf_4_6_0_clk 135.7 -> clkbuf_5_14__f_clk 151.5
            -> clkbuf_leaf_156_clk 183.9 -> u_banks.out_rd[6]/CLK 184.1
            clock uncertainty 8.0, clock reconvergence pessimism -6.2, library hold time 5.6
            slack -8.0 ps

The two paths part after ``clkbuf_1_0__f_clk``, the first buffer below the
root, 44 ps into a 145 to 184 ps tree: the launch goes through the write-data
clock gate, the capture down the ungated tree. Of the 38.7 ps between the two
clock arrivals, about 22 ps is skew between the gated and the ungated branch
at nominal delay and about 16 ps is the 5% derates on the 100 and 134 ps that
the paths do not share (the common 44 to 50 ps gives 6.2 ps back as
reconvergence pessimism). With 8 ps of hold uncertainty and 5.6 ps of hold
time, that exceeds the 38.1 ps from CLK through QN to SI. The other two
worst slice links part at the same buffer (gated launch against another
gate's branch, -8.0 ps; ungated launch against a gate, -7.9 ps). The cause
that the issue supposed holds: the chains are stitched by location before
the tree exists, so consecutive flops hang from different gates and leaves.

Front links by the number of clock nets that launch and capture share from
the root (a diagnostic run with ``SCAN_ORDER_LINKS``; the front's gates hang
from the root tree's leaves, the fifth net from the root):

=============  =====  ==============  ==========
Shared nets    Links  Median slack    < 10 ps
=============  =====  ==============  ==========
2              4,200  5.5 ps          2,881
3              2,304  10.1 ps         1,128
4              2,658  12.6 ps         780
5              582    15.7 ps         8
6              556    16.8 ps         18
7 or more      1,975  25.1 ps         2
=============  =====  ==============  ==========

Hold repair then pads these links at every later stage as well: in Release
1.1's logs the slice's repair inserted 5,236 hold cells after the tree,
3,259 at global route and 1,841 on the routed wires; the front's 6,913, 1,477
and 496; the top's 3,517, 605 and 7,678.

The fix
-------

``flow/common/scan_order.tcl`` runs in every level's step after the tree
(``flow/common/repair_cts.tcl``, which the top's ``post_cts.tcl`` also
sources), before any timing repair. It traces each chain from its
``scan_in`` port through the SI and QN pins (past the buffers and inverters
that synthesis and placement repair left on the links), keeps each chain's
flops, its ``scan_in`` net and its ``scan_out`` driver, and stitches the flops
again in the order of a walk down the clock tree:

- every subtree is taken whole, so that consecutive flops share the clock
  path down to the lowest cell they can share: the flops of one leaf net
  follow one another, then the leaves of one buffer or clock gate;
- at each cell the walk takes next the part whose nearest flop lies closest
  to the chain's last flop, with 2 um of cost for each ps by which that flop
  is clocked more than 5 ps later, so that where the distances leave a choice
  a crossing runs from the later-clocked flop to the earlier-clocked one;
- within a leaf the flops follow a nearest-neighbour path improved by 2-opt;
- at the front (``SCAN_ORDER_TILE = 32`` in its ``config.mk``) the walk runs
  tile by tile over 32 um squares taken in rows like a snake (see the
  trials below).

The chains keep their number, their ports and pins (the top's pin order file
is untouched), their lengths (6,179/6,180 slice, 6,138/6,139 front,
6,382/6,383/60 top; the longest is the same as before) and their clocks.
The repeaters that carried only old links are removed (68 to 78 a level).
No lockup element is added: every link stays inside one clock, and the flow
bars latches (``PNR_DONT_USE``), so no exception was needed. The report
``4_scan_order.rpt`` (among each level's flow reports) gives the links'
slack before repair, before and after the new order, by class, with the
chains' length and the three worst links' paths.

Trials
------

Each trial ran a level's flow from the floorplan (``make BUILD=... LEVEL``
in a build folder of its own, 4 threads, the top on Release 1.1's partition
views). "Below 10" is the number of shift links under the repair's 10 ps
margin at the tree stage before repair; "first GR" the overflow of the
first global route (the figure of the pending row, the first ``Total`` line
of the global-route log); "at SI" the hold cells that end at an SI pin in the
final netlist; setup and hold the flow's last reading on the routed wires.

==========================================  =========  =========  ========  =======  ========  ===============
Trial                                       Chains     Below 10   First GR  At SI    Std-cell  Routed setup /
                                            (mm)                  (tracks)           area      hold (ps)
==========================================  =========  =========  ========  =======  ========  ===============
Slice, Release 1.1 (stitch by location)     34.9       3,216      873       7,027    7,516     +18.3 / +13.4
Slice, walk over all clk flops, cut after   n.r.       9          1,153     6        7,008     +29.7 / +10.5
Slice, walk per clock, nearest part first   34.4       15         817       27       7,042     +6.0 / +11.0
Slice, walk per chain (the fix)             35.0       26         839       62       7,028     +18.3 / +10.3
Front, Release 1.1                          41.1       4,837      1,667     6,906    7,762     +1.0 / +10.0
Front, walk over all clk flops, cut after   n.r.       10         22,065    -        -         global route failed
Front, walk per chain, whole                65.2       51         2,989     357      7,460     +24.5 / +10.1
Front, tiles of 12 um                       41.5       881        1,764     2,172    7,323     +0.6 / +10.1
Front, tiles of 16 um                       47.0       620        1,850     1,809    7,379     +0.8 / +10.1
Front, tiles of 32 um                       57.0       347        1,453     1,274    7,423     +1.3 / +10.2
Front, tiles of 48 um                       60.3       192        2,890     678      7,305     +1.4 / +10.1
Top, Release 1.1                            34.3       2,762      3         8,447    7,298     +26.5 / +10.8
Top, walk over all clk flops, cut after     n.r.       0          5         27       6,841     +27.8 / +12.6
Top, walk per chain (the fix)               41.1       8          5         88       6,812     +25.8 / +12.2
==========================================  =========  =========  ========  =======  ========  ===============

The first version walked every flop of a clock and cut the walk into the
clock's chains, so that a chain could run across the whole block; it took
the subtrees in order of arrival alone. At the front that made the first
global route fail (wire length 867 mm against 665). Walking each chain's
own flops and taking the nearest part first kept the slice's and the top's
chains as short as the stitch's, but not the front's: its 131 clock gates
hold 89% of its flops, its leaves of about 15 flops spread over some 15 um,
and the gated groups interleave, so that taking each subtree whole costs
about 4 um a link inside the leaves alone. Tiles bound that: a link leaves a
subtree only inside a tile or between tiles.

Sign-off's timing checks (``--only timing``, on the trial layouts) chose
between the front's whole walk and its 32 um tiles. The whole walk read setup
+28.1 ps and hold +9.8 ps, but failed port skew: its congestion had slowed
the clock (mean register arrival 320.4 ps at SS against Release 1.1's
295.4) and the port register ``cmb_data[14]`` read 45.9 ps from the mean,
19 of 594 port registers over the 37 ps bound. The 32 um tiles kept the
clock (mean 293.2 ps, port skew 17.7 ps) and read setup +1.8 ps and hold
+8.8 ps, but failed slew at one pin: ``clkbuf_2_1_0__13337_/A`` read 326.8 ps
against 320 ps. That net, from ``clkbuf_0__13337_`` at (38.9, 114.8) um to
buffers at (39.9, 74.8) and (76.7, 134.5), crosses the middle SRAM pair; it
was routed round the congested M6 to 426 um (101 um in Release 1.1), and
the flow's repair, which reads the pin at 318.7 ps and leaves clock nets
alone, kept it. The flow therefore gains a clock slew guard
(``tools/pnr_clock_slew_guard.tcl``, called first in the routed repair at
every level): it reads the clock pins on wires extracted for timing and
grows the driver of each clock net over 300 ps one size in the tree's buffer
list, then places and routes the edit. On that layout it grew
``clkbuf_0__13337_`` from BUFx8 to BUFx12f, and the pin read 305.2 ps with
setup +1.3 ps and hold +10.2 ps; the net kept its route.

The build of the committed flow
-------------------------------

``make`` of commit b6b9c64 in an empty build folder at 4 layout threads
(2026-12-25, 12:01 to 12:19, partitions side by side, then the top and the
ECO revision) built every level to GDS; its slice and front are byte-equal
to the trials above (the slice's DEF to the trial's, MD5 2dca28a2; the
front's to the 32 um tiles with the 5 ps routed margin, 101d7498). Its
tree-stage reports (``4_scan_order.rpt``):

==========  ==================  ==================  ==================
Level       Links below 10 ps   Worst link before   Chains (mm)
            before repair       repair              before / after
==========  ==================  ==================  ==================
rdm_slice   3,216 -> 25         -8.0 -> +1.4 ps     34.9 / 35.0
rdm_front   4,837 -> 347        -25.0 -> -6.9 ps    41.1 / 57.0
rdm_top     2,512 -> 11         -18.5 -> -2.2 ps    35.7 / 40.0
==========  ==================  ==================  ==================

Links that leave a leaf net fell from 8,831 to 906 (slice), 10,841 to
2,988 (front) and 8,226 to 894 (top). Of those crossings, 461, 1,456 and
474, about half, run from the later-clocked flop to the earlier-clocked
one: the distance term decides most of them, and the arrival term, which
only counts beyond 5 ps, rarely does. The top's "before" differs from the
trial's since the top now stands on the new partitions' views.

The clock slew guard grew one driver, at the front (``clkbuf_0__13337_``,
BUFx8 to BUFx12f, 318.7 -> 305.2 ps on the flow's wires); it found no clock
net over 300 ps at the slice or the top.

Hold cells and the first global route, Release 1.1 against this build
(``make hold-cells``, the count described at the top):

==============  ==============  ================  ============  ==================  ===============
Level           At SI pins      All hold cells    Hold area     Standard-cell area  First GR
==============  ==============  ================  ============  ==================  ===============
rdm_slice       7,027 -> 62     10,336 -> 3,663   770 -> 308    7,516 -> 7,051      873 -> 1,092
rdm_front       6,906 -> 1,274  8,887 -> 4,257    689 -> 355    7,762 -> 7,424      1,667 -> 1,453
rdm_top         8,447 -> 110    11,797 -> 3,431   769 -> 243    7,298 -> 6,846      3 -> 9
ECO slice       7,027 -> 62     10,329 -> 3,653   770 -> 308    7,534 -> 7,069      -
ECO top         8,447 -> 110    11,797 -> 3,431   769 -> 243    7,300 -> 6,849      -
==============  ==============  ================  ============  ==================  ===============

The hold cells at SI pins fell by 99.1% at the slice,
81.6% at the front and 98.7% at the top, each past the 80% that the issue
asks; the front's margin over it is small (1,274 against a limit of 1,381).
All hold cells fell by 65%, 52% and 71%, and the standard-cell area by 6.2%,
4.4% and 6.2%.

The first global route's overflow did not follow the recovered room: the
slice's rose from 873 to 1,092 tracks and the top's from 3 to 9, while the
front's fell from 1,667 to 1,453. The trials show how loosely the figure
follows the change: the slice read 817, 839 and 1,092 for three orders of
nearly the same chain length, and the front 1,453 to 2,989 for its
variants, the overflow lying mostly on M6 over the SRAM columns. The
detailed router cleared it at every level (0 violations in the flow's DRC
report). The pending row ``partition-overflow`` now gives these figures.

Sign-off of the build
---------------------

Whole runs of the sign-off command with ``--record``, one at a time, on the
build above (the ECO top's checks ran only in parts, without DRC; see the
last section):

=============  =======  ======================  ========  ========  =========  ========
Level          Started  Verdict                 Setup SS  Hold FF   IR drop    Power
=============  =======  ======================  ========  ========  =========  ========
rdm_slice      12:10    PASS, 27 passed         +22.5 ps  +10.0 ps  0.28%      122.6 mW
rdm_front      12:48    PASS, 27 passed         +13.6 ps  +8.8 ps   0.28%      128.9 mW
rdm_top        13:14    PASS, 29 passed         +13.2 ps  +11.7 ps  0.67%      641.1 mW
rdm_slice.eco  14:45    PASS, 29 passed         +21.0 ps  +10.0 ps  0.28%      122.6 mW
rdm_top.eco    12:25    no whole run, in parts  +13.6 ps  +11.7 ps  0.67%      n.f.
=============  =======  ======================  ========  ========  =========  ========

The last line of each whole run::

    SIGNOFF PASS rdm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rdm_front: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rdm_slice.eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.1's run read +22.0 / +13.2, +5.2 / +6.5, +23.0 / +10.4, +18.7 /
+8.5 and +21.6 / +10.2 ps and 122.6, 128.8, 640.9, 122.6 and 641.0 mW. The
top's clock arrives 564.2 ps after the edge at SS (mean; 560.1 in Release
1.1), with 21.8 ps of skew (34.0) and 10.1 ps of port skew (11.7); its
worst slew is 235.6 ps (266), and IR drop 0.66% VDD and 0.67% VSS as
before. The slice's IR drop rose from 0.24% to 0.28% (limit 0.75%).
Sign-off's wire length rose by 1.9% at the slice (511.0 -> 520.8 mm),
5.4% at the front (546.3 -> 575.6 mm) and 2.0% at the top (778.4 ->
794.3 mm).

Margins against Release 1.1. The front gained (setup +5.2 -> +13.6 ps, hold
+6.5 -> +8.8 ps), from the 5 ps setup aim of its routed repair; its worst
slew is now the guarded clock pin ``clkbuf_2_1_0__13337_/A`` at 313.5 ps
against 320. The slice lost hold: +13.2 -> +10.0 ps at FF, on the shift link
``u_chunk.age_valid[0]`` QN to ``u_chunk.queue_tail[14]`` SI, one of the 25
links still under the margin after the new order. Repair pads every level's
hold to 10 ps; in Release 1.1 the worst path was also a shift link
(``u_chunk.left_m1[14]`` to ``u_chunk.left_m1[12]``), padded past the margin to
13.2 ps, so the slice's extra 3.2 ps came from the padding's overshoot rather
than from a margin that the flow aimed for. The top lost setup: +23.0 ->
+13.2 ps, on the input ``llr_data[114]`` to ``u_ingress.u_llr_data.q[114]``.
That port register is clocked about 72 ps before the mean arrival from
which the input budget counts, and the input is padded for hold at FF: an
HB2xp67 input buffer and three hold cells, 253 ps from the pin to D at SS,
where Release 1.1's worst input (``llr_data[102]``, +26.4 ps in the flow
gate) had 230 ps. The new partition views moved the top's clock alignment
(the taps' aim 554.2 -> 565.2 ps at SS after the tree), and the routed
repair, which aims for 5 ps of setup, stopped at +13.1 ps. Hold gained at
the top (+10.4 -> +11.7 ps) and the front (+6.5 -> +8.8 ps).

What failed, and what was not checked
-------------------------------------

- The release run, one ``make signoff`` from a clean checkout with every
  whole run, has not been made: the build above and its runs are a trial
  of the committed flow in the working tree. The issue stays open for it.
- The ECO top had no whole run. Its checks ran in parts without DRC: a
  first run (started about 12:25) passed lock, size, structure, placement,
  design, frozen, grid, equivalence, crossings, electrical, parasitics,
  corners, slack, bench, coverage, macros, LVS, exceptions, constraints,
  clocks, SDC and RTL, and then stopped without a verdict while the ECO
  slice was being built again; a second passed gatesim, routing and
  mutants (96.7%, control 90.0%) and ended in errors at power, IR drop and
  levels, which read the ECO slice's report while its run was emptying its
  folder, and at goals, whose figures a partial run does not measure; a
  third (timing only) read setup +13.6 ps on the same ``llr_data[114]``
  input and hold +11.7 ps; a fourth, started once the ECO slice's report
  existed, passed IR drop (0.66% VDD, 0.67% VSS). Its power and levels
  (n.f. above) were being run again when the session ended, with no
  verdict.
- The ECO slice's first whole run was lost: a make of the ECO equivalence
  target, called on the built tree, copied the sources again because
  ``tb/pending`` had gained a row, which the ECO sources' content stamp
  counted, and so removed the ECO slice's layout while its run read it.
  The stamp now leaves ``tb/pending`` out (``tools/eco.mk``), and the ECO
  slice was built again with the same figures (287 cells added, +13.5 ps
  after repair); its whole run was made again after the top's (14:45 to
  15:10, SIGNOFF PASS).
- The chain order's preference for crossings from the later-clocked flop
  decides only about half of them (461 of 906 at the slice); the distance
  decides the rest. No crossing was made to run that way by a lockup
  element or a reorder of its own.
- The front's reduction, 81.6%, stands close to the 80% asked; the 32 um
  tile was chosen among five front variants by the first global route,
  the links left under the margin and sign-off's timing checks, not by this
  count alone.
- The first global route's overflow rose at the slice (873 -> 1,092) and
  the top (3 -> 9); the pending row now carries the new figures.
- No proof backs the new order beyond the scan-shift runs of every chain
  (17 chains, both revisions, own checks) and the sign-off command's
  equivalence checks, which compare with ``scan_en`` = 0.
