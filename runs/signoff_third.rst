Third whole sign-off run
========================

Run 22 (flow files of commit d8ffc4b, built in ``build/flow``) was judged by
a whole ``signoff run signoff/redstart_dpc.toml -j 4 --record`` at commit
439e1cd. It ended with SIGNOFF PASS after 8,500 s: 28 checks passed and six
did not apply (frozen, antenna, rebuilt, levels, faults, record).
``signoff/pending`` was empty. The run wrote ``runs/signoff.csv``.

Report lines
------------

::

    signoff 1.6d: redstart_dpc (block, asap7); logs in build/so_whole22
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 55 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  design       14 of 14 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 703 s
    PASS  lvs          7 of 7 items passed, 834 s
    PASS  crossings    4 of 4 items passed, 1202 s
    PASS  electrical   13 of 13 items passed, 1611 s
    PASS  parasitics   3 of 3 items passed, 1611 s
    PASS  slack        36 of 36 items passed, 1616 s
    PASS  corners      11 of 11 items passed, 1616 s
    PASS  bench        17 of 17 items passed, 1757 s
    PASS  macros       11 of 11 items passed, 1759 s
    PASS  rtl          6 of 6 items passed, 2260 s
    PASS  coverage     3 of 3 items passed, 2263 s
    PASS  power        4 of 4 items passed, 2798 s
    PASS  routing      6 of 6 items passed, 2914 s
    PASS  ir           2 of 2 items passed, 3029 s
    PASS  gatesim      24 of 24 items passed, 3385 s
    PASS  drc          3 of 3 items passed, 4111 s
    PASS  mutants      2 of 2 items passed, 4254 s
    PASS  exceptions   3 of 3 items passed, 8498 s
    PASS  constrained  19 of 19 items passed, 8499 s
    PASS  clocks       13 of 13 items passed, 8499 s
    PASS  sdc          22 of 22 items passed, 8500 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_beats_per_cycle=3 bench_fault_latency_cycles=9 synth_cells=89796 die_area_um2=50319 core_area_um2=48388 cell_area_um2=19755 wire_length_um=1.1749e+06 power_mw=212.93 period_ns=0.709 setup_slack_ns=0.028722 hold_slack_ns=0.002878 timed_endpoints=1.0421e+05 exceptions=8 excepted_endpoints=4 max_delays_ns=2.127
    SIGNOFF PASS redstart_dpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

=============================== ==========================================
Item                            Result
=============================== ==========================================
Setup, worst over both modes    +28.7 ps (``snp_addr[12]`` into
                                ``u_snp_tap.request[2]``, func, SS)
Hold, worst over both modes     +2.9 ps
Timed endpoints                 104,212; 8 exceptions covering 4 endpoints
Static drop                     VDD 2.37% (14.9 mV at the meta SRAM of bank
                                14), VSS 1.38% (8.7 mV, bank 1), limit 3%
Power                           212.9 mW, bench run ``workload``, func, SS
Coverage                        99.9% of lines, 99.7% of branches
Mutants                         30 of 30 over all modules, 20 of 20 in
                                control logic
DRC                             pass, on 110 of the die's 546 windows
=============================== ==========================================

The port audit behind clocks, sdc, constrained and exceptions ran for about
two hours, and all four passed on the routed design for the first time; in
run 20 they had not ended. Unlike runs 9 and 20, nothing is listed as
pending. The notes that the power and the drop near the SRAMs, and the paths
through them, are estimates (the SRAMs have a typical view only) stand as in
the earlier runs.

Not covered by this run: the LEF abstract and timing models are checked by
``make check-views`` and are not listed as ``[[rebuilt]]`` views, and the
2 global-route edges left one track over their adjusted capacity are not a
sign-off item (``shift_and_grid.rst``).
