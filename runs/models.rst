Model runs
==========

The tap message model and the bank pipeline model (``formal/``) were checked
with Rumur 2025.02.02 on two threads, against the interface specification.
The results below come from one call of ``make model``, which runs
``formal/run_models.sh``, on commit 1858cf1 with the model changes for M-8
to M-10. A finding is a counterexample of the model with the rule as
written. Each one ends in a decision, and most in a test case.

Results
-------

===================================  ==============================  =======  =========  ===========  =====
Run                                  Rule checked                    Verdict  States     Rules fired  Time
===================================  ==============================  =======  =========  ===========  =====
``messages``                         decided rules                   pass     3,963,494  14,741,830   133 s
``messages_snoops_first``            decided rules, (a)              pass     1,249,184  4,497,433    41 s
``messages_four``                    decided rules, (b)              pass     3,472,440  11,092,291   93 s
``pipeline``                         decided rules                   pass     1,143,068  9,542,337    15 s
``messages_snoop_key_hit``           M-1 as written                  caught   87,423     137,953      2 s
``messages_kept_snoop``              M-2 as written                  caught   8,006      9,251        0 s
``messages_beat_and_request``        M-3 as written                  caught   10,515     12,292       0 s
``messages_split_line``              M-4 as written                  caught   518,813    1,152,781    11 s
``messages_attach_after_data``       M-5 as written, (b)             caught   2,419,450  6,864,380    59 s
``messages_write_first``             M-6, merge order not excluded   caught   398,424    778,706      7 s
``messages_retried_fill``            M-7, merge order not excluded   caught   640,878    1,566,434    15 s
``messages_short_drain``             drain check, 1 cycle allowed    caught   8,201      8,481        0 s
``messages_reclaim_next``            M-1 reclaim form, (a)           caught   1,594      1,604        0 s
``messages_second_write_holds``      M-8, write holds line, (b)      caught   2,778,038  8,230,820    69 s
``messages_first_key_hit``           M-9, hit counts nothing, (b)    caught   1,884,426  5,261,327    46 s
``messages_write_after_snoop_data``  M-10, write always exempt, (b)  caught   2,486,515  7,100,124    61 s
``pipeline_dr17``                    P-1, write reserved early       caught   10,193     22,965       0 s
``pipeline_no_hold``                 P-2, no same-index hold         caught   2,188      2,328        0 s
``pipeline_short_drain``             drain check, 1 cycle allowed    caught   3,907      7,026        0 s
===================================  ==============================  =======  =========  ===========  =====

(a) Four new transactions, of which the first two are snoops answered
without data.

(b) Four new transactions in any order, all on one line.

The four runs with the decided rules report no error, and every variant
stops on its own error message, so each check has been seen to fail. The
script ended with ``19 passed, 0 failed``. The whole call took 11 min 36 s
(696 s by ``time``), with other jobs keeping the load average between 4 and
10 on the machine's 15 CPUs. The 15 runs of the previous record took
9 min 1 s. The states of a failing run depend on thread timing, and so can
the trace it prints, so the scenarios below give the shortest form of each
case. ``messages_beat_and_request`` accepts the ``req_`` and the ``snp_``
form of the M-3 error, because either can be found first.

In the scenarios, a cycle is a cycle at the tap ports. A beat in cycle n is
matched at T2 in cycle n + 2, and a request in cycle m is written at the end
of R1 in cycle m + 1, so a request in cycle n + 1 and a beat in cycle n act
in the same tracker cycle. X and Y are two lines of one bank index with
different tags.

Message model findings
----------------------

