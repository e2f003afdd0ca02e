Eleventh whole sign-off run: functional ECO 2, run 32
=====================================================

Run 32 (the RTL of ECO 2 with patches 3, 7 and 9b, laid out anew) was judged
by ``signoff run signoff/redstart_dpc_eco2.toml -j 4 --record`` in the
working tree at commit ab16da0, with no tracked file changed when it
started (documents and ``signoff/pending`` were edited while it ran), on the
layout that ``make eco`` had built there from the sources of commit
495660b. The
command started at 03:45, directly after the layout, so that the port audit
could start earlier than in a clean-clone ``make signoff``, which builds the
hand-off views first. The own checks of the same layout and their bad cases
ran beside it (19 of 19 steps passed, below), and so did an early run of
the port audit's checks on the final DEF.

The run did not reach its verdict. Every check but the four behind the port
audit had passed by 06:50 (24 checks, two not applicable, listed below).
The port audit (clocks, sdc, constrained, exceptions) started its sessions at
05:14 and 05:16, wrote its port tables at 05:32 and 05:38, and then walked the
1,234 ports with timed paths of each mode, one port at a time. Its
progress, counted from the ``before-port`` rows of its tables (which it
writes in blocks, at the times given)::

    func    128 at 06:06   261 at 06:30   327 at 06:43   428 at 07:04   593 at 07:33
    shift    56 at 06:04   125 at 06:30   192 at 06:46   258 at 07:01   392 at 07:30

The rate rose as the other checks ended, to 5.7 ports a minute in func mode
and 4.6 in shift mode in the last half hour. At those rates the first walk
alone would have ended about 09:25 in func mode and 10:35 in shift mode, and
each mode walks its ports twice. The run was stopped at 07:35, to end the
working session with its results landed, so the command gave no verdict,
wrote no ``report.json`` and no record rows, and run 32 is not signed off. The four checks are now listed in
``signoff/pending`` with reasons that begin with ``tool:``.

Checks of the sign-off command
------------------------------

As the command printed them before it was stopped::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 127 s
    PASS  size         2 of 2 items passed, 129 s
    PASS  grid         7 of 7 items passed, 172 s
    PASS  structure    7 of 7 items passed, 175 s
            note: constant outputs that are listed: 4
            note: unread inputs that are listed: 28
    PASS  design       14 of 14 items passed, 343 s
    PASS  frozen       3 of 3 items passed, 416 s
    PASS  equiv        6 of 6 items passed, 700 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  lvs          7 of 7 items passed, 2310 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  rtl          6 of 6 items passed, 2817 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  crossings    4 of 4 items passed, 3032 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  bench        17 of 17 items passed, 3955 s
    PASS  parasitics   3 of 3 items passed, 4404 s
    PASS  electrical   13 of 13 items passed, 4404 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 4412 s
            note: paths that touch fakeram7_256x34, fakeram_256x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 4415 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  coverage     3 of 3 items passed, 5566 s
            note: 7 points in constant functions, or in code that constants switch off, are not counted
    PASS  macros       11 of 11 items passed, 6339 s
    PASS  power        4 of 4 items passed, 7214 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x34, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      6 of 6 items passed, 7722 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 8367 s
            note: static, with ideal supplies: VDD over its 18 pin shapes on M7; VSS over its 19 pin shapes on M7
    PASS  gatesim      24 of 24 items passed, 9418 s
    PASS  drc          3 of 3 items passed, 10691 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
            note: 67087 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 11057 s

The size check counted 89,612 cells of the patched RTL, buffers and ties
aside. The mutants check caught 30 of 30 mutants over all modules and 20 of
20 in the control logic, with one more mutant proved equivalent (a bit of
``timeout_exp`` stuck at 1 in the compare of ``dpc_timebase``), from the
run's ``mutants/mutants.csv``. Coverage left one point uncovered, the
``req_type`` case arm of ``dpc_tracker.sv`` that no request reaches, as in
the function sign-offs of earlier patches (``coverage/uncovered.txt``).

Early run of the audit's checks
-------------------------------

