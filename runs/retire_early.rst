Retire ahead of a second key
============================

The message model stopped on finding MC-8 (record "Model runs"): a copy-back
write that received RetryAck attached as the second key of a dirty snoop's
entry, and the entry held the snoop's complete line while it waited for data
that never came. A clean snoop of the same line took another entry, reached the
bank first and was compared against older stored data, so ``flt_data_err``
rose falsely. The specification now retires a line when it completes and keeps
the entry for the halves that a snoop or write second key has still to send
(finding MC-8, section "Completion and retire" of the specification and
sections "Requests" and "Line assembly" of the interface specification). This
record gives the reference model's reading of that rule, the directed cases
generated from it, and what the RTL did with them before and after the
change.

Reference model
---------------

An entry now completes without regard to its second key, except that a first
write key still waits for its own halves under a fill second key. The line
retires with the halves written so far. If the second key is a snoop or a
write with halves still to send, the entry is kept for that key alone, with no
half present, an age of zero and only the unwritten halves expected (both for
a snoop that has sent none). An entry kept for a snoop is a snoop entry and
expires after two ticks, one kept for a write after three. A fill second key
is never kept. The kept entry keeps its split mark.

In the completion cycle a ``req_`` key hit on the first key is passed over
when a beat of that key completed the entry. Any other hit on the first key
replaces the entry, and when the entry was to be kept the model counts RETRIED
and queues the line as a lost update while the line still retires. A hit on
the second key replaces the entry with nothing counted. The line of a dropped
key enters the lost-update queue at the end of the cycle in which the line
takes its retire port, one cycle later than other lost updates, so in every
timing variant the bank stores the line before the invalidation reaches it.

Ten new unit checks in the model's tests cover the rule, and two earlier
checks change (below). Against the model of commit 568a1ea the first nine and
the two changed checks fail (25 failures and one error, because the expiry
check runs at 16 tick phases). The tenth, which follows the line of a dropped
key and its invalidation through the bank, fails in all 48 timing variants on
that model, and in 45 of them on the new model with the lost update pushed in
the completion cycle. The three that pass there (``lost_push_delay``,
``invalidation_delay`` and ``all``) delay the invalidation by a cycle
themselves. Four faults were put into copies of the new model, and each was
caught by the unit checks and by the generated cases in the base timing:

============================================================ ============ ==================================================
Fault in the model                                           Unit checks  Cases that fail
============================================================ ============ ==================================================
``req_`` passed over whatever beat completed the entry       1 fails      ``write_key_reused_as_line_completes_over_poison``
No RETRIED or lost update for a dropped kept key             3 fail       the three completion-cycle reuse cases with a
                                                                          clean copy at the end
A snoop kept only when it has sent no half                   4 fail       ``snoop_half_1_after_fill_completes_stored_alone``
                                                                          and six earlier cases
Lost update of a dropped key pushed in the completion cycle  1 fails      the same three reuse cases (MISMATCH, or TAG_MISS 0)
============================================================ ============ ==================================================

``make model-check`` passes with 60 unit checks, and the regenerated cases,
119 in all, agree in each of the 48 timing variants.

The counterexample was traced by hand through the model, with cycles counted
from S1's snoop as cycle 1. S1's entry completes in cycle 5, and S2, presented
in cycle 4, takes it with the same key in that cycle with nothing counted. W
attaches in cycle 6. S2's second beat completes the entry in cycle 8: S2's
line (value B, dirty) retires and the entry stays for W with both halves
expected. S3 is placed in cycle 8 while that entry is live. The entry now
holds a write key and no snoop key, so both are marked split. The bank stores
S1's line in cycle 10, S2's line in cycle 14 and S3's line as a partial write
in cycle 18, so X is stored unknown and nothing is compared. W expires in
cycle 45 (TIMEOUT) and X is invalidated. No flag rises. Note that this answer
does not rest on a compare of B with B, because S3 is not compared at all.

Cases
-----

The group ``retire`` (``run_generated_retire`` in the ``cases`` run) holds
19 cases, each named with the prefix ``retire_early_``. In the first
thirteen, S1 and S2 are dirty snoops of X with one key, W is a WriteBackFull
of X that attaches to S2's entry, and S3 is a clean snoop of X from another
node. Each case checks the flags, STATUS, the log and every counter at its
end. A key reused "as the line completes" is presented in the cycle after the
line's last beat, which puts the request's lookup in the cycle in which that
beat completes the entry.