M-1 Snoop key reuse against an attaching request
  Cycle 1: ``snp_`` S1 of X with key K, answered without data, takes an
  entry. Cycle 2: ``req_`` ReadNoSnp of X, and ``snp_`` S2 of Y with key K
  again (S1 is finished). ``req_`` would attach to S1's entry and S2 hits K
  in it. As written, ``req_`` takes the entry and S2 allocates its own, so K
  is the key of two entries. Cycle 2 or later: S2's data beat matches both
  (``beat matches keys in two entries``).

  Decision: when the snoop's key hits the entry that ``req_`` would attach
  to or reclaim, the snoop takes it (RETRIED, lost update of S1's line) and
  ``req_`` goes on without it, as if that entry were not there. Where the
  entry was the reclaim pick of ``req_``, ``req_`` is refused (TRACKER_FULL,
  lost update of its line) rather than moved to the next snoop entry.
  ``req_`` still takes an entry that both would replace.

  Test: the scenario, with the fill beats in cycles 3 and 4 and S2's beats
  in cycles 2 and 3. RETRIED is 1, ORPHAN is 0, both lines are processed and
  no flag rises.

  Reclaim form. Cycle 1: ``snp_`` S1 of X with key K1, answered without
  data, takes entry 1. Cycle 2: ``snp_`` S2 of X with key K2, answered
  without data, takes entry 0, because a snoop does not attach to a snoop
  entry. Cycle 3: ``req_`` ReadNoSnp F of Y, and ``snp_`` S3 of X with key
  K2 again. No entry is free, and the reclaim pick of F is entry 0, which
  S3's key hits. The model at first skipped the hit entry and let F reclaim
  entry 1. It now refuses F, and S3 replaces entry 0. With the earlier
  reading (``messages_reclaim_next``) the run stops on ``request reclaims a
  snoop entry above the lowest one``.

  The case needs four new transactions. With three, the ``messages`` run
  explores the same 3,915,178 states before and after the change, so the
  run ``messages_snoops_first`` checks the decided rules with four
  transactions that open with two snoops answered without data.

  Test: the reference model check
  ``test_snoop_key_hit_wins_reclaim_and_req_is_refused`` (four entries, two
  fills and two snoop entries). RETRIED is 1, TRACKER_FULL is 1,
  SNOOP_NO_DATA is 0 and the other snoop entry stays. The directed case
  ``snoop_key_hit_wins_entry_that_request_would_reclaim`` has one snoop
  entry left, so it shows the refusal but not the choice between two
  snoop entries.

M-2 A reused snoop key meets an entry kept for that snoop
  Cycle 1: ``req_`` WriteUniquePtl of X (one half), ``snp_`` S of X with key
  K answered without data (S joins the write's entry), and the write's beat.
  Cycle 2: ``snp_`` S2 of X with key K. In the tracker cycle where the
  write's beat completes the entry, the entry stays for K alone, and S2's
  key hits K. The specification gives both outcomes (``retried key meets an
  entry kept for a silent snoop``).

  Decision: a snoop whose key hits the kept snoop key takes the entry as a
  new allocation and nothing is counted, because the old snoop is finished
  once its key comes back. A request whose key hits the first key of an
  entry that is kept for its snoop leaves the entry to the snoop and goes on
  to line hit and allocation.

  Test: the scenario, then dirty data from S2 for X. RETRIED and
  SNOOP_NO_DATA stay 0, and the line is stored from S2's data.

M-3 A beat and a replacing request on one entry
  Cycle 1: ``req_`` ReadNoSnp F of X. Cycle 2: ``snp_`` S of X with key K,
  answered without data (S attaches to F's entry), and F's beat for half 0.
  Cycle 3: ``snp_`` S2 of X with key K. In one tracker cycle S2's key hit
  replaces the entry while T2 writes F's half into it (``beat and snoop
  write one entry in one cycle``). The specification says nothing about a
  beat in that cycle.

  Decision: R1 takes the entry and the beat is dropped. F's key leaves with
  the entry, so F's other beat is an orphan, and X becomes a lost update.
  The same holds for a reclaim.

  Test: the scenario, with F's half 1 in cycle 3. RETRIED is 1, ORPHAN is 1,
  X is invalidated and no flag rises.

M-4 A line assembled in two entries
  Cycle 1: ``snp_`` S of X answered without data. Cycle 3: ``req_``
  ReadNoSnp F of X, which attaches to S's entry. Cycle 5: ``req_``
  WriteUniqueFull W of X, merged into the fill in flight. The entry's second
  key is taken, so W allocates its own entry. Cycle 5 and 6: W's beats, and
  W's line is stored. Cycles 6 and 7: F's beats, and F's line is stored after
  W's with memory data older than W's. A later clean copy-back of X gives a
  false mismatch (``quiescent bank holds the newest data of its line``
  failed).

  Decision: a request that cannot join the live entry of its line (second
  key taken, the entry closed, or the entry taken by the other request tap
  in that cycle) gets its own entry as written, and both entries retire with
  an unknown signature. Entries of different snooped nodes are exempt,
  because only one of them can carry changed data.

  Test: the scenario, then WriteEvictFull of X with W's data. UNKNOWN_SIG is
  1 and no flag rises.

M-5 A key attached after data has arrived
  Cycle 1: ``snp_`` S of X that forwards half 0. S's entry expires with no
  half (SNOOP_NO_DATA, X is a lost update). Cycle 5: ``req_`` ReadNoSnp F of
  X for the other half. Cycle 7: F's half 1, and S's half 0 as an orphan.
  Cycle 9: ``snp_`` S2 of X, which the requester now holds dirty. S2 attaches
  to F's entry. Cycle 10: S2's half 0 completes the entry, and the bank
  stores F's half 1, older than S2's. Cycle 11: S2's half 1 is an orphan.
  The kept snoop entry of the specification does not help here, because S2
  has sent a half.

  Decision: a fill or snoop key that attaches to an entry already holding a
  half makes the line's signature unknown. A write key is exempt, because
  the entry waits for its own halves. Since M-8 it no longer waits, and
  M-10 narrows the exemption.

  Test: ``req_`` ReadNoSnp of X, its half 1 only, then ``snp_`` of X and two
  SnpRespData beats with PassDirty, then a clean copy-back of X with the
  snoop's data. ORPHAN is 1, UNKNOWN_SIG is 1 and no flag rises.

  Since M-8 the entry stays for the half that S2 still owes, so S2's half 1
  is stored after F's line, and the variant (``messages_attach_after_data``)
  no longer stops with three transactions (3,904,043 states, no error, by
  hand). It now runs with four transactions on one line, where a fill key
  attaches after data and is never kept. Cycle 1: ``req_`` ReadNoSnp F1 of X
  whose half 1 a snoop is to forward. F1's half 0 arrives in cycle 2, and
  F1's entry then expires (X is a lost update). Cycle 8: ``snp_`` S1
  forwards half 1, which arrives in cycle 9 and waits in S1's own entry.
  Cycle 11: ``snp_`` S2 of X forwards a newer half 1 and takes another
  entry, which expires with no half. Cycle 15: ``req_`` ReadNoSnp F2 of X,
  with F1's key again, attaches to S1's entry, which still holds S1's older
  half. Cycle 16: F2's half 0 completes the entry, and without the split
  mark the line is stored as known with S1's older half (``quiescent bank
  holds the newest data of its line`` failed). The directed case
  ``fill_attached_after_snoop_half_stored_unknown`` drives this order on the
  RTL: the fill's half 0 completes the snoop's entry, and the clean copy that
  follows is not compared.

M-6 A fill merged under a partial write that came first
  Cycle 2: ``req_`` WriteUniquePtl W of X. W's entry times out before its
  beat. Cycle 6: ``req_`` ReadNoSnp F of X, which the slice merges under W.
  F allocates a fresh entry, W's beat is an orphan, and F's memory data,
  which lacks W's bytes, is stored as known. The first run of this order
  found the same result without a timeout: W's beat completed W's entry in
  the cycle that F attached, which left F alone in the entry.

  Decision: the tracker cannot keep this order safe. The integration notes
  must require that a fill which the slice merges with a write is presented
  before that write's key, so that the write joins the fill in flight. The
  model's environment follows that order.

  Test: none for the forbidden order. The permitted order (fill key, then
  the write's key and data, then the fill data) ends with an unknown
  signature and no flag.

M-7 A write merged into a fill that got RetryAck
  Cycle 2: ``req_`` ReadNoSnp F of X with key K, answered with RetryAck.
  Cycle 3: ``req_`` WriteUniqueFull W of X, which attaches to F's entry.
  Cycle 4: ``req_`` ReadNoSnp of X with key K again (the retry). Its key hit
  replaces the entry, W is dropped and X becomes a lost update, whose
  invalidation reaches the bank first. The retried fill's memory data, older
  than W's, is then stored as known.

  Decision: the integration notes must require that the slice merges a
  write only into a fill that has not received RetryAck. The model assumes
  too that no tick comes while a fill waits for its retry, so
  ``TIMEOUT_EXP`` must give a timeout longer than the slice's retry.

  Test: a retried fill with the same key and no write. RETRIED is 1, X is
  invalidated and then stored from the retry, and no flag rises.

M-8 A clean compare ahead of newer dirty data held in another entry
  Found by the first form of the run ``messages_four`` (four transactions in
  any order over two lines, 4 threads). Cycle 1: ``snp_`` S1 of X with key
  K, answered with dirty data, takes entry 1. Cycles 2 and 3: S1's two
  beats (value A); the line goes to the bank queue, which does not drain
  yet. Cycle 4: ``snp_`` S2 of X with key K again (S1 is finished), dirty
  data, takes entry 1. Cycle 5: ``req_`` a copy-back write W of X that
  receives RetryAck, so no data follows; it attaches to S2's entry. Cycles 5
  and 6: S2's beats (value B, the newest); entry 1 now holds the whole line
  but waits for W's key. Cycle 7: ``snp_`` S3 of X with another key, clean
  data, takes entry 0, since a snoop does not attach to a snoop entry.
  Cycles 8 and 9: S3's beats (value B); entry 0 completes and its clean
  compare enters the bank queue behind S1's line, which the bank stores in
  cycle 9. The bank then compares S3's B with the stored A and flags
  (``clean half differs from the stored signature (false flag)``). S2's B
  is still in entry 1, waiting for W.

  That run stopped on this error after 1,099 s, with 64,941,535 states
  explored and 231,500,196 rules fired (at commit 2954af1, by hand with the
  model's constants set as in ``run_models.sh``; peak memory 3.8 GB), and
  through ``formal/run_models.sh messages`` after 765 s and 42,760,457
  states.

  Decision: a second key that is a snoop or a write never holds back the
  line it attached to. The entry completes when every expected half is
  present (a first write key with a fill second key still waits for its
  own halves). If the second key, a snoop or a write, then has halves
  still to come, the line retires at once with the halves that key has
  written so far, and the entry stays live for that key alone, with no
  half present, age zero and only the halves it has not written expected
  (both for a snoop that has sent none). Those halves retire later as a
  line of their own, and a key that never sends them expires alone (a lost
  update). A fill second key is never kept. In the scenario, S2's line
  retires in cycle 6 and is stored before S3's compare, and W's entry
  expires, so X becomes a lost update.

  With the old rule for writes (``messages_second_write_holds``) the
  one-line run stops on the false flag again. The rule brought two more
  cases, M-9 and M-10. With both decided, ``messages_four`` passes in its
  cut form (one line, below), and the uncut form (two lines, any order)
  passed once by hand, with 91,752,019 states, 368,016,036 rules fired,
  1,838 s on 4 threads and 5.0 GB. That is past five minutes, so
  ``make model`` runs the cut forms.

  For a snoop second key the rule keeps more than the earlier rule, which
  kept the entry only for a snoop that had sent nothing. A snoop key expects
  no half, so the entry of a forwarded line (a fill half and a snoop half)
  is now kept for the snoop's other half, which never comes, and expires as
  a lost update. The longer keep alone makes the three-transaction scenario
  of M-5 safe (see M-5), but while the split mark of M-5 is in place no run
  shows that it is needed. With the earlier snoop rule, ``messages``,
  ``messages_snoops_first`` and ``messages_four`` also pass (by hand, with
  3,937,403, 1,247,469 and 3,298,184 states), so no variant covers it.

  Test: the reference model check
  ``test_clean_snoop_behind_retried_copy_back_not_flagged`` passed when this
  record was made. Whether the RTL flags the sequence was not checked here.

M-9 A first key reused as the entry is kept for a write
  Cycle 1: ``req_`` ReadNoSnp F of X whose half 1 a snoop is to forward. F's
  half 0 arrives in cycle 2, and F's entry then expires (X is a lost
  update). Cycle 8: ``snp_`` S of X with key K forwards half 1, which
  arrives in cycle 9 and waits in S's own entry. Cycle 11: ``req_`` a clean
  copy-back W of X attaches to S's entry. Cycle 12: W's half 0 completes the
  entry while W's half 1 is still to come. Cycle 13: ``snp_`` S2 of X with
  key K again (S is finished), answered without data, which acts in the
  completion cycle and hits the entry's first key. Read as a key hit on a
  completing entry, which takes it with nothing counted, W's key is lost
  without a lost update, and W's half 1 (cycle 13) matches no entry (``beat
  of a tracked transaction matches no entry``).

  Decision, now in the specification: in the completion cycle a key hit on
  the first key of an entry that stays for its second key replaces the
  entry. The line still retires, the kept key is dropped, RETRIED
  increments and the line becomes a lost update, which reaches the bank
  after the line. A ``req_`` hit on a first key whose own last beat
  completed the entry is ignored instead (no run reaches that form, see
  `What went unchecked`_). With the hit taking the entry and counting
  nothing (``messages_first_key_hit``), the one-line run stops on the error
  above.

  Test: the cases of review row RR-2 (``runs/retire_early.rst``).

M-10 A write attached after stale snoop data
  Cycle 1: ``req_`` ReadNoSnp F of X whose half 1 a snoop is to forward. F's
  half 0 arrives in cycle 2, and F's entry then expires (X is a lost
  update). Cycle 8: ``snp_`` S of X forwards half 1, which arrives in cycle
  9 and waits in S's own entry. Cycle 11: ``snp_`` S2 of X answered with
  dirty data takes an entry of its own, because a snoop is not marked
  against a snoop entry. Its beats in cycles 11 and 12 carry data newer than
  S's half, and the bank stores S2's line. Cycle 14: ``req_`` a clean
  copy-back W of X attaches to S's entry and, being a write, does not mark
  it split. Cycle 15: W's half 0 completes the entry, and the line retires
  with S's older half 1 as dirty data, which the bank stores as known. W's
  clean half 1 follows in cycle 16 as a line of its own. With room in the
  queue it would be compared against the older half, and in the trace it
  finds the queue full and is dropped. Once the traffic stops the bank holds
  the older half (``quiescent bank holds the newest data of its line``
  failed). With the old rule the entry waited for W's half 1, which outranks
  S's, so S's half never reached the bank.

  Decision taken by the model: a write key that attaches to an entry whose
  first key is a snoop and which already holds a half marks the entry split,
  as a fill or snoop key does. A write key that attaches after data to an
  entry whose first key is a fill or write stays exempt. The interface
  specification and the RTL now take this reading (MC-10 of the design
  review). With the write exempt in every entry
  (``messages_write_after_snoop_data``) the one-line run stops on the error
  above.

  Test: the scenario in the message model's cycle order, with room in the
  queue for W's half 1, then a clean copy of the newest data. UNKNOWN_SIG is
  1 and no flag rises. The RTL before the change flags W's half 1 and the
  clean copy (MISMATCH 2, ``flt_data_err``, ``runs/split_write.rst``).

