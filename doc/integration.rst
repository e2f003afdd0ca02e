Redstart-DPC integration
========================

Redstart-DPC is a hard block of about 85,000 cells and 32 SRAM macros on ASAP7
with metal M1 to M7. It sits beside one system-cache slice, taps that slice's
CHI channels on its west edge and reports to the safety island from its north
edge. The SoC holds four copies, one beside each slice. The block only
listens: every tap port is an input, and its outputs are the two fault flags,
the AXI4-Lite slave and the scan outputs. Port behaviour is specified in
:doc:`interface`, and the design in :doc:`specification`.

This note describes the layout of functional ECO 2 (run 32, laid out at
commit 495660b), the candidate for release 1.2. Its whole sign-off has not
finished (see the README), and release 1.1 remains the last signed-off
layout. It is a new layout of the RTL of release 1.0 with the RTL patches
``eco/1``, ``eco/3``, ``eco/7`` and ``eco/9b`` applied, made with the
release flow and its settings. The patches close the AXI4-Lite slave before
the logic behind it takes a reset (ECO 1, ``runs/eco1.rst``), repair four
tracker faults that left lines unchecked, and keep a tracker entry that a
request reclaims in the cycle in which it completes, which otherwise led to
a false mismatch (ECO 2, ``runs/eco2.rst``). The pins, the pin order and
the outline are those of releases 1.0 (run 28) and 1.1 (run 29). The cells,
clock trees, wires, scan chains, parasitics and timing are new, and differ
from those of runs 30 and 31, the earlier layouts of ECO 2. Every figure
below was measured on run 32 unless a paragraph names another run. The
power and static drop figures come from the power and drop checks of its
whole sign-off run, which passed.

Clocks
------

========== ========= ===================================================== ======
Port       Period    What you must provide                                 Mode
========== ========= ===================================================== ======
core_clk   0.709 ns  the slice's clock, 1.41 GHz                           func
cfg_clk    1.418 ns  core_clk divided by 2 outside the block, with its     func
                     rising edges aligned with every second rising edge
                     of core_clk at the block's pins
scan_clk   10.0 ns   shift clock, used only when ``scan_mode`` = 1          shift
========== ========= ===================================================== ======

Insertion delay
~~~~~~~~~~~~~~~

Each clock has a tree of its own inside the block, and the block's registers
see the clock late by that tree's delay. The table gives the late arrival at
the registers' clock pins, counted from the clock's pin with the 5% late
derate of the constraints, as ``make report-clocks`` measured it on run 32
with the flow's extraction.

========== ====== ============================ ============================
Clock      Mode   SS: mean (min to max)        FF: mean (min to max)
========== ====== ============================ ============================
core_clk   func   527.7 ps (510.6 to 552.3)    293.7 ps (274.5 to 314.7)
cfg_clk    func   510.9 ps (508.6 to 511.7)    285.0 ps (283.4 to 285.8)
scan_clk   shift  593.2 ps (568.8 to 617.9)    344.4 ps (325.4 to 365.5)
========== ====== ============================ ============================

The SRAM clock pins are clocked ahead of their bank's registers, by 87.4 to
171.1 ps at SS and 39.2 to 94.2 ps at FF, because the SRAM read needs the
time.

The port budgets below count from the mean clock arrival at the block's
registers, which the constraints take midway between the early and the late
arrival. In sign-off's timing of run 32 that is 478.6 ps for ``core_clk``,
469.4 ps for ``cfg_clk`` and 535.0 ps for ``scan_clk`` at SS, and 269.0,
263.0 and 312.2 ps at FF. Your clock tree must therefore deliver each clock
to the block's pin early by about that delay, as for any sink with that
insertion delay. The timing models carry the same trees as their clock tree
paths (see `Abstract and timing models`_).

cfg_clk against core_clk
~~~~~~~~~~~~~~~~~~~~~~~~

The constraints declare ``cfg_clk`` as a generated clock of ``core_clk`` on
its own port, divided by 2. No path joins the two ports inside the block, so
the timer takes a rising edge of ``cfg_clk`` at its pin to coincide with
every second rising edge of ``core_clk`` at its pin. Every path between the
two domains is timed as synchronous, within one ``core_clk`` period, and no
synchronizer sits between them. You must therefore drive both pins from the
same divider and deliver them aligned.