=========================================================== ============================================
Case (without the prefix)                                   Order and expected result
=========================================================== ============================================
``clean_snoop_behind_retried_copy_back``                    MC-8 in the message model's cycle order, W
                                                            sends nothing
``copy_back_data_later_clean_snoop_of_write_matches``       W's two beats after S2's line, S3 of W's
                                                            value
``copy_back_data_later_clean_snoop_of_snoop_data_flags``    the same, S3 of S2's value (MISMATCH 1)
``copy_back_half_0_before_line_half_1_later``               W's half 0 before S2's half 1, W's half 1
                                                            later as a line of one half
``copy_back_half_0_in_completion_cycle``                    W's half 0 in the cycle of S2's last beat
``partial_write_of_half_1_after_line``                      W is a WriteUniquePtl of half 1 alone
                                                            (UNKNOWN_SIG 1)
``copy_back_half_1_completes_line_before_snoop_half``       W's half 1 completes the line, S2's half 1
                                                            is an orphan
``snoop_key_reused_as_line_completes``                      a snoop of line Z reuses S2's key as the
                                                            line completes (RETRIED 1, W's beats are
                                                            orphans), then S3 of W's value finds X
                                                            invalidated (TAG_MISS 1)
``write_key_retried_as_line_completes``                     W is retried with its own key as the line
                                                            completes (nothing counted)
``fill_completes_before_copy_back``                         fill first key, W second, fill data first
``retried_copy_back_expires_alone``                         W sends nothing and expires, then S3 finds
                                                            X invalidated (TAG_MISS)
``fill_key_reused_on_other_line_as_line_completes``         the fill key reused on line Y as the line
                                                            completes
``fill_key_reused_on_same_line_as_line_completes``          the same on X, both entries split
                                                            (UNKNOWN_SIG 1)
``one_half_write_key_reused_before_line_completes``         X filled, a WriteUniquePtl of half 0 (K1)
                                                            and a WriteBackFull (K2) that never sends
                                                            data, K1's beat, and a WriteNoSnpFull of Y
                                                            with K1 in that beat's cycle: the entry is
                                                            short of K2's half 1, so the reuse replaces
                                                            it (RETRIED 1). Y's clean copy matches, X's
                                                            finds X invalidated (TAG_MISS 1)
``snoop_key_reused_as_line_completes_for_full_write``       X filled, a SnpUnique of X and a
                                                            WriteUniqueFull (K2) attached before the
                                                            snoop's dirty data, a snoop of Z reusing
                                                            the snoop key as the line completes: RETRIED
                                                            1, K2's beats are orphans (ORPHAN 2), X's
                                                            line is stored and then invalidated, so a
                                                            clean copy of K2's value gives TAG_MISS 1