Two earlier findings are now stated in the specification: a key hit on an
entry that completes in the same cycle retires the line and counts nothing
(the model writes the request into the freed entry, and the specification
should say so), and an entry that completes, is replaced or takes a key is
not freed by expiry in that cycle (the model then frees the next expired
entry).

Pipeline model findings
-----------------------

P-1 Write slot reserved one cycle early
  Cycle 0: fill A of index 1 enters the bank queue. Cycle 1: A is read (B0).
  Cycle 2: B1. Cycle 3: B2, and fill B of index 0 enters the queue. The
  flawed issue logic reserved cycle 3. Cycle 4: A's write is driven and B,
  of another index, is read in the same cycle (``read and write meet on the
  SRAM port``). With the write reserved three cycles after the read, B is
  read in cycle 5 and the model passes.

  Test: back-to-back fills of two indices in one bank, with the second line
  arriving two cycles after the first is read. Both are stored, and the
  second is processed one cycle later than without the first.

P-2 Same-index hold
  With the hold removed, two fills of one index one cycle apart are read in
  cycles 1 and 2, and the second read misses the first line's write in cycle
  4 (``read misses the latest write of its index``). With the hold, the
  second line is read in cycle 5. This run shows that the read check can
  fail. The hold of the specification is kept as written.

  Test: two fills of one index in consecutive cycles, then a clean
  copy-back of the second fill's data. No flag rises.

