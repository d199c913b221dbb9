The front's wait at code block boundaries
=========================================

An RTL change after freeze, in ``rtl/front/rdm_front_rows.sv`` (the rule)
and a comment in ``rtl/front/rdm_front_slots.sv``.

Symptom
-------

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
-----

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
---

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
----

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
-----------------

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

Code blocks of mixed settings
-----------------------------

The same sweep of ordered pairs found the bound exceeded where Qm or E
changes between code blocks: at 436 of the 65,536 boundaries a code block
took 1 to 9 cycles more than ceil(E / 16) + 1 (Qm 2, E 2,306 then 2,304:
one cycle, both boundary words in bank 0 and row 1's first word in the
first beat; Qm 6, E 2,682 then Qm 8, E 2,056: five cycles in the row
stage). The interface and the specification now give that figure. The
bench has no case for it, and the rule was not changed again.

Layout
------

The change went into the front's layout and the top's with the rest of the
repair (the top reads the front's new views), together with the shift
constraints that now time ``scan_en``. In the release run the front signs
off with setup +21.8 ps at SS and hold +8.7 ps at FF, and 1,348 hold cells
end at SI pins (limit 1,381); the record Release 1.2 run has the rest.
