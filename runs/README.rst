Runs
====

Each row is a run that decided something. Timing is the slow corner (SS,
0.63 V, 100 C) at 740.7 ps with 22 ps of setup uncertainty and 5% derates.
At placement the clocks are ideal and the wires estimated, and paths through
the SRAM rest on its typical-only view, so those slacks are estimates. Hold,
global-route overflow and router DRC are not judged before routing, which
the column marks as "not run". Area is the placed design area with the
SRAMs, and at the top with the partitions.

==============================  ===========  =========  =========  ========  ========  ========  ==========  =====================================
Run                             Level        Stage      WNS (ps)   TNS (ps)  Hold      Overfl.   DRC         Area (um2), record
==============================  ===========  =========  =========  ========  ========  ========  ==========  =====================================
First synthesis                 every level  synthesis  see rec.   -         not run   not run   not run     synth-trial.rst
First placement                 rdm_slice    placement  -70.6      -160,984  not run   not run   not run     placement-first.rst
First placement                 rdm_front    placement  -68.9      -114,066  not run   not run   not run     placement-first.rst
First placement                 rdm_top      placement  -170.0     -726,530  not run   not run   not run     placement-first.rst
scan_en budget fixed            rdm_slice    placement  +40.8      0         not run   not run   not run     17,836; placement-first.rst
scan_en budget fixed            rdm_front    placement  +39.6      0         not run   not run   not run     17,986; placement-first.rst
scan_en budget fixed            rdm_top      placement  -2.2       -2.2      not run   not run   not run     placement-first.rst
Top chain ends at west edge     rdm_top      placement  +5.2       0         not run   not run   not run     121,781; placement-top-scan-chain.rst
Leaf clusters 30 um, hold       rdm_front    final      +25.6      0         +8.0      1,978     0           19,011; partitions-clock-tree-hold.rst
Leaf clusters 30 um, hold       rdm_slice    final      +21.5      0         +8.7      1,824     0           18,530; partitions-clock-tree-hold.rst
M3/M6 adjustment (trial)        rdm_front    route      +17.5      0         +10.1     42        0           partitions-route-overflow.rst
M3/M6 adjustment (trial)        rdm_slice    route      +3.0       0         +10.2     14        0           partitions-route-overflow.rst
First whole sign-off            rdm_slice    final      +19.2      0         +3.9 FF   see rec.  0           22,867; signoff-rdm_slice-first.rst
First whole sign-off            rdm_front    final      +25.6      0         +8.0 FF   1,978     0           23,643; signoff-rdm_front-first.rst
Release run                     rdm_slice    final      +21.5      0         +8.7      1,824     0           22,867; signoff-release-first.rst
Release run                     rdm_front    final      +25.6      0         +8.0      1,978     0           23,643; signoff-release-first.rst
Release run                     rdm_top      final      -19.9      -1,874    +4.7      4         0           194,116; signoff-release-first.rst
Trunk and taps (base parts)     rdm_top      final      +0.1       0         +9.8 FF   n.r.      0           top-clock-structure.rst
Port buffers at pins, LVT ICG   rdm_slice    final      +22.0      0         +13.2     873       0           22,867; partitions-output-load.rst
Port buffers at pins            rdm_front    final      +8.5       0         +6.5      1,667     0           23,686; partitions-output-load.rst
New grid, trunk, new parts      rdm_top      final      -0.3       -0.3      +11.3     n.r.      0           signoff-closure.rst (stopped)
Routed setup margin 5 ps        rdm_top      final      +0.4       0         +11.3     n.r.      n.f.        194,116; signoff-closure.rst
1.6 um M9 straps                rdm_top      final      +0.4       0         +11.3     n.r.      0           194,116; signoff-closure.rst
ECO 1, saturation               rdm_slice    eco        +18.7      0         +8.5 FF   0         0           22,867; eco-slice-saturation.rst
ECO 2, whole-block credit       rdm_top      eco        +0.3       0         +11.3 FF  0         0           194,116; eco-top-block-credit.rst
Banks moved, gates split        rdm_front    route      +22.1      0         +10.6     551       not run     23,686; partitions-overflow.rst
Release 1.0 run                 rdm_slice    final      +22.0      0         +13.2 FF  873       0           22,867; release-1.0.rst
Release 1.0 run                 rdm_front    final      +8.5       0         +6.5 FF   1,667     0           23,686; release-1.0.rst
Release 1.0 run                 rdm_top      final      +0.4       0         +11.3 FF  n.r.      0           194,116; release-1.0.rst
Release 1.0 run                 rdm_slice    eco        +18.7      0         +8.5 FF   0         0           22,867; release-1.0.rst
Release 1.0 run                 rdm_top      eco        +0.3       0         +11.3 FF  0         0           194,116; release-1.0.rst
CMB registers at pins (trial)   rdm_front    final      +19.7      0         +7.4 FF   1,664     not run     23,686; partitions-output-load.rst
Gates split, x12 clock leaves   rdm_slice    final      +31.4      0         +11.3 FF  796       0           22,867; partitions-clock-insertion.rst
Band in the flow (57e6a86)      rdm_front    final      +19.7      0         +7.4 FF   1,664     0           23,686; top-rebuilt-base.rst
Band in the flow (57e6a86)      rdm_top      final      -14.4      -1,652.6  +8.4 FF   n.r.      0           194,116; top-rebuilt-base.rst
Routed repair reads SDC         rdm_front    final      +5.2       0         +6.5 FF   1,667     0           23,686; partitions-output-load.rst
Routed repair reads SDC         rdm_top      final      +26.4      0         +11.5 FF  n.r.      0           194,116; top-rebuilt-base.rst
Routed repair reads SDC         rdm_top      eco        +15.4      0         +11.5 FF  n.r.      0           194,116; top-rebuilt-base.rst
Release 1.1 run                 rdm_slice    final      +22.0      0         +13.2 FF  873       0           22,867; release-1.1.rst
Release 1.1 run                 rdm_front    final      +5.2       0         +6.5 FF   1,667     0           23,686; release-1.1.rst
Release 1.1 run                 rdm_top      final      +23.0      0         +10.4 FF  n.r.      0           194,116; release-1.1.rst
Release 1.1 run                 rdm_slice    eco        +18.7      0         +8.5 FF   0         0           22,867; release-1.1.rst
Release 1.1 run                 rdm_top      eco        +21.6      0         +10.2 FF  0         0           194,116; release-1.1.rst
Chain order per chain (trial)   rdm_slice    route      +18.3      0         +10.3     839       0           scan-chain-order.rst
Chain order, whole walk (tr.)   rdm_front    final      +28.1      0         +9.8 FF   2,989     0           scan-chain-order.rst
Chain order, 32 um tiles (tr.)  rdm_front    final      +1.8       0         +8.8 FF   1,453     0           scan-chain-order.rst
Scan order build (b6b9c64)      rdm_slice    final      +22.5      0         +10.0 FF  1,092     0           22,867; scan-chain-order.rst
Scan order build (b6b9c64)      rdm_front    final      +13.6      0         +8.8 FF   1,453     0           23,686; scan-chain-order.rst
Scan order build (b6b9c64)      rdm_top      final      +13.2      0         +11.7 FF  9         0           194,116; scan-chain-order.rst
Scan order build (b6b9c64)      rdm_slice    eco        +21.0      0         +10.0 FF  2         0           22,867; scan-chain-order.rst
Row-stage change (55d8fff)      rdm_slice    final      +22.5      0         +10.0 FF  1,092     0           22,867; release-1.2.rst
Row-stage change (b607360)      rdm_front    final      +10.0      0         +9.5 FF   2,926     0           23,665; release-1.2.rst
Clock nets kept short (trial)   rdm_front    final      +21.8      0         +8.7 FF   2,926     0           23,665; release-1.2.rst
Release 1.2 run                 rdm_slice    final      +22.5      0         +10.0 FF  1,092     0           22,867; release-1.2.rst
Release 1.2 run                 rdm_front    final      +21.8      0         +8.7 FF   2,926     0           23,665; release-1.2.rst
Release 1.2 run                 rdm_top      final      +23.1      0         +12.2 FF  12        0           194,116; release-1.2.rst
Release 1.2 run                 rdm_slice    eco        +21.0      0         +10.0 FF  as base   0           22,867; release-1.2.rst
Release 1.2 run                 rdm_top      eco        +19.0      0         +12.2 FF  as base   0           194,116; release-1.2.rst
Boundary entries, 32 um (tr.)   rdm_front    final      +10.1      0         +9.2 FF   3,564     not run     24,801; rtl-front-boundary-wait.rst
Boundary entries, 48 um (tr.)   rdm_front    final      +14.3      0         +9.2 FF   5,976     not run     24,801; rtl-front-boundary-wait.rst
Least height, 48 um (trial)     rdm_front    final      +15.4      0         +9.8 FF   6,467     not run     24,790; rtl-front-boundary-wait.rst
Release 1.3 run                 rdm_slice    final      +22.5      0         +10.0 FF  1,092     0           22,867; release-1.3.rst
Release 1.3 run                 rdm_front    final      +15.4      0         +9.8 FF   6,467     0           24,789; release-1.3.rst
Release 1.3 run                 rdm_top      final      +1.8       0         +12.0 FF  6         0           194,116; release-1.3.rst
Release 1.3 run                 rdm_slice    eco        +21.0      0         +10.0 FF  as base   0           22,867; release-1.3.rst
Release 1.3 run                 rdm_top      eco        +6.3       0         +12.0 FF  as base   0           194,116; release-1.3.rst
Release 1.4 run                 rdm_slice    final      +22.5      0         +10.0 FF  1,092     0           22,867; release-1.4.rst
Release 1.4 run                 rdm_front    final      +10.7      0         +9.5 FF   6,969     0           24,811; release-1.4.rst
Release 1.4, first top run      rdm_top      final      +3.0       0         n.r.      2         0           194,116; release-1.4.rst
Release 1.4 run                 rdm_top      final      +8.5       0         +8.5 FF   1         0           194,116; release-1.4.rst
Release 1.4 run                 rdm_slice    eco        +21.0      0         +10.0 FF  as base   0           22,867; release-1.4.rst
Release 1.4 run                 rdm_top      eco        +9.1       0         +8.7 FF   as base   0           194,116; release-1.4.rst
==============================  ===========  =========  =========  ========  ========  ========  ==========  =====================================

