Release 1.0 run
===============

Release 1.0 was signed off by one ``make signoff`` in a fresh clone of
commit b6d79fe, with an empty build folder and 4 layout threads, on
2026-12-24 from 15:04 to 19:49. The target built every level of the base
and the ECO revision, ran the sign-off command once at each level of both
revisions with ``--record``, one run at a time, and ran the project's own
checks on both revisions beside them (``scripts/release.sh``). Every step
passed::

    step                    start     end        min:s  verdict
    place_rdm_front         15:04:33  15:06:21     1:48  PASS
    place_rdm_slice         15:04:33  15:06:14     1:41  PASS
    synth_rdm_top           15:04:33  15:04:42     0:09  PASS
    layout_rdm_slice        15:06:18  15:10:18     4:00  PASS
    layout_rdm_front        15:06:23  15:11:56     5:33  PASS
    eco_rdm_slice           15:10:19  15:12:41     2:22  PASS
    signoff_rdm_slice       15:10:23  15:37:55    27:32  PASS
    layout_rdm_top          15:11:59  15:20:10     8:11  PASS
    eco_rdm_top             15:20:14  15:24:03     3:49  PASS
    checks_base             15:24:05  15:28:10     4:05  PASS
    checks_eco              15:28:15  15:31:51     3:36  PASS
    signoff_rdm_front       15:37:56  16:01:57    24:01  PASS
    signoff_rdm_slice.eco   16:02:02  16:26:23    24:21  PASS
    signoff_rdm_top         16:26:23  18:16:19   109:56  PASS
    signoff_rdm_top.eco     18:16:23  19:49:22    92:59  PASS
    15 passed, 0 failed

The layouts came out byte-equal to those of the closure runs (the routed
DEF of each level and of both ECO stages has the same SHA-256), so every
figure of those runs repeated exactly.

=============  ==========  ================  ========  ========  =======  ========
Level          Started     Verdict           Setup SS  Hold      IR drop  Power
=============  ==========  ================  ========  ========  =======  ========
rdm_slice      15:10       PASS, 27 passed   +22.0 ps  +13.2 ps  0.24%    122.6 mW
rdm_front      15:38       PASS, 27 passed   +8.5 ps   +6.5 ps   0.28%    128.8 mW
rdm_slice.eco  16:02       PASS, 29 passed   +18.7 ps  +8.5 ps   0.24%    122.6 mW
rdm_top        16:26       PASS, 29 passed   +0.4 ps   +11.3 ps  0.67%    641.0 mW
rdm_top.eco    18:16       PASS, 30 passed   +0.3 ps   +11.3 ps  0.67%    641.1 mW
=============  ==========  ================  ========  ========  =======  ========

Hold is the worst corner (FF), IR drop the worse rail. The partitions' runs
took 24 to 28 minutes at 11 cores while the later levels were built beside
them, and the tops' runs 110 and 93 minutes at every core, most of it in DRC on
392 of the top's 1,960 windows (the sample that the command draws). The
figures are in ``runs/signoff.csv``.

The own checks passed on both revisions. Flat timing between registers
across the levels reads +0.8 ps of setup at SS in both revisions, and
+10.1 ps (base) and +9.7 ps (ECO) of hold at FF. The levels' mean clock
arrivals stand 28.3 ps apart at SS and 23.8 ps (base) or 23.7 ps (ECO) at
FF. All 17 scan chains shift, no control output is unknown after the
resets in the RTL or the netlists, and the targets script passes. The flow
gate passes the front only because ``signoff/pending`` lists its setup of
-3.7 ps on ``cmb_data[28]`` under 16 fF.

What remains open is in ``signoff/pending``: that flow-gate row, for which a
second attempt passes the gate in a trial layout that is not yet in the
flow (``partitions-output-load.rst``), and the partitions' global-route
overflow and clock insertion targets, each missed after three attempts.

Not judged by this run: the own checks' bad inputs (``make -k checks``,
which CI runs on every landing), the hand-off views (``make views``) and the
protocol models (``make model``).
