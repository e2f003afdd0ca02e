Functional ECO 2: tracker repairs, laid out anew
================================================

Release 1.1 (run 29) broke rules of ``doc/interface.rst`` in four places of
the tracker. None raised a false flag, but each refused a request that the
documents place, dropped the wrong entry or split a line that should have
been checked, so lines went unchecked. ECO 2 repairs all four by patches on
the released RTL (``eco/3_tracker_repairs.rtl.patch`` and
``eco/7_snoop_follows_req_decision.rtl.patch``), adds bench cases for each
(patches 4, 5, 6, 8 and 9), and lays the patched RTL out anew with the
release flow (run 31 in ``runs/README.rst``; run 30 laid out patch 3 alone).

Faults and repairs
------------------

R1 loads every entry that it might take, and the registered decision keeps
or drops each load in the next cycle. Three of the faults came from vectors
that, in that next cycle, still read the state of the load rather than the
state that the decision left.

1. An entry was unusable for one cycle after a load. A dropped speculative
   reclaim of an entry kept for its snoop had written the first key's type,
   so the entry read as not reclaimable. After a kept reclaim the stored
   types still showed the old slot. An entry that completed while it was an
   attachment candidate that was not picked stayed valid but was neither
   live nor free. The repair takes the reclaim slot and the reclaimable term
   from the key kinds after the decisions, and counts such an entry as free.
2. A key that a request places alone in the second slot (``snp_`` taking the
   only free entry beside ``req_``, or a reclaim of a snoop entry) took no
   line hit, because the line-hit terms asked for a free second slot. Such a
   key now moves to the first slot at the next edge, and until then the
   entry looks up as one with its second key free. Entries kept for their
   second key, or after an attachment in their completion cycle, keep the
   same representation and still take no further key.
3. ``snp_`` kept off every entry that ``req_`` line-hit, also when ``req_``
   replaced another entry by its key and so attached nowhere. The snoop's
   attachment and reclaim choices are now made both ways beside the key hits
   and selected by whether ``req_`` has one, which keeps the key hits off the
   picks. Slot 2 takes the snoop's key where ``req_`` attaches nowhere.
4. Expiry picked the entry to free from the vector registered at the last
   edge and masked the pick with the current one, so the entry freed at the
   last edge took the next cycle's pick. The pick now runs over the entries
   expired at the last edge that still are. Entries that expire together
   are freed one a cycle, and the first is freed in the same cycle as
   before.

On the release 1.1 sources, the bench patch fails the retry run with 18
errors::

    BENCH FAIL cycle 16983: expiry order: last completions of entries 0 to 1 by 2, 1 to 2 by 2, ... 6 to 7 by 2, expected a step of 1
    BENCH FAIL cycle 19751: kept snoop entry reclaimed after a retry of entry 1: counters LINES 397 (expected 398) FILLS 195 (expected 196) TRACKER_FULL 1 (expected 0) ORPHAN 41 (expected 39) SNOOP_NO_DATA 602 (expected 603)
    BENCH FAIL cycle 23161: fill attached to a snoop entry that SNP took beside REQ: counters FILLS 197 (expected 198)
    BENCH FAIL cycle 23899: snoop attached to a fill that reclaimed a snoop entry: counters LINES 411 (expected 412) TRACKER_FULL 6 (expected 5) ORPHAN 51 (expected 49)
    BENCH FAIL cycle 24653: SNP attaches to entry 0 while REQ retries entry 1 on the same line: counters SNOOP_NO_DATA 609 (expected 608)

With the RTL patch every run passes, and the retry run grows from 13,863 to
23,821 cycles.

Why a new layout
----------------

ECO 1 added seven cells to the routed database by a scripted stage. The
tracker repairs change the next-state logic of both key slots, the owner
bits and the reclaim and line-hit terms of all 20 entries, and the R1
decisions that every entry registers. A scripted ECO would have to copy the
changed registers' fan-in cones from a new synthesis into the routed
database and sweep the dead gates, over most of the tracker's logic. The
patched RTL synthesizes to 89,552 cells, 1,138 more than release 1.1's RTL.
ECO 2 therefore lays the patched RTL out with the release flow and
settings, and its configuration ``signoff/redstart_dpc_eco2.toml`` freezes
only what the integration holds: pins, pin order and outline, against the
release layout as ``make final`` rebuilds it (``make check-release``).
ECO 1's stage (``flow/eco1.tcl``, ``flow/eco1_congestion.tcl``) and
configuration stay in the tree and run at commit 5c1248c.

Synthesis shifted the worst estimated path onto the new selection of slot
2's key (from a snoop-tap beat through the key hits to ``key2_expect``),
-247.6 ps before any repair against -181.3 ps for release 1.1's RTL. The
layout closed it without change to the flow.

Run 30
------

``make eco`` (8 threads, 8 min 42 s) from the patched synthesis:

