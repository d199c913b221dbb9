Surviving mutants and the front's pace
======================================

The sign-off command's mutants check passed at every level of Release 1.0,
but left survivors: one in the slice (both revisions), three in the front
and three in the top (four in the ECO top). Each was taken up as a gap in
the testbench. The RTL, the draw and the sign-off configurations are
unchanged, so the same mutants are drawn again.

==============  =====  ========================================================  ===========================
Level           No.    Change (from the command's mutants list)                  Outcome
==============  =====  ========================================================  ===========================
rdm_front       20     ``write_bank[r] == j`` stuck at 1 in ``u_rows.pend_q``    caught by a new pace case
rdm_front       11     ``u_desc.hdr_done_q`` stuck at 1                          no port changes (below)
rdm_front       107    ``state_q == ST_CHECK`` inverted for ``u_desc.zc_ok_q``   no port changes in func mode
rdm_slice (2)   18     bit 12 of the write-bank OR stuck at 1 in ``u_banks``     no port changes (below)
rdm_top (2)     26     clock of ``u_slice2.u_fifo`` entry 11's gate inverted     no port changes (below)
rdm_top         97     ``tap_head[s] <= in_head`` stuck at 1 in the merge chain  no port changes (below)
rdm_top (2)     101    ``load_open`` stuck at 1 in ``u_slice3.u_ctrl``           no port changes (below)
rdm_top.eco     113    ``hdr_slice[0]`` stuck at 0 in the dispatcher's credit    timing only, within the rules
==============  =====  ========================================================  ===========================

(2) marks a survivor of both revisions.

Mutant 20 marks bank 6 of row 4 busy for one cycle after every write of
row 4. It can only add a stall, and only for Qm 6 code blocks whose last
beat writes a row-4 word while the flush of a boundary word goes to bank 6,
which a sweep of Qm 6 and 8 sizes found only at E = 1,134 + 384k. No run
had such a block. The ``lbrm`` run now ends with 16 code blocks of Qm 6,
E 2,286 (BG2, Zc 36, Ncb 1,800), well above the keep-pace bound, and fails
when the intake from the fourth code block falls below 15.84 LLRs per
cycle (99% of the demapper's rate, the workload goal):

==========================  ==========  ==========
Qm 6, 16 code blocks        RTL         Mutant 20
==========================  ==========  ==========
E 1,902                     15.856      15.725
E 2,286 (the run's size)    15.880      15.771
E 2,670                     15.897      15.803
==========================  ==========  ==========

The mutant's run fails with ``BENCH FAIL ... intake of 15.771 LLRs per
cycle for Qm 6 code blocks of E 2286, below 99% of 16``. The run grew from
6,653 to 9,251 cycles, and the front's twelve runs took 9.7 s together. A
separate run could not be added, because every design already has the
twelve runs that the command allows.

The others were applied by hand to copies of the RTL, in the drawn
instance only, and simulated with a monitor that logs every output of
the top whenever it changes, valid or not. Against the unchanged RTL the
traces were identical in the twelve runs and in eight to ten more (other
random seeds with resets, tiny and large mixes, other stall patterns).
That is simulation and reasoning, not a proof:

- 11: the change acts only when the descriptor unit enters ``ST_EMIT``
  with no header credit. Inside the top at least two credits are back by
  then, because a code block takes a front buffer that the one three
  before it freed at least 11 cycles earlier. The probe never saw more
  than three headers out. A bench of the front alone that holds back
  ``desc_cb_credit`` could catch it, but an extra bench does not count at
  a release.
- 107: ``zc_ok_q`` is read only in ``ST_DERIVE``, which always follows
  ``ST_PREPARE``, where the mutant loads the same value. It differs only
  while ``scan_en`` opens the clock gates.
- 18: load beats arrive in rising order, so the quad's own beat always
  overwrites the extra write before it is read. Unloaded positions are
  either beyond Ncb or after a load that ended early on ``hld_last``, and
  the interface gives no value for those.
- 26: the entry takes the same data half a cycle early. It is written only
  while free and read only once its registered full flag is set, so no read
  falls in that half cycle.
- 97: the stray head bit is read only with a valid that the same reset
  clears.
- 101: the top forwards load beats to a slice only while its request is
  open. The next request waits for ``sts_done``, which comes after the flag
  that ends the load has been cleared. The change would show at the
  slice's own ports, but the draw placed it in the top's context.
- 113: a header for slice 1 or 3 waits for slice 0's or 2's credit. A
  slice is dispatched only once its FIFO is empty and its credits are back,
  so nothing overflows or overtakes. Five of sixteen runs moved the
  timing of ready, load requests and drains, which the interface leaves
  free, and every check passed. An intake probe at the keep-pace bound,
  with store latencies of 0 to 900 cycles, gave the same intake with and
  without the change.

Runs on the changed bench (``--only lock,design,bench,mutants,coverage``
at the front, ``--only lock,design,bench,coverage`` elsewhere, each in a
trial build):

==============  ====================================================================
Configuration   Result
==============  ====================================================================
rdm_front       bench passes, coverage 100% / 100%, mutants 29 of 30 (was 28),
                control 19 of 20; survivors 11 and 107
rdm_slice       pass
rdm_top         pass
rdm_slice.eco   pass
rdm_top.eco     pass
==============  ====================================================================

Release 1.0's runs and the ``make signoff`` of commit 7516320 used the bench
before this change. The new case was not run on the netlists.

Intake below the documented limit
---------------------------------

The probes measured two things that the specification states more
generously than the RTL delivers. Neither is judged by a sign-off check,
and the RTL is frozen, so both stay open.

- The front takes one cycle more than E / 16 per code block when E is a
  multiple of 16, and about 1.6 cycles when code blocks start inside a
  beat. The 99% rate is therefore reached from about E = 1,600 (aligned)
  to 2,600 (unaligned), not from about 1,050 as the Throughput section of
  the design specification derives (streams of 24 equal code blocks, new
  data, peers never limiting; E 1,056 gave 15.761 and E 1,536 gave
  15.835). One cycle per code block also matches the workload's figure
  (16,384 LLRs in 1,025 cycles is 15.984).
- With a HARQ store that answers after 500 or 900 cycles, a full-size ECO
  run of 12 code blocks took 15.800 LLRs per cycle from the fourth code
  block, and 15.855 over 16 code blocks. At 1,200 cycles it took 15.244.
  The specification's "about 1,000 cycles" holds in the long run but is
  close to its limit at the start of a stream.
