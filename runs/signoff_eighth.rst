Eighth whole sign-off run: functional ECO 1, release 1.1
========================================================

Run 29 (ECO 1 on run 28) was judged by ``make signoff`` in a clean clone of
commit 5c1248c with an empty ``build/`` and an empty HOME, alone on the
machine. The target emptied its folders, built the stack, synthesis and
every layout stage of release 1.0, checked the release DEF against run 28's
checksum (``6_final.def: OK``), applied the ECO, built the hand-off views of
the ECO layout and ran ``signoff run signoff/redstart_dpc_eco1.toml -j 4
--record`` with the own checks of the ECO layout and their bad cases in
lanes beside it.

- Time (``time make signoff``): 207 min 48 s on the machine's 15 CPUs,
  10,519 s of it in the sign-off command. Exit status 0.
- Target: ``result PASS, 25 of 25 steps passed``.
- Sign-off command: ``SIGNOFF PASS redstart_dpc_eco1: 29 passed; not
  applicable: antenna, rebuilt, levels, faults, record``.
- The clone's ECO DEF is byte for byte that of ``build/eco1`` (run 29), on
  which ``runs/eco1.rst`` and ``runs/signoff_seventh.rst`` were measured.
- The record check wrote the ECO's 15 figures to ``runs/signoff.csv`` (rows
  ``redstart_dpc_eco1``), which the clone's copy of the file held after the
  run and which is committed as written. The run compared no figure with an
  earlier record, since none was there for this configuration, and no run
  with ``--release`` was made on release 1.1.

Steps
-----

From ``build/signoff/summary.txt``::

    commit   5c1248c38dc0323e65b70aeb1be925c2fc514c6d, 1 tracked files changed against it
    build    from empty folders: build/stack/asap7 build/synth build/flow build/checks build/scan_sim build/tests build/eco1
    command  signoff run signoff/redstart_dpc_eco1.toml -j 4 --record
    threads  15 cores: builds 8 threads, views 4, sign-off -j 4, check lanes 2 each, equivalence 4
    started  2026-12-24 20:31:20 +0000
    ended    2026-12-24 23:59:07 +0000

    clean                  PASS      0 s
    stack                  PASS      1 s
    synthesis              PASS     16 s
    layout                 PASS    355 s
    release                PASS      1 s
    eco                    PASS    158 s
    views                  PASS   1417 s
    signoff-run            PASS  10519 s
    check-floorplan        PASS      2 s
    check-floorplan-bad    PASS      1 s
    check-vt               PASS      2 s
    check-overflow         PASS      1 s
    check-overflow-bad     PASS      1 s
    check-gds-layers       PASS      8 s
    check-gds-layers-bad   PASS     16 s
    report-clocks          PASS     23 s
    report-clocks-bad      PASS     20 s
    check-views            PASS   2046 s
    check-views-bad        PASS    210 s
    scan-flush             PASS      6 s
    scan-flush-bad         PASS      7 s
    xcheck                 PASS      3 s
    xcheck-bad             PASS      3 s
    equiv-final            PASS     63 s
    equiv-final-bad        PASS    152 s

    result   PASS, 25 of 25 steps passed

The tracked file changed against the commit is ``runs/signoff.csv``, which
the record check writes during the run.

Checks of the sign-off command
------------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 79 s
    PASS  placement    4 of 4 items passed, 81 s
    PASS  grid         7 of 7 items passed, 120 s
    PASS  structure    7 of 7 items passed, 121 s
    PASS  design       14 of 14 items passed, 263 s
    PASS  frozen       5 of 5 items passed, 343 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  equiv        6 of 6 items passed, 464 s
    PASS  lvs          7 of 7 items passed, 860 s
    PASS  crossings    4 of 4 items passed, 1050 s
    PASS  rtl          6 of 6 items passed, 1430 s
    PASS  electrical   13 of 13 items passed, 2491 s
    PASS  parasitics   3 of 3 items passed, 2493 s
    PASS  slack        36 of 36 items passed, 2498 s
    PASS  corners      11 of 11 items passed, 2499 s
    PASS  coverage     3 of 3 items passed, 3504 s
    PASS  routing      6 of 6 items passed, 3681 s
    PASS  macros       11 of 11 items passed, 3800 s
    PASS  power        4 of 4 items passed, 3936 s
    PASS  bench        17 of 17 items passed, 4016 s
    PASS  ir           2 of 2 items passed, 4250 s
    PASS  gatesim      24 of 24 items passed, 5504 s
    PASS  drc          3 of 3 items passed, 6161 s
    PASS  mutants      2 of 2 items passed, 6389 s
    PASS  exceptions   3 of 3 items passed, 10499 s
    PASS  clocks       13 of 13 items passed, 10500 s
    PASS  constrained  19 of 19 items passed, 10501 s
    PASS  sdc          22 of 22 items passed, 10502 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_beats_per_cycle=3 bench_fault_latency_cycles=9 synth_cells=88414 die_area_um2=50319 core_area_um2=48388 cell_area_um2=18976 wire_length_um=1.136e+06 power_mw=212.79 period_ns=0.709 setup_slack_ns=0.020666 hold_slack_ns=0.001977 timed_endpoints=1.043e+05 exceptions=8 excepted_endpoints=4 max_delays_ns=2.127
    SIGNOFF PASS redstart_dpc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The port audit (clocks, sdc, constrained, exceptions) is the part that had
