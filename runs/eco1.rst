Functional ECO 1: the register slave closed in reset
=====================================================

Release 1.0 (run 28) let the AXI4-Lite slave complete a handshake at a
``cfg_clk`` edge at which the logic behind it was already taking a reset
(design review IR-3). The slave learnt of a reset through the synchronizer
and its enable flop, one edge after the core side had cleared, so an
address, data, response or read could be taken at edge 3 or 4 of a core
reset while the counters it would act on were being cleared. The same held
for the slave's own registers under a cfg reset.

ECO 1 changes the RTL by a patch on the released sources
(``eco/1_slave_closed_in_reset.rtl.patch``) and the layout by a scripted
stage on the routed release database (``flow/eco1.tcl``). This run is run 29
in ``runs/README.rst``.

The patch
---------

Each synchronized reset now closes the slave at the first ``cfg_clk`` edge
that sees it, and reaches the logic behind the slave later. Two flops hold
the core reset back by two ``core_clk`` edges, and one flop holds the cfg
reset back by one ``cfg_clk`` edge. The slave's enable reads the two
synchronizer outputs directly and the held core reset, so it closes early
and opens only once the core side acts again. The path from the core
synchronizer to the enable is a ``core_clk`` to ``cfg_clk`` path inside the
synchronous pair and is timed as such, with no new exception. The
specification and ``doc/interface.rst`` give the new edges and the outcome
of a transfer in each of its cycles.

A review of the change before the layout found three faults (ER-1 to ER-3
in ``doc/design_review.rst``). ER-2 changed the patch: the enable first
waited for the held cfg reset too, which made the first access after a cfg
reset one ``cfg_clk`` edge late. ER-1 and ER-3 changed the documents and
the bench patch only.

The case
--------

The bench patch (``eco/2_slave_closed_in_reset.bench.patch``) adds a step
to the reset run. It sweeps a core reset of the minimum length through every
cycle of a counter write and a counter read, alone and with a cfg reset,
128 passes from random CONFIG and counter values in both phases of
``cfg_clk``, and fails on any handshake or slave ready or valid from the
edge at which the logic behind the slave is in reset until the slave
reopens. It then makes an access at the first edge the slave takes.

On the released RTL with only the bench patch, the reset run fails at edge
3 of the first core reset::

    BENCH FAIL cycle 46549: closed slave, core reset: handshake on AW at edge 3, core side in reset from edge 3
    BENCH FAIL cycle 46549: closed slave, core reset: axi_wready axi_arready high before edge 3, core side in reset from edge 3
    BENCH FAIL cycle 46555: closed slave, core reset: handshake on W AR at release edge 5 (edge 9), before the slave reopened
    BENCH FAIL cycle 46561: write of FILL_CONFLICT, start -2, core reset alone at edge 0: data flag cleared at edge 3 of the core reset: expected 0x5, seen 0x3

On the patched copy, ``signoff run signoff/redstart_dpc_eco1.toml --only
design,bench,coverage,mutants`` passed all four checks: 17 of 17 bench
items with all 12 runs passing, 99.90% of lines and 99.66% of branches, and
30 of 30 and 20 of 20 mutants caught. The step saw 58 AW, 57 W, 24 B, 65 AR
and 13 R edges waiting at a closed slave. One earlier step changed its
expected outcome: a read taken at the closing edge now returns the value
from before the reset when the slave closes at edge 3 (ER-3).

The ECO stage
-------------

``make eco`` starts from the release database as ``make final`` rebuilds
it, after ``make check-release`` has matched its DEF with the checksum
recorded for run 28 (``eco/release.sha256``). The stage adds the cells that
the patch needs and nothing else:

====================================== ======================= =========================================
Cell                                   Master                  Role
====================================== ======================= =========================================
``rst_hold_n$_DFF_P_``                 SDFHx1_ASAP7_75t_R      first hold flop of the core reset
``rst_n$_DFF_P_``                      SDFHx4_ASAP7_75t_SL     second hold flop, drives the core reset tree
``cfg_rst_hold_n$_DFF_P_``             SDFHx2_ASAP7_75t_R      hold flop of the cfg reset
``eco1_rst_sync_inverter``             INVx1_ASAP7_75t_R       true value of the core synchronizer
``eco1_rst_hold_inverter``             INVx1_ASAP7_75t_R       true value of the first hold flop
``eco1_cfg_rst_sync_inverter``         INVx1_ASAP7_75t_R       true value of the cfg synchronizer
``eco1_axi_enable_gate``               AND3x1_ASAP7_75t_R      the slave's enable
====================================== ======================= =========================================

