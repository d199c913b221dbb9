Release 1.2 run
===============

Release 1.2 was signed off by one ``make signoff`` in a fresh clone of
commit 97a167a, with an empty build folder and 4 layout threads, on
2026-12-26 from 00:11 to 02:19. Against Release 1.1 it changes:

- the RTL, after freeze: a bank queue entry of the front takes its next word
  as its bank writes the old one, so the row stage no longer waits between
  code blocks of one Qm and E (record The front's wait at code block
  boundaries);
- the constraints: the shift constraints leave ``scan_en`` free, so that
  every reading of shift mode (sign-off, the flow gate, flat timing and the
  hand-off files) times it to every SE pin and clock gate test enable;
- the flow: each chain is stitched again in clock-tree order once the tree
  is built (record The scan chains in clock-tree order), a clock slew guard
  grows clock drivers on the routed wires, the front's routed repair aims
  for 5 ps of setup, and the front's clock nets inside the tree are routed
  first with a length limit (below);
- the bench: ``qm_sweep`` ends with the front's rate and cost per code
  block, which the RTL before the change fails.

The target built every level of the base and the ECO revision, ran the
sign-off command once at each level of both revisions with ``--record``,
one run at a time, and ran the project's own checks on both revisions
beside them. Every step passed::

    step                    start     end        min:s  verdict
    place_rdm_front         00:11:18  00:12:31     1:13  PASS
    place_rdm_slice         00:11:18  00:12:29     1:11  PASS
    synth_rdm_top           00:11:18  00:11:23     0:05  PASS
    layout_rdm_front        00:12:33  00:18:42     6:09  PASS
    layout_rdm_slice        00:12:33  00:15:13     2:40  PASS
    eco_rdm_slice           00:15:13  00:16:53     1:40  PASS
    signoff_rdm_slice       00:15:13  00:29:38    14:25  PASS
    layout_rdm_top          00:18:43  00:23:01     4:18  PASS
    eco_rdm_top             00:23:04  00:24:40     1:36  PASS
    checks_base             00:24:44  00:26:29     1:45  PASS
    checks_eco              00:26:29  00:28:12     1:43  PASS
    signoff_rdm_front       00:29:39  00:41:48    12:09  PASS
    signoff_rdm_slice.eco   00:41:50  00:54:21    12:31  PASS
    signoff_rdm_top         00:54:25  01:38:11    43:46  PASS
    signoff_rdm_top.eco     01:38:13  02:19:26    41:13  PASS
    15 passed, 0 failed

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
rdm_front      PASS, 27 passed   +21.8 ps  +8.7 ps   0.21% / 0.22%  128.8 mW  27/30, 19/20
rdm_slice.eco  PASS, 29 passed   +21.0 ps  +10.0 ps  0.28% / 0.25%  122.6 mW  29/30, 20/20
rdm_top        PASS, 29 passed   +23.1 ps  +12.2 ps  0.66% / 0.67%  641.0 mW  29/30, 18/20
rdm_top.eco    PASS, 30 passed   +19.0 ps  +12.2 ps  0.66% / 0.67%  641.1 mW  29/30, 18/20
=============  ================  ========  ========  =============  ========  ===============

