Release 1.3 run
===============

Release 1.3 was signed off by one ``make signoff`` in a fresh clone of
commit 839f089, with an empty build folder and 4 layout threads, on
2026-12-26 from 05:25 to 06:56, and by the whole runs of the top and the
ECO top again on the same build after commit bd5a95c, from 06:56 to
08:26. Against Release 1.2 it changes:

- the RTL, after freeze: the boundary words that a flush writes take bank
  queue entries of their own, and the front's row stage chooses each bank's
  write a cycle ahead, preferring a row that points at the bank, so that it
  waits at one of the 65,536 ordered pairs of code block settings that
  ``make front-sweep`` drives, where it waited at 363 (record The front's
  wait at code block boundaries);
- the flow: the front's scan chains are ordered over 48 um tiles, and the
  front keeps the least height and widens past the plan's 122 um, so that
  the top keeps its outline;
- the top's sign-off power sources: the bump feed points generated again
  from the routed top (commit bd5a95c);
- the bench: ``qm_sweep`` costs two more pairs of Qm 8 code blocks in turn.

The target built every level of the base and the ECO revision, ran the
sign-off command once at each level of both revisions with ``--record``,
one run at a time, and ran the project's own checks on both revisions
beside them. Its steps::

    step                    start     end        min:s  verdict
    place_rdm_front         05:25:47  05:27:12     1:25  PASS
    place_rdm_slice         05:25:47  05:27:05     1:18  PASS
    synth_rdm_top           05:25:47  05:25:53     0:06  PASS
    layout_rdm_slice        05:27:07  05:29:44     2:37  PASS
    layout_rdm_front        05:27:17  05:34:53     7:36  PASS
    eco_rdm_slice           05:29:47  05:31:34     1:47  PASS
    signoff_rdm_slice       05:29:47  05:45:32    15:45  PASS
    layout_rdm_top          05:34:58  05:39:43     4:45  PASS
    eco_rdm_top             05:39:43  05:41:44     2:01  PASS
    checks_base             05:41:48  05:44:11     2:23  PASS
    checks_eco              05:44:13  05:45:44     1:31  PASS
    signoff_rdm_front       05:45:33  05:56:52    11:19  PASS
    signoff_rdm_slice.eco   05:56:54  06:12:15    15:21  PASS
    signoff_rdm_top         06:12:20  06:52:18    39:58  FAIL
    signoff_rdm_top.eco     06:52:22  06:55:47     3:25  FAIL (stopped)

The top's whole run failed one check of 29::

    ERROR ir           0 of 2 items passed, 704 s
            error drop/VDD: power.sources: ['M9', 64.903, 79.5] lies on no wire of VDD
            error drop/VSS: power.sources: ['M9', 67.503, 69.632] lies on no wire of VSS

The bump feed points in ``signoff/rdm_top.power.toml`` had been generated
from Release 1.2's top, whose M9 straps follow the partitions; with the
front 5.56 um wider they no longer lie on the straps. The ECO top's run,
which reads the same file, was stopped. ``make bumps-rdm_top`` on this
run's routed top wrote the points again (VDD on 90 bumps at 1,061 points,
VSS on 97 at 1,137; commit bd5a95c). That file is read by sign-off alone,
so no layout changes. The whole runs of the top and the ECO top were then
made again on this build, as the target makes them (``--record``, one at a
time, every core)::

    step                    start     end        min:s  verdict
    signoff_rdm_top         06:56:04  07:41:27    45:23  PASS
    signoff_rdm_top.eco     07:41:27  08:25:51    44:24  PASS

The last line of each whole run::

    SIGNOFF PASS rdm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rdm_front: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rdm_slice.eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rdm_top.eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Results
-------