=============================== ======================== ==========================
Figure                          Run 29 (release 1.1)     Run 30 (ECO 2)
=============================== ======================== ==========================
Synthesized cells               88,414                   89,552
Utilization at the floorplan    65.78%                   65.96%
Utilization after routing       75.7%                    77.6%
Global-route overflow           none                     none
Router violations               0                        0
Setup, func SS                  +20.67 ps                +22.90 ps
Worst hold                      +1.98 ps (shift FF)      +3.61 ps (func and shift FF)
=============================== ======================== ==========================

Slack is sign-off's (``signoff run signoff/redstart_dpc_eco2.toml --only
slack,electrical,routing``, 36 of 36, 13 of 13 and 6 of 6 items passed),
worst per mode and corner, printed by ``scripts/slack_table.py``:

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +22.90      +17.92
func   TT      +140.08     +12.71
func   FF      +199.16     +3.61
shift  SS      +6516.80    +7.56
shift  TT      +6665.20    +7.67
shift  FF      +6739.20    +3.61
=====  ======  ==========  =========

The clock trees came out deeper than run 28's: ``make report-clocks`` gives
a mean ``core_clk`` arrival of 489.3 ps at SS (330.2 ps in run 28) and 277.4
ps at FF (209.9 ps), with setup and hold still met at every corner.

The ``[frozen]`` check kept pins, pin order and outline (3 of 3 items). Its
figures show the layout is new: 27,485 cells added, 17,373 removed and
104,666 moved against release 1.0.

``make report-crossings`` reads the paths between ``core_clk`` and
``cfg_clk`` with the flow's extraction. ``cfg_clk`` may arrive 27.6 ps late
or 26.3 ps early at its pin at FF (60.4 and 83.2 ps at SS), against 23.9
and 22.7 ps on run 28 before ECO 1.

Bench case for a surviving mutant
---------------------------------

The function sign-off of the patched RTL (patches 1 to 3, with the bench of
release 1.1) left one mutant alive: entry 14's second-key free term of the
line-hit lookup tied to 1. No case gave entry 14 two keys, and the cases of
patch 4 do not either. ``eco/5_line_hit_on_full_entry.bench.patch`` adds
one to the retry run: entry 14 holds a copy-back and an attached snoop when
a fill of the same line arrives, which must take entry 15 with both marked
split. With the sign-off's own mutant netlist and ``+signoff_mutant=19`` the
retry run fails with 10 errors (``LINES 414 (expected 416) ORPHAN 43
(expected 39)`` and a mismatch on the clean copy); unmutated, every run
passes. A mutant of the same term in another entry is not covered by a
case of its own.

Reclaims beside a retry
-----------------------

Coverage of patches 1 to 5 showed one branch of the repair unreached, in
the snoop's reclaim choice while ``req_`` has a key hit, and no case drove
that choice at all. ``eco/6_snoop_reclaim_beside_retry.bench.patch`` drives
it in two cases of the retry run, and all 12 runs pass with it. A probe on a
scratch copy of the RTL shows the choice taken in both cases. The branch
that coverage still reports (``dpc_tracker.sv`` line 454, its then-branch)
is the choice of the next highest entry within it, which cannot be reached:
``req_`` keys are fill or write keys and never hit a snoop entry, a term as
old as release 1.0. The function sign-off of patches 1 to 6
(``signoff run signoff/redstart_dpc_eco2.toml --only
lock,design,bench,coverage,mutants`` at commit 3244947) passed: 17 of 17
bench items, 99.9% of lines (998 of 999), 99.36% of branches (309 of 311),
and 30 of 30 and 20 of 20 mutants caught.

Snoop beside req_'s decision
----------------------------

Writing those cases found two places where the rule of fault 3 was still
broken. ``req_`` loads the lowest snoop entry for a reclaim whenever no entry
is free, before its decision settles, and ``snp_`` kept off that entry. With a
single snoop entry ``snp_`` was then refused (TRACKER_FULL +1) although
``req_`` retried or attached elsewhere and took no snoop entry. Where both
ports named one line and ``req_`` attached, ``snp_`` also kept off every entry
that ``req_`` line-hit rather than the one that ``req_`` took, and allocated
where the interface attaches it to another entry of the line.

``eco/7_snoop_follows_req_decision.rtl.patch`` lets the snoop keep off only
the entry that ``req_`` takes: the entry that ``req_`` replaces, its lowest
attachment candidate, or the reclaimed entry when ``req_`` neither hits a key
nor attaches. The key selects of both slots follow the same decision, so the
entry that ``snp_`` takes is loaded with the snoop's key. A first form of
the change, with the snoop's choices taken from ``req_``'s pick, synthesized
with the clock estimated 99 ps short of the layout, against 26 ps for patch 3
alone, because the snoop's decision waited for the pick. In the change as
kept, one tree over both ports' candidates tells whether ``req_``'s lowest
candidate is also the snoop's and whether the snoop has a second one, and a
mask from the entries' state tells whether ``req_`` attaches to the highest
snoop entry. Synthesis then estimates the clock missed by 23 ps before
layout.

