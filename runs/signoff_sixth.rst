Sixth whole sign-off run: release 1.0
=====================================

Run 28 was judged by ``make signoff SIGNOFF_ARGS=--release`` in a clean
clone of commit a59e4ba with an empty ``build/``. The target built the
stack, synthesis, every layout stage, the views and the hand-off folder,
then ran ``signoff run signoff/redstart_dpc.toml -j 4 --release`` and every
own check with its bad case in lanes beside it. The clone's final DEF equals
that of ``build/flow`` (run 28) byte for byte. The target took 159 min 26 s
(``time make signoff``) on the machine's 15 CPUs, 8,953 s of it in the
sign-off command, and ended with ``result PASS, 23 of 23 steps passed``.
The sign-off command ended with SIGNOFF PASS: 29 checks passed, the record
check among them, and five did not apply. ``signoff/pending`` was empty.

A first start of the target with ``SIGNOFF_ARGS='--record --release'``
stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``, and was ended. The release run
therefore compares its figures with ``runs/signoff.csv`` of run 27, within
the command's 2%, and leaves the file as it is.

Report lines
------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 55 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 482 s
    PASS  crossings    4 of 4 items passed, 840 s
    PASS  lvs          7 of 7 items passed, 853 s
    PASS  grid         7 of 7 items passed, 871 s
    PASS  parasitics   3 of 3 items passed, 1845 s
    PASS  electrical   13 of 13 items passed, 1845 s
    PASS  slack        36 of 36 items passed, 1850 s
    PASS  corners      11 of 11 items passed, 1851 s
    PASS  power        4 of 4 items passed, 2450 s
    PASS  coverage     3 of 3 items passed, 2634 s
    PASS  macros       11 of 11 items passed, 3028 s
    PASS  rtl          6 of 6 items passed, 3310 s
    PASS  bench        17 of 17 items passed, 3862 s
    PASS  ir           2 of 2 items passed, 3958 s
    PASS  routing      6 of 6 items passed, 4372 s
    PASS  gatesim      24 of 24 items passed, 5332 s
    PASS  drc          3 of 3 items passed, 5924 s
    PASS  mutants      2 of 2 items passed, 6100 s
    PASS  exceptions   3 of 3 items passed, 8939 s
    PASS  constrained  19 of 19 items passed, 8940 s
    PASS  clocks       13 of 13 items passed, 8940 s
    PASS  sdc          22 of 22 items passed, 8941 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_beats_per_cycle=3 bench_fault_latency_cycles=9 synth_cells=88834 die_area_um2=50319 core_area_um2=48388 cell_area_um2=18974 wire_length_um=1.1358e+06 power_mw=212.78 period_ns=0.709 setup_slack_ns=0.020412 hold_slack_ns=0.001873 timed_endpoints=1.0429e+05 exceptions=8 excepted_endpoints=4 max_delays_ns=2.127
    SIGNOFF PASS redstart_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Timing
------

Worst slack per mode and corner (ns). Every total negative slack is 0.

===== ====== ======== ======== ==================================================================
Mode  Corner Setup    Hold     Worst hold end
===== ====== ======== ======== ==================================================================
func  SS     +0.0204  +0.0214  ``u_tracker.g_entry[19].u_entry.key2_txnid[9]`` (SI)
func  TT     +0.1361  +0.0149  ``u_tracker.g_entry[17].u_entry.g_half[0].half_class[1]`` (SI)
func  FF     +0.1959  +0.0046  ``g_bank[15].u_bank.g_slot[1].stored[71]`` (SI)
shift SS     +6.5891  +0.0214  ``u_tracker.g_entry[19].u_entry.key2_txnid[9]`` (SI)
shift TT     +6.7068  +0.0104  ``u_tap_fil.input_poison[1]`` from ``dat_fil_poison[1]``
shift FF     +6.7675  +0.0019  the same
===== ====== ======== ======== ==================================================================

The worst setup end in every corner is a request-tap input
(``req_opcode`` into ``u_req_tap.request[60]`` or ``[61]``). Outputs have
+119.2 ps of setup or more. The shift-mode hold end at FF is the input that
the routed repair leaves at its margin, since no cell of the path has setup
room for a slower threshold (``closure.rst``).

Other figures
-------------

========================== ========================================== ==========================
Figure                     Run 28                                     Run 27
========================== ========================================== ==========================
Die area                   50,319 um2 (goal at most 50,320)           the same
Synthesized cells          88,834                                     the same
Power (SS, workload)       212.78 mW, 176.91 mW of it in the SRAMs    212.78 mW
Static IR drop             VDD 2.36% (14.9 mV), VSS 1.38% (8.7 mV)    the same
Setup, hold                +20.41 ps, +1.87 ps                        +19.53 ps, +2.21 ps
Wire length                1.1358e+06 um                              1.1359e+06 um
Global-route overflow      0 edges                                    1 edge
Throughput, fault latency  3 beats per cycle, 9 cycles                the same
========================== ========================================== ==========================

Own checks
----------

``build/signoff/summary.txt`` of the clone::

    commit   a59e4ba7639727c7a748761c380da49b644e9812, 0 tracked files changed against it
    build    from empty folders: build/stack/asap7 build/synth build/flow build/checks build/scan_sim build/tests
    command  signoff run signoff/redstart_dpc.toml -j 4 --release
    threads  15 cores: builds 8 threads, views 4, sign-off -j 4, check lanes 2 each, equivalence 4
    started  2026-12-24 05:15:30 +0000
    ended    2026-12-24 07:54:56 +0000

    clean                  PASS      5 s
    stack                  PASS      0 s
    synthesis              PASS     17 s
    layout                 PASS    341 s
    views                  PASS    250 s
    signoff-run            PASS   8953 s
    check-floorplan        PASS      1 s
    check-floorplan-bad    PASS      0 s
    check-vt               PASS      2 s
    check-overflow         PASS      0 s
    check-overflow-bad     PASS      1 s
    check-gds-layers       PASS      6 s
    check-gds-layers-bad   PASS     15 s
    report-clocks          PASS     18 s
    report-clocks-bad      PASS     16 s
    check-views            PASS     17 s
    check-views-bad        PASS     30 s
    scan-flush             PASS      3 s
    scan-flush-bad         PASS      7 s
    xcheck                 PASS      3 s
    xcheck-bad             PASS      1 s
    equiv-final            PASS     46 s
    equiv-final-bad        PASS    135 s

    result   PASS, 23 of 23 steps passed

The overflow and SLVT steps read::

    check_overflow: pass: no gcell edge over capacity on M1, M2, M3, M4, M5, M6, M7 after the last whole route (table at line 464 of 3 tables)
    count_vt: pass, SLVT is 20.1% of 122050 cells, at most 32%

The hand-off folder and its checks are recorded in ``views.rst``.

Not run
-------

The commits after a59e4ba add bench steps and directed cases and change
documents only. On them, ``signoff run ... --only
lock,design,bench,coverage,mutants -j 2`` and ``--only gatesim -j 2`` on
run 28's netlist passed; the whole sign-off was not run again.