=============  ================  ========  ========  =============  ========  ===============
Level          Verdict           Setup SS  Hold FF   IR drop        Power     Mutants
=============  ================  ========  ========  =============  ========  ===============
rdm_slice      PASS, 27 passed   +22.5 ps  +10.0 ps  0.28% / 0.25%  122.6 mW  29/30, 20/20
rdm_front      PASS, 27 passed   +15.4 ps  +9.8 ps   0.19% / 0.38%  128.7 mW  28/30, 19/20
rdm_slice.eco  PASS, 29 passed   +21.0 ps  +10.0 ps  0.28% / 0.25%  122.6 mW  29/30, 20/20
rdm_top        PASS, 29 passed   +1.8 ps   +12.0 ps  0.66% / 0.67%  641.2 mW  29/30, 19/20
rdm_top.eco    PASS, 30 passed   +6.3 ps   +12.0 ps  0.66% / 0.67%  641.3 mW  29/30, 18/20
=============  ================  ========  ========  =============  ========  ===============

IR drop is VDD / VSS, mutants all / control; power and IR drop are
estimates, since the SRAM's model gives only the power that its Liberty
states. ECO 1 adds 287 cells to the slice and ECO 2 adds 25 and moves 4 (29) at the top,
each within the 400 asked and proved equal to its patched RTL by the
equivalence check. ECO 2's changed paths read -150.7 ps on the new base
before its repair and +14.2 ps after it (the ECO stage's log).

The front's survivors are 11 and 105 in the descriptor unit and 19 in the
new write choice, which no simulation saw act (record The front's wait at
code block boundaries). The front's port skew at SS reads 32.6 ps against
the bound of 37.0 ps, and its worst clock slew 300.1 ps against 320 ps.
The top's worst setup path runs from the port ``llr_data[30]`` through its
input buffer and two hold cells into its ingress register, +1.8 ps at SS
(Release 1.2: +23.1 ps, on another path). The south-edge pins now span
52.2 to 670.9 um with the wider front; the path was not analysed further.
The first top run, which failed IR, read the same +1.8 ps.

``scan_en`` in shift
--------------------

The worst of the checks from ``scan_en`` to every SE pin and clock gate
test enable, from the sign-off command's shift timing tables
(``timing/shift/SS`` and ``FF``):

=============  =========  ===================================  ==================================
Level          Endpoints  Setup SS (worst end)                 Hold FF (worst end)
=============  =========  ===================================  ==================================
rdm_slice      12,404     +2,358.3 ps (ICG test enable)        +31.0 ps (SE of a FIFO entry)
rdm_front      13,137     +1,705.2 ps (SE in the bank queue)   +48.5 ps (SE in the bank queue)
rdm_slice.eco  12,404     +2,356.7 ps                          +32.0 ps
rdm_top        12,881     +1,566.4 ps (u_front/scan_en)        +49.8 ps (SE in the status counter)
rdm_top.eco    12,881     +1,567.1 ps                          +49.3 ps
=============  =========  ===================================  ==================================

The integration notes' budget (0 to 1500 ps from the scan clock's mean
arrival at the registers) is unchanged.

Own checks
----------

=========================================  ===================  ===================
Check                                      Base                 ECO revision
=========================================  ===================  ===================
Flow gate setup SS / hold FF, slice        +22.5 / +10.0 ps     +13.4 / +10.0 ps
Flow gate setup SS / hold FF, front        +6.7 / +10.2 ps      front unchanged
Flow gate setup SS / hold FF, top          +12.8 / +12.5 ps     +13.7 / +12.5 ps
Flat timing between registers, SS / FF     +6.8 / +10.0 ps      +6.8 / +10.0 ps
Flat timing with ports, shift SS           +1,557.5 ps          +1,554.1 ps
Clock arrival across levels, SS / FF       17.9 / 22.8 ps       17.9 / 22.8 ps
Scan chains                                17 shift             17 shift
Control outputs unknown after reset        none                 none
Hold cells ending at SI pins               62 / 911 / 106       62 / 911 / 106
Channels between partitions                10.48 to 11.34 um    as base
=========================================  ===================  ===================

Hold cells are given for slice, front and top, against limits of 1,405,
1,381 and 1,689. The worst flat path between registers at SS lies inside
the front, as its flow gate's +6.7 ps does.

Before and after
----------------

Release 1.2 run against this run, per level:

=============  ===============  ================  ===============  ================  ===============  ==============================
Level          Hold cells at    All hold cells    Standard cells   Power             First global     Setup SS / hold FF
               SI pins                            (um2)                              route overfl.
=============  ===============  ================  ===============  ================  ===============  ==============================
rdm_slice      62 -> 62         3,663 -> 3,663    7,051 -> 7,051   122.6 -> 122.6    1,092 -> 1,092   +22.5 / +10.0 -> +22.5 / +10.0
rdm_front      1,348 -> 911     5,020 -> 4,057    7,410 -> 8,003   128.8 -> 128.7    2,926 -> 6,467   +21.8 / +8.7 -> +15.4 / +9.8
rdm_top        106 -> 106       4,067 -> 4,203    6,856 -> 6,807   641.0 -> 641.2    12 -> 6          +23.1 / +12.2 -> +1.8 / +12.0
rdm_slice.eco  62 -> 62         3,653 -> 3,653    7,069 -> 7,069   122.6 -> 122.6    as base          +21.0 / +10.0 -> +21.0 / +10.0
rdm_top.eco    106 -> 106       4,067 -> 4,203    6,859 -> 6,810   641.1 -> 641.3    as base          +19.0 / +12.2 -> +6.3 / +12.0
=============  ===============  ================  ===============  ================  ===============  ==============================

Power is in mW at the workload, slacks in ps. The slice's routed DEF and
the ECO slice's are byte-equal to Release 1.2's. The front has 721 more
flops, and its core is 122.58 x 202.23 um (Release 1.2: 117.02 x 202.23
um), so the channel between the front and slice 0 is 10.48 um; the top's
outline, 696.654 x 278.64 um, is unchanged.

Layouts
-------

SHA-256 of the routed layouts of this run::

    115f24069ca93dd535f3ca148de73098ca4c31cd134bc3d6c0d4dd43604af420  rdm_slice/pnr/final.def
    c1b011cb593f090f24a833a5322ff13522c30f205b941ca76a816947dbcac8d1  rdm_slice/pnr/final.gds
    8f328a01fd94dd324596513f4a021efaee811e607a1f43712f1630409d8ca036  rdm_front/pnr/final.def
    988d9379f563fb605e7933b380e6dce821707d5773039e7fc9fb9b78978d3def  rdm_front/pnr/final.gds
    09673819254391f67627bb4dc6e29cede9ae5327b26f3696c319776d4e9b4587  rdm_top/pnr/final.def
    288c99b9bae9a8457e728b5813e8f94acaf81c2b0bbecf0476e61cf3f99036a0  rdm_top/pnr/final.gds
    409dfa18da5798e7f22bcf6a688c33514a403d9143580738df075cf39578ccab  eco/rdm_slice/pnr/final.def
    d494c63a11d48b3f05f5bf6f5967eb58c323135cceb1fadd131e1ee6021e365a  eco/rdm_slice/pnr/final.gds
    5ad8e0e0606af78d749f2754c50564b8c422b8c77eff5a870b3aaa2460d3874e  eco/rdm_top/pnr/final.def
    17f141174dc77baa50aa8a9369d728199b32121ff7c4ba45df16db9e184837ac  eco/rdm_top/pnr/final.gds

Not done or open
----------------

- The row stage still waits one cycle at one of the 65,536 boundaries of
  the sweep (Qm 6, E 2,304 then E 2,676), and no test covers that boundary.
- The front's mutant 19 survives; no simulation saw it change a cycle.
- The top's and the ECO top's whole runs were made again after the
  release target, on its build, with the regenerated bump file; the
  release target itself stopped at the top's IR check.
- The front's first global route overflow rose to 6,467 tracks (the list
  of open items, which is locked, gives 1,453); the detailed router
  clears it.
- The twelve bench runs take about 38 to 40 s together, at the sign-off
  command's limit of 40 s.
- Clean-clone CI runs with an empty HOME passed on commit 839f089 (34
  steps in 26 min 39 s) and on commit bd5a95c (34 steps), each at the
  lowest priority beside this run. An earlier release run and CI run of
  this session failed when the disk filled up, and were made again.