The placement runs were made on commit 11f383d's RTL and scripts, before the
later RTL fixes of commit a6b319e. The final-stage rows give the sign-off
command's slacks (setup at SS, hold at the worst corner) where a sign-off run
was made, and the flow's own figures otherwise. The overflow is the global
router's total at the end of global routing; the detailed router cleared it
in every run. The release run's TNS is the sign-off figure summed over the
240 failing endpoints. The closure rows of 2026-12-24 give whole sign-off
runs for the partitions and the last top, and ``--only slack,electrical``
runs otherwise; the ECO rows give the ECO revision's whole runs, on the
closure layouts. The layout picture ``rdm_top-routed.png`` comes from the
Release 1.4 run.
The rows of the band in the flow and of the routed repair that reads the
constraints give the whole sign-off run of the front for the band, the
sign-off command's timing checks alone (``--only timing``) for the front
of the routed repair, and the flow gate's figures for the tops (the band's
top fails it); the record The top and the ECO stage on changed partition
views has them.

The scan-order rows give the flow's figures for the slice trial, the
sign-off command's timing checks alone (``--only timing``) for the two front
trials, and whole sign-off runs with ``--record`` for the build of commit
b6b9c64, a trial of Release 1.2's flow that is not its release run;
``signoff.csv`` now holds that build's figures for the slice, front, top
and ECO slice, and still Release 1.1's for the ECO top, which had no whole
run (``scan-chain-order.rst``).

