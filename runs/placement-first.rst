First placement of every level
==============================

Each level was floorplanned and placed at full size with ``make place-rdm_slice``, ``make place-rdm_front``
and ``make place-rdm_top``, the top on the placed partitions' abstracts. The flow swaps every flop for its
scan twin after the floorplan and stitches the chains after the first global placement, so the figures
below include scan. Timing is the slow corner (SS, 0.63 V, 100 C) at 740.7 ps with 22 ps of setup
uncertainty and 5% derates, on the placement's wire estimate and ideal clocks. The SRAM has only a
typical view (derated 10%), so the slack of paths through it is an estimate. The target at placement is
a worst slack of -37 ps (5% of the period).

First run
---------

On the first netlists every level missed by about twice the target, and almost every failing endpoint was
a scan-enable pin. From the slice's report::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_align.beat_q[187]$_DFF_P_
                      420.0  420.0 v input external delay
         3   16.6   70.6   34.8  719.9 v rebuffer6046/Y (INVx2_ASAP7_75t_SL)
                88.0   18.8  738.7 v u_align.beat_q[187]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
                          -86.9  631.8   library setup time
                                 -106.9   slack (VIOLATED)

The functional constraints gave scan_en the partition input budget of 420 ps, and the flow leaves scan_en
free so that the shift paths get hold repair. After the scan swap scan_en drives about 12,000 SE pins and
every clock gate's test enable, and a buffer tree of that size plus the scan flop's SE setup (about 87 ps)
does not fit into the 300 ps that remain. Repair then judged the target out of reach and stopped early,
which also left the real logic paths unrepaired.

To confirm this, the slice was placed again from a copy of its constraints in which scan_en had no
functional budget. Its worst slack went from -70.6 ps to +41.9 ps with no other change. Sign-off holds
scan_en at 0 in the functional mode, so these paths exist only in the flow.

Fix
---

The functional constraints now give the paths from scan_en four clk cycles in the flow alone, with the
reason written beside them (scan_en changes only under the 5000 ps scan clock). Sign-off is unchanged.
In the second top netlist the counter behind hwb_ready, which had failed by 170 ps, no longer lies on the
port's path. The port now reaches one register through four cells, with 5.2 ps to spare.

=============  ==========  ===========  ==========  ===========  ======  ==================  =====
Level          WNS before  TNS before   WNS after   TNS after    Cells   Utilization placed  SLVT
=============  ==========  ===========  ==========  ===========  ======  ==================  =====
rdm_slice      -70.6 ps    -160,984 ps  +40.8 ps    0            32,704  58.9%               3.9%
rdm_front      -68.9 ps    -114,066 ps  +39.6 ps    0            34,611  57.0%               5.4%
rdm_top        -170.0 ps   -726,530 ps  -2.2 ps     -2.2 ps      33,124  9.0% (own logic)    1.5%
=============  ==========  ===========  ==========  ===========  ======  ==================  =====

The cell counts are after scan swap, repair and port buffers, without taps. Utilization is cell area over
the core less the SRAMs or partitions. The top's one failing endpoint is scan_out[0], which the run record
placement-top-scan-chain.rst treats.

The floorplans
--------------

The partitions came out smaller than planned, since synthesis gave about 29,000 cells a level against the
estimate of 65,000 for a slice. The flow sizes each core from the netlist, the scan flops counted, at the
starting utilization (56% in the slice, 54% in the front). At the plan's width of 142 um that area would
not even reach the height of the four stacked SRAMs, so the core keeps the least height (the SRAM stack over
a 30 um port band) and narrows instead. The slice is 113.1 x 202.2 um and the front 116.9 x 202.2 um, with
their utilization at the start 55.9% and 54.0%. The top follows from the partitions: 671.6 x 278.6 um
(2.4 : 1), with 10 to 11.2 um channels and a 68 um spine strip.

The floorplan check (``make check-floorplan``) passes on all three levels: SRAM columns, one row between
stacked SRAMs, pin edges facing the logic regions, keep-outs, pin sides and order, supply layers, SLVT share
and the scan chains (two of 6,179 and 6,180 flops in the slice, two of 6,141 in the front, 12,631 on clk
and 60 on reg_clk at the top). ``signoff run --early`` on each placed DEF passed lock, sdc, constrained,
exceptions and the tap rule.

Not checked
-----------

Hold, congestion and routing were not judged at this stage: the placement has ideal clocks and no global
route. The top's timing rests on abstracts written from the partitions' placements, before their clock
trees.