IR drop is VDD / VSS, mutants all / control; power and IR drop are
estimates, since the SRAM's model gives only the power that its Liberty
states. ECO 1 adds 287 cells to the slice and ECO 2 adds 24 and moves 1
(25) at the top, each within the 400 asked and proved equal to its patched
RTL by the equivalence check. ECO 2's
changed paths read -103.6 ps on the new base before its repair and +13.0
ps after it (the ECO stage's log).

``scan_en`` in shift
--------------------

Each level's shift reading in sign-off now holds a setup and a hold check
from ``scan_en`` at every SE pin and clock gate test enable (the partitions'
``scan_en`` pins at the top). The worst of them, from the sign-off
command's shift timing tables (``timing/shift/SS`` and ``FF``):

=============  =========  ================================  ================================
Level          Endpoints  Setup SS (worst end)              Hold FF (worst end)
=============  =========  ================================  ================================
rdm_slice      12,404     +2,358.3 ps (ICG test enable)     +31.0 ps (SE of a FIFO entry)
rdm_front      12,408     +1,650.8 ps (SE in the buffers)   +143.8 ps (SE in the bank queue)
rdm_slice.eco  12,404     +2,356.7 ps                       +32.0 ps
rdm_top        12,881     +1,390.1 ps (u_front/scan_en)     +55.1 ps (SE in the register file)
rdm_top.eco    12,881     +1,390.2 ps                       +55.0 ps
=============  =========  ================================  ================================

The budget is that of every port in shift, 0 to 1500 ps from the scan
clock's mean arrival at the registers. At the top that arrival is 533.7 ps
after the ``clk`` edge at SS and 334.2 ps at FF (this layout's shift
constraints, read on the flow gate's extraction), which the integration
notes give to chip integration. Before this change no judged reading timed
``scan_en``: every mode held it by case analysis.

Own checks
----------

=========================================  ===================  ===================
Check                                      Base                 ECO revision
=========================================  ===================  ===================
Flow gate setup SS / hold FF, slice        +22.5 / +10.0 ps     +13.4 / +10.0 ps
Flow gate setup SS / hold FF, front        +17.1 / +10.1 ps     front unchanged
Flow gate setup SS / hold FF, top          +18.2 / +12.4 ps     +12.8 / +12.4 ps
Flat timing between registers, SS / FF     +17.2 / +10.0 ps     +12.8 / +10.0 ps
Flat timing with ports, shift SS           +1,380.8 ps          +1,379.3 ps
Clock arrival across levels, SS / FF       13.3 / 24.7 ps       13.3 / 24.8 ps
Scan chains                                17 shift             17 shift
Control outputs unknown after reset        none                 none
Hold cells ending at SI pins               62 / 1,348 / 106     62 / 1,348 / 106
=========================================  ===================  ===================

Hold cells are given for slice, front and top, against limits of 1,405,
1,381 and 1,689.

Runs that failed on the way
---------------------------

``make signoff`` of commit 55d8fff stopped at the slice::

    FAIL  design       13 of 14 items passed, 74 s
            fail bench/runs: 13 runs (at most 12)
    ERROR bench        15 of 16 items passed, 310 s
            error run/test=front_rate: the line 'FIGURE front_rate_qm2 E 2704 llrs
            35152 cycles 2210 llr_in_per_cycle 15.906 cycl' is not 'FIGURE name number'

The new rate check had been added as a thirteenth run, and its FIGURE
lines carried several fields. It now ends ``qm_sweep`` and prints one
number per FIGURE line (commit 625a88b); the top's ``lock``, ``design`` and
``bench`` checks then passed.

``make signoff`` of commit b607360 passed the slice and failed the front::

    FAIL  electrical   7 of 13 items passed, 143 s
            fail slew/func/SS: 2 pins over; worst clkbuf_2_2__f__13385_/A 0.3768 ns
            (at most 0.32), clkbuf_leaf_4__13394_/A 0.3264 ns (at most 0.32)

The front with the row-stage change had been placed differently, and the
global route took the net from the root buffer of one gated tree to its
three branch buffers round the congested M5 and M6 over the middle SRAM
columns: 430.7 um of wire for a box of 122.6 um half perimeter (a second
net, 333.6 um for 90 um). The clock slew guard had grown the root buffer
to BUFx12f, the largest in the tree's list, and the flow still read
376.0 ps. From commit b85b73f every clock net of the front whose sinks are
all tree cells (583 nets) gets a length limit of 1.5 times its half
perimeter plus 10 um before global routing, so that the router takes those
nets first. The guard then finds no clock net over 300 ps, and a trial of
the front passed sign-off's electrical, slack and clocks checks (worst
slew 311.6 ps at a hold buffer) before the release run started. The first
global route's overflow is unchanged by the limit (2,926 tracks).

Before and after
----------------

Release 1.1 run against this run, per level:

=============  ===============  ================  ===============  ================  ===============  ==============================
Level          Hold cells at    All hold cells    Standard cells   Power             First global     Setup SS / hold FF
               SI pins                            (um2)                              route overfl.
=============  ===============  ================  ===============  ================  ===============  ==============================
rdm_slice      7,027 -> 62      10,336 -> 3,663   7,516 -> 7,051   122.6 -> 122.6    873 -> 1,092     +22.0 / +13.2 -> +22.5 / +10.0
rdm_front      6,906 -> 1,348   8,887 -> 5,020    7,762 -> 7,410   128.8 -> 128.8    1,667 -> 2,926   +5.2 / +6.5 -> +21.8 / +8.7
rdm_top        8,447 -> 106     11,797 -> 4,067   7,298 -> 6,856   640.9 -> 641.0    3 -> 12          +23.0 / +10.4 -> +23.1 / +12.2
rdm_slice.eco  7,027 -> 62      10,329 -> 3,653   7,534 -> 7,069   122.6 -> 122.6    as base          +18.7 / +8.5 -> +21.0 / +10.0
rdm_top.eco    8,447 -> 106     11,797 -> 4,067   7,300 -> 6,859   641.0 -> 641.1    as base          +21.6 / +10.2 -> +19.0 / +12.2
=============  ===============  ================  ===============  ================  ===============  ==============================

Power is in mW at the workload, slacks in ps. Hold cells at SI pins fall by
99.1%, 80.5% and 98.7% (``make hold-cells``; method in the record The scan
chains in clock-tree order). The front's core area follows its synthesized
netlist at 54% starting utilization: 22,979.6 um2 against 23,001.2 in
Release 1.1, so the channel between the front and slice 0 is 10.85 um
(10.75 before); the die and every other partition are unchanged. The
slice's layout is byte-equal to that of the trial build of commit b6b9c64,
and its figures repeat.

Layouts
-------

SHA-256 of the routed layouts of this run::

    115f24069ca93dd535f3ca148de73098ca4c31cd134bc3d6c0d4dd43604af420  rdm_slice/pnr/final.def
    ecd2edd27a5282ae13231266fd782cdaccde7b8dc6f39e0beccc9d3135304904  rdm_slice/pnr/final.gds
    5c2eed0fa0ec97b4004b889941cb374af7fe7844302b94c5fa6b841f260ff18b  rdm_front/pnr/final.def
    57c5d7d1ee15add33bad99c9aacc95d289f11a2b591c16b9471d38b729367ebf  rdm_front/pnr/final.gds
    d3e9aa0ac2650d05ead5d1569f3a79c556bf298b4d57a8edc61b1025e067a9ff  rdm_top/pnr/final.def
    505a623c339f47efa9ef012fdbb472a69a17f1fa8540877139f0b0c69dd1eaa8  rdm_top/pnr/final.gds
    409dfa18da5798e7f22bcf6a688c33514a403d9143580738df075cf39578ccab  eco/rdm_slice/pnr/final.def
    ac3be3b1caaabce9f6b27a5f54ee5df0f30506af4158b8fe29e73147523ea976  eco/rdm_slice/pnr/final.gds
    a8b34e8397d5d4536eb081ca9f8f871d712c5f5a4bc2f3d3060206d750c909cb  eco/rdm_top/pnr/final.def
    0900a5f43102223d18bce4664dd09995eeffd95050de49c3a11fac90b0f31cfc  eco/rdm_top/pnr/final.gds

Not done or open
----------------

- The front's mutants check caught 27 of 30 here. Two survivors lie in the
  new row-stage rule; a bench point added after the run catches one, and
  the other changed no cycle in any simulation (record The front's wait at
  code block boundaries). The release run's bench, gatesim and mutants
  checks ran on the bench before that point. With it, on this run's
  netlists, the sign-off command's lock, design, bench and gatesim checks
  pass at all five configurations (``--only``, commit 7ff6300, 02:38 to
  03:00), the front's mutants and coverage checks pass (28 of 30, 19 of
  20), and so do the base levels' mutants and coverage checks in a
  clean-clone CI run of commit c296ee9 (34 steps in 13 min 48 s); the ECO
  levels' mutants were not run again.
- Where Qm or E changes between code blocks, the front can take up to 9
  cycles more than ceil(E / 16) + 1 at the boundary (436 of 65,536 ordered
  pairs measured). No test covers it, and the RTL was not changed again.
- The front's 1,348 hold cells at SI pins stand close to the limit of
  1,381.
- The first global route's overflow of the front rose from 1,453 (trial of
  the flow alone) to 2,926 tracks. The list of open items still gives
  1,453, since it is locked. The detailed router clears the overflow.
- E 3,202 passes the 99% intake check by less than one cycle of its
  window.
- The release run ran with a clean-clone CI run of the same commit beside
  it at the lowest priority (34 steps passed in 22 min 41 s).
