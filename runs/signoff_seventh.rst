Seventh whole sign-off run: functional ECO 1
============================================

Run 29 (ECO 1 on run 28) was to be judged by ``make signoff`` in a clean
clone of commit 3f1c9a3 with an empty ``build/``. The target rebuilt the
stack, synthesis and every layout stage of release 1.0, checked the release
DEF against run 28's checksum, applied the ECO and ran ``signoff run
signoff/redstart_dpc_eco1.toml -j 4 --record`` with the own checks of the
ECO layout in lanes beside it. It ended after 93 min 29 s with ``result
FAIL, 5 of 25 steps failed``, and gave no verdict on the ECO.

Steps
-----

::

    clean                  PASS      0 s
    stack                  PASS      1 s
    synthesis              PASS     15 s
    layout                 PASS    360 s
    release                PASS      1 s
    eco                    PASS    148 s
    views                  FAIL      1 s   exit 2, log build/signoff/steps/views.log
    signoff-run            FAIL   5082 s   last line:         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    check-floorplan        PASS      1 s
    check-floorplan-bad    PASS      1 s
    check-vt               PASS      2 s
    check-overflow         PASS      1 s
    check-overflow-bad     PASS      1 s
    check-gds-layers       PASS      7 s
    check-gds-layers-bad   PASS     17 s
    report-clocks          PASS     23 s
    report-clocks-bad      PASS     20 s
    check-views            FAIL      0 s   not run, since views did not pass
    check-views-bad        FAIL      0 s   not run, since views did not pass
    scan-flush             PASS      4 s
    scan-flush-bad         PASS      7 s
    xcheck                 PASS      4 s
    xcheck-bad             FAIL      1 s   exit 2, log build/signoff/steps/xcheck-bad.log

The release step read ``6_final.def: OK`` against ``eco/release.sha256``,
and the ECO's final DEF is byte for byte the one of ``build/eco1`` on which
the partial runs below were made.

Failures
--------

- ``signoff-run``: the kernel ended the sign-off command at 5,082 s for
  lack of memory (``Out of memory: Killed process ... (python3)``, 10.6 GB
  resident). A CI run in another clone had started eight timing sessions of
  the hand-off at once beside it. By then 21 checks had passed and two did
  not apply (below). CI now runs those sessions four at a time (commit
  f232e8a).
- ``views``: the step found the ECO views on the list of files that it must
  not remake, so the LEF abstract was never written. Fixed in commit
  18ad62a, which keeps the views only for the checks after the step.
- ``xcheck-bad``: the bad case removed a reset from ``rtl/dpc_fault_log.sv``
  while the run read the patched copy, so the simulation passed. Fixed in
  commit 18ad62a, which takes the file from the RTL list in use.
- ``check-views`` and ``check-views-bad`` did not run.

Checks of the sign-off command
------------------------------

In the killed run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 87 s
    PASS  placement    4 of 4 items passed, 90 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  design       14 of 14 items passed, 267 s
    PASS  frozen       5 of 5 items passed, 317 s
    PASS  lvs          7 of 7 items passed, 862 s
    PASS  equiv        6 of 6 items passed, 1010 s
    PASS  crossings    4 of 4 items passed, 2133 s
    PASS  electrical   13 of 13 items passed, 2473 s
    PASS  parasitics   3 of 3 items passed, 2476 s
    PASS  macros       11 of 11 items passed, 2482 s
    PASS  slack        36 of 36 items passed, 2485 s
    PASS  corners      11 of 11 items passed, 2487 s
    PASS  rtl          6 of 6 items passed, 2490 s
    PASS  power        4 of 4 items passed, 2936 s
    PASS  coverage     3 of 3 items passed, 3416 s
    PASS  bench        17 of 17 items passed, 3442 s
    PASS  ir           2 of 2 items passed, 3831 s
    PASS  routing      6 of 6 items passed, 4529 s

Checks run apart
----------------

The checks that the killed run had not reached were run on the same ECO
layout, in the clone after the target had ended
(``--only design,bench,frozen,goals,gatesim,drc,mutants``)::

    PASS  design       14 of 14 items passed, 194 s
    PASS  frozen       5 of 5 items passed, 319 s
    PASS  bench        17 of 17 items passed, 1699 s
    PASS  gatesim      24 of 24 items passed, 2253 s
    PASS  drc          3 of 3 items passed, 2772 s
    PASS  mutants      2 of 2 items passed, 2800 s
    ERROR goals        7 of 8 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2

The goals check needs the placement check in the same run for the die
area. A further run in the clone (``--only
placement,design,bench,frozen,goals``) passed all five checks, goals with
8 of 8 items::

    PASS  goals        8 of 8 items passed, 0 s
    figures: bench_beats_per_cycle=3 bench_fault_latency_cycles=9 die_area_um2=50319 core_area_um2=48388 cell_area_um2=18976

The views and the reset check's bad case were run by hand on the same ECO
layout with the fixed targets (``runs/views.rst``): ``make handoff``,
``make check-views`` and ``make check-views-bad`` passed, and ``make
xcheck-bad`` failed the patched copy without the reset of
``flt_poison_err`` as it must.

Not run on the ECO layout
-------------------------

- ``clocks``, ``sdc``, ``constrained`` and ``exceptions``, which share the
  port audit (about 149 min in the release run). A run of them was started
  and ended before its end, because it could not finish within the session.
  They passed on run 28, and the ECO keeps its ports, constraints and clock
  trees.
- ``record``: no run wrote the ECO's figures to ``runs/signoff.csv``.
- A single run with the verdict SIGNOFF PASS.
