The top and the ECO stage on changed partition views
====================================================

Release 1.0's top was built once on the views of the Release 1.0 front, and
its flow had only ever met that front. The output-register band of the
front (Output load and slew at the partitions' pins, second attempt) was put
into the flow at commit 57e6a86, so that the front's flow-gate row could
leave ``signoff/pending``, and the top and the ECO top were built again on
the new views. This record follows what broke at the top, why, and the
changes that make the top and the ECO stage hold up on a changed front.

The band in the flow (commit 57e6a86)
-------------------------------------

One ``make signoff`` in a fresh clone of commit 57e6a86, at 4 layout
threads, began at 20:46 on 2026-12-24. It was stopped at 21:57, during the
ECO slice's whole run, once the top had failed the flow gate, so that the
machine could serve the trials below. The front's routed database came out
byte-equal to the band's trial layout.

==============================  =============================================
Step (clean clone of 57e6a86)   Result
==============================  =============================================
rdm_slice whole run             SIGNOFF PASS, 27 passed, setup +22.0 ps, hold
                                +13.2 ps (the Release 1.0 slice again)
rdm_front whole run             SIGNOFF PASS, 27 passed, setup +19.7 ps, hold
                                +7.4 ps, IR 0.32%, 129.0 mW
Flow gate, base                 slice and front pass (front setup +13.0 ps);
                                the top fails setup at -14.4 ps (TNS
                                -1,652.6 ps) on the HARQ load inputs
ECO top stage                   1,779 cells added, 34 moved, 834 resized; its
                                own reading after repair -24.8 ps
Flow gate, ECO revision         the top fails setup at -12.0 ps (hwb_data)
Flat timing                     base +13.0 ps setup (SS) and +10.1 ps hold
                                (FF) between registers; ECO revision -5.6 ps
                                setup between registers (u_drain, the ECO's
                                own logic)
Scan, four-state, targets       pass on both revisions (levels 20.0 ps apart
                                at SS)
==============================  =============================================

Port budgets counted from another register
------------------------------------------

The top's port budgets count from the register nearest the mean clock
arrival (the specification, section Top port budgets). The flow reads its
constraints after the clock tree, on placement estimates, and keeps that
choice through routing: ``u_ingress.u_desc_fields.q[34]``. The flow gate
reads the constraints as sign-off does, on the extracted wires, and chose
``u_hld.u_port_data.q[0]``. On the same routed wires the first register's
clock arrives 20.7 ps earlier at SS (592.1 against 612.8 ps, late), so the
flow read the HARQ load inputs 20.6 ps better than the gate: its routed
repair ended at +6.2 ps, the gate read -14.4 ps. Reading the flow's own
constraints and then the project's again in one session on the gate's
parasitics gives +6.2 ps and -14.4 ps, so the difference lies wholly in the
choice of register. The inputs were also padded for hold against the
earlier register: in the gate's reading their hold slack at FF is 32.5 to
46.5 ps, with six or seven hold buffers on each path.

The front had shown the same mechanism on ``cmb_data[28]`` (15.5 ps). The
release top passed at +0.4 ps because its flow's and the gate's register
happened to lie close.

The routed repair at the front and the top now reads the constraints again
on the extracted wires before it repairs, and again after each repair, up
to three repairs, until the layout meets them as read
(``tools/pnr_routed_repair.tcl``, ``ROUTED_READ_SDC`` in ``tools/pnr.mk``).
One reading was not enough, since repair can move the choice to another
register and the budgets with it. In build A, with one reading, the repair
mended hold against the first choice (-24.5 ps) with hold buffers on
``hwb_data`` outputs and ended at +1.6 ps of setup, and the gate, choosing
again on the result, read -35.0 ps on those outputs. With the readings repeated the flow's last reading and the
gate agree to within 4.4 ps (build B below) or exactly (build E).

Nothing else at the front changed: with the band out again and only the
repeated reading, the front's routed repair read setup +5.4 ps and hold
-51.9 ps on the first reading and ended at +1.0 / +10.0 ps, and the flow
gate passes the front at +0.8 ps of setup under its 16 fF outputs, where it
had read -3.7 ps. Sign-off's timing on that front (``signoff run
signoff/rdm_front.toml --only timing``, 8 checks) passes with setup
+5.2 ps and hold +6.5 ps. The front has 8,887 hold buffers (8,888 before).
The slice's routed repair and the gate already agreed (+18.3 ps), and the
slice keeps its layout (byte-equal).

Two faults of the top's clock trunk
-----------------------------------

Built on the new front, the top's clock tree stopped: no ``clk`` register
of the top stood west of the front, so the west column had no sinks, and
the trunk script looked up a west tap that it could not build. How many
registers fall there is the placer's choice: 21 in the closure runs, 55 in
the run of 57e6a86, none here. The trunk now builds no west tap in that
case, the west node feeds only the trunk, and the alignment measures its
trim delays at ``reg_clk``'s tap, which has the same stages
(``flow/rdm_top/clock_trunk.tcl``, ``flow/rdm_top/post_cts.tcl``).

