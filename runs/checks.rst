Layer, clock and equivalence checks
===================================

Three checks run on the routed design: the GDS must hold nothing above M7,
every clock must reach its registers with a known arrival and skew at both
corners, and the final netlist must be equivalent to the RTL. Each has a
second target that damages its input at test time and must fail, so that you
can see the check reject a bad design.

========================= ==================================================== ========
Target                    What it does                                         Time
========================= ==================================================== ========
``check-gds-layers``      counts the shapes of the final GDS by layer and      4.2 s
                          fails on any shape on M8, M9, V7, V8 or V9
``check-gds-layers-bad``  the same on three damaged inputs                     9.6 s
``report-clocks``         arrival and skew per clock, unit and SRAM bank, at   9.9 s
                          SS and FF in the func and shift modes
``report-clocks-bad``     the same on four damaged inputs                      8.5 s
``equiv-final``           proves the final netlist equivalent to the RTL       42.3 s
``equiv-final-bad``       the same on a netlist with one gate changed          102.6 s
========================= ==================================================== ========

The figures below come from a clean export of commit c1221a3
(c1221a32d3a9e0cca98f6996d6ee840529582c8d), with each target run as
``make TARGET CHECK_RESULTS=DIR``. DIR held a copy of the flow results of run
9 in ``runs/README.rst``, the routed design of commit 7f0a1ed, whose RTL is
that of commit c1221a3. Every tool ran on four threads, on a machine shared with
other runs, so the times are only a guide. All six targets passed.

GDS layers
----------

``scripts/check_gds_layers.py`` reads the stream numbers from the kit's own
layer map (``asap7_TechLib.layermap`` under ``$PDK_ROOT/asap7``) each time it
runs, and fails if the map cannot be read or lacks one of the five layers.
The map gives M8 80, M9 90, V7 75, V8 85 and V9 95. The final GDS holds 377
cells and shapes on 41 layer and datatype pairs, none of them on those five
layers. Shapes are counted once in each cell, so a via cell placed many times
counts once.

====== ========= ====== ====== ====== =========
Layer  Drawing   Pin    Label  Via    Drawing
====== ========= ====== ====== ====== =========
M1     6,443     2,202         V0     11,195
M2     578,754   26            V1     7,434
M3     485,354                 V2     4
M4     207,919   561    561    V3     3
M5     149,873   153    153    V4     3
M6     51,684    557    557    V5     3
M7     19,213    18     2      V6     29
====== ========= ====== ====== ====== =========

Two pairs are not in the kit's map, and the check lists them without judging
them: 235/0 holds the die area (one shape), which the flow's own stream map
writes, and 26/0 holds 16 boxes of 16 x 0.54 um in the top cell.

Clocks
------

``flow/report_clocks.tcl`` reads the final DEF with the LEFs of the reduced
stack, the Liberty of one corner, the SPEF and the constraints of one mode,
in a session of its own for each corner and mode. Arrival is the late rising
arrival at a register's clock pin, counted from the clock's port with the 5%
late derate of the constraints. SRAM clock pins are kept apart from the
registers. Skew is the largest arrival minus the smallest over a clock's
registers.

The specification gives no skew limit, so the report judges none and only
prints it. It fails when a clock of the mode reaches no register, when an
SRAM clock pin has no clock, when an input cannot be read, and when more than
1% of the nets have no parasitics, which a SPEF of another layout would cause.
The routed design leaves 326 of 130,328 nets without parasitics.

====== ====== ========== ========= ======== ======== ======== ========
Corner Mode   Clock      Registers Mean ps  Min ps   Max ps   Skew ps
====== ====== ========== ========= ======== ======== ======== ========
SS     func   core_clk   24,744    439.7    411.7    468.4    56.7
SS     func   cfg_clk    153       448.9    447.8    450.2    2.5
SS     shift  scan_clk   24,897    619.7    464.5    649.3    184.8
FF     func   core_clk   24,744    248.9    226.4    269.5    43.1
FF     func   cfg_clk    153       247.3    246.1    248.3    2.2
FF     shift  scan_clk   24,897    322.2    229.2    343.3    114.2
====== ====== ========== ========= ======== ======== ======== ========

In the func mode the mean arrival of ``cfg_clk`` is 9.3 ps later than that
of ``core_clk`` at SS and 1.5 ps earlier at FF. The timer warns that
``cfg_clk`` has no path from ``core_clk`` (STA-1062), because it enters on
a port of its own, so both clocks count from their own ports.

Every SRAM clock pin is clocked ahead of the mean of its bank's registers,
by 77.6 to 132.5 ps (mean 111.4 ps) at SS and by 35.9 to 72.4 ps (mean
57.6 ps) at FF, alike in both modes. The SRAMs of banks 13 and 14 and the meta
SRAM of bank 9 are the least early (77.6 to 95.7 ps at SS). The report lists
every pin.