Any phase error between the two pins adds to the paths between the domains.
A ``cfg_clk`` edge that arrives late takes its delay from the hold of the
paths into ``cfg_clk`` and from the setup of the paths out of it, and an
early edge takes it from the other two. ``make report-crossings`` gives
these worst slacks on run 32, with the flow's own extraction rather than
sign-off's, in ps:

============================ ========= ========= ========= =========
Paths                        Setup SS  Hold SS   Setup FF  Hold FF
============================ ========= ========= ========= =========
``core_clk`` to ``cfg_clk``  79.8      85.6      347.2     27.5
``cfg_clk`` to ``core_clk``  88.3      58.6      367.1     21.8
============================ ========= ========= ========= =========

The block therefore tolerates a ``cfg_clk`` that reaches its pin up to 27 ps
late or 21 ps early against ``core_clk``. Both limits are set at FF, where
the hold of the paths into ``cfg_clk`` and out of it leaves the least. The
slacks already allow for the constraints' uncertainty (21 ps for setup and 8
ps for hold), and the window is what remains for your skew between the two
pins.

scan_clk through the clock muxes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_clk`` has no tree of its own. Each functional tree starts at a clock
mux (``u_core_clock_mux`` and ``u_cfg_clock_mux``), which passes ``scan_clk``
when ``scan_mode`` = 1. In shift mode ``scan_clk`` therefore runs through both
functional trees. In run 32 ``scan_clk`` passes two BUFx12f, the port buffer
and one more, to the core mux. The second of them also drives a third BUFx12f,
which reaches the cfg mux through eight BUFx2 balance buffers. The flow adds
these buffers after the trees are built, so that ``scan_clk`` reaches the two
muxes with about the offset that the functional clocks have. The ``cfg_clk``
tree serves only 154 registers and is shallow. The functional ``cfg_clk``
therefore passes five balance buffers (BUFx4) ahead of its mux, which bring
its registers close to those of ``core_clk`` (16.8 ps ahead at SS and 8.7 ps
at FF).

Arrival at the mux inputs, from the clock's pin, with the flow's extraction
(``make report-crossings``):

================================ ========== ==========
Mux input                        SS         FF
================================ ========== ==========
``core_clk`` at the core mux     74.1 ps    46.1 ps
``cfg_clk`` at the cfg mux       351.8 ps   196.5 ps
``scan_clk`` at the core mux     140.4 ps   99.1 ps
``scan_clk`` at the cfg mux      420.5 ps   246.7 ps
================================ ========== ==========

Between the two muxes ``scan_clk`` takes 280.1 ps at SS, against the 277.7
ps of the functional clocks, and 147.6 ps at FF, against 150.4 ps. The
registers behind the ``cfg_clk`` root receive ``scan_clk`` about 21 ps early
at SS (``u_regs`` at a mean of 571.9 ps against 593.2 ps over all
registers). You only deliver ``scan_clk`` to its pin, early by its mean
arrival, and hold ``scan_mode`` steady while it runs.

Taps
----

Every tap takes at most one beat or request a cycle and has no back-pressure.
Present the key of each transaction on ``req_`` or ``snp_`` no later than the
cycle of its first data beat, as the key contract in :doc:`interface` sets out
for fills, copy-backs and writes, and snoops. A key presented late turns the
transaction's beats into orphans, which are counted and not checked. Hold
``scan_mode`` and ``scan_en`` at 0 in functional operation.

Three orderings must be kept by the slice, because the tracker cannot make
them safe. When the slice merges a partial write with a fill of the same line,
present the fill's key before the write's key. Never merge a write into a
fill that received RetryAck, and set CONFIG.TIMEOUT_EXP so that the timeout
(at least two tick periods) is longer than the slice's longest retry time.
When a node's copy-back of a line races a snoop of that line to the same
node, present the copy-back's key only after the snoop's last data beat, or
after its data-less response. A copy-back that the snoop has cancelled
(CopyBackWrData with Resp I) would otherwise outrank the snoop's data in the
entry they share, and the snoop's newer data would never reach the bank.

After a core reset the banks sweep their 256 indices, and the taps are ignored
until STATUS.READY is set. Traffic in that time is neither checked nor
counted.

Resets
------

Hold ``core_rst_n`` low for at least 4 ``core_clk`` cycles and ``cfg_rst_n``
for at least 4 ``cfg_clk`` cycles, with the clocks running. Both may be
asserted asynchronously, and each is synchronized inside the block in its own
domain. The two resets may be asserted and released in any order.

