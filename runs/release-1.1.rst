Release 1.1 run
===============

Release 1.1 was signed off by one ``make signoff`` in a fresh clone of
commit 7516320, with an empty build folder and 4 layout threads, on
2026-12-25 from 02:49 to 07:25. It differs from Release 1.0 in the flow,
not in the RTL: the routed repair of the front and the top reads the
constraints again on the extracted wires, the top's clock trunk needs no
top register west of the front and ends each delay line beside its tap,
and the ECO stage reads the constraints on the extracted wires before it
measures the base (record The top and the ECO stage on changed partition
views). The target built every level of the base and the ECO revision,
ran the sign-off command once at each level of both revisions with
``--record``, one run at a time, and ran the project's own checks on both
revisions beside them. Every step passed::

    step                    start     end        min:s  verdict
    place_rdm_front         02:49:48  02:52:02     2:14  PASS
    place_rdm_slice         02:49:48  02:52:07     2:19  PASS
    synth_rdm_top           02:49:48  02:49:57     0:09  PASS
    layout_rdm_front        02:52:03  02:58:30     6:27  PASS
    layout_rdm_slice        02:52:08  02:56:39     4:31  PASS
    eco_rdm_slice           02:56:43  02:59:12     2:29  PASS
    signoff_rdm_slice       02:56:43  03:20:18    23:35  PASS
    layout_rdm_top          02:58:33  03:05:39     7:06  PASS
    eco_rdm_top             03:05:39  03:08:41     3:02  PASS
    checks_base             03:08:44  03:12:09     3:25  PASS
    checks_eco              03:12:09  03:16:02     3:53  PASS
    signoff_rdm_front       03:20:20  03:40:48    20:28  PASS
    signoff_rdm_slice.eco   03:40:51  04:05:06    24:15  PASS
    signoff_rdm_top         04:05:08  05:41:40    96:32  PASS
    signoff_rdm_top.eco     05:41:45  07:25:09   103:24  PASS
    15 passed, 0 failed

The layouts are byte-equal to those of the trial build E of that record
and of a clean-clone CI run of commit 5f13bb9 (the same MD5 for every
routed DEF, the ECO stages included). The slice and the ECO slice are
byte-equal to Release 1.0's, so their figures repeat. The last line of
each whole run::

    SIGNOFF PASS rdm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rdm_front: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rdm_slice.eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rdm_top.eco: 30 passed; not applicable: antenna, rebuilt, faults, record


=============  =======  ================  ========  ========  =======  ========
Level          Started  Verdict           Setup SS  Hold      IR drop  Power
=============  =======  ================  ========  ========  =======  ========
rdm_slice      02:56    PASS, 27 passed   +22.0 ps  +13.2 ps  0.24%    122.6 mW
rdm_front      03:20    PASS, 27 passed   +5.2 ps   +6.5 ps   0.28%    128.8 mW
rdm_slice.eco  03:40    PASS, 29 passed   +18.7 ps  +8.5 ps   0.24%    122.6 mW
rdm_top        04:05    PASS, 29 passed   +23.0 ps  +10.4 ps  0.67%    640.9 mW
rdm_top.eco    05:41    PASS, 30 passed   +21.6 ps  +10.2 ps  0.67%    641.0 mW
=============  =======  ================  ========  ========  =======  ========

Hold is the worst corner (FF), IR drop the worse rail. The tops' runs took
97 and 103 minutes, most of it in DRC on 392 of the top's windows. The ECO
top's shared the machine with a CI run and the bench's gatesim runs, both
at the lowest priority. Against Release 1.0 the front lost 3.3 ps of setup
(its routed repair now aims at the port budget that sign-off reads, and
stops at zero), and the top gained 22.6 ps of setup and lost 0.9 ps of
hold. The top's clock arrives 560.1 ps after the
edge at SS (mean), with 34.0 ps of skew and 11.7 ps of port skew, and its
worst output slew is 266 ps against 320 ps. The ECO top's change is
26 instances added plus moved, against 34 in Release 1.0.

The own checks passed on both revisions:

=========================================  ===================  ===================
Check                                      Base                 ECO revision
=========================================  ===================  ===================
Flow gate setup SS / hold FF, slice        +18.3 / +13.4 ps     +12.3 / +9.7 ps
Flow gate setup SS / hold FF, front        +0.8 / +10.0 ps      front unchanged
Flow gate setup SS / hold FF, top          +26.4 / +11.5 ps     +15.4 / +11.5 ps
Flat timing between registers, SS / FF     +0.8 / +10.0 ps      +0.8 / +9.7 ps
Clock arrival across levels, SS / FF       19.3 / 24.9 ps       19.4 / 24.9 ps
Scan chains                                17 shift             17 shift
Control outputs unknown after reset        none                 none
SLVT share, slice / front / top            3.3 / 6.9 / 1.6%     3.4 / 6.9 / 1.6%
Targets script                             pass                 pass
=========================================  ===================  ===================

The front's flow gate passes with 0.8 ps to spare, so ``signoff/pending``
holds only the partitions' global-route overflow and clock insertion rows,
each missed after three attempts.

Not judged by this run: the own checks' bad inputs (``make -k checks``,
which CI runs on every landing), the hand-off views (``make views``) and the
protocol models (``make model``). The testbench change of commit b0a2d24
(a pace case in the ``lbrm`` run) came after this run. On this run's
netlists, the changed bench passed the command's lock, design, bench and
gatesim checks at all five configurations (``--only`` runs, 05:05 to 06:20), and
its mutants and coverage checks in trial runs (record Surviving mutants and
the front's pace).