The two cases that showed the first place are now
``eco/8_single_snoop_entry_reclaim.bench.patch``. Without patch 7 the retry
run fails with 16 errors::

    BENCH FAIL cycle 26205: SNP reclaims entry 19, the only snoop entry, as REQ retries entry 5: counters LINES 433 (expected 434) TRACKER_FULL 1 (expected 0) ORPHAN 43 (expected 41) SNOOP_NO_DATA 610 (expected 611)

``eco/9_requests_beside_each_other.bench.patch`` adds a snoop beside a
``req_`` attachment on one line, which fails without patch 7::

    BENCH FAIL cycle 29913: SNP attaches to entry 5 as REQ attaches to entry 1 on the same line: counters LINES 455 (expected 456) TRACKER_FULL 1 (expected 0) ORPHAN 43 (expected 41)

It also adds the controls of the earlier cases: a retry two cycles before
the reclaim of a kept snoop entry, a snoop of a new line and a write that
attaches to another snoop entry beside it, the single-entry load with two
entries free, and a retry on another line. With patches 1 to 9 all 12 bench
runs pass in the simulator, and the retry run ends at cycle 32,909.

Run 31
------

``make eco`` (8 threads, 12 min) laid out the RTL of patches 1, 3 and 7 with
the release flow and settings, unchanged:

=============================== ======================== ==========================
Figure                          Run 30 (patch 3)         Run 31 (patches 3 and 7)
=============================== ======================== ==========================
Synthesized cells               89,552                   92,395
Without buffers and ties        88,914                   91,139
Utilization at the floorplan    65.96%                   66.41%
Utilization after routing       77.6%                    77.4%
Global-route overflow           none                     none
Router violations               0                        0
Setup, func SS                  +22.90 ps                +32.05 ps
Worst hold                      +3.61 ps (func and       +2.86 ps (shift FF)
                                shift FF)
SLVT share                      19.7% of 132,162         23.0% of 130,408
=============================== ======================== ==========================

Slack is sign-off's (``signoff run signoff/redstart_dpc_eco2.toml --only
slack,electrical,routing`` on the same DEF, 36 of 36, 13 of 13 and 6 of 6
items passed):

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +32.05      +19.58
func   TT      +140.51     +12.65
func   FF      +200.36     +4.07
shift  SS      +6603.90    +19.58
shift  TT      +6710.90    +12.65
shift  FF      +6773.10    +2.86
=====  ======  ==========  =========

The clock trees are shallower than run 30's. ``make report-clocks`` gives a
mean ``core_clk`` arrival of 365.6 ps at SS (489.3 ps in run 30) and 222.6 ps
at FF (277.4 ps). ``make report-crossings`` lets ``cfg_clk`` arrive 16.4 ps
late or 24.6 ps early at its pin at FF (37.0 and 89.6 ps at SS), against 27.6
and 26.3 ps on run 30.

The function sign-off of patches 1 to 8 (``signoff run
signoff/redstart_dpc_eco2.toml --only lock,design,bench,coverage,mutants``
at commit b04b8fe) passed: 17 of 17 bench items, 99.9% of lines (1,019 of
1,020) and 99.68% of branches (310 of 311), the one point left being a case
arm of ``req_type`` that no request reaches, and 29 of 30 and 20 of 20
mutants caught. The mutant that survived ties one bit of the pick of the
snoop's second candidate (``u_attach_snp_second_pick``, the first level of
``dpc_pick_lowest``), so that with candidates at entries 5 and 7 both are
granted. It is not equivalent: a SAT proof of the mutated pick against the
unmutated one finds a request on which the grants differ.
``eco/9a_second_snoop_candidate.bench.patch`` adds a case in which three
entries of one line (2, 5 and 7) take a ``req_`` and a ``snp_`` request of
the line in one cycle. ``req_`` attaches to entry 2, the snoop to entry 5,
and entry 7 keeps its second key free. On a copy of the tree with that
mutation in the pick alone, the retry run fails::

    BENCH FAIL cycle 32921: SNP attaches to entry 5 as REQ attaches to entry 2, with entry 7 on the same line: counters LINES 475 (expected 476) ORPHAN 45 (expected 43)

Unmutated, all 12 runs pass in the simulator with patches 1 to 9a. The
patch is named 9a because ``make eco-src`` applies the patches in the order
of their names as text, in which a name that begins with 10 comes before
patch 1.