A core reset alone restarts the checking and clears the flags, counters and
log. A cfg reset alone resets CONFIG and the AXI4-Lite slave and leaves the
checking running. The AXI4-Lite slave closes at the first ``cfg_clk`` edge
at or after ``core_clk`` edge 3 of a core reset (``cfg_clk`` edge 3 of a
cfg reset), before the logic behind it takes the reset, holds its ready and
valid outputs low until it reopens, and takes transfers again within 4
``cfg_clk`` cycles after both resets have ended. Since release 1.1 the core
side takes a core reset at edge 5 and leaves it at edge 5 after the release,
two ``core_clk`` edges later than in release 1.0, so STATUS.READY also rises
two cycles later. :doc:`interface` gives the full effect of each
reset, and ``runs/reset_map.rst`` maps each of these rules to the testbench
step that checks it.

You need not time the reset pins against the clocks in functional operation.
The functional constraints bound the path from each reset pin to the first
stage of its synchronizer by one period of its own clock and check no hold
there. In sign-off's timing of run 32 that path is four inverters and a
hold buffer for ``core_rst_n`` (129 ps from the pin at SS) and four inverters
for ``cfg_rst_n`` (291 ps), and both meet their bound at every corner. In shift
mode both resets are timed like every other input, against ``scan_clk`` (see
`Timing budgets`_). The four-state simulation (``make xcheck-netlist``) found
every control output known in all 320 cycles after both resets on the netlist
of run 32.

Pins
----

Every signal pin lies on the die edge. The table gives the pin centres of
run 32 as the final DEF places them, in um from the die's south-west corner.
The die is 201.042 by 250.29 um. The pins and supply straps are those of
releases 1.0 and 1.1 and have not moved since run 27.

======= ====== ============= ================ ==================================================
Edge    Pins   Layers        Span             Content
======= ====== ============= ================ ==================================================
west    1,118  M4 (561),     y 2.3 to 248.0,  tap bands from north to south: ``dat_fil_`` (y
               M6 (557)      0.220 um apart   176.7 to 248.0), ``req_`` (160.5 to 176.5),
                                              ``dat_wbk_`` (89.0 to 160.2), ``snp_`` (73.8 to
                                              88.7), ``dat_snp_`` (2.3 to 73.5)
north   114    M5            x 144.4 to       ``flt_data_err`` and ``flt_poison_err`` at the
                             198.6, 0.48 um   west end, then the AXI4-Lite channels AW, W, B,
                             apart            AR and R
south   39     M5            four groups at   ``scan_in`` and ``scan_out`` of chains 0 to 3 (x
                             the bank         66.2 to 75.8), 4 to 7 (103.5 to 113.8), 8 to 11
                             channels         (141.5 to 151.1) and 12 to 15 (179.1 to 188.7),
                                              with clocks and resets in the second group (x
                                              106.5 to 110.8)
======= ====== ============= ================ ==================================================

The west pins alternate between M4 and M6, so pins on one layer are 0.44 um
apart. Within each data tap band every data byte sits beside its DataCheck
bit, followed by the header fields. The west bands follow the order of the
cache slice's channels, so each tap bus can run straight across from the
slice. In the south group at x 106.5 to 110.8 the order from west to east is
``core_rst_n``, ``scan_mode``, ``core_clk``, ``scan_clk``, ``cfg_clk``,
``scan_en`` and ``cfg_rst_n``. The exact positions are in the block's LEF
abstract.

Timing budgets
--------------

These are the specification's budgets as the constraints set them. Each delay
is the part of the period that the chip may use outside the block, counted
from the mean clock arrival at the block's registers (see `Clocks`_). Every
minimum delay is 0.

================================== ====== ========== ========== ==============
Ports                              Dir    Clock      func       shift
================================== ====== ========== ========== ==============
``dat_fil_*``, ``dat_wbk_*``,      in     core_clk   320 ps     3.0 ns
``dat_snp_*``
``req_*``, ``snp_*``               in     core_clk   285 ps     3.0 ns
``flt_*``                          out    core_clk   390 ps     3.0 ns
``axi_*``                          in     cfg_clk    700 ps     3.0 ns
``axi_*``                          out    cfg_clk    700 ps     3.0 ns
``scan_in*``, ``scan_clk``         in     core_clk   213 ps     3.0 ns
``scan_out*``                      out    core_clk   213 ps     3.0 ns
``core_rst_n``                     in     core_clk   709 ps     3.0 ns
``cfg_rst_n``                      in     cfg_clk    1,418 ps   3.0 ns
``scan_mode``, ``scan_en``         in                held       held at 1
                                                     at 0