The boundary-entry rows are trial layouts of the changed front (commit
8488579) with the scan chains ordered over 32 um and 48 um tiles, and of
the front that keeps the least height (commit 7b315e8), read by
the sign-off command's timing and electrical checks alone (``--only
timing,electrical``).

The Release 1.3 rows of the top and the ECO top give their whole runs made
again on the release build after the bump file was generated again (commit
bd5a95c), since the release target's top runs failed the IR check on the
old file (record Release 1.3 run).

The Release 1.4 rows of the top and the ECO top give their whole runs on
the release build after the top's flow was mended (commit e2ca351). The
first top run of that release, on commit 9781389, failed port skew and was
stopped; its setup is the sign-off command's timing checks alone on the
same layout, and its hold was not read (n.r.). Its router DRC is the flow
gate's (record Release 1.4 run).

The Release 1.2 rows give whole sign-off runs: the two failed ``make
signoff`` attempts of commits 55d8fff (the slice failed the design and bench
checks on the new bench run) and b607360 (the front failed the slew limit
on two clock pins), the sign-off command's electrical, slack and clocks
checks alone (``--only``) for the front trial with its clock nets kept
short, and the release run of commit 97a167a, whose figures ``signoff.csv``
now holds for every level of both revisions (``release-1.2.rst``).

The testbench's runs against surviving mutants, and the intake that they
measured below the documented limit, are in ``bench-survivors.rst``. They
change no layout, so the table has no row for them.
