Model runs
==========

The tap message model and the bank pipeline model (``formal/``) were checked
with Rumur 2025.02.02 on two threads, against the interface specification.
The results below come from one call of ``make model`` at commit 4503323,
which runs ``formal/run_models.sh``. A finding is a counterexample of the
model with the rule as written, and each one ends in a decision and a test
case.

Results
-------

==============================  ==============================  =======  ===========  ============  =======
Run                             Rule checked                    Verdict  States       Rules fired   Time
==============================  ==============================  =======  ===========  ============  =======
``messages``                    decided rules                   pass     3,915,178    14,620,231    135 s
``messages_snoops_first``       decided rules, (a)              pass     1,247,997    4,497,249     44 s
``pipeline``                    decided rules                   pass     1,143,068    9,542,337     19 s
``messages_snoop_key_hit``      M-1 as written                  caught   102,752      132,733       2 s
``messages_kept_snoop``         M-2 as written                  caught   13,629       16,783        0 s
``messages_beat_and_request``   M-3 as written                  caught   10,544       12,556        0 s
``messages_split_line``         M-4 as written                  caught   1,684,500    5,112,907     54 s
``messages_attach_after_data``  M-5 as written                  caught   2,751,983    9,105,951     93 s
``messages_write_first``        M-6, merge order not excluded   caught   1,262,129    2,866,422     32 s
``messages_retried_fill``       M-7, merge order not excluded   caught   913,492      2,289,568     23 s
``messages_short_drain``        drain check, 1 cycle allowed    caught   3,535        3,699         0 s
``messages_reclaim_next``       M-1 reclaim form, (a)           caught   6,609        7,662         1 s
``pipeline_dr17``               P-1, write reserved early       caught   9,627        27,383        0 s
``pipeline_no_hold``            P-2, no same-index hold         caught   756          793           0 s
``pipeline_short_drain``        drain check, 1 cycle allowed    caught   4,152        7,803         0 s
==============================  ==============================  =======  ===========  ============  =======

(a) Four new transactions, of which the first two are snoops answered
without data.

The three runs with the decided rules report no error, and every variant
stops on its own error message, so each check has been seen to fail. The
script ended with ``15 passed, 0 failed``. The whole call took 9 min 1 s
(``time make model``), with other jobs keeping the load average near 8 on
the machine's 15 CPUs. The 13 runs of the previous record (commit 1385c62)
took 6 min 8 s. The states of a failing run depend on thread
timing, and so can the trace it prints, so the scenarios below give the
shortest form of each case.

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
  the entry waits for its own halves.

  Test: ``req_`` ReadNoSnp of X, its half 1 only, then ``snp_`` of X and two
  SnpRespData beats with PassDirty, then a clean copy-back of X with the
  snoop's data. ORPHAN is 1, UNKNOWN_SIG is 1 and no flag rises.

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

M-8 A clean compare ahead of newer dirty data held in another entry (open)
  Found by the run ``messages_four`` (four transactions in any order, no
  opening cut, 4 threads), added to ``make model`` after the record above.
  Cycle 1: ``snp_`` S1 of X with key K, answered with dirty data, takes
  entry 1. Cycles 2 and 3: S1's two beats (value A); the line goes to the
  bank queue, which does not drain yet. Cycle 4: ``snp_`` S2 of X with key
  K again (S1 is finished), dirty data, takes entry 1. Cycle 5: ``req_`` a
  copy-back write W of X that receives RetryAck, so no data follows; it
  attaches to S2's entry. Cycles 5 and 6: S2's beats (value B, the newest);
  entry 1 now holds the whole line but waits for W's key. Cycle 7: ``snp_``
  S3 of X with another key, clean data, takes entry 0, since a snoop does
  not attach to a snoop entry. Cycles 8 and 9: S3's beats (value B); entry
  0 completes and its clean compare enters the bank queue behind S1's line,
  which the bank stores in cycle 9. The bank then compares S3's B with the
  stored A and flags (``clean half differs from the stored signature
  (false flag)``). S2's B is still in entry 1, waiting for W.

  The run stopped on this error after 1,099 s, with 64,941,535 states
  explored and 231,500,196 rules fired (at commit 2954af1, by hand with the
  model's constants set as in ``run_models.sh``; peak memory 3.8 GB).
  Through ``formal/run_models.sh messages`` at the same commit it stopped on
  the same error after 765 s, with 42,760,457 states; the count depends on
  thread timing. It is not decided: a compare could wait, or be dropped, while another entry
  holds data of its line that has not reached the bank; or the integration
  rules could keep the slice from presenting a copy-back write that can
  still receive RetryAck. Whether the RTL flags this sequence was not
  checked: no testbench case drives it. ``make model`` now ends with this
  run failing, as a listed miss.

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

Besides the decisions of M-1 to M-7, the models take these readings, which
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
- In the pipeline, an invalidation holds the same-index head until its
  write cycle even when it misses, because the issue logic cannot know the
  tag at B0, and a clean compare holds nothing.

What went unchecked
-------------------

Queues of 4 lines (bank) and 8 lines (lost updates) and more than two
entries were not checked, because the message model then ran past five
minutes. Four new transactions pass only when the first two are snoops
answered without data; with no such opening the run stops on M-8, so the
rest of that space is unchecked. Earlier, a run of the model of commit
dd62f8c with four transactions and no such opening, started by hand on two
threads, was stopped after 1,500 s with 47.5 million states explored and 4.9 million
still queued. Poison, epochs, fill conflicts,
cancelled data, counters and the fault log are outside both models. The
pipeline model takes one line a cycle with a queue of 2 lines. A queue of 3
passed in 279 s in a separate run and a queue of 4 did not finish within
five minutes.
