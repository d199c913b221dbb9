The front's wait at code block boundaries
=========================================

Three RTL changes after freeze mend the row stage's waits at code block
boundaries. The first covers runs of code blocks of one Qm and E, the second
code blocks whose Qm or E changes, and the third the last boundary that the
second left.

First change: code blocks of one Qm and E
-----------------------------------------

In ``rtl/front/rdm_front_rows.sv`` (the rule) and a comment in
``rtl/front/rdm_front_slots.sv`` (commit c2b77de).

Symptom
~~~~~~~

At Qm 2 and the full demapper rate the front took one or two cycles more
than ceil(E / 16) + 1 for each code block. Sixteen back-to-back Qm 2 code
blocks (base graph 2, Zc 64, Ncb 3,200, new data, decoder and HARQ store
never limiting) gave, from the fourth code block on:

=======  ===========================  ==================
E        Cycles per code block        LLRs per cycle
=======  ===========================  ==================
2,704    171 (interface bound 170)    15.813
3,202    204.08 (bound 202)           15.690
=======  ===========================  ==================

Both fall under 99% of 16 LLRs per cycle (15.84). Qm 4, 6 and 8 already met
the bound at every size measured.

Cause
~~~~~

Each bank queue holds one entry per row. The row stage waited while the
entry of a word's row and bank was taken, from the cycle after the word was
emitted until the bank write was granted, on the reasoning that a row sends
a bank at most one word in 4 Qm cycles. At Qm 2 every row emits a word in
every cycle, and at a code block boundary the reasoning fails. With E 2,704
row 0 ends at word 168 in bank 0 and row 1 at word 337 in bank 1; one cycle
later the next code block's start points load, and its first beat sends
row 0's word 0 to bank 0 and row 1's word 169 to bank 1 while both entries
are still taken, so the beat waits a cycle. Where the rows end inside a
word (E 2,690, 3,202), the flush writes both boundary words to one bank in
the start cycle, and the first beat waits behind them as well.

Fix
~~~

A word written to the queue in cycle c reaches its entry at the edge that
ends cycle c + 1, and the bank reads a granted entry in the cycle of its
grant. An entry can therefore take a new word in cycle c whenever, at the
edge that ends c, it holds no word or holds the bank's lowest busy row,
whose word the bank writes in cycle c + 1, before the new word overwrites
it. The row stage now computes each bank's occupancy after that edge (the
busy entries less the one granted now, plus the writes under way) and
marks as taken only the entries with a lower busy row in front of them.
Row 0's entries are never taken. Both boundary cases are covered: the
entry of a row's last word and of a flushed boundary word are each free
for the next code block's word as their bank writes them.

A first trial that freed an entry only in the cycle of its own grant
removed the wait at E 2,704 but not behind the flushed boundary words.

Test
~~~~

The bench's ``qm_sweep`` run ends with the front's rate (task
``run_front_rate``, in that run because the sign-off command allows the
bench twelve runs). It drives the case above at E 2,704 and 3,202, prints
``FIGURE front_rate_qm2_e2704`` and ``front_rate_qm2_e3202``, and fails
below 15.84 LLRs per cycle. It also drives 12 back-to-back
code blocks at 27 (Qm, E) points near E 2,700 (Qm 2 at every even residue
of E modulo 16, Qm 4, 6 and 8 at the residues their E allows) and fails
where eight code blocks in steady state take more than ceil(E / 16) + 1
cycles each. On the RTL before the change the run fails with 11 failures,
in both the two-state and the four-state simulator; after it, it passes in
both revisions (the ECO revision on the patched copy) and both simulators:

======================  =====================  ==================
Point                   Before                 After
======================  =====================  ==================
Qm 2, E 2,704           15.813 LLRs/cycle      15.906
Qm 2, E 3,202           15.690                 15.845
Qm 2, E 2,690 to 2,700  172 cycles per block   170 (bound 170)
Qm 2, E 2,704           171                    170 (bound 170)
Qm 2, E 2,706, 2,718    172                    171 (bound 171)
Qm 4, 6 and 8           at the bound           at the bound
======================  =====================  ==================

Every point now sits exactly on the bound, so one more cycle in a window
fails the run. E 3,202 passes the 99% check by less than one cycle over its
window (2,627 cycles against 2,627.5). The runs cover Zc 64, Ncb 3,200,
new data and peers that never limit; other settings were not measured.
The existing runs ``back_to_back``, ``qm_sweep``, ``workload`` and
``backpressure`` pass on the changed RTL.

Surviving mutants
~~~~~~~~~~~~~~~~~

The release run's mutants check on the front (27 of 30, 19 of 20 in
control) left two survivors in the new rule, besides 11 and 107 of the
record Surviving mutants and the front's pace:

