Release 1.4 run
===============

Release 1.4 was signed off in two parts on one build, with an empty build
folder at the start and 4 layout threads. One ``make signoff`` in a fresh
clone of commit 9781389, on 2026-12-26 from 09:35, built every level and
signed off the slice, the front and the ECO slice, and its top run failed
the port skew check. That run was stopped, the top's flow was mended
(commit e2ca351), and the top and the ECO top were laid out again on the
same build, with the own checks of both revisions and the whole runs of the
top and the ECO top, as the target makes them, from 11:14 to 12:43. Against
Release 1.3 it changes:

- the RTL, after freeze: the front's write choice no longer prefers a row
  that is in its head word, so that the row stage waits at none of the
  65,536 ordered pairs of code block settings that ``make front-sweep``
  drives, where it waited at one (record The front's wait at code block
  boundaries, third change);
- the flow: the scan stitch follows a buffer that feeds both a chain's last
  flop's function and its way to ``scan_out``, which the top's new
  placement gave chain 12 (commit 589d2e1), and the top takes single delay
  buffers out of the clock tree above port registers that lag the port
  registers' mean arrival (commit e2ca351, below);
- the top's sign-off power sources: the bump feed points generated again
  from the routed top with the front one site wider (commit 9781389);
- the bench: ``qm_sweep`` costs Qm 6 code blocks of E 2,688 and 3,060 in
  turn, and ``make front-sweep`` allows no waiting boundary.

The release target's steps, on commit 9781389::

    step                    start     end        min:s  verdict
    place_rdm_front         09:35:24  09:36:32     1:08  PASS
    place_rdm_slice         09:35:24  09:36:23     0:59  PASS
    synth_rdm_top           09:35:24  09:35:29     0:05  PASS
    layout_rdm_slice        09:36:24  09:38:31     2:07  PASS
    layout_rdm_front        09:36:34  09:42:23     5:49  PASS
    eco_rdm_slice           09:38:35  09:39:58     1:23  PASS
    signoff_rdm_slice       09:38:35  09:54:59    16:24  PASS
    layout_rdm_top          09:42:25  09:47:16     4:51  PASS
    eco_rdm_top             09:47:20  09:49:20     2:00  PASS
    checks_base             09:49:20  09:51:31     2:11  PASS
    checks_eco              09:51:35  09:53:45     2:10  PASS
    signoff_rdm_front       09:55:01  10:12:17    17:16  PASS
    signoff_rdm_slice.eco   10:12:22  10:30:37    18:15  PASS
    signoff_rdm_top         10:30:38  11:13         stopped after FAIL clocks

The steps made again on the same build at commit e2ca351::

    step                    start     end        min:s  verdict
    layout_rdm_top          11:14:22  11:17:30    3:08  PASS
    eco_rdm_top             11:17:32  11:18:47    1:15  PASS
    checks_base             11:18:47  11:20:47    2:00  PASS
    checks_eco              11:20:47  11:22:44    1:57  PASS
    signoff_rdm_top         11:18:47  12:01:54   43:07  PASS
    signoff_rdm_top.eco     12:01:55  12:43:13   41:18  PASS

The last line of each whole run::

    SIGNOFF PASS rdm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rdm_front: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rdm_slice.eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rdm_top.eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's port skew
-------------------

The first top run passed every check it reached but one::

    FAIL  clocks       14 of 16 items passed, 1002 s
            fail port_skew/func/SS/clk: 0.055524 ns (at most 0.037035), u_hwb_port.count[3]$_DFF_P_/CLK at 0.6093, mean 0.5538; 6 of 1065 port registers over
            fail port_skew/func/TT/clk: 0.044168 ns (at most 0.037035), u_hwb_port.count[3]$_DFF_P_/CLK at 0.4678, mean 0.4236; 6 of 1065 port registers over

The six registers are ``u_hwb_port``'s ``count`` and ``slot_free``, which
``hwb_ready`` feeds, in the strip along the south edge. They hang from one
leaf of slice 2's tap, at the end of a chain of single buffers that the
tree builder used to balance the tap's free branch against its gated one,
and the chain's last buffer drove a 41 um wire down to the strip. On the
tree stage's placement estimates they already lagged the port registers'
mean by about 52 ps. Release 1.3's top had passed this check.

After the clock alignment at the tree stage, the top now finds the port
registers (those that a data input reaches or that reach a data output),
and above each leaf whose registers lag their mean arrival at SS by over
25 ps it takes out the single buffer that drives that leaf alone, up to
four times, before the repair behind the tree and before routing
(``flow/rdm_top/port_clock.tcl``). Here it took out one buffer, and the
leaf hangs from the chain's previous stage::

    Port clocks round 0: 1122 port registers, mean 551.7 ps at SS, 1 leaves lag by over 25 ps
    Port clocks: clkbuf_leaf_4_clk_tap_slice2_net now hangs from clknet_9_0_0_clk_tap_slice2_net, without clkbuf_10_0__f_clk_tap_slice2_net

================================  ==================  ==================
Top                               First run           Run again
                                  (9781389)           (e2ca351)
