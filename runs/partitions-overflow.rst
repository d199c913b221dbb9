Global-route overflow of the partitions, second pass
====================================================

Slice. The overflow lay in the two logic regions at 60 to 160 um (M3, M5)
and on M6 at the pin edges of the middle SRAM columns, where wires between
the regions cross the columns. The band of port registers along the pins
(``partitions-output-load.rst``) moved the realigner and the drain logic and
took the overflow at the first global route from 1,824 to 873 tracks
(M6 the largest part). A placement region that held the realigner in the
south band did not route globally at all, and was dropped.

Front. Nearly all overflow is on M6 over the middle SRAM pair. About 1,200
signal nets and 260 clock nets cross it: the write data of each bank goes to
both ping-pong buffers (512 nets), and the writer's slot queues, each 64-bit
entry behind one clock gate, split between the two logic regions. Holding the
capture, request and queue registers beside their banks with placement
regions, which the placer keeps closed to all other cells, overfilled the
rest (global route failed, 339% at (42, 186) um), and was dropped. With
only its port buffers moved to the pins (``partitions-output-load.rst``) the
front's overflow fell to 1,667 tracks.

==============================  ========  ========
First global route (tracks)     Release   Now
==============================  ========  ========
rdm_slice                       1,824     873
rdm_front                       1,978     1,667
==============================  ========  ========

Open: zero overflow at either level. Next steps are the front's writer kept
on one side of the middle columns as a whole, and for the slice the M6
crossings of the middle columns at 100 to 130 um.

Third pass
----------

Front. The congestion map of the second-pass layout shows M6 over the
middle SRAM pair full at every height of the stack: the first global route
asks 100 to 110 tracks across the pair per 10 um of height, against about
94 after the layer adjustment. 1,433 nets cross the pair. The largest
groups are the write data (510 nets, since the write register of bank j
feeds bank j of both buffers, one in each half), the gated clocks of the
slot queue entries (206 nets) and the capture and reader paths. The placer
lines the 64 queue entries up by bit across both logic regions, so that the
73 registers of each entry lie on both sides of its clock gate.

Three changes take out most of these crossings:

- Bank j of both buffers stands on one row of one half, buffer 0 in the
  outer column and buffer 1 in the inner one, with banks 0, 1, 4 and 5 in
  the west and 2, 3, 6 and 7 in the east (``flow/rdm_front/macro_place.tcl``).
  The write register of a bank then feeds two macros that face one region,
  and read slot i, which selects between banks i and i+4 of a buffer, reads
  two neighbouring macros of one column.
- The registers at the pins of each bank's two macros (write data, address,
  enable and write enable) are held between them through global placement
  (``flow/rdm_front/bank_regions.tcl``).
- Before the tree is built, each clock gate whose registers lie on both
  sides of the middle columns gets a copy on the east side, which takes the
  east registers (``flow/common/clock_gate_split.tcl``, 109 copies in the
  front). Only the enable then crosses.

::

    second pass  [INFO GRT-9010] 1632 gcell edges exceed the adjusted capacity by 1667 tracks; all have free tracks.
    third pass   [INFO GRT-9010] 541 gcell edges exceed the adjusted capacity by 551 tracks; all have free tracks.

===========================================  ============  ============  ==============
Front, first global route                    Second pass   Banks moved   Banks, pin
                                                                          registers,
                                                                          gates split
===========================================  ============  ============  ==============
Overflow (tracks)                            1,667         1,094         551
Overflow on M6 (tracks)                      1,543         904           455
Nets across the middle pair                  1,433         1,024         884
Tree latency at SS, tree builder's estimate  281.3-313.9   281.5-318.3   268.1-292.8
===========================================  ============  ============  ==============

The rest lies on M6 at the west pin edge of the middle pair, at 70 to
140 um. Two kinds of wire remain there. The queue entries, still lined up
by bit, feed the write registers of the four banks on the other side
(228 nets), which is the least that this queue allows: held by bank
instead, every row's writes would cross. And vertical wires that find M3
and M5 of the logic regions full (about 97% of their adjusted capacity at
60 to 140 um) run on M5 over the middle columns and take M6 to get there. Three trials failed. With each bank's queue entries held beside its
macros, global routing did not finish (GRT-0116, 909,000 um of wire against
665,000), since each row's writes then reach boxes at four heights in both
regions. With the row registers held in the west of the port band, the
overflow rose to 5,873 tracks under the middle columns, where the rows'
writes to the east queues then run. With the rows and all slot queues held
west of the middle columns (the west logic region and the west half of the
band, the writer on one side as the second pass proposed), they filled that
side to only 50%, the placer kept the rest of the front out of it and
packed the east side to 90 to 100%, and global routing did not finish
(1,178,000 um of wire).

Slice. The crossings at 90 to 160 um are the realigner's word rotation:
each rotated word takes all four read words, so 256 nets cross whatever the
placement, and the rotation stands beside the accumulator. As in the front,
M3 and M5 in the logic regions are full, so vertical wires take M5 over the
middle columns and M6 at their pin edges. Holding the rotation registers
over the lower half of the stack (35 to 95 um) only moved the crowding
(1,047 tracks, most of it now at 60 to 80 um), and was dropped. The clock
gate copies take the slice from 873 to 796 tracks (30 copies; the run also
drives the tree's leaves with x12 buffers, ``partitions-clock-insertion.rst``).

=======================  ============  ============
First global route       Second pass   Third pass
=======================  ============  ============
rdm_slice                873           796
rdm_front                1,667         551
=======================  ============  ============

Neither level reaches zero, and neither third-pass layout was routed to the
end for overflow alone, so their setup and hold after routing are not
judged here (the slice's run was, for its clock tree). The front's flow read
+22.1 ps of setup and +10.6 ps of hold after its repair at global route. What remains in
both is the vertical wiring of the logic regions beside the stacked SRAMs,
which no placement change of this pass reduced. The clock gate copies are not yet
proved equivalent (``partitions-clock-insertion.rst``). The third-pass
changes are not in the release flow, whose layouts keep the second pass, and the design
specification (section Macro columns) still gives the front's second-pass
bank order.
The third pass's flow changes are kept as a patch against commit 7998972
(``runs/trials/partitions-third-pass.patch``, applied with ``git apply``),
which no make target reads.
