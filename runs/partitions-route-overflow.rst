Global-route overflow of the partitions
=======================================

Both partitions end global routing over capacity, and detailed routing then clears every violation
(router DRC 0 at both levels). The overflow is counted against the capacity left after the platform's
layer adjustment of 0.25, and every edge over it still has free tracks::

    rdm_front  [INFO GRT-9010] 1950 gcell edges exceed the adjusted capacity by 1978 tracks; all have free tracks.
    rdm_slice  [INFO GRT-9010] 1757 gcell edges exceed the adjusted capacity by 1824 tracks; all have free tracks.

The congestion report places it on the layers that cross the SRAM columns or run between them:

=====  ============================  ============================
Layer  rdm_front (usage, overflow)   rdm_slice (usage, overflow)
=====  ============================  ============================
M3     66.5%, 26                     75.9%, 718
M5     50.6%, 11                     63.6%, 376
M6     54.5%, 1,914                  46.5%, 714
=====  ============================  ============================

In the front nearly all of it is on M6, the only horizontal layer over the SRAMs, which carries the
wires between the two logic regions and the M6 supply straps. In the slice half is on M3 in the narrow
logic regions between columns, which are 83% full after repair.

A trial gave M3 an adjustment of 0.15 and M6 one of 0.10 before global routing, in a scratch copy from
the tree stage (PRE_GLOBAL_ROUTE_TCL, the platform's 0.25 elsewhere):

=================================  ===============  ===============  ===============  ===============
Figure (flow, own extraction)      Front now        Front trial      Slice now        Slice trial
=================================  ===============  ===============  ===============  ===============
Overflow, first global route       1,978            42               1,824            14
Overflow before detailed route     2,563            24               3,029            900
Router DRC                         0                0                0                0
Setup slack after routed repair    +16.3 ps         +17.5 ps         +23.3 ps         +3.0 ps
Hold slack after routed repair     +10.0 ps         +10.1 ps         +10.1 ps         +10.2 ps
=================================  ===============  ===============  ===============  ===============

The front would route with almost no overflow at no cost. The slice's repair at global route puts the
overflow back (900 tracks) and loses 20 ps of setup, so the trial does not serve it as it stands. Neither
trial was taken into the flow or through sign-off, since the release build starts from the committed
databases. The next step is the front's adjustment in its own flow settings, with a full sign-off, and
for the slice a look at the congestion map of the logic regions before any setting.
