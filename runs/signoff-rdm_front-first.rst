First whole sign-off of the front
=================================

The routed front of 15:59 (commit 0797625's RTL and constraints, the flow
with leaf clusters of 30 um and a repair round on the routed wires, recorded
in ``partitions-clock-tree-hold.rst``) went through the whole sign-off
command, every group, both modes and every corner, in about 12 minutes.
Every check passed. The verdict was SIGNOFF OPEN only because
``runs/signoff.csv`` had no row for the front yet, which the pending list
names::

    PASS  clocks       10 of 10 items passed, 696 s
    PASS  drc          3 of 3 items passed, 588 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN rdm_front (not signed off): 27 passed; open: record

=======================  ==========================================  =====================
Figure                   This run                                    Limit
=======================  ==========================================  =====================
Setup, func, SS          +25.6 ps (u_desc.cause_q to u_cutter)       >= 0
Hold, func, FF           +8.0 ps (between deinterleaver row regs)    >= 0
Clock-pin slew, TT       28.0 ps, 0 of 12,282 pins over              <= 60 ps
Port-register skew, SS   26.4 ps, 0 of 596 over                      <= 37.0 ps
IR drop, VDD / VSS       0.50% / 0.25%                               <= 1% (front share)
Power, workload, TT      127.9 mW                                    none
DRC                      0 outside the stock blocks' rules           0
Synthesized cells        30,854                                      none
=======================  ==========================================  =====================

The clock-pin slew of 273.6 ps at TT on 4 pins, which the first trial route
had, is gone with the narrower leaf clusters. Paths that touch the SRAM
rest on its typical-only timing view, so their slacks are estimates. The
row is written by the release run with ``--record``.
