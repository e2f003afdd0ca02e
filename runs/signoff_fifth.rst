Fifth whole sign-off run
========================

Run 27 was judged by ``make signoff`` in a clean clone of commit 8f851f3
with an empty ``build/``, which built the
stack, synthesis, every layout stage, the views and the hand-off folder,
then ran ``signoff run signoff/redstart_dpc.toml -j 4 --record`` and every
own check with its bad case in lanes beside it. The clone's DEF equals
that of ``build/flow`` byte for byte. The target took 159 min 10 s
(``time make signoff``) on the machine's 15 CPUs, 8,998 s of it in the
sign-off command, which ended with SIGNOFF PASS: 28 checks passed and six
did not apply (frozen, antenna, rebuilt, levels, faults, record).
``signoff/pending`` was empty. The run wrote ``runs/signoff.csv``.

Report lines
------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 56 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  grid         7 of 7 items passed, 473 s
    PASS  equiv        6 of 6 items passed, 628 s
    PASS  lvs          7 of 7 items passed, 826 s
    PASS  crossings    4 of 4 items passed, 1118 s
    PASS  macros       11 of 11 items passed, 2236 s
    PASS  coverage     3 of 3 items passed, 2238 s
    PASS  rtl          6 of 6 items passed, 2650 s
    PASS  power        4 of 4 items passed, 2673 s
    PASS  bench        17 of 17 items passed, 2784 s
    PASS  routing      6 of 6 items passed, 2949 s
    PASS  electrical   13 of 13 items passed, 3073 s
    PASS  parasitics   3 of 3 items passed, 3076 s
    PASS  slack        36 of 36 items passed, 3081 s
    PASS  corners      11 of 11 items passed, 3081 s
    PASS  ir           2 of 2 items passed, 3120 s
    PASS  gatesim      24 of 24 items passed, 3787 s
    PASS  drc          3 of 3 items passed, 4615 s
    PASS  mutants      2 of 2 items passed, 4799 s
    PASS  exceptions   3 of 3 items passed, 8983 s
    PASS  clocks       13 of 13 items passed, 8984 s
    PASS  constrained  19 of 19 items passed, 8984 s
    PASS  sdc          22 of 22 items passed, 8985 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_beats_per_cycle=3 bench_fault_latency_cycles=9 synth_cells=88834 die_area_um2=50319 core_area_um2=48388 cell_area_um2=18974 wire_length_um=1.1359e+06 power_mw=212.78 period_ns=0.709 setup_slack_ns=0.019529 hold_slack_ns=0.002214 timed_endpoints=1.0429e+05 exceptions=8 excepted_endpoints=4 max_delays_ns=2.127
    SIGNOFF PASS redstart_dpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing
------

Worst slack per mode and corner (ns). Every total negative slack is 0.

===== ====== ======== ======== ==================================================================
Mode  Corner Setup    Hold     Worst hold end
===== ====== ======== ======== ==================================================================
func  SS     +0.0195  +0.0214  ``u_tracker.g_entry[17].u_entry.g_half[0].half_class[1]`` (SI)
func  TT     +0.1354  +0.0144  the same
func  FF     +0.1949  +0.0046  ``g_bank[15].u_bank.g_slot[1].stored[71]`` (SI)
shift SS     +6.5875  +0.0214  ``u_tracker.g_entry[17].u_entry.g_half[0].half_class[1]`` (SI)
shift TT     +6.7064  +0.0105  ``u_tap_fil.input_poison[1]`` from ``dat_fil_poison[1]``
shift FF     +6.7676  +0.0022  the same
===== ====== ======== ======== ==================================================================

The worst setup end in every corner is a request-tap input
(``req_opcode`` into ``u_req_tap.request[60]`` or ``[61]``). Outputs have
+117.7 ps of setup and +49.9 ps of hold or more.

Other figures
-------------

========================== ==========================================
Figure                     Run 27
========================== ==========================================
Die area                   50,319 um2 (goal at most 50,320)
Synthesized cells          88,834
Power (SS, workload)       212.78 mW
Static IR drop             VDD 2.36% (14.9 mV), VSS 1.38% (8.7 mV)
Throughput, fault latency  3 beats per cycle, 9 cycles
========================== ==========================================

Own checks
----------

``build/signoff/summary.txt`` of the clone listed 23 steps, and the target
ended with ``result FAIL, 4 of 23 steps failed``:

====================== ====== ==============================================================
Step                   Result Cause
====================== ====== ==============================================================
signoff-run            FAIL   the step compared the whole last line with ``SIGNOFF PASS``,
                              and the command prints the design's name and counts after it
check-overflow         FAIL   one gcell edge over capacity (``closure.rst``), a listed miss
check-overflow-bad     FAIL   its damaged copy changed one line only, since the last table
                              already held the edge
scan-flush-bad         FAIL   it expected chain 5 to read "inverted" once broken, and chain 5
                              is inverted in this netlist, so it read "not inverted"
====================== ====== ==============================================================

The other 19 steps passed: clean, stack, synthesis, layout, views, the
floorplan, SLVT, GDS-layer, clock-report, views, scan-flush, four-state and
equivalence checks and their bad cases. The three faults of the script and
of the two bad cases were fixed after the run (commits f581e77 and
8b585b1), and in the clone, brought to 8b585b1, ``make check-overflow-bad``
and ``make scan-flush-bad`` then failed as they must on every damaged copy.
The sign-off step was not run again, so a whole ``make signoff`` with the
fixed script has not been run. ``check-overflow`` still fails.

CI
--

A clean clone of commit 2cf54fb ran ``.ci/run`` with an empty HOME in 19 min
36 s, beside the run above: 22 steps passed, the overflow check was
reported as a listed miss, and none failed.