not run on the ECO layout before this run. Its checks ended at 10,499 to
10,502 s, against 8,939 to 8,941 s in release 1.0's run, which had no views
step and no view check beside it.

Items from the report (``report.json``)
---------------------------------------

Goals::

    bench_beats_per_cycle       3 (at least 3)
    bench_fault_latency_cycles  9 (at most 10)
    die_area_um2                50319 (at most 50320)
    cells_added                 7 (at most 7)
    cells_removed               0 (at most 0)
    cells_resized               0 (at most 0)
    cells_moved                 0 (at most 0)
    nets_rerouted               20 (at most 20)

Frozen::

    pins        0 changes
    pin_order   0 changes
    outline     0 changes
    clock_tree  0 changes
    listed      0 frozen.except names that match no change

Slack, worst of each kind (ns)::

    setup/func/SS     0.020666  req_opcode[2] to u_req_tap.request[60]$_DFF_P_/D
    hold/func/FF      0.004639  g_bank[11].u_bank.reading_line[43]$_DFF_P_/QN to g_bank[15].u_bank.g_slot[1].stored[71]$_DFF_P_/SI
    hold/shift/FF     0.001977  dat_fil_poison[1] to u_tap_fil.input_poison[1]$_DFF_P_/D
    hold/func/TT      0.013169  u_core_reset_sync.stage_second$_DFF_P_/QN to rst_hold_n$_DFF_P_/SI

Power and drop::

    power total   212.8 mW on the run test=workload, mode func, corner SS
    ir drop/VDD   2.3629 % (at most 3), 14.9 mV at g_bank[14].u_bank.u_meta.u_ram
    ir drop/VSS   1.3784 % (at most 3), 8.68 mV at g_bank[3].u_bank.u_meta.u_ram

Size::

    cells   88129 cells (at most 2.55e+05), buffers and ties aside; 170000 planned

The size check counts the patched RTL's synthesis (88,414 cells with
buffers and ties, as ``build/eco1/synth/counts.txt``); the layout is
release 1.0's, whose synthesis has 88,834.

Own checks on the ECO layout
----------------------------

Last lines of the step logs::

    count_vt: pass, SLVT is 20.1% of 122057 cells, at most 32%
    check_overflow: pass: no gcell edge over capacity on M1, M2, M3, M4, M5, M6, M7 after the last whole route of 124943 nets
    scan: 16 passed, 0 failed
    equiv: PASS: .../eco1/flow/results/asap7/redstart_dpc/base/6_final.v is equivalent to the RTL
    compare_port_slack: PASS: 5084 ports in 4 pairs of mode and corner, largest difference 0.4379 ps (shift/FF hold axi_rdata[24])

Bad cases of the views check, each of which must fail::

    check-views-bad: delay case failed as expected: compare_port_slack: FAIL: func/SS: setup slack differs from sign-off's by more than 1 ps at 1 port: flt_data_err (121.0 against 130.9)
    check-views-bad: procedure case failed as expected: port_slack: FAIL: .../bad/procedure/redstart_dpc.func.sdc line 751 is no plain constraint (invalid command name "at_mean_arrival")
    check-views-bad: gds case failed as expected: check_gds_layers: FAIL: M8 holds 1 shape on 80/0

The other seven bad cases of the views (pin, fast, empty, shift, port,
dnet, sdc) failed as well.

Added after the run
-------------------

The SLVT share check had no bad case in this run. ``make check-vt-bad``
(commit 3349864) writes a copy of the layout database with every standard
cell that has an SLVT twin and no dont_touch moved to that twin, and fails
unless the check fails the copy on its share. On the ECO layout of
``build/eco1``, whose DEF is this run's, with the ECO variables of ``make
signoff``::

    slvt_bad: 97413 cells moved to their SLVT twin, 71 kept (no twin or dont_touch)
    check-vt-bad: failed as expected: count_vt: FAIL SLVT is 99.9% of 122057 cells, above 32%

With the limit raised to 100%, so that the check passes the copy, the
target fails: ``check-vt-bad: the check passed
build/eco1/checks/vt_bad/slvt_all.odb``. ``make signoff`` and CI now run
the bad case beside ``check-vt``; no ``make signoff`` has run with it.
