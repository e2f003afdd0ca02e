Write key after a snoop's half
==============================

A write key that attaches as the second key of an entry after a half has
arrived now marks the entry split when the entry's first key is a snoop
(finding MC-10 of the design review, section "Split lines" of the interface
specification). Behind a fill or write first key a write key still leaves the
line known, because the first key's halves are the newest of the line and the
write's own halves reach the bank after them. In the RTL the change is one
term of ``attached_after_data`` in ``rtl/dpc_tracker_entry.sv``, which now
also takes a write second key when the first key is a snoop.

Cause
-----

The message model stopped on M-10 (record "Model runs"). A snoop S forwards
an older half 1, which waits in S's own entry. A newer snoop S2 of the same
line takes an entry of its own, since a snoop is not marked against a snoop
entry, and its dirty line is stored. A clean copy-back W then attaches to S's
entry and, being a write, did not mark it. W's half 0 completes the entry, so
the line retires with S's older half 1 as dirty data and the bank stores it
as known. W's clean half 1 follows as a line of its own and is compared
against the older half. Before MC-8 the entry waited for W's half 1, which
outranks S's, so S's half never reached the bank.

Reference model
---------------

The model marks the entry when a write key attaches after data and the first
key is a snoop. The MC-5 check of a write attached after a fill's half now
runs with a fill and with a full write as first key, and follows each line to
a clean copy that is compared and matches. A new check plays the M-10 order
with S forwarding half 1 alone and expects the entry split, X stored unknown,
UNKNOWN_SIG 1 and no flag. On the model before the change the new check fails
(the entry is not split, and without that assertion the run ends with
MISMATCH 2 and the flag raised). ``make model-check`` passes with 61 unit
checks, and the 122 regenerated cases agree in each of the 48 timing
variants.

Cases
-----

Three cases join the ``retire`` group, and one earlier case changes.

================================================================ ================================================
Case                                                             Order and expected result
================================================================ ================================================
``retire_early_copy_back_after_stale_snoop_half_stored_unknown`` M-10 in the message model's cycle order. F's
                                                                 entry expires (TIMEOUT 1), S forwards its half
                                                                 1, S2's dirty line is stored, W attaches two
                                                                 cycles after S2's last beat, then a clean copy
                                                                 of S2's value: LINES 4, UNKNOWN_SIG 1, no flag
``retire_early_copy_back_after_fill_half_stored_known``          a fill of X sends half 0, a WriteBackFull
                                                                 attaches, the fill's half 1 completes its line
                                                                 and the copy-back's line follows, and a clean
                                                                 copy of the copy-back's value is compared and
                                                                 matches: LINES 3, FILLS 1
``retire_early_copy_back_after_write_half_stored_known``         the same with a WriteUniqueFull as first key:
                                                                 LINES 3
``owner_snoop_entry_with_write_attached``                        the copy-back's key comes in the cycle after
(``merge`` group)                                                the snoop's half 0, so X is now stored unknown:
                                                                 UNKNOWN_SIG 0 before, 1 now
================================================================ ================================================

The last case and the ``retire_early_`` cases of MC-8, in which the write's
key comes in the same cycle as the snoop's first beat, lie on either side of
the one-cycle limit of "written by a beat presented no later than the cycle
before the request".

Runs
----

The ``cases`` run was simulated with four threads and seed 1, from an option
file that lists the platform's cell models, the SRAM models in ``tb/xcheck``,
the RTL of ``design.json`` and the bench, with ``tb`` and
``tests/cases/generated`` as include folders. The old run took the RTL of
commit 0ace660 from a copy under ``build/``, which differs from the working
tree only in the changed line. The simulator exits with 0 when the bench
fails, so each result was read from the bench's ``case`` and ``BENCH`` lines.

The old RTL flags the M-10 case:

.. code-block:: text

   case retire_early_copy_back_after_stale_snoop_half_stored_unknown (cycle 62917)
   BENCH FAIL cycle 63365: flags: flt_data_err: expected 0x0, seen 0x1
   BENCH FAIL cycle 63373: STATUS: register 0x010: expected 0x1, seen 0x205
   BENCH FAIL cycle 63413: MISMATCH: register 0x048: expected 0x0, seen 0x2
   BENCH FAIL cycle 63509: UNKNOWN_SIG: register 0x078: expected 0x1, seen 0x0

================================================================ ============================== ===========
Case                                                             RTL of 0ace660                 Changed RTL
================================================================ ============================== ===========
``retire_early_copy_back_after_stale_snoop_half_stored_unknown`` ``flt_data_err``, MISMATCH 2,  pass
                                                                 two log records, UNKNOWN_SIG 0
``retire_early_copy_back_after_fill_half_stored_known``          pass                           pass
``retire_early_copy_back_after_write_half_stored_known``         pass                           pass
``owner_snoop_entry_with_write_attached``                        UNKNOWN_SIG 0                  pass
Other 118 cases                                                  pass                           pass
Whole run of 122 cases                                           2 fail, 7 errors               pass
================================================================ ============================== ===========

The two cases of the exempt forms pass on both RTLs, so a copy of the
changed RTL in which every write key attached after data marks its entry
(the snoop term tied to 1) was run as well. It fails exactly those two cases
(FILLS 0 and UNKNOWN_SIG 1 for the fill, UNKNOWN_SIG 1 for the full write)
and passes the other 120. Before these cases no case of the ``cases`` run
told that form from the rule.

The function checks were run in an export of commit 038e478 under
``build/``, whose RTL and testbench are those of 0ace660, with the changed line
and the model and case files of this change copied in. They pass:

.. code-block:: text

   $ signoff run signoff/redstart_dpc.toml --only design,bench,coverage,mutants -j 4 --out build/so_m10
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        17 of 17 items passed, 734 s
   PASS  coverage     3 of 3 items passed, 742 s
   PASS  mutants      2 of 2 items passed, 1324 s
   figures: bench_beats_per_cycle=3 bench_fault_latency_cycles=9
   SIGNOFF PARTIAL redstart_dpc (not signed off): 4 passed

================== ==========================================================
Check              Result
================== ==========================================================
bench              all twelve runs end with ``BENCH PASS``, 5.0 s of RTL
                   simulation in all
coverage           lines 99.898% (981 of 982), branches 99.664% (297 of 298),
                   only ``rtl/dpc_tracker.sv`` line 79 not reached
mutants            30 of 30 caught (one more proved equivalent), control
                   logic 20 of 20 caught
================== ==========================================================

No mutant of the draw falls on the changed line.

What went unchecked
-------------------

The cost of the rule is one lost compare for each write that attaches after
a snoop's half, even where the snoop's half is the newest of the line, as in
``owner_snoop_entry_with_write_attached``. The message model was not run
again for this record, and no gate-level run was made. The layout was not
built with the changed line, so the timing of the split mark's extra term is
unchecked.
