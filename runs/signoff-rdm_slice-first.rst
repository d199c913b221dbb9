First whole sign-off of the slice
=================================

The routed slice of commit cc411e7 (flow as of 490d27b, rebuilt from an
empty build folder with ``make final-rdm_slice PNR_THREADS=4``, 2 minutes
to GDS) went through the whole sign-off command, every group, both modes
and every corner. It took 13 minutes on 15 cores.

The first run failed only the pending list: the rows ``rdm_*:gatesim`` and
``rdm_*:record`` matched nothing that failed at this level. The gate-level
runs, which failed every run at 09:00 from a random start, now pass on the
synthesized and the routed netlist, since the slice's assertions wait for
the reset. The rows were narrowed to the levels that still owe them, and
a second run with ``--record`` wrote the slice's row of
``runs/signoff.csv``. Its only failure was the ``rdm_*:record`` row, which
it found matching nothing once the row was written::

    FAIL  gatesim      24 of 25 items passed
            fail pending/*: nothing fails under the pending row rdm_*:gatesim: remove the row
    ...
    PASS  gatesim      24 of 24 items passed, 646 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row rdm_*:record: remove the row
    SIGNOFF FAIL rdm_slice (not signed off): 27 passed; failed: record

Every other check passed in both runs. No run has yet shown SIGNOFF PASS,
because the narrowed pending list was committed after the second run.

=======================  ==================================  =====================
Figure                   Second run                          Limit
=======================  ==================================  =====================
Setup, func, SS          +19.2 ps (hld_data[146] input)      >= 0
Hold, func, FF           +3.9 ps (hwb_data[128] to an SI)    >= 0
Hold, func, SS           +16.0 ps                            >= 0
Clock-pin slew, TT       32.6 ps                             <= 60 ps
Port-register skew, SS   14.3 ps, 0 of 1,039 over            <= 37.0 ps
IR drop, VDD and VSS     0.19%                               <= 1% (slice share)
Power, workload, TT      122.2 mW                            none
DRC                      0 outside the stock blocks' rules   0
Synthesized cells        29,134                              none
Die area                 22,867 um2                          none
=======================  ==================================  =====================

Paths that touch the SRAM rest on its typical-only timing view, so their
slacks are estimates. The DRC deck ran on 51 of the die's 252 windows, as
the command draws them. Two mutants of the 30 survived (a bank-enable bit
in ``u_banks`` and a filler-start bit in ``u_drain``) within the bar. The
hold margin of 3.9 ps at FF is less than the 4 to 6 ps that a block can
lose in flat timing at the top.

Global-route overflow was not read for this run, and its log was
overwritten by a later run of the slice flow. That later run (15:56, with
smaller clock-tree clusters) ended global routing with an overflow of
1,824 tracks on 1,757 edges (56% of the resources used), which the
detailed router then cleared with no violation left. The flow therefore
starts detailed routing with overflow, against the team's rule, and the
cause is open.