In the shift mode the registers behind the ``cfg_clk`` root receive
``scan_clk`` well before those behind the ``core_clk`` root. At SS the two
``cfg_clk`` reset synchronizer stages sit at 465.6 ps and the earliest
``u_regs`` register at 464.5 ps, against 592.6 to 649.3 ps in the banks, and
this offset makes up most of the 184.8 ps of skew. The report does not show
where the offset arises, and whether it causes the shift-mode hold misses
listed in ``signoff/pending`` was not checked.

Equivalence
-----------

``make equiv-final`` synthesizes the RTL again with the project's synthesis
script and lets synthesis write its inner stages, which guide the
equivalence checker. In this run that synthesis gave the netlist that the
flow laid out byte for byte, and the target prints whether it does. The
reference is written from the RTL without ``scan_out``, which is also taken
off a copy of the final netlist, because the RTL ties it low and only the
stitched chains drive it. The job lists ``core_clk``, ``cfg_clk`` and
``scan_clk`` and allows 900 s. The final netlist was proven equivalent in
26 s, with the 32 SRAMs compared at their pins and the registers matched by
behaviour rather than one to one.

Three settings of the job leave something out:

============================= ===========================================================
Setting                       Reason
============================= ===========================================================
``scan_en`` and ``scan_mode`` only the func mode is proven; the scan shift simulation
held at 0                     (``make scan-flush``) covers the chains
an x of the reference may     the only x is the read ``count[counter_word[4:0]]`` in
take any value                ``dpc_fault_log``, whose guard keeps the index in range
no check of pulses on clocks  with three clocks these, and the crossings, are left to
and resets                    the crossing check of sign-off
============================= ===========================================================

The same job without the stages, on the same inputs, ended with no answer
(exit 2) after 751 s, when its search used up its share of the 900 s budget,
with 13,624 registers of the reference unmatched.

Damaged inputs
--------------

Each damaged input is made in ``build/checks`` when the target runs, and none
is committed.

====================== ================================================== ==============================================
Target                 Damaged input                                      Result
====================== ================================================== ==============================================
check-gds-layers-bad   final GDS with one 0.25 um box on 80/0 in the top  ``FAIL: M8 holds 1 shape on 80/0``
                       cell
check-gds-layers-bad   kit's layer map without its V9 lines               ``FAIL: V9 is missing from the layer map``
check-gds-layers-bad   a layer map that does not exist                    ``FAIL: cannot read the layer map``
report-clocks-bad      final DEF with the ``cfg_clk`` port net cut from   ``FAIL: cfg_clk reaches no register in mode``
                       its first clock buffer
report-clocks-bad      a SPEF that does not exist                         ``FAIL: cannot read``
report-clocks-bad      final SPEF cut after its first net                 ``FAIL: 130325 of 130328 nets have no``
                                                                          ``parasitics``
report-clocks-bad      a skew limit of 1 ps                               ``FAIL: core_clk skew 56.7 ps exceeds 1 ps``
equiv-final-bad        final netlist with its first AND2x2                not equivalent (exit 1) after 102 s, first
                       (``_089783_``) turned into an OR2x2                seen at the write enable of bank 14's
                                                                          signature SRAM
====================== ================================================== ==============================================

Any other ending of the proof, such as no answer or a refused input, fails
``equiv-final-bad`` as well as ``equiv-final``.

Choice of the changed gate
--------------------------

Up to run 21 the bad case changed the first AND2x2 of the whole netlist. On
run 22 (flow commit d8ffc4b) that gate, ``_092887_``, lies in logic whose
change the proof could not bring to a port: the equivalence checker ended
without an answer (its search used up at 757 s of the 900 s budget) both in
CI and on this machine, so ``equiv-final-bad`` failed. A second try with the
reset named in the job (``core_rst_n`` and ``cfg_rst_n`` low for 4 ticks)
also ended without an answer, at 717 s. Whether that change can be seen at
a port at all was not decided.

Since then ``scripts/break_netlist.py`` changes the first AND2x2 whose output
reaches an output port, directly or through one buffer, so that the change
shows within a few cycles of reset. It fails if it cannot read the netlist
or finds no such gate. On run 22:

====================================== ==================================== ======================
Changed gate                           Job                                  Result
====================================== ==================================== ======================
``_092887_``, first AND2x2             as committed                         no answer after 757 s
``_092887_``, first AND2x2             reset named, held 4 ticks            no answer after 717 s
``_100056_``, drives ``axi_arready``   as committed                         not equivalent, 130 s
``output1632``, the ``axi_arready``    as committed                         not equivalent, 132 s
port buffer, made an inverter
``_100054_``, drives ``axi_rvalid``,   as committed, by the make target     not equivalent, 117 s
chosen by ``break_netlist.py``
====================================== ==================================== ======================

The same job with the reset named proved the unchanged netlist of run 22
equivalent in 25 s; the committed job names no reset, and so claims every
power-up of the netlist, not only those after a reset.

Not checked
-----------

Only the routed design of run 9 was checked, and the choice of the changed
gate on run 22 alone. The clock report judges no
skew, and the equivalence covers the func mode alone, with glitches and
crossings left to sign-off.