The function sign-off of patches 1 to 9a (the same command at commit
8c50282) passed: 17 of 17 bench items, 99.9% of lines (1,019 of 1,020),
99.68% of branches (310 of 311), and 30 of 30 and 20 of 20 mutants caught,
one more mutant proved equivalent.

Reclaim in the completion cycle
-------------------------------

A request with no free entry reclaims the snoop entry that it finds, and an
entry kept for one more snoop half is such an entry. When that half arrived
in the cycle of the reclaim, the entry completed at the same edge at which
the request's key was loaded into it. Its valid bit followed only first-key
loads, attachments and kept second keys, so the entry was cleared, and the
tracker took the reclaim for a collision with the retiring line, which
counts nothing and sends no lost update. The request was placed nowhere, its
beats were orphans, and the bank kept the line's old signature, so a later
clean copy raised a false mismatch.

``eco/9b_reclaim_at_completion.rtl.patch`` keeps the entry valid under
every reclaim load and registers that the load met a completion. A kept
reclaim then holds the new key alone, as any kept reclaim does, and a
dropped one frees the entry in the next cycle, since its keys and halves
belong to the line that retired. The interface states the rule (Requests,
step 3).

``eco/9c_reclaim_at_completion.bench.patch`` adds six cases to the retry
run. A WriteBackFull and a SnpUnique reclaim the kept entry in its
completion cycle, each with a control one cycle later, and a retry and a
snoop attachment, whose reclaim loads of the entry are dropped, meet the
completion and are followed by a fill that must find the entry free.
Without patch 9b the first case fails::

    BENCH FAIL cycle 33651: copy-back of a clean line in the cycle after the last beat of kept snoop entry 0: counters LINES 480 (expected 481) ORPHAN 45 (expected 43)

and its clean copy raises ``flt_data_err`` with MISMATCH +1. With the valid
bit of patch 9b but without the freeing of a dropped load, the last two
cases fail, because the completed entry stays behind with the kept snoop
key and the fill reclaims it::

    BENCH FAIL cycle 36561: REQ retries entry 1 in the cycle after the last beat of kept snoop entry 0, then a fill: counters SNOOP_NO_DATA 616 (expected 615)

With patches 1 to 9c all 12 bench runs pass in the simulator, and the retry
run ends at cycle 38,027.

Run 32
------

``make eco`` (8 threads, 14 min) laid out the RTL of patches 1, 3, 7 and 9b
at commit 495660b with the release flow and settings, unchanged. A clean
clone of commit ab16da0 laid it out again to the same DEF (sha256
``3b81ad81...``, ``runs/signoff_eleventh.rst``):

=============================== ======================== ==========================
Figure                          Run 31 (patches 3 and 7) Run 32 (patches 3, 7, 9b)
=============================== ======================== ==========================
Synthesized cells               92,395                   90,449
Without buffers and ties        91,139                   89,612
Utilization at the floorplan    66.41%                   66.09%
Utilization after routing       77.4%                    78.9%
Global-route overflow           none                     none
Router violations               0                        0
Setup, func SS                  +32.05 ps                +14.3 ps
Worst hold                      +2.86 ps (shift FF)      +1.1 ps (shift SS)
SLVT share                      23.0% of 130,408         22.5% of 139,434
=============================== ======================== ==========================

Slack is that of the timing sessions of the whole sign-off of run 32
(``signoff run signoff/redstart_dpc_eco2.toml -j 4 --record``, the worst path
of each report):

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +14.3       +10.6
func   TT      +139.2      +11.0
func   FF      +197.8      +4.4
shift  SS      +6486.0     +1.1
shift  TT      +6640.3     +3.9
shift  FF      +6723.5     +2.6
=====  ======  ==========  =========

Synthesis estimated the clock missed by 71 ps before layout, against 23 ps
for run 31, and took a different structure (1,946 fewer cells). The worst
setup paths now start at the registered decisions of R1 (``keep_join``,
``keep_reclaim_snp_next``) and end at the first key fields of the entries,
through the drop of a reclaim load that met a completion, which now joins
the dropped allocation in the entry's ``live`` term. The clock trees came
out deeper than run 31's: ``make report-clocks`` gives a mean ``core_clk``
arrival of 527.7 ps at SS (365.6 ps in run 31) and 293.7 ps at FF (222.6
ps). The deeper trees need more hold repair: the routed layout holds
25,474 hold buffers against 18,612 in run 31 and 2,996 clock buffers against
2,169, most of its 9,026 cells more. The worst hold end is the shift-mode
input ``snp_addr[31]`` into the snoop tap at SS.

The whole sign-off of run 32 (``runs/signoff_eleventh.rst``) ran the
function checks on patches 1 to 9c: 17 of 17 bench items, coverage 3 of 3
items with one point left (the ``req_type`` case arm), and 30 of 30 and 20
of 20 mutants caught, one more mutant proved equivalent. All its checks but
the four behind the port audit passed, and the audit did not end within the
run.