================================  ==================  ==================
Port skew SS / TT / FF            55.5 / 44.2 / n.r.  32.1 / 26.8 / 22.6
Latest port register at SS        0.609 ns            0.582 ns
Setup SS / hold FF at sign-off    +3.0 / n.r.         +8.5 / +8.5
Flow gate setup SS / hold FF      +5.7 / +10.2        +8.5 / +10.3
First global route overflow       2                   1
ECO 2 added plus moved            38                  34
================================  ==================  ==================

The first run's setup is the sign-off command's timing checks alone
(``--only timing``) on the same layout in a working build; that run was
stopped before its hold figure was read. n.r. is not read. The first run
passed every other check that it reached, up to LVS; its DRC check had not
ended when it was stopped.

Results
-------

=============  ================  ========  ========  =============  ========  ===============
Level          Verdict           Setup SS  Hold FF   IR drop        Power     Mutants
=============  ================  ========  ========  =============  ========  ===============
rdm_slice      PASS, 27 passed   +22.5 ps  +10.0 ps  0.28% / 0.25%  122.6 mW  29/30, 20/20
rdm_front      PASS, 27 passed   +10.7 ps  +9.5 ps   0.20% / 0.24%  129.3 mW  28/30, 19/20
rdm_slice.eco  PASS, 29 passed   +21.0 ps  +10.0 ps  0.28% / 0.25%  122.6 mW  29/30, 20/20
rdm_top        PASS, 29 passed   +8.5 ps   +8.5 ps   0.67% / 0.67%  641.5 mW  29/30, 18/20
rdm_top.eco    PASS, 30 passed   +9.1 ps   +8.7 ps   0.67% / 0.67%  641.5 mW  29/30, 18/20
=============  ================  ========  ========  =============  ========  ===============