The scan flops have only QN, so the inverters keep each new flop's value
true, as synthesis maps the registers. The hold flops take the masters of
the synchronizers whose trees they now drive. Each new cell is placed on
its synchronizer or on the slave's enable flop and legalized with every
other cell locked, after the fill cells within 2 um are removed (288 of
them). No release cell moved, was resized or was removed. The new flops sit
on their synchronizer's clock leaf and follow it in scan chain 9, which
grows from 1,561 to 1,564 flops.

Fifteen nets change their pins: the seven new ones, the roots of the two
reset trees, the old enable net and the core reset term that the new gate
reads, two clock leaves and two scan enables. They are routed again
incrementally; the detailed router starts with 7 violations and ends with
none. It also shifts short stubs of five neighbouring nets where they meet
the new pins beside the core synchronizer (``_005174_``, ``_018955_``,
``_048565_``, ``net4047`` and ``net7007``). A second route with every other
net marked dont_touch gave the same DEF byte for byte, so those stubs are
the router's and the goal on rerouted nets allows them.

After extraction the patched paths read, in the flow's own timing:

====== ====== ========== ========
Mode   Corner Setup (ps) Hold (ps)
====== ====== ========== ========
func   slow   +269.7     +60.5
func   fast   +434.6     +18.8
shift  slow   +9,556.1   +21.5
shift  fast   +9,725.5   +7.2
====== ====== ========== ========

All are above the release flow's hold margins (4 ps), so the stage repaired
nothing. Fill goes back into the gaps, and the stock finish writes the
final database, netlist, SPEF and GDS. The stage takes about 2 minutes and
the finish half a minute.

Sign-off figures against the goals
----------------------------------

The goals of ``signoff/redstart_dpc_eco1.toml`` are derived from the patch
above. ``signoff run signoff/redstart_dpc_eco1.toml --only
frozen,goals,...`` (``build/so_eco_b``) measured:

=================== ===== ========
Figure              Goal  Measured
=================== ===== ========
``cells_added``     7     7
``cells_removed``   0     0
``cells_resized``   0     0
``cells_moved``     0     0
``nets_rerouted``   20    20
=================== ===== ========

The ``[frozen]`` check kept pins, pin order, outline and clock tree (5 of
5 items), the clock tree with its three new sinks listed as exceptions.

Setup and hold
--------------

Sign-off's slack check on run 28 (``--only slack,electrical`` on its DEF,
checksum c10dd893) and on run 29 (``build/so_eco_b``, on the ECO DEF that
the clean clone's ``make signoff`` rebuilt byte for byte), worst slack per
mode and corner, printed by ``scripts/slack_table.py``:

=====  ======  =================  ================  ================  ===============
Mode   Corner  Setup before (ps)  Setup after (ps)  Hold before (ps)  Hold after (ps)
=====  ======  =================  ================  ================  ===============
func   SS      +20.41             +20.67            +21.45            +21.45
func   TT      +136.14            +136.14           +14.90            +13.17
func   FF      +195.94            +195.21           +4.64             +4.64
shift  SS      +6589.10           +6590.20          +21.45            +21.45
shift  TT      +6706.80           +6706.80          +10.39            +10.39
shift  FF      +6767.50           +6767.60          +1.87             +1.98
=====  ======  =================  ================  ================  ===============

The ECO moves no slack by more than 1.8 ps. The worst setup path is still
``req_opcode[2]`` into the request tap, and the worst hold path still a
shift-mode input at FF.

Checks on the ECO layout
------------------------

The clean-clone ``make signoff`` at commit 3f1c9a3 (``signoff_seventh.rst``)
rebuilt release 1.0, matched its DEF with run 28's checksum, applied the ECO
in 148 s, and passed the floorplan, SLVT (20.1% of 122,057 cells), overflow,
GDS-layer, clock-report, scan-flush (chain 9 of 1,564 flops, not inverted),
four-state reset and final-equivalence checks on the ECO layout, each with
its bad case. The sign-off command passed 21 of its checks there before the
machine ran out of memory; the record of that run says which checks were
run apart and which were not.

The clean-clone ``make signoff`` at commit 5c1248c (``signoff_eighth.rst``)
rebuilt the same ECO DEF byte for byte and passed all 25 of its steps in
207 min 48 s: the views and every own check with its bad case, and the
whole sign-off run, ``SIGNOFF PASS redstart_dpc_eco1: 29 passed``, with
the port audit (clocks, sdc, constrained, exceptions), goals 8 of 8 and
frozen 5 of 5 among them.