- 13: bank 3's ``slot_busy[j] - 8'd1`` becomes ``- 8'd0``, so the entry that
  bank 3 writes in the cycle still counts as held. A monitor that evaluated
  the mutated rule on the unchanged RTL over all 65,536 ordered pairs of
  (Qm, E / Qm modulo 64), with E from 2,048 to 2,682, saw it act at 22
  boundaries, all of one kind. At Qm 4 with E 2,424 the flush writes the
  boundary words of rows 0 and 2 to bank 3; a following E 2,352 starts row
  2 in bank 3, and row 2 fills that word in the cycle in which the bank
  writes row 0's. The rule lets row 2 go on, and the mutant makes it wait a
  cycle. The cost check now also alternates Qm 4 code blocks of E 2,424
  and 2,352 (limit 1,205 cycles for eight code blocks): the RTL takes
  1,205, mutant 13 1,209 (the run fails), and the RTL before the change
  1,213.
- 21: ``write_bank[r] == 3'(j)`` stuck at 1 for bank 6 and row 4, so bank
  6's row-4 entry counts as pending after every write of row 4. It can
  delay only a row above 4 writing bank 6 in the cycle after a row-4 write
  while that entry blocks it, and by the bank timing of the rule no code
  block end leaves bank 6 that deep. The mutated RTL gave the same code
  block start cycles as the RTL over the 65,536 pairs, 24,064 alternating
  long and short code blocks and 6,000 random ones with the demapper
  offering a beat in 90% and 70% of cycles. That is simulation and
  reasoning, not a proof; no test catches it.

The front's lock, design, bench, mutants and coverage checks with the new
point (``--only``, commit bbc2dab, after the release run) pass: 28 of 30
mutants caught (was 27) and 19 of 20 in control, with survivors 11, 21 and
107. The release run's bench, gatesim and mutants checks ran on the bench
before this point.

Layout
~~~~~~

The change went into the front's layout and the top's with the rest of the
repair (the top reads the front's new views), together with the shift
constraints that now time ``scan_en``. In the release run the front signs
off with setup +21.8 ps at SS and hold +8.7 ps at FF, and 1,348 hold cells
end at SI pins (limit 1,381); the record Release 1.2 run has the rest.

Second change: code blocks of mixed settings
--------------------------------------------

A second RTL change after freeze, in ``rtl/front/rdm_front_rows.sv``,
``rdm_front_slots.sv`` and ``rdm_front.sv`` (commit 8488579), with the flow
setting that its layout needed (commit 58191c4).

Symptom
~~~~~~~

The first change covers runs of code blocks of one Qm and E. Where Qm or E
changed between code blocks, the row stage still waited. ``make
front-sweep`` measures it: the bench's ``pair_sweep`` test drives the least
de Bruijn sequence of order 2 over the 256 settings of (Qm, E / Qm modulo
64), so that every ordered pair of settings meets once at a boundary, back to
back at the full demapper rate (base graph 2, Zc 64, Ncb 3,200, new data,
decoder and HARQ store never limiting; E = Qm (b + v) with b = 1,152, 576,
384 and 256 for Qm 2, 4, 6 and 8, so E runs from 2,048 to 2,682). A monitor
bound into the row stage sorts every cycle that neither takes a beat nor
loads a code block's start points, and ``scripts/front_sweep.py`` charges
the cycles to the boundary before the code block. On the RTL of Release 1.2
the row stage waited on a taken queue entry at 363 of the 65,536
boundaries, for up to 5 cycles.

Cause
~~~~~

Two mechanisms, seen in the monitor's cycle traces:

- Boundary words crowd one bank. Where E / Qm is just above a multiple of
  64, every row starts in the same bank and lane, so the flush writes all
  boundary words into one bank, each into the entry of its row. With Qm 8
  and E 2,056 that is seven words in bank 0, which the bank writes one a
  cycle. A following Qm 6 code block of E 2,682 starts rows 1 to 5 in
  bank 0 four cycles later, where rows 3 to 5 found their entries still
  holding boundary words, and waited 5 cycles.
- All rows end in one bank together. Where E / Qm is a multiple of 64
  (Qm 8, E 2,048), every row's last word goes to bank 7 in the same beat.
  The bank wrote the lowest row first, so row 7's word waited 7 cycles. A
  following E 2,112 starts row 7 in bank 7, and its first word waited
  3 cycles for that entry.

Fix
~~~

The flush now writes eight entries of its own in the bank queues, one for
each boundary word, with its bank. A bank writes a boundary word in a cycle
in which it has no row word. A flush waits while an entry that it needs
still holds a word, which only code blocks of a few beats can meet.

The row stage now chooses each bank's write for the next cycle and passes it
to the queues as a register (``slot_grant``): the lowest busy row whose row
points at that bank (its current word lies in the bank), or else the lowest
busy row. A row that comes back to a bank where its old word still waits
thus has that word written first. The entry rule of the first change is
kept with this choice: an entry takes a new word when, after the next edge,
it is empty or holds the word that the bank writes in the cycle after.

Each half alone leaves about 31 boundaries that wait (``make front-sweep``
on scratch copies with one half each): the boundary entries alone 31, up to
3 cycles, all after code blocks whose rows end in one bank together; the
write choice alone 32, up to 3 cycles, after flushes into one bank. Both
together leave one:

================================  ==========  ==========
RTL                               Boundaries  Worst wait
                                  that wait   (cycles)
================================  ==========  ==========
Release 1.2                       363         5
Boundary entries alone            31          3
Write choice alone                32          3
Both (commit 8488579)             1           1
================================  ==========  ==========

The remaining boundary is Qm 6, E 2,304 then E 2,676: three rows point at
bank 7 with old words in it at once, and the bank writes one a cycle, so one
row waits a cycle. Choosing among them by which row completes its word
first would need the next beat's counts a cycle early. ``make front-sweep``
allows one boundary (``FRONT_SWEEP_LIMIT``) and fails above it; on Release
1.2's RTL it fails with 363. It runs outside CI, in 2 min 40 s as eight
parts side by side.

The change adds 721 flops (boundary entries 584, their busy bits 64, the
write choice 64, the rest 9) and 3,310 cells in synthesis (30,955 ->
34,265), and synthesis estimated the clock met with 0 ps to spare (5 ps
before).

Test
~~~~

The bench's ``qm_sweep`` run costs two more pairs of code blocks in turn,
both at Qm 8, eight code blocks each against their bounds (the limits are
ceil(E / 16) + 1 for each, plus one edge):

====================  ================  ================
RTL                   E 2,048 / 2,112   E 2,056 / 2,048
                      (limit 1,049)     (limit 1,037)
====================  ================  ================
Release 1.2           1,061             1,049
Boundary entries      1,061             1,037
Write choice          1,049             1,049
Both                  1,049             1,037
====================  ================  ================

The first pair needs the write choice, the second the boundary entries; no
single pair of the sweep fails both halves. Both points pass in the
two-state and the four-state simulator and in the ECO revision, and sit on
their limits, so one more cycle fails them. The monitor counted no cycle
without a beat at either point, so the cost comes from the row stage alone.
The twelve runs take about 38 s together. The remaining boundary has no
test, since it would fail.

Surviving mutants
~~~~~~~~~~~~~~~~~

The front's mutants check in CI of commit 58191c4 caught 28 of 30 (19 of 20
in control). Besides 11 and 105 of the descriptor unit, one survivor lies in
the new write choice:

- 19: in ``word_q[r][2:0] == 3'(j)`` bit 1 of the constant is inverted for
  bank 6 and row 1, so bank 6 prefers row 1's word when row 1 points at bank
  4 instead of 6. A sweep with the mutant applied by hand gave the same
  result as the RTL at every boundary, and a monitor that computed the
  mutant's choice for bank 6 beside the RTL's never saw them differ over the
  sweep, 1,200 random code blocks of mixed sizes, 16,000 code blocks of E up
  to 128, 127,488 code blocks chosen to point row 1 at bank 4 or 6 after
  every setting, and eight ``random`` runs. Within a code block row 1's word
  in bank 6 waits only behind row 0's and is written before row 1 can point
  at bank 4 or 6; at a code block's end rows 0 and 1 finish a word in the
  same last beat only where E / Qm is a multiple of 64, and then in bank 7.
  That is simulation and reasoning, not a proof; no test catches it.

Not charged to the row stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sweep also counts cycles in which the row stage had no beat (53
boundaries, up to 7 cycles, the same before and after). They fall where a
small code block (Qm 8, E 2,048 to 2,096) follows a large one: the read of
the large code block had not ended when the small one was written, so the
next code block found no free buffer. That is the specification's front
condition, taken between two code blocks of different sizes.

Layout
~~~~~~

The boundary entries and their clock gates raised the front's hold cells at
SI pins over their limit. A trial layout of the changed front (4 threads,
its own build folder) with the scan chains in clock-tree order over 32 um
tiles ended with 1,607 (limit 1,381; Release 1.2 1,348), most of the rise on
the bank queue entries (957 -> 1,099) and the new boundary entries (105).
With tiles of 48 um, the trial of the same order that gave 678 before, the
same netlist ended with 835:

=====================  ==========  =========  ==========  ===================  ===============
Trial                  Chains      First GR   Hold cells  Sign-off timing      Outline
                       (mm)        (tracks)   at SI       (setup / hold, ps)   (um)
