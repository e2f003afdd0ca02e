Functional ECO 2: tracker repairs, laid out anew
================================================

Release 1.1 (run 29) broke rules of ``doc/interface.rst`` in four places of
the tracker. None raised a false flag, but each refused a request that the
documents place, dropped the wrong entry or split a line that should have
been checked, so lines went unchecked. ECO 2 repairs all four by a patch on
the released RTL (``eco/3_tracker_repairs.rtl.patch``), adds a bench case for
each (``eco/4_tracker_repairs.bench.patch``), and lays the patched RTL out
anew with the release flow (run 30 in ``runs/README.rst``).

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

Writing those cases found a fault that the repair leaves. ``req_`` loads the
lowest snoop entry for a reclaim whenever no entry is free, before its
decision settles, and ``snp_`` keeps off that entry. With a single snoop
entry ``snp_`` is then refused (TRACKER_FULL +1) although ``req_`` retries
or attaches elsewhere and takes no snoop entry, where the interface has
``snp_`` reclaim it. ``eco/held/7_single_snoop_entry_reclaim.bench.patch``
holds two cases that show it, outside the ECO patches. ``make bench-held``
applies them after the ECO patches and runs the retry run, which fails from
the first of them::

    BENCH FAIL cycle 26205: SNP reclaims entry 19, the only snoop entry, as REQ retries entry 5: counters LINES 433 (expected 434) TRACKER_FULL 1 (expected 0) ORPHAN 43 (expected 41) SNOOP_NO_DATA 610 (expected 611)
    BENCH FAIL: 16 errors in run retry

CI runs it as a listed miss. The mend needs the snoop's reclaim to follow
``req_``'s decision rather than its load, on the path that sets the period,
and a new layout.

Left open
---------

- ``snp_`` is refused a reclaim of the only snoop entry while ``req_`` takes
  another entry (above, ``make bench-held``).

- When ``req_`` attaches and both ports name one line, ``snp_`` still keeps
  off every entry that ``req_`` line-hits, not only the one that ``req_``
  takes. The two differ only when ``req_`` takes a snoop entry of the line
  and another entry of the line, whose first key is not a snoop, has its
  second key free; the snoop then allocates instead of attaching there.
  Mending it needs slot 2's key select to follow ``req_``'s pick, a
  priority pick on the path that already sets the period. No case covers
  it.
- The bench has no control cases beside the new ones (a retry two cycles
  before the fill, two free entries, ``req_`` on another line), and no case
  of a snoop that reuses a key in the cycle of the reclaim.