================================== ====== ========== ========== ==============

In shift mode every port is timed against ``scan_clk``, and ``core_clk`` and
``cfg_clk`` are data inputs with the same 3.0 ns. The reset figures of the
func mode are the one-period bounds of `Resets`_, not budgets for the chip.
The scan ports keep in func the share of the period that shift mode gives
them. Every input is timed with a BUFx4_ASAP7_75t_R driver and every output
with a 4 fF load. The setup uncertainty is 21 ps and the hold uncertainty 8
ps, and 5% of OCV derate applies to cells and nets (10% on the SRAMs, which
have a typical view only).

The hand-off's SDC files set these budgets with plain commands, which any
timer reads (see `SDC`_). There each budget counts from the clock pin of one
register whose arrival stands for the mean. The project's own constraints in
``constraints/``, which sign-off reads, find that register with the
procedures of ``/opt/signoff/sdc.tcl``. If you read those instead, read the
block's parasitics first and set the Tcl variable ``clock_tree_built`` to 1.
Without the variable the budgets count from the ideal clock edge at the
pins, and the block's inputs then miss hold by about the insertion delay
(-250.8 ps at SS on ``dat_fil_poison[2]``, measured on run 28).

Power
-----

The block's supply pins are its M7 straps, 18 for VDD and 19 for VSS in run
32, each 0.544 um wide and running from y 2.15 to 248.14 um. One strap of
each net lies every 10.8 um across the block. Connect every strap.

Two figures are given for the block's power at SS, and they count different
things. The specification's estimate takes each ``fakeram_256x64`` at 2.0 mW,
each ``fakeram7_256x34`` at 1.2 mW and the logic at about 40 mW. Sign-off
takes the Liberty power of every cell and SRAM of the final netlist, with
its parasitics and the activity of the testbench's ``workload`` run, and
adds the specification's 2.0 and 1.2 mW to each SRAM. Its IR drop check
loads the grid with the same sum. The figures below are those of the power and
drop checks of ``signoff run signoff/redstart_dpc_eco2.toml`` on run 32,
which passed in its whole sign-off run.

==================================== ============== =====================
Part                                 Specification  Sign-off, run 32
==================================== ============== =====================
16 x ``fakeram_256x64``              32.0 mW        62.9 + 32.0 mW
16 x ``fakeram7_256x34``             19.2 mW        62.8 + 19.2 mW
every other cell                     40 mW          39.5 mW
total                                91.2 mW        216.5 mW
current on each rail at 0.63 V       144.8 mA       343.6 mA
==================================== ============== =====================

Each SRAM draws 3.93 mW by its Liberty view, and 7.1 mW of the sign-off total
is leakage. The SRAMs' part is an estimate, because they have a typical view
only, and glitches are not counted, because the simulation has no cell
delays. Plan the chip's supply for the sign-off figure, about 345 mA on each
rail. It counts the SRAMs' Liberty power and the specification's figures
together and errs on the high side.

The specification's limit of 3% static drop on each rail (18.9 mV) is the
block's own share. It is measured from the block's M7 pins to its cells, with
every M7 strap fed along its whole length. At the sign-off power above, run
32 drops 2.37% on VDD (14.9 mV, at the meta SRAM of bank 14) and 1.38% on VSS
(8.7 mV, at the meta SRAM of bank 1). The drop of the chip's grid up to those
pins adds to it, so the chip must deliver the supply to the block's M7 pins
within what the SoC's budget leaves after the block's 3%.

The chip has no M8 or M9 either, and must feed each M7 strap at points along
it. Fed only at its north and south ends, a strap would drop several hundred
millivolts. The drop along a strap between two feed points counts in the
chip's share. The table estimates it for a strap of 0.735 ohm/um (0.40 ohm a
square at 0.544 um) that carries the current of the 10.8 um wide column
around it. The estimate rests on the per-cell sign-off power and the
placement of run 27 (212.8 mW), not on run 32. The SRAMs, which draw 177 mW
in runs 27 and 32, are placed in run 32 as in run 27. The logic of run 32 is
placed anew, and its power is 3.7 mW above run 27's. The bank array (x 48.3
to 198.9 um, y 2.2 to 171.8 um) draws 11.4 uA/um2 on average. The worst
strap is the VDD strap at x 160.8 um, which runs over the meta SRAMs of one
bank column and carries the column's current as it lies along the strap.

