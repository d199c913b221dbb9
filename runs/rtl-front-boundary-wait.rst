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

Layout
------

The change went into the front's layout and the top's with the rest of the
repair (the top reads the front's new views), together with the shift
constraints that now time ``scan_en``. The flow gate of the new front
reads setup +5.7 ps at SS and hold +10.1 ps at FF, and 1,326 hold cells end
at SI pins (limit 1,381). The sign-off runs of the new layouts are in the
run table.
