Integration figures of run 27
=============================

Run 27 is the final layout, the RTL of commit 1bf92ec laid out with the
flow of commit 714c9ad in ``build/flow``. Its power, static drop, clock
arrivals, scan chains and views were measured for the integration notes
(``doc/integration.rst``) with the commands below, each on two threads while
a whole sign-off ran on the same machine. Sign-off's power and drop checks
read ``build/flow``. Every other step read a copy of it (``cp -a build/flow
build/flow_notes``), and nothing wrote into the flow folder.

=================================================================== ===========================
Command                                                             Result
=================================================================== ===========================
``signoff run signoff/redstart_dpc.toml --only power,ir -j 2``      power and ir PASS, 1,358 s
``--out build/so_power``
``make report-clocks FLOW_DIR=build/flow_notes CHECK_THREADS=2``    PASS at SS and FF
``make handoff check-views FLOW_DIR=build/flow_notes``              PASS, 300 s for both
``VIEWS_THREADS=2``
``make scan-flush FLOW_DIR=build/flow_notes SIM_THREADS=2``         16 passed, 0 failed, 4.0 s
``make xcheck-netlist FLOW_DIR=build/flow_notes SIM_THREADS=2``     9 passed, 0 failed, 2.8 s
=================================================================== ===========================

The scan runs wrote into ``SCAN_DIR=build/scan_notes``. The slacks between
the clock domains, the clock mux arrivals, the reset paths and the mean
arrivals that the port budgets count from came from sessions of the layout
tool by hand, one for each corner and mode. Each read the final DEF, the
flow's own ``6_final.spef`` and the sign-off constraints with
``clock_tree_built`` set to 1.

Power and drop
--------------

::

    PASS  power        4 of 4 items passed, 1159 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x34, fakeram_256x64 is only what Liberty and power.macro_mw state, ...
    PASS  ir           2 of 2 items passed, 1358 s
            note: static, with ideal supplies: VDD over its 18 pin shapes on M7; VSS over its 19 pin shapes on M7
    figures: power_mw=212.78
    SIGNOFF PARTIAL redstart_dpc (not signed off): 2 passed; not run: lock, design, bench, ...

The items read ``212.8 mW on the run test=workload, mode func, corner SS``,
``100 % (at least 95), of 521845 pins`` for the activity, and::

    drop/VDD  2.3629 % (at most 3), 14.9 mV at g_bank[14].u_bank.u_meta.u_ram (156.767, 150.96)
    drop/VSS  1.3784 % (at most 3), 8.68 mV at g_bank[3].u_bank.u_meta.u_ram (194.417, 22.944)

The check adds ``macro_mw`` of the limits (2.0 mW for each
``fakeram_256x64``, 1.2 mW for each ``fakeram7_256x34``) to the Liberty power
of every SRAM, and the drop check loads the grid with that sum. In
``power/instances.tsv`` every SRAM draws 3.93 mW by its Liberty view (3.79 mW
internal, 0.13 mW leakage), 125.71 mW for the 32. The macro figure of 176.91
mW is that plus the 51.2 mW of the specification.

================================ ============ ============
Figure                           Run 23       Run 27
================================ ============ ============
total                            213.9 mW     212.78 mW
SRAMs, Liberty and added         176.9 mW     176.91 mW
leakage                          6.3 mW       6.73 mW
clock tree                                    6.56 mW
sequential                                    12.12 mW
combinational                                 17.18 mW
drop on VDD                      2.36%        2.36%
drop on VSS                      1.38%        1.38%
================================ ============ ============

The workload ran 1,855.23 ns (394.8 nJ). At 0.63 V the total is 337.7 mA on
each rail.

Feed spacing along the M7 straps
--------------------------------

A short script outside the project spread the power of
``power/instances.tsv`` over the die at the DEF's placements, the SRAMs over
their whole area with the added figures, and solved each VDD strap as a wire
of 0.735 ohm/um that carries the current of the 10.8 um column around it,
held at its feed points. The bank array (x 48.28 to 198.88 um, y 2.16 to
171.79 um) draws 183.4 mW, 11.4 uA/um2. The worst strap is the one at x
160.76 um over the meta SRAMs of one bank column (13.1 uA/um2 along its whole
length):

======================= ==================== ====================
Feed points             Array, uniform       Worst strap
======================= ==================== ====================
at both ends only       0.68 V               0.91 V
20 um apart             4.5 mV               8.1 mV
30 um apart             10.2 mV              17.6 mV
40 um apart             18.1 mV              30.8 mV
======================= ==================== ====================

The M6 straps, which tie neighbouring M7 straps of one net together, are
left out, so these figures are high.

Clocks
------

``make report-clocks``, late arrival with the 5% derate, in ps:

====== ====== ========== ========= ======== ======== ======== ========
Corner Mode   Clock      Registers Mean     Min      Max      Skew
====== ====== ========== ========= ======== ======== ======== ========
SS     func   core_clk   24,827    330.9    314.3    352.8    38.4
SS     func   cfg_clk    153       332.7    330.5    334.1    3.6
SS     shift  scan_clk   24,980    388.6    364.7    410.6    45.9
FF     func   core_clk   24,827    210.5    195.2    226.7    31.5
FF     func   cfg_clk    153       200.8    199.6    202.4    2.9
FF     shift  scan_clk   24,980    237.7    214.1    254.0    39.9
====== ====== ========== ========= ======== ======== ======== ========

The SRAM clock pins lie 33.9 to 94.4 ps ahead of their bank's mean at SS and
22.1 to 58.7 ps at FF. 339 of 125,305 nets have no parasitics. The mean
arrivals that ``/opt/signoff/sdc.tcl`` computes (midway between early and
late) were 306.6, 312.0 and 360.9 ps at SS and 196.1, 188.5 and 221.7 ps at
FF for ``core_clk``, ``cfg_clk`` and ``scan_clk``.

The sessions by hand gave these worst slacks between the domains, in ps:

============================ ========= ========= ========= =========
Paths                        Setup SS  Hold SS   Setup FF  Hold FF
============================ ========= ========= ========= =========
``core_clk`` to ``cfg_clk``  79.6      43.2      325.5     23.2
``cfg_clk`` to ``core_clk``  77.2      102.2     381.1     22.4
============================ ========= ========= ========= =========

The hold ends at FF are ``u_regs.timeout_exp[4]`` (from
``u_fault_log.orphan_q[0]``) and ``u_fault_log.g_record[10].stored[26]``
(from ``u_regs.request_control``), both on scan inputs.

``scan_clk`` passes ``input1358`` (BUFx12f) and ``load_slew30187``
(BUFx12f) to the core mux, and ``load_slew30188`` (BUFx12f) and
``scan_balance30237`` to ``scan_balance30240`` (BUFx2) to the cfg mux.
``cfg_clk`` passes ``clkbuf_0_cfg_clk``, ``clock_balance30182`` to
``clock_balance30184`` (BUFx4) and ``clkbuf_leaf_0_cfg_clk`` to its mux. The
clock tree log reads::

    cts_post: 4 scan_clk balance buffers ahead of the cfg mux, offset -2.6 from the functional one

With the final wires, the offset between the mux outputs is 197.8 ps for the
functional clocks and 174.7 ps for ``scan_clk`` at SS (111.6 and 99.1 ps at
FF).

The reset ports reach their synchronizers through ``input320`` (BUFx4) for
``core_rst_n``, 126.8 ps at SS, and ``rebuffer1462`` and ``rebuffer1463``
(INVx2) for ``cfg_rst_n``, 185.1 ps. The one-period bounds keep 170.5 and
812.2 ps of slack at SS. In shift mode their hold slack is 82.7 and 160.1 ps
at SS, and 38.8 and 82.8 ps at FF.

A first session read the constraints without ``clock_tree_built``. The input
budgets then counted from the ideal clock edge, and the worst hold of the
func mode at SS read -252.3 ps on ``dat_fil_poison[2]`` instead of +20.3 ps.

Scan, reset and views
---------------------

The stitching log gives 24,980 flops in 16 chains, 1,562 in chains 3, 7, 11
and 15 and 1,561 in the others. ``make scan-flush`` found every chain of
that length, the chains of 1,561 inverted and those of 1,562 not.
``make xcheck-netlist`` released both resets at 4.963 ns and found the two
flags and the seven AXI4-Lite outputs known in all 320 cycles.

``make check-views`` passed with 62 checks on the func models and 59 on the
shift models, both SPEF files annotating all 124,936 nets with wires (367
have none), both SDC files read on the netlist without a missing object, and
no shape on M8, M9, V7, V8 or V9 in the GDS. Model figures, worse of rise and
fall at the smallest slews and load, in ps:

========================================= ================ ================
Arc                                       SS               FF
========================================= ================ ================
``core_clk`` clock tree paths             207.7 to 339.7   137.5 to 224.9
``cfg_clk`` clock tree paths              322.5 to 336.1   189.7 to 199.1
``req_valid`` hold to ``core_clk``        199.8            150.2
``scan_clk`` clock tree paths             261.2 to 397.1   164.1 to 254.6
hold arcs to ``scan_clk``, 1,179          196.2 to 321.1   127.1 to 208.0
``scan_out[0]`` from ``scan_clk``         628.9 to 652.0   343.9 to 355.5
========================================= ================ ================

A session of the layout tool found no timing path from an input port to an
SRAM pin, and none from an SRAM output to an output port, while the same
queries without the ports found paths to all 1,920 SRAM input pins.

Not checked
-----------

Sign-off's own timing of run 27 is not part of this record. The slacks above
come from the flow's extraction, and in the session at FF the func mode's
worst hold was -0.9 ps on ``dat_fil_poison[2]`` into
``u_tap_fil.input_poison[2]``, which only sign-off's extraction can settle.
The testbench was not run on the netlist of run 27 here. No chip grid, chip
clock tree or current density was analysed, and the feed spacing figures
rest on a one-dimensional model. The manifest of the views names the commit
of the checkout, which held uncommitted changes to other documents.
