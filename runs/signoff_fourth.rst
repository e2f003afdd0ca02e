Fourth whole sign-off run
=========================

Run 23 (flow files of commit 2954af1, built in ``build/flow``) was judged by
a whole ``signoff run signoff/redstart_dpc.toml -j 4 --record`` at commit
2954af1. It ended with SIGNOFF PASS after 10,853 s: 28 checks passed and six
did not apply (frozen, antenna, rebuilt, levels, faults, record).
``signoff/pending`` was empty. The run wrote ``runs/signoff.csv``, which
replaces the figures of run 22. A clean clone of commit c498c62 ran
``.ci/run`` with an empty HOME in 50 min (23 steps passed, 0 failed), and
its flow gave run 23's DEF and netlist byte for byte.

Report lines
------------

::

    signoff 1.6d: redstart_dpc (block, asap7); logs in build/so_whole23
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 44 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  design       14 of 14 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  lvs          7 of 7 items passed, 622 s
    PASS  crossings    4 of 4 items passed, 945 s
    PASS  rtl          6 of 6 items passed, 1086 s
    PASS  coverage     3 of 3 items passed, 1714 s
    PASS  bench        17 of 17 items passed, 1828 s
    PASS  power        4 of 4 items passed, 2015 s
    PASS  macros       11 of 11 items passed, 2109 s
    PASS  electrical   13 of 13 items passed, 2191 s
    PASS  parasitics   3 of 3 items passed, 2193 s
    PASS  slack        36 of 36 items passed, 2196 s
    PASS  corners      11 of 11 items passed, 2196 s
    PASS  ir           2 of 2 items passed, 2380 s
    PASS  routing      6 of 6 items passed, 2427 s
    PASS  gatesim      24 of 24 items passed, 2752 s
    PASS  drc          3 of 3 items passed, 3541 s
    PASS  mutants      2 of 2 items passed, 3657 s
    PASS  exceptions   3 of 3 items passed, 10851 s
    PASS  clocks       13 of 13 items passed, 10852 s
    PASS  constrained  19 of 19 items passed, 10852 s
    PASS  sdc          22 of 22 items passed, 10853 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_beats_per_cycle=3 bench_fault_latency_cycles=9 synth_cells=89796 die_area_um2=50319 core_area_um2=48388 cell_area_um2=19933 wire_length_um=1.1792e+06 power_mw=213.94 period_ns=0.709 setup_slack_ns=0.024587 hold_slack_ns=0.000464 timed_endpoints=1.0421e+05 exceptions=8 excepted_endpoints=4 max_delays_ns=2.127
    SIGNOFF PASS redstart_dpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

=============================== ==========================================
Item                            Result
=============================== ==========================================
Setup, worst over both modes    +24.6 ps (func, SS, ``g_bank[6].u_bank.ready``
                                to a slot's clock-gate enable); total
                                negative slack 0 in each mode and corner
Hold, worst over both modes     +0.46 ps (FF, a scan path from ``g_bank[2]``
                                into ``g_bank[3]``, in both modes); total
                                negative slack 0 in each mode and corner
Hold, shift mode at SS          +6.4 ps (``snp_addr[24]`` into
                                ``u_snp_tap.request[18]``)
Timed endpoints                 104,212; 8 exceptions covering 4 endpoints
Static drop                     VDD 2.36% (14.9 mV at the meta SRAM of bank
                                14), VSS 1.38% (8.7 mV, bank 1), limit 3%
Power                           213.9 mW, bench run ``workload``, func, SS
                                (SRAMs 176.9 mW, leakage 6.3 mW)
Port registers to clock mean    core_clk 17.1 ps at SS (limit 35.5),
                                cfg_clk 2.2 ps (limit 70.9)
Clock slew                      39.9 ps at TT (limit 60)
Utilization after routing       77.3%
Wire length                     1,179,159 um: M2 134,743, M3 296,851, M4
                                211,774, M5 230,901, M6 183,916, M7 120,974
Coverage                        99.9% of lines, 99.7% of branches
Mutants                         30 of 30 over all modules, 20 of 20 in
                                control logic
DRC                             pass, on 110 of the die's 546 windows
=============================== ==========================================

Against run 22 (``signoff_third.rst``): setup fell from +28.7 to +24.6 ps,
hold from +2.9 to +0.46 ps, and power rose from 212.9 to 213.9 mW; the drop
is the same to 0.01%. The tree builder gave run 23 a deeper core_clk tree
(495 to 517 ps at the tree stage, against 441 to 464 ps in run 22), since
the soft blockage moved the placement it starts from. The checks behind
the port audit ended at 10,853 s, against 8,500 s in run 22; a CI run shared
the machine with it for 50 minutes.

Not covered by this run: the LEF abstract and timing models are checked by
``make check-views`` and are not listed as ``[[rebuilt]]`` views. The
message model's false flag MC-8 (``models.rst``) is outside what sign-off
runs.