============================= ====================== ======================
Feed points on every M7       Bank array average     Worst strap
strap                         (11.4 uA/um2)          (x 160.8 um)
============================= ====================== ======================
20 um apart                   4.5 mV (0.7%)          8.1 mV (1.3%)
30 um apart                   10.2 mV (1.6%)         17.6 mV (2.8%)
40 um apart                   18.1 mV (2.9%)         30.8 mV (4.9%)
============================= ====================== ======================

These estimates leave out the M6 straps, which share the load between
neighbouring M7 straps of one net, and are on the high side. No chip grid
was analysed with the block.

Scan
----

The block has full scan in 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. In run 32 they hold 25,003 SDFH flip-flops: chains 0, 3,
6, 9 and 12 hold 1,562 and the others 1,563. The SRAMs are not scanned.

An SDFH cell drives QN, the inverse of SI, along the chain. A chain of odd
length therefore returns its pattern inverted. Expect the chains of 1,563
flip-flops to shift out the inverse of what you shifted in, and the chains of
1,562 to shift it out unchanged. One full load takes 1,563 ``scan_clk``
cycles, 15.6 us at 10 ns. ``make scan-flush`` shifted a pattern through
every chain of the netlist of run 32 and found each with that length and
polarity.

====== ============== ============ ============================================
Mode   ``scan_mode``  ``scan_en``  Clock on every register
====== ============== ============ ============================================
func   0              0            ``core_clk`` and ``cfg_clk``
shift  1              1            ``scan_clk``
====== ============== ============ ============================================

With ``scan_mode`` = 1 both clock roots carry ``scan_clk``, and the clock
gates are open while ``scan_en`` = 1. Capture runs with ``scan_en`` = 0 on
``scan_clk`` through the functional paths, at a far longer period than in
func, so it is not signed off as a mode of its own. The reset synchronizers'
first stages are kept off the chain ends.

Views
-----

The block is handed over as one folder of views, all taken from the final
database of the layout flow (``6_final.*``). You build the folder and check
it with::

    make handoff check-views

The files go into ``handoff/`` of the flow folder (``FLOW_DIR``).
``VIEWS_FLOW`` names another flow folder to read and ``HANDOFF_DIR``
another folder to write, for example ``make handoff
VIEWS_FLOW=build/flow_views``. The target only reads the flow's results and
never starts a layout stage, even when a stage's inputs are newer than its
results.

=================================== ==========================================
File                                Content
=================================== ==========================================
``redstart_dpc.gds``                the routed block on M1 to M7, the flow's
                                    ``6_final.gds``
``redstart_dpc.lef``                abstract with pins and obstructions on M1
                                    to M7 and the supply pins on M7
``redstart_dpc_CORNER.lib``         timing models of the func mode, with
                                    CORNER SS, TT or FF
``redstart_dpc_shift_CORNER.lib``   timing models of the shift mode
``redstart_dpc.v``                  final netlist with the 16 scan chains
                                    stitched, the flow's ``6_final.v``
``redstart_dpc_slow.spef``          parasitics of the routed block at the slow
                                    extraction corner
``redstart_dpc_fast.spef``          parasitics at the fast extraction corner
``redstart_dpc.func.sdc``           plain constraints of the func mode,
                                    written from the routed block
``redstart_dpc.shift.sdc``          plain constraints of the shift mode
``manifest.json``                   size, SHA-256 checksum and make command
                                    of every file above
=================================== ==========================================

The manifest also names the git commit of the checkout that wrote it. It
sets ``dirty`` and lists the changed files when tracked files differed from
that commit, and it names the source of every file that is a copy. Compare
the checksums after each transfer.

GDS
~~~

The GDS contains no layout of the SRAMs. The SRAMs have only a LEF abstract
and a typical Liberty view, so the 16 ``fakeram_256x64`` and 16
``fakeram7_256x34`` instances are references to empty cells of those
names, placed as in the DEF. The block's wires end on the SRAM pins that the
abstracts give. You must merge the SRAMs' own layouts under the same cell
names before DRC and LVS of the chip. The GDS holds no shape on M8, M9 or
their vias.

SPEF
~~~~

Each SPEF is extracted from the final DEF by OpenRCX in OpenROAD, in a
session of its own, with the rules file (``rcx_patterns.rules`` of the
reduced stack) and the via resistances that sign-off uses. The via
resistances come from the platform's RC set-up, because the technology LEF
has none. ASAP7 has one set of extraction rules, so the slow and the fast
file contain the same parasitics and differ only in their ``*DATE`` line.
Read the slow file with the SS models or cells and the fast file with FF.
Every net with wires in the DEF has a ``*D_NET``. The nets without one
connect a single pin each and have no wires.