=====================  ==========  =========  ==========  ===================  ===============
32 um tiles            61.1        3,564      1,607       +10.1 / +9.2         121.99 x 203.31
48 um tiles            68.0        5,976      835         +14.3 / +9.2         121.99 x 203.31
48 um, least height    64.8        6,467      911         +15.4 / +9.8         122.58 x 202.23
=====================  ==========  =========  ==========  ===================  ===============

The sign-off figures are the command's timing and electrical checks alone
(``--only timing,electrical``), which every trial passed. The flow now uses
48 um tiles for the front. The first global route's overflow grows, which
the detailed router cleared; it is an open item already (tb/pending).

The first two trials kept the plan's width of 122 um, so the larger netlist
made the front taller, and the release run begun on commit 58191c4 took the
top's outline to 699.354 x 279.72 um, against the 696.654 x 278.64 um fixed
at RTL freeze. That run was stopped after its first whole sign-off run. The
front now keeps the least height and widens past the plan's width (commit
7b315e8): 122.58 x 202.23 um against Release 1.2's 117.02 x 202.23 um, and
the top keeps its outline.

Third change: rows in their head word
-------------------------------------

A third RTL change after freeze, in ``rtl/front/rdm_front_rows.sv`` (commit
15e1839), with a scan stitch mend that the top's new layout needed (commit
589d2e1).

Symptom
~~~~~~~

After the second change the sweep still showed one boundary at which the
row stage waited a cycle, Qm 6 with E 2,304 then E 2,676. It comes at every
change from a Qm 6 code block whose E / 6 is a multiple of 64 to one whose
E / 6 is 62 modulo 64. Qm 6 code blocks of E 2,688 and 3,060 in turn took
363 cycles a pair (15.835 LLRs per cycle) against 169 + 193 = 362.

Cause
~~~~~

Where E / 6 is a multiple of 64 every row ends on a whole word in bank 7,
so at the boundary bank 7 holds the last words of all six rows. In the next
code block rows 1, 2 and 3 start inside words of bank 7. Their head parts go
to the boundary words and never to bank 7, but while they are in their head
word their pointers name bank 7, and the write choice preferred them, so
bank 7 wrote their old words first. Row 4 starts on a whole word of bank 7
and completed it in the third cycle of the code block, while its old word
still waited behind row 3's, so the row stage waited a cycle.

Fix
~~~

A row in its head word is left out of the write choice's preference. The
bank then writes the old word of the lowest row that will write it next,
and rows in their head word wait their turn with the rest. The change adds
no flop (12,998 registers in synthesis, as before) and 157 cells (34,265 ->
34,422).

Sweep
~~~~~

``make front-sweep`` now allows no waiting boundary (``FRONT_SWEEP_LIMIT``
0, commit e62f28f) and passes:

=========================  ==========  ==========
RTL                        Boundaries  Worst wait
                           that wait   (cycles)
=========================  ==========  ==========
Second change (8488579)    1           1
Third change (15e1839)     0           0
=========================  ==========  ==========

The sweep's other counts are unchanged: 53 boundaries in which the row
stage had no beat (up to 7 cycles), and 80 in which the flush cycle passed
without the next code block's first beat (one cycle each). A scratch
monitor bound into the cutter, outside the repository, counted the cycles
in which a legal descriptor waited for a free buffer. At every one of the
80 boundaries the row stage's lost cycles (no beat plus that flush cycle)
equal the cutter's buffer wait for the code block after it, 1 to 8 cycles,
and no other boundary has a buffer wait. All 80 are Qm 8 code blocks of E
2,048 to 2,160 after larger ones, the front condition of the specification
taken between two sizes. The earlier section Not charged to the row stage
counted only the 53.

Test
~~~~

The bench's ``qm_sweep`` run costs Qm 6 code blocks of E 2,688 and 3,060 in
turn (commit e292ef6), four pairs against 362 cycles each. The cycle bound
implies 15.878 LLRs per cycle, so the run asks no separate rate for it.

=========================  ==================
RTL                        Cycles per pair
                           (limit 362)
=========================  ==================
Second change (8488579)    363, the run fails
Third change (15e1839)     362, the run passes
=========================  ==================

On the second change's RTL this point is the only failure of the run. The
point passes in the two-state and the four-state simulator and in the ECO
revision's patched copy, and adds about 0.3 s to the run.

Layout
~~~~~~

The front was laid out again with the change, once, in the Release 1.4 run.
Its 157 more cells widen it by one site to 122.688 x 202.23 um at the least
height, and it signs off with setup +10.7 ps at SS and hold +9.5 ps at FF;
815 hold cells end at SI pins (limit 1,381). The top's new placement needed
two flow mends, the scan stitch of commit 589d2e1 and the port clock step
of commit e2ca351; the record Release 1.4 run has them and the rest.
