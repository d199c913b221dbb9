First clock tree and route of the partitions
============================================

Both partitions were taken from placement through the clock tree, global and detailed routing and fill
with ``make final-rdm_slice`` and ``make final-rdm_front``. The first global route stopped with no access
point on 1,668 SRAM pins, because the macros were placed exactly at a 0.27 um row gap, which leaves the
M4 pins of every second macro in a stack off the M4 tracks. The gap is now one row rounded up to 0.288 um
(six M4 pitches) and every SRAM corner lies on the 0.048 um grid. The floorplan check holds both.

The front then routed clean but missed setup by 54 ps and hold by 26 ps at the final report. Its clock
tree built a three-level subtree behind each of its 123 clock gates, so gated registers were clocked up to
86 ps after ungated ones, and repair added 16,082 hold buffers, some of them on setup-critical paths::

    u_rows.slot_addr[9] -> u_slots.g_bank[4].g_row[1].data_q[65]   -26.37 slack (VIOLATED, hold)
    u_cutter.main_q[6] -> u_rows.g_bound[4].shared_q[60]           -54.21 slack (VIOLATED, setup)

Larger sink clusters (40 sinks, 60 um, against 20 and 40 um) give each gated net a shallower subtree.

==========================  ===========  ========  ============  ==========  ==============
Run                         Setup WNS    Hold      Hold buffers  Router DRC  GRT overflow
==========================  ===========  ========  ============  ==========  ==============
rdm_slice, clusters 20      +14.4 ps     met       6,310         0           982 tracks
rdm_front, clusters 20      -54.2 ps     -26.4 ps  16,082        0           3,508 tracks
rdm_front, clusters 40      +5.9 ps      met       8,072         0           not read
==========================  ===========  ========  ============  ==========  ==============

Figures are the flow's final report at both corners with the flow's own extraction. The slice keeps
clusters of 20 and was not rerun with 40. Clock skew is still large (199 ps reported on the slice between a
gated register and a clock gate), which sign-off's port-register skew limit will not accept. Sign-off was
not run on the routed databases.
