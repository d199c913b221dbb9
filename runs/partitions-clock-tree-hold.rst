Partition clock trees and routed hold
=====================================

The front failed the clock check on its first routed database. Four register clock pins read
273.6 ps of slew at the typical corner, against 60 ps for ASAP7, in both modes::

    fail slew/func/TT: 273.58 ps (at most 60), u_rows.g_acc[2].part_q[45]$_DFF_P_/CLK; 4 of 12282 pins over

The four registers sit behind the clock gates of ``u_rows.g_acc[2]`` and ``u_rows.g_write[1]``. Their
registers lie in both logic regions, which SRAM columns 1 and 2 keep 34 um apart. With a sink cluster
diameter of 60 um, the tree builder put two west registers and four east ones under one leaf buffer. The
buffer's ideal place lay over the SRAMs, so it was legalized at the east edge of the columns, and the
two west registers hung on the far end of a 42 fF wire::

    clkbuf_leaf_3__13416_/Y (BUFx8_ASAP7_75t_L)  at (77.2, 115.3)
    u_rows.g_acc[2].part_q[45]$_DFF_P_/CLK       at (35.7, 118.5)   slew 270.5 ps (TT)

Both partitions now take a cluster diameter of 30 um, below the width of the two middle columns, so that
no leaf drives registers on both sides of them. The slice had passed with 40 um, but its columns stand
the same way. A bound on skew (``-max_skew 40``) was also tried on the front. It built the same tree,
and repair then pushed gated registers up to 518 ps late, so setup missed by 73 ps. A hold margin of
20 ps in the tree stage added 2,000 hold buffers, the crowded wires took gated clock nets round by up to
277 um, and setup missed by 36 ps. Neither was kept.

Hold repaired to 10 ps in the tree stage came out at 0.5 ps in sign-off at the fast corner. A repair on
extracted wires after detailed routing now restores the margin (``POST_DETAIL_ROUTE_TCL``). On the
front it added 174 hold buffers and rerouted them clean in 7 seconds, on the slice 50.

The SRAM clock pins were checked for the macro-tree hazard seen with the stock tree builder. The
router's own tree balances them with the registers (268 to 298 ps at SS against a register mean of
289 ps on the front), so they stay on the common tree.

=======================================  ===============  ==============  ===============
Sign-off figure (func)                   Front before     Front after     Slice after
=======================================  ===============  ==============  ===============
Clock-pin slew at TT                     273.6 ps (FAIL)  28.0 ps         36.0 ps
Clock skew                               117 ps           66 ps           45 ps
Port-register skew, SS (limit 37 ps)     24.1 ps          26.4 ps         14.1 ps
Setup slack, SS                          +11.1 ps         +25.6 ps        +21.5 ps
Hold slack, FF                           +0.5 ps          +8.0 ps         +8.7 ps
Router DRC                               0                0               0
Global-route overflow (tracks)           2,576            1,978           1,824
Design area (um2, with SRAMs)            18,944           19,011          18,530
=======================================  ===============  ==============  ===============

Figures are from ``signoff run --only logic,timing`` on the routed databases, which passed every check
at both levels but the front's stale pending row for ``clocks``. The groups ``layout``, ``drc`` and ``lvs``
then passed at both levels, one at a time:

==========================================  ==============  ==============
Layout sign-off                             rdm_front       rdm_slice
==========================================  ==============  ==============
Router violations, opens, shorts            0               0
Utilization (cells, taps, macros)           82.8%           83.5%
IR drop, worst rail (limit 1% per level)    0.50%           0.26%
Power, workload                             127.9 mW        122.3 mW
DRC outside the stock blocks' rules         0               0
LVS (traced metal, ports, wells)            pass            pass
==========================================  ==============  ==============

The DRC deck ran on two draws of 51 of the 252 windows of each die (``--seed`` 1 and 2), so about
three fifths of each die was not checked. The SRAMs are black boxes in DRC and LVS, and their power
and timing rest on the typical-only view, so those figures are estimates. The slice was not run through sign-off
before the change; its flow report then gave +14.4 ps of setup. Equivalence of both final netlists to
the RTL passed with the project's equivalence rule. The front still carries 11,250 repair buffers, most
of them for hold between gated branches, and its logic regions are 83% full after repair.
