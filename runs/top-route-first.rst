First routed top on the routed partition views
==============================================

The top was taken from the netlist to a merged GDS with ``make final-rdm_top`` on the partitions' views
and layouts of 15:58 (slice) and 15:59 (front). The layout picture is ``rdm_top-routed.png``, with the
supply nets hidden. The partitions stand in one row over the spine strip, and the top's buses run along
the strip's upper half, where they turn north into the partitions' south-edge pins.

GDS merge
---------

The merge had failed because the partitions' layouts were not among its inputs. The top's flow settings
now name both partitions' ``final.gds`` as additional GDS, and the merge finds every cell::

    [WARNING] LEF Cell 'fakeram_256x64' ignored. Matches GDS_ALLOW_EMPTY.
    [INFO] No orphan cells in the final layout

The SRAM cells stay empty, as they are in the partitions' own GDS.

Power grid
----------

The earlier top had 38 spacing violations between its M8 and M9 straps at 0.4 um, and the grid script
had been changed to 0.6 um without a rerun. The technology LEF's spacing table asks for 1.0 um between
wires of 1.0 um or more that run side by side over 1.8 um, so 0.6 um would still have failed. The VDD
and VSS straps of M8 and M9 now stand half a pitch (10.9 um) apart. The M6 to M7 vias take a cut pitch
of 0.078 um in both grids, which leaves the 45 nm spacing that the deck wants, and the M8 and M9 vias
0.114 um. The bump feed points (``make bumps-rdm_top``) give 210 points a rail on M9.

Global route
------------

With the platform's 25% capacity derating on every layer, global routing ended at 3,135 tracks of
overflow on 2,942 gcell edges, all horizontal, on M4, M2 and M6, between x = 250 and 550 um and from
10 um below the partitions to their edge. The detailed router still finished without a violation. The
strip holds cells on about a sixth of its area, so few tracks are lost to pin access, and the top now
derates by 10% and gives global routing 60 rounds against congestion. Halving the top's own M6 straps
(pitch 8.64 um) gave the buses more M6 tracks. Denser or sparser placement (density 0.45) did not move
the overflow. A run that also kept rows 6 um away from the partitions and priced area lower in repair
ended with 3 tracks, but lost 60 ps of setup and missed hold by 16 ps, so it was not kept.

=================================  ============  =========  ===============  ==========
Run                                Derating      Rounds     Overflow         Router DRC
=================================  ============  =========  ===============  ==========
Stock                              0.25          30         3,135 tracks     0
Same placement, router only        0.15          30         850 tracks       not run
Same placement, router only        0.10          60         5 tracks         not run
Flow, M6 straps at 8.64 um         0.10          60         10 tracks        0
Flow, final settings (17:50)       0.10          60         0 tracks         0
=================================  ============  =========  ===============  ==========

The run before the last left 10 tracks on single gcell edges next to the partitions' pin rows, where
about 1,000 pins per partition stand two M5 tracks apart. The last run, on the new netlist and
constraints with the final repair settings, ended global routing with none in its final congestion
report (1 track after the first pass).

Figures of the last routed top (17:50; flow's extraction, single-corner timing with the functional
SDC as sign-off reads it):

=========================================  ====================================
Figure                                     Value
=========================================  ====================================
Cells without taps and fill                40,040 (4,713 hold buffers)
SLVT                                       2.6%
Utilization (the flow's, with partitions)  64%
Wire length                                869,412 um
Router DRC                                 0
Setup at SS                                -31.4 ps, TNS -197 ps (11 endpoints)
Hold at SS and FF                          +25.5 ps, +5.0 ps
=========================================  ====================================

The setup misses are all status counters in ``u_status``, whose clear comes from the register file on
reg_clk. Hold repair at FF put its buffers on the shared clear net, so the long paths into the counters
carry them too. In the run before the new constraints, the partitions' scan ports also missed by up to
195 ps, and the hwb_ready port into the writeback port's clock gate and two paths from partition
outputs to far registers by 10 to 47 ps.

Sign-off's logic and timing groups on the 17:50 top (its own extraction, both modes, three corners):

====================  ==========================================================================
Check                 Result
====================  ==========================================================================
slack                 setup -17.2 ps at SS, 7 of 27,973 endpoints (``u_axil.clear_counts`` into the
                      status counters); hold +5.3 ps
clocks, sdc,          pass on the layout (the groups report FAIL only for pending rows that no
constrained, equiv,   longer match a failure)
rtl, parasitics
electrical            146 pins over the 320 ps slew limit at SS, all on partition outputs
                      (``u_front/cmb_data``, ``u_slice*/hwb_data``) and the first top buffer they
                      drive, worst 0.459 ns at ``u_front/cmb_data[130]``
structure, crossings  34 unread ``s_axil_wdata`` bits, and 235 crossings (reg_clk to clk, scan ports) without an entry
                      in the sign-off configuration
exceptions            the shift mode's case analysis has no reason
====================  ==========================================================================

A slew margin of 30% in repair did not change the partition outputs: the top's first buffer on each
of these nets stands too far from the pin for the partition's port driver. The layout, DRC and LVS
groups were not run.