The next build passed the flow gate at +5.3 ps but missed the targets: the
levels stood 39.1 ps apart at SS against the project's 37 ps, with
``u_slice1`` at 603.5 ps against 564.4 to 580.9 ps for the rest. The
alignment had put ``u_slice1`` at 574.9 ps on placement estimates. Its
trunk node has two delay stages, and the delay line alternates between the
two ends of the partition's stretch of the strip starting with the farther
one, so with an odd number of runs the last stage stood a whole span from
the tap, and its 148 um run to the tap took 67.5 ps where the 66 um last
run of ``u_slice0`` took 36.7 ps (arrivals on the gate's extraction). A
delay line with an odd number of runs now starts at the nearer end, so
that every last run ends beside its tap. The front's line (four stages)
changed the same way.

The ECO stage
-------------

The ECO stage read the top's constraints before any wire was extracted, so
its choice of register was a third one. It now reads them again on the
extracted wires before it measures the base (``flow/eco/eco_layout.tcl``),
and its "before" reading then equals the flow gate's (+1.1 and +26.4 ps
in builds B and E below). The ECO slice came out byte-equal with the
change.

On build B's top the ECO 2 change itself could not be closed: its new
cells hook onto the drain's credit comparison, which that top's repair had
rebuilt into a longer chain (``u_drain.credit[5]`` through 15 cells to
``u_drain.next_zero_beats[4]``), and the changed paths read -194.4 ps. The
repair counts the deepest misses as met (the top's ``-close_reachable``,
kept in its database) and spent 897 added cells on the rest; with that
switched off it judged the paths out of reach and changed nothing. On the
final build the same change reads -65.3 ps after routing and closes with
25 cells added and 1 moved. So ECO 2's cost depends on how the base's
repair shaped the credit logic; a base built again can make it far dearer,
which no check before the ECO stage shows.

Builds
------

Each build is a trial in a worktree, with the partitions and the synthesis
taken from the clean clone of 57e6a86 where unchanged, and 4 layout
threads. "Gate" is the flow gate's setup at SS and hold at FF.

====  ===============================  ==========  ===============  =============  =========
Run   Change                           Top gate    ECO top          ECO gate       Levels SS
====  ===============================  ==========  ===============  =============  =========
57e6  band in the front's flow         -14.4 /     1,779 added,     -12.0 / +12.8  20.0 ps
                                       +8.4 ps     34 moved
A     band; top reads once             -35.0 ps    not run          not run        not read
B     band; top reads up to 3 times    +1.1 /      897 added,       -102.5 /       not read
                                       +10.1 ps    627 moved        +10.0 ps
C     no band; front and top read      stopped in  -                -              -
      up to 3 times                    the tree
D     C and no west tap                +5.3 /      24 added,        not run        39.1 ps
                                       +13.0 ps    8 moved
E     D and the delay lines' order     +26.4 /     25 added,        +15.4 /        19.3 ps
                                       +11.5 ps    1 moved          +11.5 ps
====  ===============================  ==========  ===============  =============  =========

Build E is the state of commit deaac1b, whose only other changes are
comments. On it every own check passes on both revisions: the flow gate at
every level (front +0.8 ps, slice +18.3 ps setup), flat timing between
registers +0.8 ps setup at SS and +10.0 ps (base) and +9.7 ps (ECO) hold at
FF, the scan shift of all 17 chains, the four-state runs, and the targets
(levels 19.3 ps apart at SS and 24.9 ps at FF). The top carries 11,797 hold
buffers, against 10,719 in Release 1.0.

Open
----

A CI run of a clean clone of commit deaac1b (33 steps passed, 24.5
minutes at nice 19 beside the top's run below) built every level and the
ECO top byte-equal to build E.

No ``make signoff`` has yet been run on commit deaac1b or later. The whole
sign-off command was run on build E's top alone, from 22:52 to 00:30 on
2026-12-24, without the partitions' whole runs in that build folder:

::

    FAIL  levels       0 of 2 items passed, 0 s
            fail rdm_front: no run of its own has judged this GDS; see 'signoff help levels'
            fail rdm_slice: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       14 of 16 items passed, 0 s
            fail power_mw: 21.626, recorded as 641.02 (within 12.8)
            fail setup_slack_ns: 0.022957, recorded as 0.000396 (within 0.0148)
    SIGNOFF FAIL rdm_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The other 28 checks passed: setup +23.0 ps and hold +10.4 ps (FF), port
skew 11.7 ps, clocks, electrical, DRC on 392 windows, LVS, goals. Levels
needs the partitions' own runs on the same GDS, and the record compares
with Release 1.0's recorded figures, so neither can pass in a run of the
top alone. Without those runs the command counts the partitions' power only
as their Liberty states it (21.6 mW in all, against 641.0 mW in Release
1.0), so its IR drop of 0.34% is not comparable with the release's 0.67%.
The ECO top's whole run on build E, from 00:31 to 02:15 on 2026-12-25,
likewise alone, passed 26 checks (setup +21.6 ps, hold +10.2 ps, frozen,
the goal of at most 400 ECO instances at 26, DRC on 392 windows, LVS) and
failed power, IR drop and levels with "macro.report: there is no file
build/signoff/rdm_slice.eco/report.json", its IR goal for want of that
figure, and record against Release 1.0's figures (26 instances against 34,
setup +21.6 ps against +0.3 ps).
The front's and the ECO slice's whole runs were not repeated, since the ECO
slice is byte-equal to Release 1.0's and the front changed only in its
routed repair.