The timing models are not written from these files. Their wires come from
the layout tool's own extraction, as the next section describes.

SDC
~~~

Each SDC file holds the constraints of one mode as plain commands. No
procedure, variable or other file is needed to read it, so OpenSTA,
OpenROAD or a timer of your own reads it as it stands. The files are
written from the routed block. An OpenROAD session reads the final DEF, the
cells of one corner and that corner's SPEF, sources the mode's constraints
from ``constraints/`` as sign-off does, with the clock trees built, and
writes every constraint command with the values that the timer was given
(``flow/views_sdc.tcl``). The results of the sign-off procedures then stand
in the file as register pins and numbers, and the comments of the source
stand above their commands.

================================================ ===============================================
Commands                                         Content
================================================ ===============================================
``set_units``                                    ps and fF, the units of the ASAP7 cells, so a
                                                 timer with other library units warns
``set_operating_conditions``                     on-chip variation, so that the early and late
                                                 derates apply together
``create_clock``, ``create_generated_clock``,    the clocks of the mode on their pins,
``set_propagated_clock``                         propagated through the block's trees
``set_clock_uncertainty``                        21 ps for setup and 8 ps for hold
``set_case_analysis``                            ``scan_mode`` and ``scan_en``, 0 in func and 1
                                                 in shift
``set_driving_cell``, ``set_load``               BUFx4_ASAP7_75t_R on every input, 4 fF on every
                                                 output
``set_timing_derate``                            5% on cells and nets, 10% on the SRAMs
``set_input_delay``, ``set_output_delay``        the budgets of `Timing budgets`_, each with
                                                 ``-reference_pin``
``set_max_delay``, ``set_false_path``            the reset bounds of `Resets`_ (func only)
================================================ ===============================================

Read a file with the cells of one corner, the netlist and the SPEF of that
corner, for example in OpenSTA::

    read_liberty ...            ;# SS cells and both SRAM views
    read_verilog redstart_dpc.v
    link_design redstart_dpc
    read_spef redstart_dpc_slow.spef
    read_sdc redstart_dpc.func.sdc

Read the fast SPEF with the FF cells. Port names are given in full, one
list for each group of the source, and each budget counts from the clock
pin of one register (``-reference_pin``). The timer takes that pin's early
arrival for hold and its late arrival for setup, at whichever corner it
times, so the file serves SS and FF alike.

Sign-off counts each budget from the register nearest the mean clock
arrival at the corner that it times, and that register is not the same at
SS and FF. A file can name only one, so the file names, for each clock, the
register whose early and late arrivals at SS and at FF differ from those of
sign-off's registers there by the most nearly constant amount, and shifts
every delay that counts from it by the middle of that range. The header of
each file gives the shift and the largest gap left. In run 32 these are:

======== ====== ===================================================== ========= ========
Mode     Clock  Reference pin                                         Shift     Gap
======== ====== ===================================================== ========= ========
func     core   ``g_bank[3].u_bank.compared_line[101]$_DFF_P_/CLK``   -6.623 ps 0.158 ps
func     cfg    ``u_regs.counter_index[1]$_DFFE_PP_/CLK``             -0.248 ps 0.135 ps
shift    scan   ``u_tap_fil.input_data[220]$_DFF_P_/CLK``             2.881 ps  0.153 ps
======== ====== ===================================================== ========= ========

A few delays count from the mean clock arrival as a number, because a
reference register behind their port would put the port ahead of its own
reference: ``scan_clk`` in func (478.6 ps, and 691.6 ps late) and
``core_clk``, ``cfg_clk``, ``scan_mode`` and ``scan_en`` in shift (534.7
ps, and 3,534.7 ps late). These numbers are the means at SS. None of these
ports has a timed path in its mode, so the number changes no slack at either
corner.

``make check-views`` holds the files to this. It times each mode at SS and
FF twice, once from the mode's own SDC read in OpenROAD as sign-off reads it
and once from the plain file read alone in OpenSTA, on the same netlist and
SPEF, and fails if any port's worst setup or hold slack differs by more than
1 ps. On run 32 all 1,271 ports agreed in both modes at both corners, within
0.158 ps (``make handoff`` and ``make check-views`` at commit ab16da0).

