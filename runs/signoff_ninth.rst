Ninth whole sign-off run: functional ECO 2 (incomplete)
=======================================================

Run 30 (the patched RTL of ECO 2 laid out anew) was judged by ``make
signoff`` in a clean clone of commit 2b6a53a with an empty ``build/`` and an
empty HOME. The target emptied its folders, built the stack, synthesis and
every layout stage of release 1.0, checked the release DEF against run 28's
checksum (``6_final.def: OK``), applied patches 1 to 4 of ``eco/``,
synthesized and laid out the patched RTL, built the hand-off views of that
layout and started ``signoff run signoff/redstart_dpc_eco2.toml -j 4
--record`` at 12:14, with the own checks of the ECO 2 layout and their bad
cases in lanes beside it. Two function sign-offs ran beside it with one job
each (12:17 to 13:21 and 13:35 to 14:46, ``runs/eco2.rst``), each under a
watchdog that would have stopped it below 7 GB of free memory. The
watchdog never acted.

The run did not reach its verdict. At 15:45 every build step
and every own check with its bad case had passed, and the sign-off command
had passed 24 of its checks, with two not applicable. Its port audit
(clocks, sdc, constrained, exceptions) was still walking the ports of the first of its two passes: 923
of 1,273 ports in func mode and 781 in shift mode after 2 h 13 min, about
6.6 ports a minute, which left about four hours, more than were available.
The run was stopped at 15:45 to free the machine for a CI run of the final
commit, so the command gave no verdict, wrote no ``report.json`` and no
record rows, and run 30 is not signed off.

- The clone's ECO DEF is byte for byte that of ``build/eco2`` (sha256
  ``6ba83fc1...``), on which ``runs/eco2.rst`` was measured.
- Release 1.0 rebuilt and matched run 28 in 551 s, and the ECO layout took
  646 s.

Steps
-----

From the target's log::

    clean                  PASS      0 s
    stack                  PASS      1 s
    synthesis              PASS     27 s
    layout                 PASS    551 s
    release                PASS      1 s
    eco                    PASS    646 s
    views                  PASS   2808 s
    check-floorplan        PASS      2 s
    check-floorplan-bad    PASS      1 s
    check-vt               PASS      3 s
    scan-flush             PASS      8 s
    check-vt-bad           PASS      4 s
    check-overflow         PASS      1 s
    check-overflow-bad     PASS      2 s
    scan-flush-bad         PASS     10 s
    xcheck                 PASS      5 s
    check-gds-layers       PASS     12 s
    xcheck-bad             PASS      2 s
    report-clocks          PASS     40 s
    check-gds-layers-bad   PASS     31 s
    report-clocks-bad      PASS     33 s
    equiv-final            PASS    108 s
    equiv-final-bad        PASS    214 s
    check-views            PASS   4523 s
    check-views-bad        PASS    478 s
    signoff-run            (stopped at 15:45, in the port audit)

Checks of the sign-off command
------------------------------

As the command printed them before it was stopped::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 147 s
    PASS  size         2 of 2 items passed, 160 s
    PASS  structure    7 of 7 items passed, 214 s
            note: constant outputs that are listed: 4
            note: unread inputs that are listed: 28
    PASS  design       14 of 14 items passed, 340 s
    PASS  frozen       3 of 3 items passed, 529 s
    PASS  equiv        6 of 6 items passed, 768 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  grid         7 of 7 items passed, 785 s
    PASS  lvs          7 of 7 items passed, 1034 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  crossings    4 of 4 items passed, 2685 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  macros       11 of 11 items passed, 3379 s
    PASS  rtl          6 of 6 items passed, 3382 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  electrical   13 of 13 items passed, 3591 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 3594 s
    PASS  slack        36 of 36 items passed, 3602 s
            note: paths that touch fakeram7_256x34, fakeram_256x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 3606 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  coverage     3 of 3 items passed, 4678 s
            note: 7 points in constant functions, or in code that constants switch off, are not counted
    PASS  bench        17 of 17 items passed, 5350 s
    PASS  power        4 of 4 items passed, 6063 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x34, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 6491 s
            note: static, with ideal supplies: VDD over its 18 pin shapes on M7; VSS over its 19 pin shapes on M7
    PASS  routing      6 of 6 items passed, 8363 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  gatesim      24 of 24 items passed, 8379 s
    PASS  drc          3 of 3 items passed, 10241 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
            note: 64057 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 10662 s
            note: survivor 19 (all): build/eco2/src/rtl/dpc_tracker_entry.sv:643: u_tracker.g_entry[14].u_entry.second_free stuck at 1

Not finished: clocks, sdc, constrained and exceptions (the port audit), and
so no goals or record check and no verdict. The size check counted 88,914
cells of the patched RTL, buffers and ties aside. The mutant that survived
(19) is the one that ``eco/5_line_hit_on_full_entry.bench.patch``, added
after commit 2b6a53a, catches: the function sign-off of patches 1 to 6 found
30 of 30 mutants caught (``runs/eco2.rst``).

Figures read from the run's folders
-----------------------------------

Power and static drop, from ``power/`` and ``ir/`` of the sign-off's
folder (the power check passed 4 of 4 items and the drop check 2 of 2)::

    Total power      : 2.14e-01 W
    VDD  Worstcase IR drop: 1.49e-02 V   Percentage drop  : 2.37 %
    VSS  Worstcase IR drop: 8.69e-03 V   Percentage drop  : 1.38 %

The slack check passed 36 of 36 items. Its figures on the same DEF, from
``signoff run signoff/redstart_dpc_eco2.toml --only slack,electrical,routing``
in ``build/so_routed``, are setup +22.90 ps (func SS) and hold +3.61 ps (func
and shift FF) (``runs/eco2.rst``).

Own checks on the ECO 2 layout
------------------------------

Last lines of the step logs::

    count_vt: pass, SLVT is 19.7% of 132162 cells, at most 32%
    check_overflow: pass: no gcell edge over capacity on M1, M2, M3, M4, M5, M6, M7 after the last whole route of 134891 nets (table at line 438 of 3 tables)
    check_gds_layers: PASS: no shape on M8, M9, V7, V8, V9 in .../eco2/flow/results/asap7/redstart_dpc/base/6_final.gds
    scan: 16 passed, 0 failed
    equiv: PASS: .../eco2/flow/results/asap7/redstart_dpc/base/6_final.v is equivalent to the RTL
    check_floorplan: 0 failures
    compare_port_slack: PASS: 5084 ports in 4 pairs of mode and corner, largest difference 0.7256 ps (shift/FF hold dat_fil_check[15])

Bad cases, each of which must fail, among them::

    check-vt-bad: failed as expected: count_vt: FAIL SLVT is 99.9% of 132162 cells, above 32%
    check-views-bad: delay case failed as expected: compare_port_slack: FAIL: func/SS: setup slack differs from sign-off's by more than 1 ps at 1 port: flt_data_err (91.2 against 100.8)
    check-floorplan-bad: failed as expected: port dat_fil_valid is on the north edge, not the west edge

What is left
------------

A whole run takes longer on this layout than the eighth run's 207 min 48 s:
the views step took 2,808 s against 1,417 s and the views check 4,523 s
against 2,046 s beside the function sign-offs, and the port audit needs
well over the 8,000 s that it took on run 29. The next run should start
early, alone on the machine.