IR drop is VDD / VSS, mutants all / control; power and IR drop are
estimates, since the SRAM's model gives only the power that its Liberty
states. ECO 1 adds 287 cells to the slice and ECO 2 adds 24 and moves 10
(34) at the top, each within the 400 asked and proved equal to its patched
RTL by the equivalence check. ECO 2's changed paths read -85.8 ps on the
new base before its repair and +10.9 ps after it (the ECO stage's log).

The front's survivors are 11 and 105 in the descriptor unit, as before, and
23 in the write choice: bit 1 of the constant in ``word_q[r][2:0] ==
3'(j)`` inverted for bank 6 and row 1, the change that Release 1.3 drew as
19. Applied by hand to a copy of the RTL, it gave the same cycle counts as
the RTL at every one of the 65,536 boundaries of the sweep; no test catches
it. The top's survivors are 26, 97 and 102, the clock gate, merge chain and
slice control mutants of the record Surviving mutants and the front's pace
(102 is that record's 101). The front's port skew at SS reads 34.2 ps
against the bound of 37.0 ps (Release 1.3: 32.6 ps), and its worst clock
slew 293.8 ps against 320 ps.

``scan_en`` in shift
--------------------

The worst of the checks from ``scan_en`` to every SE pin and clock gate
test enable, from the sign-off command's shift timing tables
(``timing/shift/SS`` and ``FF``):

=============  =========  ===================================  ==================================
Level          Endpoints  Setup SS (worst end)                 Hold FF (worst end)
=============  =========  ===================================  ==================================
rdm_slice      12,404     +2,358.3 ps (ICG test enable)        +31.0 ps (SE of a FIFO entry)
rdm_front      13,137     +2,105.8 ps (ICG test enable)        +31.4 ps (SE in the LLR FIFO)
rdm_slice.eco  12,404     +2,356.7 ps                          +32.0 ps
rdm_top        12,881     +1,762.5 ps (u_front/scan_en)        +40.7 ps (SE in the dispatcher)
rdm_top.eco    12,881     +1,763.1 ps                          +40.9 ps
=============  =========  ===================================  ==================================

The integration notes' budget (0 to 1500 ps from the scan clock's mean
arrival at the registers) is unchanged.

Own checks
----------

The own checks of the build made again at commit e2ca351:

=========================================  ===================  ===================
Check                                      Base                 ECO revision
=========================================  ===================  ===================
Flow gate setup SS / hold FF, slice        +22.5 / +10.0 ps     +13.4 / +10.0 ps
Flow gate setup SS / hold FF, front        +5.7 / +10.1 ps      front unchanged
Flow gate setup SS / hold FF, top          +8.5 / +10.3 ps      +10.5 / +10.5 ps
Flat timing between registers, SS / FF     +5.7 / +10.0 ps      +5.7 / +10.0 ps
Flat timing with ports, SS / FF            -3.4 / +8.9 ps       -1.2 / +9.0 ps
Flat timing with ports, shift SS           +1,742.6 ps          +1,742.7 ps
Clock arrival across levels, SS / FF       12.7 / 23.9 ps       12.8 / 23.9 ps
Scan chains                                17 shift             17 shift
Control outputs unknown after reset        none                 none
Hold cells ending at SI pins               62 / 815 / 83        62 / 815 / 83
Channels between partitions                10.37 to 11.34 um    as base
=========================================  ===================  ===================

Hold cells are given for slice, front and top, against limits of 1,405,
1,381 and 1,689. The worst flat path between registers at SS lies inside
the front, as its flow gate's +5.7 ps does. Flat timing judges the paths
between registers. With the ports, its worst path at SS in the base runs
from the input port ``dec_credit_count[10]`` into the top's decoder port
register (``u_dec_port.credit_value[10]``), -3.4 ps, where the top's
sign-off, timing the top against the partitions' views, reads at least
+8.5 ps on every path. On the first top layout of this release, flat
timing read -7.2 ps on ``llr_data[115]`` into the ingress register, which
sign-off's timing checks read +4.6 ps, and the flat netlist gave the
register that the port budgets count from 8.7 ps more clock latency. The
path of this run was not analysed further.

Before and after
----------------

Release 1.3 run against this run, per level:

=============  ===============  ================  ===============  ================  ===============  ==============================
Level          Hold cells at    All hold cells    Standard cells   Power             First global     Setup SS / hold FF
               SI pins                            (um2)                              route overfl.
=============  ===============  ================  ===============  ================  ===============  ==============================
rdm_slice      62 -> 62         3,663 -> 3,663    7,051 -> 7,051   122.6 -> 122.6    1,092 -> 1,092   +22.5 / +10.0 -> +22.5 / +10.0
rdm_front      911 -> 815       4,057 -> 3,808    8,003 -> 8,029   128.7 -> 129.3    6,467 -> 6,969   +15.4 / +9.8 -> +10.7 / +9.5
rdm_top        106 -> 83        4,203 -> 3,397    6,807 -> 6,742   641.2 -> 641.5    6 -> 1           +1.8 / +12.0 -> +8.5 / +8.5
rdm_slice.eco  62 -> 62         3,653 -> 3,653    7,069 -> 7,069   122.6 -> 122.6    as base          +21.0 / +10.0 -> +21.0 / +10.0
rdm_top.eco    106 -> 83        4,203 -> 3,397    6,810 -> 6,745   641.3 -> 641.5    as base          +6.3 / +12.0 -> +9.1 / +8.7
=============  ===============  ================  ===============  ================  ===============  ==============================

Power is in mW at the workload, slacks in ps. The slice's routed DEF and
the ECO slice's are byte-equal to Release 1.3's. The front has the same
12,998 flops and 157 more cells, and its core is 122.688 x 202.23 um
(Release 1.3: 122.58 x 202.23 um), so the channel between the front and
slice 0 is 10.37 um; the top's outline, 696.654 x 278.64 um, is unchanged.
The layouts of this build are the same, byte for byte, as those of a trial
build of the same commits in the working tree.

Layouts
-------

SHA-256 of the routed layouts of this run::

    115f24069ca93dd535f3ca148de73098ca4c31cd134bc3d6c0d4dd43604af420  rdm_slice/pnr/final.def
    0015830f9ee18ecdf6bc7e453c637993181fc5d7c0e5ad925332e5044b69b02d  rdm_slice/pnr/final.gds
    caee9d31cf098bcc590a8155529876201c5882e765f30faefdd33a42009127b0  rdm_front/pnr/final.def
    4332338b5a0b46543a5e50b67c8b3dec8372eed0f24a6b1f78bf3dfb30a3b5ce  rdm_front/pnr/final.gds
    b2ca826cf3326dfa538d85d56e3a831ef2cafeab245a9281756d052b5abbd8c8  rdm_top/pnr/final.def
    8191b9b209241b99e5fd3234daa82d4732f75d0c5b0dfa79e1dcd31acf4b0416  rdm_top/pnr/final.gds
    409dfa18da5798e7f22bcf6a688c33514a403d9143580738df075cf39578ccab  eco/rdm_slice/pnr/final.def
    977ec7ff581d1180d01ecfa1e6f6edf84880a9cf3a59a818bf72a28ac64bed71  eco/rdm_slice/pnr/final.gds
    f3a330c7ddaada013c07978085376eefe185bbac8546fa50bda837bb1d769732  eco/rdm_top/pnr/final.def
    42d6768b98b73c6cda8e10b56017324ba3ded23fd5e2b4938fe163739791d213  eco/rdm_top/pnr/final.gds

Not done or open
----------------

- The release target did not run whole: its top run failed port skew, and
  the top, the ECO top, the own checks and the two top runs were made again
  on its build after the flow's mend.
- The front's survivor 23 (Release 1.3's 19) is not caught; no test was
  found that it changes.
- Flat timing reads -3.4 ps at SS on the input port path from
  ``dec_credit_count[10]``; the check judges only paths between registers.
- The front's port skew at SS, 34.2 ps, and the top's, 32.1 ps, lie within
  5 ps of their bound of 37.0 ps.
- The front's first global route overflow is 6,969 tracks (the list of
  open items, which is locked, gives 1,453); the detailed router clears it.
- Clean-clone CI with an empty HOME passed on commit e2ca351 (34 steps,
  12:43 to 12:57, at the lowest priority). The commits after it change
  documents and records only.