In shift mode that comparison does not reach sign-off's own figures. With
``scan_en`` held at 1, OpenSTA passes no rising edge through the clock gates,
so a session of OpenROAD or OpenSTA finds rising arrivals at only the 4,081
registers outside the gates, of the 25,003. Both sides of the check, and the
shift file's mean of 534.7 ps at SS, come from those registers. Sign-off
times the gated registers too, and its mean at SS is 535.0 ps. The shift
file's budgets therefore count from a register about 0.3 ps earlier than
sign-off's, and you should allow for that when you time the scan ports with
the shift file. In run 32 chain 5 begins at a gated register
(``g_bank[1].u_bank.read_signature[0]``), so such a session finds no timed
path from ``scan_in[5]`` at all. Sign-off times that port (hold slack 91.6
ps at SS and 19.5 ps at FF), and the shift models carry its arcs.

The timing models are written from copies of the constraints in
``constraints/`` without the ``set_driving_cell`` line (see `Abstract and
timing models`_), not from these files.

SRAM figures
~~~~~~~~~~~~

No port arc of the timing models passes through an SRAM. In run 28 no
timing path ran from an input port to an SRAM pin, or from an SRAM to an
output port. In sign-off's timing of run 32 the worst path into every SRAM
pin starts at a register, and the worst path to every output port starts
away from the SRAMs. The SRAMs' typical view stands in at SS and FF, so the
following figures of the SS and FF models are estimates:

* the minimum period of ``core_clk`` (func) and ``scan_clk`` (shift),
  wherever a path into or out of an SRAM sets it,
* the clock tree paths, where the branches to the SRAMs' clock pins set
  them, because those branches are loaded with the pins' typical
  capacitance.

Checks
~~~~~~

``make check-views`` reads the handed-over files and fails on any of the
following. ``make check-views-bad`` shows each check failing on a damaged
copy, and fails itself if a damaged copy passes.

========= ================================== ==================================
Check     Rule                               Damaged copy that must fail
========= ================================== ==================================
abstract  pins, size and layers against the  abstract without the pin
          DEF                                ``flt_data_err``
ports     netlist ports equal the LEF's      netlist with the port
          signal pins in name and direction  ``flt_data_err`` renamed
models    pins and arcs against the ports,   FF model that is the SS model
          each corner faster than the one    renamed, empty TT model, shift
          before                             models that are the func models
                                             renamed
SPEF      a ``*D_NET`` for every net with    slow SPEF without the ``*D_NET``
          wires in the DEF                   of ``flt_data_err``
SDC       each mode read on the netlist      func SDC that names
          with no object missing and no      ``core_rst_n_missing``
          warning
slack     each plain SDC read alone in       func SDC with the output delay
          OpenSTA gives every port's worst   of ``flt_data_err`` 10 ps later,
          setup and hold slack at SS and FF  func SDC that calls
          within 1 ps of the mode's own SDC  ``at_mean_arrival``
          read in OpenROAD as sign-off
          reads it
GDS       no shape on M8, M9, V7, V8 or V9   GDS with one shape added on M8
========= ================================== ==================================

Abstract and timing models
--------------------------

The LEF abstract and the timing models are written from the routed database
of the layout flow (``6_final.odb``). You build them and check them with::

    make views check-views

They are written into ``views/`` of the flow folder (``FLOW_DIR``).
``VIEWS_FLOW`` names another flow folder to read and ``VIEWS_DIR`` another
folder to write, for example ``make views FLOW_DIR=build/flow_k
VIEWS_DIR=build/views_dev``. ``make check-views`` compares the views with the
final DEF and netlist, and ``make check-views-bad`` shows it failing on
damaged copies.

============================== ===============================================
File                           Content
============================== ===============================================
``redstart_dpc.lef``           macro of the die's size (201.042 by 250.29
                               um), with 1,271 signal pins, the VDD and VSS
                               straps on M7 as supply pins, and M1 to M7
                               obstructed over the die
``redstart_dpc_SS.lib``        SS corner, 0.63 V, 100 C
``redstart_dpc_TT.lib``        TT corner, 0.70 V, 25 C
``redstart_dpc_FF.lib``        FF corner, 0.77 V, 0 C
``redstart_dpc_shift_SS.lib``  shift mode, SS corner
``redstart_dpc_shift_TT.lib``  shift mode, TT corner
``redstart_dpc_shift_FF.lib``  shift mode, FF corner
============================== ===============================================