Decisions for the specification
-------------------------------

Besides the decisions of M-1 to M-10, the models take these readings, which
the specification should state:

- An entry that stays for a new key after completing keeps age zero and is
  closed to further keys, and a key that attaches to a live entry keeps that
  entry's age, so an attached write can time out early.
- Fill beats that arrive after a write or snoop has completed their line are
  counted as ORPHAN in normal traffic.
- An invalidation from the lost-update queue takes the lowest idle retire
  port and enters the bank queue in port order with that cycle's lines.
- A snoop entry that expires makes its line a lost update, so every snoop
  answered without data invalidates its line once the short limit passes.
  A run with many such snoops must expect invalidations and, with eight
  places in the queue, possibly LOST_OVERFLOW.
- A forwarded line whose snoop half came through the entry's second key
  ends in a lost update. The entry stays for the snoop's other half, which
  never comes, and expires as a snoop entry, so a test must expect
  SNOOP_NO_DATA and an invalidation of the line after it is stored.
- In the pipeline, an invalidation holds the same-index head until its
  write cycle even when it misses, because the issue logic cannot know the
  tag at B0, and a clean compare holds nothing.

What went unchecked
-------------------

Queues of 4 lines (bank) and 8 lines (lost updates) and more than two
entries were not checked, because the message model then ran past five
minutes. Four new transactions are checked on one line in any order
(``messages_four``) and on two lines only when the first two are snoops
answered without data (``messages_snoops_first``). Four transactions on
two lines in other orders, which bring a second tag into the bank and two
lines competing for entries and queue places, were checked only once, by
hand (M-8), and ``make model`` does not repeat that run.

The model presents a request only once the transaction that last used its
key has finished at an earlier edge, although the key contract allows the
key back in the cycle after its last beat, which acts in the same tracker
cycle. An error placed in a copy of the model on a ``req_`` key hit on the
first key of a kept entry was reached within a second in ``messages``, but
only in the form that replaces the entry. The form that is ignored, where
the first key's own last beat completed the entry, cannot be reached, so
that rule is unchecked.

Poison, epochs, fill conflicts, cancelled data, counters and the fault log
are outside both models, and so is the cancelled copy-back that the
integration rule on copy-backs racing a snoop guards against. The pipeline
model takes one line a cycle with a queue of 2 lines. A queue of 3 passed
in 279 s in a separate run and a queue of 4 did not finish within five
minutes.
