Redstart-DPC integration
========================

Redstart-DPC is a hard block of about 85,000 cells and 32 SRAM macros on ASAP7
with metal M1 to M7. It sits beside one system-cache slice, taps that slice's
CHI channels on its west edge and reports to the safety island from its north
edge. The SoC holds four copies, one beside each slice. The block only
listens: every tap port is an input, and its outputs are the two fault flags,
the AXI4-Lite slave and the scan outputs. Port behaviour is specified in
:doc:`interface`, and the design in :doc:`specification`.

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

The block's constraints declare ``cfg_clk`` as a generated clock of
``core_clk`` on its own port, divided by 2. Every path between the two domains
is timed as synchronous, within one ``core_clk`` period, and no synchronizer
sits between them. Inside the block both trees are built to the same
insertion delay. Any skew between the two clock pins adds directly to those
paths, so you must drive both from the same divider, match their latency to
the pins and include the remaining skew in the chip's timing.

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
checking running. The AXI4-Lite slave holds its ready and valid outputs low
while either reset is active, and takes transfers again within 4 ``cfg_clk``
cycles after both have ended. :doc:`interface` gives the full effect of each
reset.

Pins
----

======= ====== ======= ========================================================
Edge    Pins   Layers  Content
======= ====== ======= ========================================================
west    1,118  M4, M6  tap bands from north to south: ``dat_fil_``, ``req_``,
                       ``dat_wbk_``, ``snp_``, ``dat_snp_``
north   114    M5      ``flt_data_err``, ``flt_poison_err`` and the AXI4-Lite
                       slave, at the north-east end of the edge
south   39     M5      clocks and resets at the centre, ``scan_*`` either side
======= ====== ======= ========================================================

The west bands follow the order of the cache slice's channels, so each tap
bus can run straight across from the slice. The band lengths and pin pitches
are derived in :doc:`specification`. The final pin positions are in the
block's LEF abstract.

Timing budgets
--------------

These are the specification's budgets. Each delay is the part of the period
that the chip may use outside the block, counted from the mean clock arrival
at the block's registers.

==================================== ====== ========= ========= ==============
Ports                                Dir    Clock     func      shift
==================================== ====== ========= ========= ==============
``dat_fil_*``, ``dat_wbk_*``,        in     core_clk  320 ps    3.0 ns
``dat_snp_*``
``req_*``, ``snp_*``                 in     core_clk  285 ps    3.0 ns
``flt_*``                            out    core_clk  390 ps    3.0 ns
``axi_*``                            in     cfg_clk   700 ps    3.0 ns
``axi_*``                            out    cfg_clk   700 ps    3.0 ns
==================================== ====== ========= ========= ==============

In shift mode every port is timed against ``scan_clk``. Every input is timed
with a BUFx4_ASAP7_75t_R driver and every output with a 4 fF load. The
setup uncertainty is 21 ps and the hold uncertainty 8 ps, and 5% of OCV derate
applies to cells and nets (10% on the SRAMs, which have a typical view only).

Power
-----

The block's supply pins are its M7 straps, VDD and VSS, 0.544 um wide, one
pair every 10.8 um across the full height of the block. Connect every strap.
The block's power at SS is estimated at about 91 mW, 51.2 mW of it in the
SRAMs at the specification's figures, which is about 145 mA on each rail at
0.63 V. The measured figure is recorded in ``runs/README.rst``.

The specification's limit of 3% static drop on each rail (18.9 mV) is the
block's own share. It is measured from the block's M7 pins to its cells, with
every M7 strap fed along its whole length. The drop of the chip's grid up to
those pins adds to it, so the chip must deliver the supply to the block's M7
pins within what the SoC's budget leaves after the block's 3%.

The chip has no M8 or M9 either. Fed only at their north and south ends, the
block's M7 straps would drop an estimated 0.18 V, so the chip must feed each
strap at points along it. At the bank array's estimated current density
(4.0 uA/um2), the drop along a strap between feed points counts in the chip's
share as follows.

================================ ================
Feed points on every M7 strap    Added drop
================================ ================
20 um apart                      1.6 mV (0.3%)
30 um apart                      3.6 mV (0.6%)
40 um apart                      6.4 mV (1.0%)
================================ ================

Scan
----

The block has full scan in 16 chains of about equal length, from
``scan_in[i]`` to ``scan_out[i]``. The SRAMs are not scanned.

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
``redstart_dpc.func.sdc``           constraints of the func mode
``redstart_dpc.shift.sdc``          constraints of the shift mode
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

The two SDC files are the constraints that sign-off reads, unchanged. They
set each port's budget against the mean clock arrival at the block's
registers through ``at_mean_arrival`` and ``mean_clock_arrival`` of
sign-off's helper ``/opt/signoff/sdc.tcl``. You need that file, or your own
procedures of the same names, to read them. They also give every input a
``BUFx4_ASAP7_75t_R`` driver and every output a 4 fF load, which the copies
that the timing models are written from leave out.

SRAM figures
~~~~~~~~~~~~

No port arc of the timing models passes through an SRAM. In the routed
block no timing path runs from an input port to an SRAM pin, or from an SRAM
to an output port. The SRAMs' typical view stands in at SS and FF, so the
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

The arcs count from the clock at the block's pins, so they contain the
block's clock tree. Each model gives the tree's delay from the clock pin to
the registers as its clock tree paths (core_clk 297 to 474 ps at SS, 174 to
277 ps at FF). The inputs therefore need a long hold after the clock edge at
the pin (``req_valid`` 312 ps at SS and 195 ps at FF), and your clock tree
must deliver ``core_clk`` and ``cfg_clk`` to the block's pins early by about
the block's insertion delay. The setup and hold arcs include the block's 5%
derate (10% on the SRAMs). The clock-to-output arcs and the tree delays do
not. No arc contains the clock uncertainty, which appears only in the minimum
period of core_clk, so you add your own at the chip.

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
scan chains at the chip: ``scan_in`` needs a hold of up to 486 ps after
``scan_clk`` at the block's pin at SS, because the block's scan_clk tree is
408 to 590 ps deep there, and ``scan_out[0]`` follows ``scan_clk`` by 701
to 733 ps (run 23, ``runs/views.rst``).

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