Each model is written in a session of its own, with only its corner's cells
loaded and the wires of the routed design extracted. With several corners
loaded, figures of the slow corner leak into the fast model. The constraints
are those of the functional mode, ``constraints/redstart_dpc.func.sdc``, which
the build copies to ``redstart_dpc.views.sdc`` without the
``set_driving_cell`` line. No driver of the block's constraints is then
counted into the arcs, and the drivers that you give the block's inputs at the
chip take its place.

The arcs count from the clock at the block's pins, so they contain the block's
clock tree. Each model gives the tree's delay from the clock pin to the
registers as its clock tree paths. In the models of run 32 these are 318.1 to
532.8 ps for ``core_clk`` and 512.0 to 528.8 ps for ``cfg_clk`` at SS, and
187.6 to 305.2 ps and 269.6 to 280.9 ps at FF. The inputs therefore need a
long hold after the clock edge at the pin (``req_valid`` 381.5 ps at SS and
220.8 ps at FF), and your clock tree must deliver ``core_clk`` and ``cfg_clk``
to the block's pins early by about the block's insertion delay. The setup and
hold arcs include the block's 5% derate (10% on the SRAMs). The
clock-to-output arcs and the tree delays do not. No arc contains the clock
uncertainty, which appears only in the minimum period of core_clk, so you add
your own at the chip.

The models leave out the following:

* Shift mode. The functional models hold ``scan_mode`` and ``scan_en`` at
  0, so ``scan_clk``, ``scan_mode`` and ``scan_en`` have no arcs there, and
  ``scan_in`` and ``scan_out`` are timed against ``core_clk`` with their
  functional budget of 213 ps. The shift models below cover the chains.
* The hold arcs of ``core_rst_n`` and ``cfg_rst_n``, whose hold check the
  functional constraints drop. Both have setup arcs.
* The 28 input bits that the block does not use (among them
  ``req_addr[4:0]`` and ``snp_addr[5:0]``) and the tied outputs
  ``axi_bresp`` and ``axi_rresp``, which have no arcs. ``make check-views``
  lists them.

The shift models are written the same way from
``constraints/redstart_dpc.shift.sdc``, which the build copies to
``redstart_dpc.views_shift.sdc`` without its ``set_driving_cell`` line.
``scan_mode`` and ``scan_en`` are held at 1 there, so both clock muxes pass
``scan_clk`` to every register, and every data port, ``scan_in`` and
``scan_out`` among them, has its arcs to ``scan_clk``. ``core_clk``,
``cfg_clk``, ``scan_mode`` and ``scan_en`` have none. Use them to time the
scan chains at the chip. In the shift models of run 32 ``scan_in`` needs a
hold of up to 444.2 ps after ``scan_clk`` at the block's pin at SS
(``scan_in[1]``), and the largest hold arc is 489.5 ps (``snp_addr[31]``),
because the block's ``scan_clk`` tree is 400.4 to 623.1 ps deep there.
``scan_out[0]`` follows ``scan_clk`` by 735.5 to 768.8 ps.

The SRAMs have a typical view only, which stands in at all three corners, so
every arc on a path through an SRAM is an estimate. The wires are those of the
router's own extraction, not of the sign-off extraction, so the arcs can
differ from sign-off's timing of the block.

Metal stack
-----------

The product drops M8 and M9 for mask cost. The block is built with a reduced
kit that a build-time script (``scripts/make_stack.tcl``) derives from the
installed ASAP7 kit. It removes M8, M9, V7, V8 and V9 from the technology
LEF and from the router and RC set-up. Read the block's LEF with the same
reduced technology LEF, and route the chip on M7 and below. The kit's DRC
and LVS decks apply unchanged.

What was not measured
---------------------

The figures of run 32 above come from single measurements on its layout, and
some were not taken at all:

* The insertion delays, the slacks between ``cfg_clk`` and ``core_clk`` and
  the mux arrivals come from the flow's extraction. The mean arrivals and
  the reset paths come from the timing of run 32 in its whole sign-off run
  (``signoff run signoff/redstart_dpc_eco2.toml``).
* The hold that the inputs miss without ``clock_tree_built`` was measured on
  run 28 only.
* The feed spacing estimates rest on the per-cell power and placement of
  run 27. Run 32's sign-off gave 3.7 mW more in all, the same SRAM power and
  the same drop to within 0.01%.
* No chip grid, chip clock tree or chip-level timing was run with the block,
  and the feed spacing figures are estimates that leave the M6 straps out.
* Current density on the straps (electromigration) and dynamic drop were not
  checked.
