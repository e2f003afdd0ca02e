Integration figures of run 28
=============================

Run 28 is the final layout, the RTL of commit 1bf92ec laid out with the flow
of commit a750fde in ``build/flow``. It differs from run 27 (flow of commit
714c9ad) by one relief round after the whole global route. The 78 cells
within 1.5 um of the last gcell edge over capacity (tracker band, x about 64
um, y about 236 um) were legalized again with one site of room on each side
and moved by at most 0.6 um, and the design was routed again. Detailed
routing, hold repair (``flow/route_eco.tcl``) and every later stage ran anew
(``runs/closure.rst``). The clock tree is that of run 27.

The clock arrivals, scan chains and views of run 28 were measured for the
integration notes (``doc/integration.rst``) with the commands below, each on
two threads while a whole sign-off ran on the same machine. Every step read a
copy of the flow folder (``cp -a build/flow build/flow_notes``), and nothing
wrote into the flow folder. The power and drop figures below are run 27's. The
whole sign-off of release 1.0 on run 28 (``signoff_sixth.rst``) read the
same figures: 212.78 mW, of which 176.91 mW in the SRAMs, and a drop of
2.3629% on VDD and 1.3784% on VSS at the same SRAMs.

=================================================================== ====================== ======================
Command                                                             Run 27                 Run 28
=================================================================== ====================== ======================
``signoff run signoff/redstart_dpc.toml --only power,ir -j 2``      power and ir PASS,     not run
``--out build/so_power``                                            1,358 s
``make report-clocks FLOW_DIR=build/flow_notes CHECK_THREADS=2``    PASS at SS and FF      PASS at SS and FF, 18 s
``make handoff check-views FLOW_DIR=build/flow_notes``              PASS, 300 s for both   PASS, 335 s for both
``VIEWS_THREADS=2``
``make scan-flush FLOW_DIR=build/flow_notes SIM_THREADS=2``         16 passed, 0 failed,   16 passed, 0 failed,
                                                                    4.0 s                  4.7 s
``make xcheck-netlist FLOW_DIR=build/flow_notes SIM_THREADS=2``     9 passed, 0 failed,    9 passed, 0 failed,
                                                                    2.8 s                  3.2 s
=================================================================== ====================== ======================

The scan runs wrote into ``SCAN_DIR=build/scan_notes``. The slacks between
the clock domains, the clock mux arrivals, the reset paths and the mean
arrivals that the port budgets count from came from sessions of the layout
tool by hand, one for each corner and mode. Each read the final DEF, the
flow's own ``6_final.spef`` and the sign-off constraints with
``clock_tree_built`` set to 1. Pointed at run 27's DEF, SPEF and models,
the same sessions, ``make report-clocks`` and the reading of the models gave
run 27's clock, slack, reset and model figures below again, so the
differences come from the layout and not from the method.

Power and drop
--------------

These are the figures of run 27, which run 28's sign-off repeated (see
above). The feed spacing in the next section rests on the same power.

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

``make report-clocks``, late arrival with the 5% derate, in ps, run 27 / run
28:

====== ====== ========== ========= ============== ============== ============== ===========
Corner Mode   Clock      Registers Mean           Min            Max            Skew
====== ====== ========== ========= ============== ============== ============== ===========
SS     func   core_clk   24,827    330.9 / 330.2  314.3 / 313.3  352.8 / 351.7  38.4 / 38.3
SS     func   cfg_clk    153       332.7 / 332.5  330.5 / 330.2  334.1 / 334.0  3.6 / 3.8
SS     shift  scan_clk   24,980    388.6 / 387.4  364.7 / 364.3  410.6 / 409.0  45.9 / 44.8
FF     func   core_clk   24,827    210.5 / 209.9  195.2 / 194.0  226.7 / 226.0  31.5 / 32.0
FF     func   cfg_clk    153       200.8 / 200.7  199.6 / 199.5  202.4 / 202.4  2.9 / 2.9
FF     shift  scan_clk   24,980    237.7 / 237.3  214.1 / 213.9  254.0 / 253.5  39.9 / 39.6
====== ====== ========== ========= ============== ============== ============== ===========

In run 28 the SRAM clock pins lie 34.2 to 94.5 ps ahead of their bank's mean
at SS and 22.4 to 58.0 ps at FF (33.9 to 94.4 and 22.1 to 58.7 ps in run
27). 339 of 125,305 nets have no parasitics, as in run 27. The mean arrivals
that ``/opt/signoff/sdc.tcl`` computes (midway between early and late), in
ps:

========== ============== ==============
Clock      SS, 27 / 28    FF, 27 / 28
========== ============== ==============
core_clk   306.6 / 305.9  196.1 / 195.5
cfg_clk    312.0 / 311.9  188.5 / 188.5
scan_clk   360.9 / 359.8  221.7 / 221.3
========== ============== ==============

The sessions by hand gave these worst slacks between the domains, in ps, run
27 / run 28:

============================ ============= ============= ============= =============
Paths                        Setup SS      Hold SS       Setup FF      Hold FF
============================ ============= ============= ============= =============
``core_clk`` to ``cfg_clk``  79.6 / 74.7   43.2 / 45.0   325.5 / 322.8 23.2 / 23.9
``cfg_clk`` to ``core_clk``  77.2 / 77.3   102.2 / 102.4 381.1 / 381.2 22.4 / 22.7
============================ ============= ============= ============= =============

The hold ends at FF are ``u_regs.aw_word[4]`` (from
``u_fault_log.g_record[1].stored[16]``) and
``u_fault_log.g_record[10].stored[26]`` (from ``u_regs.request_control``),
both on scan inputs. In run 27 the first was ``u_regs.timeout_exp[4]``
(from ``u_fault_log.orphan_q[0]``). Both hold slacks at FF still set the
phase window, which stays at 23 ps late and 22 ps early when 23.9 and 22.7
ps are taken down to whole picoseconds.

The clock tree was not built again, so the buffers ahead of the muxes are
those of run 27. ``scan_clk`` passes ``input1358`` (BUFx12f) and
``load_slew30187`` (BUFx12f) to the core mux, and ``load_slew30188``
(BUFx12f) and ``scan_balance30237`` to ``scan_balance30240`` (BUFx2) to the
cfg mux. ``cfg_clk`` passes ``clkbuf_0_cfg_clk``, ``clock_balance30182`` to
``clock_balance30184`` (BUFx4) and ``clkbuf_leaf_0_cfg_clk`` to its mux. The
clock tree log reads, in both runs::

    cts_post: 4 scan_clk balance buffers ahead of the cfg mux, offset -2.6 from the functional one

With the final wires the mux inputs see these arrivals, in ps from the
clock's pin:

================================ ============== ==============
Mux input                        SS, 27 / 28    FF, 27 / 28
================================ ============== ==============
``core_clk`` at the core mux     43.1 / 42.5    31.9 / 31.3
``cfg_clk`` at the cfg mux       239.7 / 239.5  143.4 / 143.4
``scan_clk`` at the core mux     103.8 / 102.7  62.0 / 61.6
``scan_clk`` at the cfg mux      281.9 / 281.6  163.0 / 162.9
================================ ============== ==============

The offset between the mux outputs is 198.3 ps for the functional clocks
and 175.7 ps for ``scan_clk`` at SS (197.8 and 174.7 ps in run 27), and
112.2 and 99.4 ps at FF (111.6 and 99.1 ps). In shift mode at SS the
registers of ``u_regs`` see ``scan_clk`` at a mean of 367.3 ps against 387.4
ps over all registers (367.6 and 388.6 ps in run 27).

The reset ports reach their synchronizers through ``input320`` (BUFx4) for
``core_rst_n`` and ``rebuffer1462`` and ``rebuffer1463`` (INVx2) for
``cfg_rst_n``, the same cells as in run 27. Figures in ps:

======================================== ========= =========
Reset path                               Run 27    Run 28
======================================== ========= =========
``core_rst_n`` pin to first stage, SS    126.8     130.8
``cfg_rst_n`` pin to first stage, SS     185.1     238.5
one-period bound slack, ``core_rst_n``   170.5     166.8
one-period bound slack, ``cfg_rst_n``    812.2     769.5
shift hold slack, ``core_rst_n``, SS     82.7      86.8
shift hold slack, ``cfg_rst_n``, SS      160.1     199.4
shift hold slack, ``core_rst_n``, FF     38.8      40.0
shift hold slack, ``cfg_rst_n``, FF      82.8      121.0
======================================== ========= =========