``write_key_reused_as_line_completes_over_poison``          X filled with poison 0xF in half 0, a
                                                            WriteUniquePtl of half 0 (K1) and a
                                                            WriteUniqueFull (K2), K1's beat, K2's half
                                                            1 completes the line, and a WriteNoSnpFull
                                                            of Z reuses K1 in that cycle: RETRIED 1,
                                                            ORPHAN 1 (K2's half 0), and a clean copy
                                                            without poison gives TAG_MISS 1 with no
                                                            POISON_DROP
``snoop_half_1_after_fill_completes_stored_alone``          X filled, a second fill of X with a snoop
                                                            attached before data, fill half 0, dirty
                                                            snoop half 0, fill half 1 completes, snoop
                                                            half 1 in the next cycle: the snoop's half
                                                            1 is stored as a line of its own (ORPHAN 0),
                                                            and a clean copy of the snoop's value
                                                            matches
``cancelled_copy_back_key_before_snoop_data_breaks_``       X filled, a SnpUnique of X to node N, a
``integration_rule``                                        WriteBackFull of X from N attached before
                                                            the snoop's data, its half 0 with Resp I,
                                                            the snoop's dirty halves, its half 1 with
                                                            Resp I: the cancelled half 0 outranks the
                                                            snoop's, CANCELLED 1, and a clean copy of
                                                            the snoop's value gives MISMATCH 1 and
                                                            ``flt_data_err``
``cancelled_copy_back_key_after_snoop_data``                the same with the copy-back's key in the
                                                            cycle after the snoop's last beat, as
                                                            ``doc/integration.rst`` requires:
                                                            CANCELLED 1, the clean copy matches, no flag
=========================================================== ============================================

The first of the two cancelled copy-back cases records what the block does
when the slice breaks the third ordering rule of the integration notes. The
snoop's half 0 never reaches the bank, X keeps the fill's half 0 beside the
snoop's half 1, and the clean copy is flagged. The case is kept so that a
change to this outcome is seen.

The rule changes the expected results of nine earlier cases and two unit
checks, and the fixed order lets ``snoop_key_reused_as_line_completes`` end
with S3 again. A line that completes ahead of a write second key now reaches the bank
before the write's own line, and a snoop second key that has sent one half is
kept for the other, so a snoop that never sends it expires as a snoop entry.
The four ``merge_`` cases and ``copy_back_half_supplied_by_attached_snoop_completes``
now wait 300 cycles before their checks, so that this expiry falls inside the
case in every timing variant.

================================================================= ========================== ==========================
Case or unit check                                                Before                     Now
================================================================= ========================== ==========================
``owner_fill_with_full_write_attached_fill_first``                LINES 2, FILLS 0           LINES 3, FILLS 1
``owner_fill_with_full_write_attached_interleaved``               LINES 2, FILLS 0           LINES 3, FILLS 1
``owner_snoop_entry_with_write_attached``                         LINES 3                    LINES 4
The three ``merge_fill_and_forwarded_snoop_`` cases               SNOOP_NO_DATA 0            SNOOP_NO_DATA 1, final
                                                                                             copy split, not compared
``merge_request_and_snoop_same_cycle_join``                       SNOOP_NO_DATA 0            SNOOP_NO_DATA 1
``copy_back_half_supplied_by_attached_snoop_completes``           SNOOP_NO_DATA 0            SNOOP_NO_DATA 1
``snoop_attached_after_fill_half_stored_unknown``                 LINES 3, ORPHAN 1          LINES 4, ORPHAN 0
``retire_early_snoop_key_reused_as_line_completes``               no clean snoop, LINES 3    S3 of W's value, LINES 4,
                                                                                             TAG_MISS 1
``test_snoop_half_completes_the_write_it_outranks``               tracker empty              snoop kept for half 0
``test_snoop_attached_after_data_makes_line_unknown``             ORPHAN 1                   ORPHAN 0, LINES 3
================================================================= ========================== ==========================

Runs
----

The ``cases`` run was simulated with four threads and seed 1, from an option
file of the bench's files and include folders in ``design.json``, the SRAM
models in ``tb/xcheck`` and the platform's cell models. The simulator exits
with 0 when the bench fails, so each result below was read from the bench's
own ``case`` and ``BENCH`` lines. The frozen run used a worktree of commit
d9e0b3c, whose RTL, testbench and model equal those of 568a1ea, with the
generated case files and ``tb/dpc_tb_cases.svh`` copied in and the bench's
limit of 25 errors raised to 1,000 in the worktree's copy. The changed run
used the working tree on top of 568a1ea, in which ``rtl/dpc_tracker_entry.sv``
and ``rtl/dpc_tracker.sv`` hold the rule. A hit on the second key of an entry
that completes and stays live for it now counts nothing in the RTL, and a
dropped second key's line reaches the lost-update queue through a staging
register after the line has taken its retire port.

The frozen RTL flags the counterexample:

.. code-block:: text

   case retire_early_clean_snoop_behind_retried_copy_back (cycle 51045)
   BENCH FAIL cycle 51497: flags: flt_data_err: expected 0x0, seen 0x1
   BENCH FAIL cycle 51505: STATUS: register 0x010: expected 0x1, seen 0x105
   BENCH FAIL cycle 51529: LINES: register 0x040: expected 0x3, seen 0x2
   BENCH FAIL cycle 51545: MISMATCH: register 0x048: expected 0x0, seen 0x1

A failing case is given in the table below with the values that differed from
the model's.

=========================================================== ============================== ===========
Case                                                        Frozen RTL (d9e0b3c)           Changed RTL
=========================================================== ============================== ===========
``clean_snoop_behind_retried_copy_back``                    ``flt_data_err``, MISMATCH 1,  pass
                                                            one log record, LINES 2
``copy_back_data_later_clean_snoop_of_write_matches``       LINES 3                        pass
``copy_back_data_later_clean_snoop_of_snoop_data_flags``    LINES 3                        pass
``copy_back_half_0_before_line_half_1_later``               LINES 3                        pass
``copy_back_half_0_in_completion_cycle``                    LINES 3                        pass
``partial_write_of_half_1_after_line``                      LINES 3                        pass
``copy_back_half_1_completes_line_before_snoop_half``       LINES 3, ORPHAN 0              pass
``snoop_key_reused_as_line_completes``                      LINES 3                        pass
``write_key_retried_as_line_completes``                     LINES 2, RETRIED 1             pass
``fill_completes_before_copy_back``                         LINES 2, FILLS 0               pass
``retried_copy_back_expires_alone``                         LINES 2                        pass
``fill_key_reused_on_other_line_as_line_completes``         RETRIED 1, ORPHAN 2,           pass
                                                            TAG_MISS 1, LINES 2, FILLS 1
``fill_key_reused_on_same_line_as_line_completes``          ``flt_data_err``, MISMATCH 1,  pass
                                                            RETRIED 1, ORPHAN 2, LINES 2,
                                                            UNKNOWN_SIG 0
``one_half_write_key_reused_before_line_completes``         pass                           pass
``snoop_key_reused_as_line_completes_for_full_write``       LINES 3                        pass
``write_key_reused_as_line_completes_over_poison``          LINES 3                        pass
``snoop_half_1_after_fill_completes_stored_alone``          ``flt_data_err``, MISMATCH 1,  pass
                                                            one log record, LINES 3,
                                                            ORPHAN 1
``cancelled_copy_back_key_before_snoop_data_breaks_``       LINES 2                        pass
``integration_rule``
``cancelled_copy_back_key_after_snoop_data``                pass                           pass
The nine changed earlier cases                              the earlier results            pass
Other 91 cases                                              pass                           pass
Whole run of 119 cases                                      26 fail, 55 errors             pass
=========================================================== ============================== ===========

On the frozen RTL the snoop of ``snoop_half_1_after_fill_completes_stored_alone``
is not kept once it has sent half 0, so its half 1 is an orphan, X is stored
with the fill's half 1 beside the snoop's half 0, and the clean copy of the
snoop's value is flagged falsely. The frozen RTL also flags falsely when the
fill key is reused on the same line in the completion cycle. The fill's entry
is replaced with RETRIED, W's data becomes two orphans, and S3 of W's value is
compared against the new fill's line. In the frozen RTL the write second key
of the two reuse cases still holds the line back, so the reuse replaces an
incomplete entry and X's line is never stored (LINES 3), with the same
counters otherwise. The breaking order of the cancelled copy-back is flagged
on the frozen RTL too, with no line of X stored (LINES 2, CANCELLED 1,
MISMATCH 1).

On the working tree, ``signoff run signoff/redstart_dpc.toml --only
design,bench -j 2`` gave SIGNOFF PARTIAL, with no check failed and only the
two asked for run:

.. code-block:: text

   PASS  design       14 of 14 items passed, 34 s
   PASS  bench        17 of 17 items passed, 365 s
   figures: bench_beats_per_cycle=3 bench_fault_latency_cycles=9

The bench check ran all twelve runs of ``design.json``, the ``cases`` run
over the same 119 cases among them, and each ended with ``BENCH PASS``.

Open points
-----------

A fill with poison in half 0 and a copy-back of the line without poison,
attached before the fill data, now stores the fill's line first, so the
copy-back's dirty halves fail the poison check. The model and the changed RTL
both give POISON_DROP 1, ``flt_poison_err`` and a log record, where the frozen
RTL stored only the write's line and raised nothing. Whether a copy-back may
drop the poison of memory data that it supersedes is not stated. This was run
as a case kept outside the repository.

The interface specification gives the order of a dropped key's line and its
invalidation at the bank, and not the number of cycles between them. A clean
line of the same bank that reaches B2 in between is not compared
(UNKNOWN_SIG), because a lost update for the bank is waiting. The length of
that window was not compared between the model and the RTL, and no case
places a clean line in it.

The RTL passes over a ``req_`` hit on the first key when the request's key
equals that of a beat on its tap and the halves present, the first key's own
and the second key's beat cover the entry. This stands for "the beat
completes the entry" only under the key contract, which makes that beat the
key's last. ``one_half_write_key_reused_before_line_completes`` covers the one
order in which the first key's own halves do not cover the entry. An order
that breaks the contract (a key reused before its last beat) was not run.

The message model was not run again with the rule, and no case covers a
second write key behind a first write key other than the two reuse cases
above. Coverage, mutants and gate-level runs were not run.