``signoff run signoff/redstart_dpc_eco2.toml --early
build/eco2/flow/results/asap7/redstart_dpc/base/6_final.def -j 2`` judges
sdc, constrained and exceptions in every mode and corner with ideal clocks
and no parasitics. On run 32's final DEF it walked the same 1,234 ports of
each mode twice in minutes and passed in 29 min::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    2 of 2 items passed, 54 s
    PASS  exceptions   3 of 3 items passed, 1751 s
    PASS  constrained  19 of 19 items passed, 1752 s
    PASS  sdc          22 of 22 items passed, 1755 s
    figures: timed_endpoints=1.0438e+05 exceptions=8 excepted_endpoints=4 max_delays_ns=2.127
    SIGNOFF PARTIAL redstart_dpc_eco2 (not signed off): 5 passed; ...

The early form leaves out what only the whole run judges: slack, clock
latencies, reference pins and what a port delay counts from. The clocks
check has no early form.

Figures read from the run's folders
-----------------------------------

Power and static drop, from ``power/`` and ``ir/`` of the sign-off's folder
(the power check passed 4 of 4 items and the drop check 2 of 2)::

    Total power      : 2.16e-01 W
    VDD  Worstcase IR drop: 1.49e-02 V   Percentage drop  : 2.37 %
    VSS  Worstcase IR drop: 8.69e-03 V   Percentage drop  : 1.38 %

The power is 216.5 mW by cell, against 213.8 mW in run 31. The logic
outside the SRAMs draws 39.5 mW (36.9 mW in run 31), and the SRAMs' power
is unchanged. The worst
drop lies at the meta SRAM of bank 14 on VDD and of bank 1 on VSS, as in run
31. The slack that the timing sessions of the run reported is given in
``runs/eco2.rst``.

Own checks on the ECO 2 layout
------------------------------

The checks of ``make signoff``'s lanes ran on the same layout with the same
targets and variables, as a copy of its steps without the build and the
sign-off lane, from 03:46 to 06:33 (19 of 19 steps passed)::

    views                  PASS   2954 s
    check-floorplan        PASS      1 s
    check-floorplan-bad    PASS      1 s
    check-vt               PASS      3 s
    check-vt-bad           PASS      5 s
    check-overflow         PASS      1 s
    check-overflow-bad     PASS      1 s
    check-gds-layers       PASS     12 s
    check-gds-layers-bad   PASS     24 s
    report-clocks          PASS     38 s
    report-clocks-bad      PASS     29 s
    check-views            PASS   6074 s
    check-views-bad        PASS    907 s
    scan-flush             PASS      7 s
    scan-flush-bad         PASS     11 s
    xcheck                 PASS      5 s
    xcheck-bad             PASS      2 s
    equiv-final            PASS    124 s
    equiv-final-bad        PASS    266 s

Last lines of the step logs::

    count_vt: pass, SLVT is 22.5% of 139434 cells, at most 32%
    check_overflow: pass: no gcell edge over capacity on M1, M2, M3, M4, M5, M6, M7 after the last whole route of 142319 nets (table at line 465 of 2 tables)
    check_gds_layers: PASS: no shape on M8, M9, V7, V8, V9 in .../eco2/flow/results/asap7/redstart_dpc/base/6_final.gds
    scan: 16 passed, 0 failed
    equiv: PASS: .../eco2/flow/results/asap7/redstart_dpc/base/6_final.v is equivalent to the RTL
    compare_port_slack: PASS: 5084 ports in 4 pairs of mode and corner, largest difference 0.1578 ps (func/FF setup flt_poison_err)

Bad cases, each of which must fail, among them::

    check-vt-bad: failed as expected: count_vt: FAIL SLVT is 100.0% of 139434 cells, above 32%
    check-views-bad: gds case failed as expected: check_gds_layers: FAIL: M8 holds 1 shape on 80/0

What is left
------------

The whole run needs more than a working session on this layout. Its checks
other than the port audit took 3 h 4 min, and the port audit started 1 h 28
min into the command. When it was stopped, the first walk had covered 593
of the 1,234 ports in func mode and 392 in shift mode. In run 31 the second
walk went about twice as fast a port as the first. The early run walks the
same ports twice in minutes with ideal clocks and no parasitics, which
suggests that the time goes into timing the routed design with its
parasitics, once for each port.

A clean clone of commit ab16da0 rebuilt release 1.0 (``6_final.def: OK``)
and laid out run 32 again with ``make check-release eco`` in 23 min 37 s,
to the same DEF (sha256 ``3b81ad81...``).