In run 28 the ``cfg_rst_n`` net from the south pin to ``rebuffer1462`` was
routed another way. In run 27 it ran 108.5 of its 110.4 um on M7,
and in run 28 it runs 89.2 of 114.0 um on M3, so the first inverter's stage
is 40 ps slower at SS (run 27 above, run 28 below)::

      14.1   98.2   93.0  458.3 v rebuffer1462/Y (INVx2_ASAP7_75t_R)
      13.7  113.5  133.1  486.8 v rebuffer1462/Y (INVx2_ASAP7_75t_R)

The longer path costs the one-period bound 43 ps of its 812 ps and adds to
the shift-mode hold.

A further session read the constraints without ``clock_tree_built``. The input
budgets then counted from the ideal clock edge, and the worst hold of the
func mode at SS read -250.8 ps on ``dat_fil_poison[2]`` instead of +20.9 ps
(-252.3 and +20.3 ps in run 27).

Scan, reset and views
---------------------

The stitching log gives 24,980 flops in 16 chains, 1,562 in chains 3, 7, 11
and 15 and 1,561 in the others, as in run 27. ``make scan-flush`` found every
chain of that length in the netlist of run 28, the chains of 1,561 inverted
and those of 1,562 not. ``make xcheck-netlist`` released both resets at 4.963
ns and found the two flags and the seven AXI4-Lite outputs known in all 320
cycles, as in run 27.

The ``PINS`` section of run 28's final DEF is byte for byte that of run 27:
1,118 west pins (561 on M4, 557 on M6), 114 north and 39 south pins on M5,
and 18 VDD and 19 VSS straps on M7.

``make check-views`` passed with 62 checks on the func models and 59 on the
shift models, both SPEF files annotating all 124,936 nets with wires (367
have none), both SDC files read on the netlist without a missing object, and
no shape on M8, M9, V7, V8 or V9 in the GDS, as in run 27. Model figures,
worse of rise and fall at the smallest slews and load, in ps:

========================================= ================ ================ ================ ================
Arc                                       SS, run 27       SS, run 28       FF, run 27       FF, run 28
========================================= ================ ================ ================ ================
``core_clk`` clock tree paths             207.7 to 339.7   206.7 to 338.6   137.5 to 224.9   136.6 to 224.8
``cfg_clk`` clock tree paths              322.5 to 336.1   322.3 to 336.0   189.7 to 199.1   189.7 to 199.1
``req_valid`` hold to ``core_clk``        199.8            199.9            150.2            149.4
``scan_clk`` clock tree paths             261.2 to 397.1   259.9 to 395.6   164.1 to 254.6   163.4 to 254.8
hold arcs to ``scan_clk``, 1,179          196.2 to 321.1   148.9 to 319.4   127.1 to 208.0   83.4 to 207.1
``scan_out[0]`` from ``scan_clk``         628.9 to 652.0   627.2 to 650.3   343.9 to 355.5   343.1 to 354.8
========================================= ================ ================ ================ ================

The lowest hold arc to ``scan_clk`` is now that of ``cfg_rst_n`` (148.9 ps
at SS, 199.4 ps in run 27), because of its slower path above. The next one
is ``snp_srcid[7]`` at 197.2 ps (196.2 ps in run 27). The highest is that of
``dat_fil_poison[2]`` in both runs. The ``scan_in`` ports need at most 288.1
ps at SS (``scan_in[4]``, 290.6 ps in run 27). The integration notes had
quoted the highest arc of all as the hold of ``scan_in`` and now give both.

A session of the layout tool again found no timing path from an input port
to an SRAM pin, and none from an SRAM output to an output port, while the
same query without the ports found paths to all 1,920 SRAM input pins.

Not checked
-----------

Sign-off's own timing of run 28 is not part of this record. The slacks above
come from the flow's extraction, and in the session at FF the func mode's
worst hold was -0.3 ps on ``dat_fil_poison[2]`` into
``u_tap_fil.input_poison[2]`` (-0.9 ps in run 27), and the shift mode's -3.4
ps on the same path (-3.7 ps in run 27), which only sign-off's extraction
can settle. The testbench was not run on the netlist of run 28 here. The
power, the static drop and the feed spacing were not measured on run 28. No
chip grid, chip clock tree or current density was analysed, and the feed
spacing figures rest on a one-dimensional model. The manifest of the views
names commit a59e4ba, the checkout's, with no tracked file changed.
