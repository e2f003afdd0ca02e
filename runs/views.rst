Hand-off views of run 21
========================

The abstract and the three timing models were written from the routed
database of run 21 (``build/flow_k``, flow files at commit 07199dd), whose
``6_final.odb``, ``6_final.def`` and ``6_final.v`` date from 05:25 UTC. The
scripts were those of commit c5e3704, and the views went into
``build/views_dev``.

Commands
--------

Each target was made alone and one after the other, as in::

    make FLOW_DIR=build/flow_k VIEWS_DIR=build/views_dev build/views_dev/redstart_dpc_SS.lib
    make FLOW_DIR=build/flow_k VIEWS_DIR=build/views_dev check-views

Each session used four threads.

=============================================== ======== ============ =========
Target                                          Time     Peak memory  Size
=============================================== ======== ============ =========
``build/views_dev/redstart_dpc.lef``            1.3 s    0.8 GB       202,208 B
``build/views_dev/redstart_dpc_SS.lib``         19.2 s   1.8 GB       3,529,884 B
``build/views_dev/redstart_dpc_TT.lib``         18.5 s   1.8 GB       3,525,236 B
``build/views_dev/redstart_dpc_FF.lib``         17.5 s   1.8 GB       3,518,878 B
``check-views``                                 2.4 s
``check-views-bad``                             4.6 s
=============================================== ======== ============ =========

The SS target also wrote ``redstart_dpc.views.sdc`` (3,957 bytes), the
functional constraints less their ``set_driving_cell`` line. A second ``make
views`` into another folder took 51.7 s and gave the same files byte for
byte. OpenROAD 26Q2 read the abstract with the reduced technology LEF (one
macro of 201.042 by 250.29 um with 1,273 terminals), and OpenSTA read all
three models, both without a warning.

The views
---------

The abstract begins::

    MACRO redstart_dpc
      FOREIGN redstart_dpc 0 0 ;
      CLASS BLOCK ;
      SIZE 201.042 BY 250.29 ;
      PIN axi_araddr[0]
        DIRECTION INPUT ;
        USE SIGNAL ;
        PORT
          LAYER M5 ;
            RECT  174.624 250.206 174.648 250.29 ;

It holds 1,273 pins: 1,271 signal pins and VDD and VSS with 18 and 19 M7
straps. Its obstructions cover the whole die on M1 to M7 and on the six
threshold implant layers. Each model holds one cell, ``redstart_dpc``, with
1,271 pins, the pg_pins VDD and VSS, and 2,466 arcs on its data ports. A
clock-to-output arc of the SS model reads::

    pin("flt_data_err") {
      direction : output;
      ...
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_34) {
     values("541.74,552.62,630.02,718.15",\

The model writer puts the early delays into the groups with an
``sdf_cond``, and the late delays into a second group without one. The
figures below are the worse of rise and fall at the smallest slews and load,
in ps, from ``make check-views``. The slack is the one that each session
reported before it wrote its model.

======================================== ========= ========= =========
Figure                                   SS        TT        FF
======================================== ========= ========= =========
library voltage, temperature             0.63 V,   0.70 V,   0.77 V,
                                         100 C     25 C      0 C
``req_valid`` setup to core_clk          -183.9    -150.1    -129.9
``req_valid`` hold to core_clk           312.1     237.4     195.1
``axi_awvalid`` setup to cfg_clk         -93.4     -87.5     -81.3
``axi_awvalid`` hold to cfg_clk          316.9     240.5     192.4
``flt_data_err`` clock to output, early  541.7     392.0     305.9
``flt_data_err`` clock to output, late   570.9     412.6     322.5
``axi_rvalid`` clock to output, late     627.7     442.7     338.4
core_clk tree, min to max                297.3 to  218.3 to  174.0 to
                                         473.9     346.9     276.8
hold arcs to core_clk, 1,116             261.6 to  206.7 to  173.9 to
                                         356.2     263.8     212.7
session's worst setup slack              18.0      138.1     178.2
session's worst hold slack               15.9      11.9      3.5
======================================== ========= ========= =========

Every clock-to-output and clock tree delay of TT is 0.70 to 0.73 times that
of SS, and of FF 0.53 to 0.59 times.

The check
---------

``make check-views`` passed with 61 checks. Its first lines on each part::

    check_views: pass: macro SIZE 201.042 x 250.29 um equals the die
    check_views: pass: every one of the 1273 DEF pins is a LEF pin
    check_views: pass: the abstract names none of M8 M9 V7 V8 V9
    check_views: note: 28 inputs drive nothing in the netlist and need no arcs: axi_araddr[0], ...
    check_views: note: 4 outputs are tied in the netlist and need no arcs: axi_bresp[0], ...
    check_views: pass: FF: every loaded input has a setup arc to its clock
    check_views: pass: FF: every driven output has a clock-to-output arc
    check_views: pass: FF is faster than SS on all 228 clock-to-output and clock tree delays
    check_views: PASS: 61 checks

``make check-views-bad`` passed, because the check failed on each damaged
copy::

    check-views-bad: pin case failed as expected: check_views: FAIL: DEF pins missing from the LEF: flt_data_err
    check-views-bad: fast case failed as expected: check_views: FAIL: FF is not faster than SS on 228 of 228
        clock-to-output and clock tree delays, on the pins: axi_arready, axi_awready, axi_bvalid, ...
    check-views-bad: empty case failed as expected: check_views: FAIL: build/views_dev/bad/empty/redstart_dpc_TT.lib
        is missing or empty

Sign-off's structure check listed 28 unread inputs and 4 constant outputs
in run 20, the same counts.

Trials on the way
-----------------

Five SS or FF sessions were run with one thing changed, to see what the
model takes from its set-up. Their models were not kept.

============================================ =================================================
Change                                       Effect on the model
============================================ =================================================
extraction without ``-for_timing``           132,015 of 132,016 drivers without parasitics,
                                             worst slack 66.8 ps setup and -36.8 ps hold
                                             instead of 18.0 and 15.9
SS and FF cells in one session, FF model     core_clk minimum period 691.0 ps, the SS figure,
                                             instead of 432.2, and ``axi_rready`` hold 179.6
                                             instead of 184.6 ps; clock-to-output the same
constraints with ``set_driving_cell``        the same file byte for byte
constraints without the clock uncertainty    core_clk minimum period 670.0 instead of 691.0 ps,
                                             every other line the same
constraints without the derates              1,179 setup, 1,177 hold, 2 pulse width arcs and
                                             the minimum period change (``req_valid`` hold
                                             282.7 instead of 312.1 ps), no delay arc does
============================================ =================================================

An extraction that is not read back hands the timer no wires, which the
router states in its log, so ``flow/views.tcl`` fails when more than 1% of
the drivers have no parasitics. This guard failed on the first trial, as it
should. The 318 drivers left bare in every kept session are cell outputs
that drive no net. The routed hold repair, ``flow/route_eco.tcl``, had the
same fault, which run 22 mended (``shift_and_grid.rst``). From commit
439e1cd on, the views read the extraction back through a SPEF, which the
router and OpenROAD both take. The session with two corners also needed
``mean_clock_arrival core_clk FF`` in a copy of the constraints, because the
committed constraints name no corner and cannot be read with two loaded.

With this router the driving cell made no difference to the model. The
line is still taken out, so that a model writer that counts it gives no
other result.

Not checked
-----------

The views were not read by a chip-level flow, and no top-level timing with
them was compared with flat timing of the block. The shift mode has no
model. Every arc through an SRAM rests on the SRAMs' typical-only view and is
an estimate at SS and FF. The model's wires come from the router's
extraction, not from sign-off's, so the session slacks above are not
sign-off figures.

Views of run 22
---------------

``make views check-views check-views-bad`` on the routed design of run 22
(``build/flow``, flow files of commit d8ffc4b, scripts of commit 439e1cd)
took 52 s, 3 s and 8 s, and all three passed: 61 checks on the good views,
and a failure on each damaged copy. Each model session left 326 of 132,218
drivers without parasitics, all below the 1% guard. The session slacks
(not sign-off figures) were:

====== ============== ============
Corner Setup, worst   Hold, worst
====== ============== ============
SS     +29.9 ps       +5.3 ps
TT     +152.6 ps      +3.9 ps
FF     +186.1 ps      -0.2 ps
====== ============== ============

The hold figure at FF is the session's own timing, with the views'
constraints and the router's extraction; sign-off's hold at FF on the same
layout is +2.9 ps. Some arcs of the three models:

========================================= ========== ========== ==========
Arc                                       SS         TT         FF
========================================= ========== ========== ==========
``axi_awvalid`` hold to ``cfg_clk``       305.7 ps   233.5 ps   188.3 ps
``axi_awvalid`` setup to ``cfg_clk``      -40.7 ps   -53.0 ps   -57.1 ps
``axi_rvalid`` from ``cfg_clk``, late     652.2 ps   456.8 ps   349.1 ps
========================================= ========== ========== ==========

Views of run 23, with the shift-mode models
-------------------------------------------

From commit 2954af1 on, ``make views`` also writes a timing model of the
shift mode at each corner, from the shift constraints less their
``set_driving_cell`` line, each in a session of its own, and ``make
check-views`` checks them with ``scan_clk`` as the only clock. On the routed
design of run 23 (``build/flow``, flow files of commit 2954af1) ``make
views check-views`` took 74 s for all seven views and both checks, and
passed with 61 checks on the functional models and 58 on the shift models;
``make check-views-bad`` took 7 s and passed, the shift check failing on the
functional models renamed as shift models (``FAIL: SS: scan_clk is no clock
pin``). Each session left 327 of 135,441 drivers without parasitics. The
session slacks, in ps:

====== ================ ================ ================ ================
Corner func setup       func hold        shift setup      shift hold
====== ================ ================ ================ ================
SS     +22.0            -14.3            +6,541.0         -20.6
TT     +144.5           -8.1             +6,672.1         -12.7
FF     +171.0           -7.5             +6,743.2         -9.9
====== ================ ================ ================ ================

The hold misses are the sessions' own: their constraints give the inputs no
driver, so an input's edge arrives with no slew and no driver delay. The
worst, in shift mode at SS, is ``dat_fil_poison[1]`` into
``u_tap_fil.input_poison[1]``, whose data arrives at 545.6 ps against a
required 566.3 ps. Sign-off
times these ports with the constraints' driver and passes hold at every
corner in both modes (+0.46 ps worst, at FF). The models carry the hold
each input needs at the block's pin, for the chip's own drivers. Arcs of
the shift models, the worse of rise and fall at the smallest slews and
load:

========================================= ========== ========== ==========
Arc                                       SS         TT         FF
========================================= ========== ========== ==========
``scan_in[0]`` hold to ``scan_clk``       436.8 ps   327.5 ps   264.1 ps
``scan_in[0]`` setup to ``scan_clk``      -321.2 ps  -244.8 ps  -197.8 ps
``scan_out[0]`` from ``scan_clk``, early  700.5 ps   498.7 ps   383.8 ps
``scan_out[0]`` from ``scan_clk``, late   733.1 ps   521.3 ps   400.7 ps
hold arcs to ``scan_clk``, 1,179          320.2 to   247.2 to   199.5 to
                                          486.1 ps   352.6 ps   277.9 ps
``scan_clk`` tree, min to max             407.5 to   300.5 to   240.5 to
                                          590.0 ps   436.9 ps   354.0 ps
========================================= ========== ========== ==========

Every clock-to-output and clock tree delay of the shift model at TT is 0.70
to 0.74 times that at SS, and at FF 0.52 to 0.60 times.

Hand-off folder
---------------

From commit a4012fa on, ``make handoff`` gathers every view into
``handoff/`` of the flow folder with a manifest, and ``make check-views``
also checks the netlist's ports against the abstract, the SPEF against the
DEF, each SDC on the netlist and the GDS's layers. It was run on a copy of a
routed layout (``build/flow`` copied to ``build/flow_views`` once its
``6_final.gds`` was written, at 00:03 UTC). That layout came from a working
tree with uncommitted changes: its floorplan log shows a soft blockage along
the bank array's west edge that no commit holds. Its figures therefore
belong to no run of the table in ``README.rst``. The views and checks are
those of commit a4012fa::

    make -j2 handoff VIEWS_FLOW=build/flow_views
    make check-views VIEWS_FLOW=build/flow_views
    make check-views-bad VIEWS_FLOW=build/flow_views

The machine carried other jobs at the same time (load about 10 on 15
cores). Every session used four threads.

=============================== ========= ============
Target                          Time      Peak memory
=============================== ========= ============
``handoff``, from empty         151.8 s   1.4 GB
one SPEF session alone          81.4 s    0.75 GB
``check-views``                 21.6 s    0.44 GB
``check-views-bad``             39.9 s    0.44 GB
=============================== ========= ============

The manifest (``manifest.json``) lists the files below, each with its make
command, such as ``make VIEWS_FLOW=build/flow_views
build/flow_views/handoff/redstart_dpc_slow.spef``, and gives commit a4012fa
as dirty, since the checkout held uncommitted changes to other files.

=============================== ============== ==================
File                            Bytes          SHA-256, first 16
=============================== ============== ==================
``redstart_dpc.gds``            194,722,186    6cb4e3c93a54cc85
``redstart_dpc.lef``            202,208        8ec493b56bbe4844
``redstart_dpc_SS.lib``         3,513,092      84a42e3b1bbf08fa
``redstart_dpc_TT.lib``         3,515,670      b1ebfbf9d368d3a5
``redstart_dpc_FF.lib``         3,514,654      7a5a0d49e51f1832
``redstart_dpc_shift_SS.lib``   3,504,140      948fab9f2bf4d8b2
``redstart_dpc_shift_TT.lib``   3,512,851      c9ddf825f40ca5e1
``redstart_dpc_shift_FF.lib``   3,508,210      b9c47d82e2c2ed4d
``redstart_dpc.v``              17,407,241     64c7628dec6af282
``redstart_dpc_slow.spef``      264,553,671    18b6743003c6c8c6
``redstart_dpc_fast.spef``      264,553,671    b5dae76f7a56dfef
``redstart_dpc.func.sdc``       4,022          eb4fadc4ef5d3b96
``redstart_dpc.shift.sdc``      2,178          89a6457d533d1c0b
=============================== ============== ==================

A second run into the same folder, after it had been emptied, gave the same
abstract and models byte for byte. The two SPEF files differ only in their
``*DATE`` line, since ASAP7 has one set of extraction rules. Each holds
136,358 ``*D_NET`` with 184.82 pF in all. The extraction runs on one
thread (80 s of CPU time in the 81 s session). The GDS holds the 32 SRAMs as empty cells
(``fakeram_256x64`` and ``fakeram7_256x34``, 16 instances each).

The model sessions' own slacks, with the layout tool's extraction and the
views' constraints (not sign-off figures), in ps:

====== ================ ================ ================ ================
Corner func setup       func hold        shift setup      shift hold
====== ================ ================ ================ ================
SS     +8.7             +9.8             +6,505.4         +9.8
TT     +133.7           +8.7             +6,654.9         +4.7
FF     +182.8           +3.2             +6,733.3         -1.1
====== ================ ================ ================ ================

Checks
~~~~~~

========================= ========================================================
Check                     Result
========================= ========================================================
func models               PASS, 62 checks, among them ``the netlist's 1271 ports
                          equal the LEF's signal pins in name and direction``
shift models              PASS, 59 checks
SPEF                      PASS: the DEF has 136,715 nets, 136,358 of them with
                          wires, and both files annotate all of those. The 357
                          nets without wires have one pin each.
func SDC                  PASS: clocks cfg_clk and core_clk, no query without a
                          match and no warning
shift SDC                 PASS: clock scan_clk, no query without a match and no
                          warning
GDS layers                PASS: no shape on M8, M9, V7, V8 or V9, and M7 the
                          highest metal with shapes (26,211 on 70/0)
========================= ========================================================

``make check-views-bad`` passed, because every damaged copy failed::

    check-views-bad: pin case failed as expected: check_views: FAIL: DEF pins missing from the LEF: flt_data_err
    check-views-bad: fast case failed as expected: check_views: FAIL: FF is not faster than SS on 228 of 228 ...
    check-views-bad: empty case failed as expected: check_views: FAIL: .../empty/redstart_dpc_TT.lib is missing or empty
    check-views-bad: shift case failed as expected: check_views: FAIL: SS: scan_clk is no clock pin
    check-views-bad: port case failed as expected: check_views: FAIL: ports of the netlist and the LEF differ:
        flt_data_err, flt_data_err_renamed
    check-views-bad: dnet case failed as expected: check_spef: FAIL: .../dnet/redstart_dpc_slow.spef: routed nets
        without a D_NET: flt_data_err
    check-views-bad: sdc case failed as expected: check_sdc: FAIL: get_ports core_rst_n_missing found nothing
    check-views-bad: gds case failed as expected: check_gds_layers: FAIL: M8 holds 1 shape on 80/0

With the SDC check replaced by ``true`` on the command line
(``RUN_CHECK_SDC=true``), the damaged constraints passed and the target
failed with ``check-views-bad: the check passed the sdc case``, as it must.
The SDC check also failed on constraints with an unknown command (``reading
... stopped``), and it gave the same results in OpenROAD as in the layout
tool.

SRAMs in the models
~~~~~~~~~~~~~~~~~~~

A session of the layout tool by hand on this layout (SS cells, the slow
SPEF, the views' functional constraints) found no timing path from an input
port to an SRAM pin, and none from an SRAM to an output port, so no port arc
of the models passes through an SRAM. Its worst setup path into an SRAM
(``g_bank[11].u_bank.u_meta.u_ram/ce_in``, +29.2 ps) was 9.8 ps behind the
worst path of core_clk, which touches no SRAM (``u_tap_fil.beat[58]`` into
``u_tracker.split_pair_q``, +19.4 ps).

Not checked
~~~~~~~~~~~

No chip-level flow read the folder. The SDC files were read only on the
netlist without parasitics, so the mean clock arrivals that they compute
there are not those of the routed block. Whether the models' minimum
periods and clock tree paths at SS and FF are set by an SRAM path or branch
was not traced, so they are treated as estimates. The handed-over SPEF was
not compared with one written by sign-off on this layout.

Release 1.0
-----------

The release's ``make signoff`` in a clean clone of commit a59e4ba built the
hand-off folder of run 28 from an empty ``build/`` (the ``views`` step, 250
s with four threads for the models) and ran ``make check-views`` and ``make
check-views-bad`` in a lane beside the sign-off. The manifest names commit
a59e4ba, not dirty, and gives each file's make command, such as ``make
VIEWS_THREADS=4 TOOL_THREADS=8 SIGNOFF_ARGS=--release
build/flow/handoff/redstart_dpc.gds``.

=============================== ============== ==================
File                            Bytes          SHA-256, first 16
=============================== ============== ==================
``redstart_dpc.gds``            182,912,310    efea72a9b7ef3542
``redstart_dpc.lef``            202,208        8ec493b56bbe4844
``redstart_dpc_SS.lib``         3,395,876      1f0bc3cdcf97b325
``redstart_dpc_TT.lib``         3,397,291      6f2127b8ce6a8013
``redstart_dpc_FF.lib``         3,380,878      0ffee5dbb443ef96
``redstart_dpc_shift_SS.lib``   3,471,792      dba95a1a87e5fbe8
``redstart_dpc_shift_TT.lib``   3,472,737      5b874f99a6f82665
``redstart_dpc_shift_FF.lib``   3,460,914      0aaa1da6c3665176
``redstart_dpc.v``              16,508,210     6d543eff4daf1181
``redstart_dpc_slow.spef``      247,338,786    4c66c08ed4fdcb13
``redstart_dpc_fast.spef``      247,338,786    c25378dca5f33da0
``redstart_dpc.func.sdc``       4,022          eb4fadc4ef5d3b96
``redstart_dpc.shift.sdc``      2,178          89a6457d533d1c0b
=============================== ============== ==================

The abstract has the same checksum as that of the hand-off folder above,
since pins and outline have not moved. The checks read::

    check_views: PASS: 62 checks
    check_views: PASS: 59 checks
    check_spef: 125303 nets, 124936 with wires, 367 without
    check_spef: pass: build/flow/handoff/redstart_dpc_slow.spef annotates all 124936 routed nets
    check_spef: pass: build/flow/handoff/redstart_dpc_fast.spef annotates all 124936 routed nets
    check_sdc: PASS: every object of build/flow/handoff/redstart_dpc.func.sdc is found in build/flow/handoff/redstart_dpc.v
    check_sdc: PASS: every object of build/flow/handoff/redstart_dpc.shift.sdc is found in build/flow/handoff/redstart_dpc.v
    check_gds_layers: PASS: no shape on M8, M9, V7, V8, V9 in build/flow/handoff/redstart_dpc.gds

and each damaged copy of the bad case failed as it must::

    check-views-bad: pin case failed as expected: check_views: FAIL: DEF pins missing from the LEF: flt_data_err
    check-views-bad: fast case failed as expected: check_views: FAIL: FF is not faster than SS on 228 of 228 clock-to-output and clock tree delays, ...
    check-views-bad: empty case failed as expected: check_views: FAIL: build/flow/views/bad/empty/redstart_dpc_TT.lib is missing or empty
    check-views-bad: shift case failed as expected: check_views: FAIL: SS: scan_clk is no clock pin
    check-views-bad: port case failed as expected: check_views: FAIL: ports of the netlist and the LEF differ: flt_data_err, flt_data_err_renamed
    check-views-bad: dnet case failed as expected: check_spef: FAIL: ...: routed nets without a D_NET: flt_data_err
    check-views-bad: sdc case failed as expected: check_sdc: FAIL: get_ports core_rst_n_missing found nothing
    check-views-bad: gds case failed as expected: check_gds_layers: FAIL: M8 holds 1 shape on 80/0

The folder is not kept in the repository. ``make handoff`` rebuilds it from
a clean checkout of the release commit.

Plain SDC of run 28
-------------------

From commit a482088 on, the hand-off's two SDC files are plain
constraints written from the routed block, and from commit 3dd27e6 on
``make check-views`` compares their port slacks with those of sign-off's
own constraints. Both were run on run 28 (``build/flow``, flow of commit
a750fde) into folders of their own, one after the other, with four
threads for each session::

    make handoff VIEWS_DIR=build/hs_views HANDOFF_DIR=build/hs_handoff VIEWS_FLOW=build/flow
    make check-views VIEWS_DIR=build/hs_views HANDOFF_DIR=build/hs_handoff VIEWS_FLOW=build/flow
    make check-views-bad VIEWS_DIR=build/hs_views HANDOFF_DIR=build/hs_handoff VIEWS_FLOW=build/flow

Another sign-off ran on the machine at the same time.

=================================================== =========== ============
Target                                              Time        Peak memory
=================================================== =========== ============
``handoff``, with the SPEF and netlist already made 20 min 56 s
one writing session (``flow/views_sdc.tcl``)        4.2 to 5.8  3.1 GB
                                                    min
``check-views``, eight timing sessions              27 min 4 s
one session of the mode's own SDC                   4.2 to 4.7  2.9 GB
                                                    min
one session of a plain SDC                          1.9 to 2.5  2.4 GB
                                                    min
``check-views-bad``                                 2 min 52 s
=================================================== =========== ============

How the files are written
~~~~~~~~~~~~~~~~~~~~~~~~~

For each mode an OpenROAD session reads the final DEF, the FF cells and
the fast SPEF, sources the mode's SDC with ``clock_tree_built`` set, and
measures the early and late rising edge of each clock at every register
outside the SRAMs. A second session does the same at SS, records every
constraint command with its arguments as the timer got them, and writes the
file. The sign-off procedures pick a different register at each corner:

====== ====== ========================================= =========================================
Mode   Clock  Sign-off's register at SS                 Sign-off's register at FF
====== ====== ========================================= =========================================
func   core   ``u_fault_log.g_record[10].stored[19]``   ``g_bank[10].u_bank.queue_count[2]``
func   cfg    ``u_regs.counter_value[30]``              ``u_regs.pop_on_read``
shift  scan   ``u_tap_snp.input_data[86]``              ``u_tracker.g_entry[9].u_entry.key2_type[1]``
====== ====== ========================================= =========================================

For ``core_clk`` and ``cfg_clk`` these are the registers that sign-off's
own slack check on run 28 took, on its own extraction. For ``scan_clk`` it
took others. With the
SS register alone the ``core_clk`` budgets would be 1.06 ps early and 2.62
ps late away from sign-off's at FF, and with the FF register 2.14 and 5.34
ps at SS. The file therefore takes, for each clock, the register whose early
and late arrivals at both corners come closest to those of sign-off's two:
``u_tracker.retire[193]`` (0.570 ps at most), ``u_regs.counter_value[28]``
(0.132 ps) and ``u_tracker.copy_line[71]`` (0.438 ps). The delays that the
source counts from the mean arrival as a number keep the SS mean, 300.68 ps
for ``core_clk`` and 357.46 ps for ``scan_clk``. The func file has 750
lines (72,080 bytes) and the shift file 717 lines (69,613 bytes).

A first version wrote the files in the layout tool. Its register for
``core_clk`` at SS was another one, because its clock arrivals differ from
OpenROAD's and its branch of the sign-off procedures counts the SRAM clock
pins into the mean (``tools/README.rst``), and the comparison below failed
on 1,134 ports by up to 1.12 ps::

    compare_port_slack: FAIL: func/SS: hold slack differs from sign-off's by more than 1 ps at 1134 ports: ...
    compare_port_slack: func/SS: 1271 ports, 1238 with setup and 1236 with hold paths, largest difference 1.1154 ps

The comparison
~~~~~~~~~~~~~~

The reference is a session of the mode's own SDC read as sign-off reads
it, in OpenROAD on the hand-off netlist and SPEF with the same cells:
sourced from the project's root with ``clock_tree_built`` set to 1, clocks
propagated, early and late derates together, recovery, removal and
clock-gating checks on, and the SPEF read again. Sign-off's
``report.json`` was not used, because it lists the worst path of each check
and not each port. The reference gave the same worst slacks as sign-off's own
slack check on run 28 in func (setup +20.4 ps and hold +21.4 ps at SS,
+195.9 and +4.6 ps at FF), although sign-off extracts its own SPEF. In
shift it gave +6,592.4 ps setup at SS against sign-off's +6,589.1 ps.

Each plain file was read in OpenSTA 3.1.0 with the corner's cells, the
netlist and the SPEF alone, after a check that each of its commands is a
constraint. Each session writes every port's worst setup and hold slack,
or none where no path starts or ends there (the unread inputs, the tied
outputs, and ports that case analysis holds constant, which the timer would
otherwise give a required time of 0). The comparison fails on a port that
is missing on either side, on a path on one side only, on an unread line of
either report and on an empty report.

====== ====== ======= ============ =========== ============================
Mode   Corner Ports   With setup   With hold   Largest difference
====== ====== ======= ============ =========== ============================
func   SS     1,271   1,236        1,234       0.209 ps (setup,
                                               ``dat_wbk_check[26]``)
func   FF     1,271   1,236        1,234       0.570 ps (hold,
                                               ``scan_out[11]``)
shift  SS     1,271   1,206        1,206       0.418 ps (hold,
                                               ``axi_rdata[10]``)
shift  FF     1,271   1,206        1,206       0.438 ps (hold,
                                               ``cfg_rst_n``)
====== ====== ======= ============ =========== ============================

::

    compare_port_slack: PASS: 5084 ports in 4 pairs of mode and corner, largest difference 0.5696 ps (func/FF hold scan_out[11])

The largest difference of each clock is the gap that the writing session
foretold. The first run of the check failed in shift at FF on ``scan_en``
and ``scan_mode`` by 130.8 ps: both are held constant, and the timer had
given each a slack against a required time of 0, which moves with the
mean that the delay counts from. Such ports now read none.

Every other view check passed as before (62 and 59 model checks, both SPEF
files, both SDC files on the netlist in the layout tool, the GDS layers).
``make check-views-bad`` passed, and the two new damaged copies failed as
they must::

    check-views-bad: delay case failed as expected: compare_port_slack: FAIL: func/SS: setup slack differs
        from sign-off's by more than 1 ps at 1 port: flt_data_err (120.9 against 131.1)
    check-views-bad: procedure case failed as expected: port_slack: FAIL: .../redstart_dpc.func.sdc line 751
        is no plain constraint (invalid command name "at_mean_arrival"): set_output_delay {*}[at_mean_arrival
        core_clk] -max 390 [get_ports {flt_data_err}]

Not checked
~~~~~~~~~~~

The files were read only in OpenSTA and OpenROAD, not in a timer of
another vendor, and only at SS and FF, not at TT. The numbers that stand
for the mean arrival are those of SS, and the check shows that they change
no slack there only because their ports have no timed path. A clock port is
compared with the slack that the timer gives at its pin. For ``scan_clk``
in shift that is -5,351.0 ps (setup) at SS and -5,224.9 ps at FF on both
sides, while ``report_checks -through`` the port finds no path and the
worst setup slack of the mode is positive. Where the figure comes from was
not traced. The ``make signoff`` flow was not run with these targets. Its
views step keeps the models and the copies of the constraints
(``SIGNOFF_KEEP_VIEWS``) but not the plain SDC files and their
measurements, and its checks now take four more sessions in the views step
and eight in ``make check-views``.

Hand-off of ECO 1 (run 29)
--------------------------

``make handoff`` now gathers the views of the ECO layout by default. On run
29 (``build/eco1/flow``, with the view targets of commit b529176, and a DEF equal to that of the clean
clone's ``make signoff``), ``make -j4 handoff``, ``make -j4 check-views``
and ``make -j4 check-views-bad`` passed in 895 s, 617 s and 203 s with two
threads a session. The plain SDC files of both modes read in OpenSTA with
the netlist, SPEF and cells alone, and every port agrees with sign-off's own
constraints within 1 ps::

    compare_port_slack: func/SS: 1271 ports, 1236 with setup and 1234 with hold paths, largest difference 0.1213 ps (setup, axi_araddr[10])
    compare_port_slack: func/FF: 1271 ports, 1236 with setup and 1234 with hold paths, largest difference 0.1783 ps (setup, scan_in[10])
    compare_port_slack: shift/SS: 1271 ports, 1206 with setup and 1206 with hold paths, largest difference 0.3669 ps (hold, axi_awready)
    compare_port_slack: shift/FF: 1271 ports, 1206 with setup and 1206 with hold paths, largest difference 0.4379 ps (hold, axi_rdata[24])
    compare_port_slack: PASS: 5084 ports in 4 pairs of mode and corner, largest difference 0.4379 ps (shift/FF hold axi_rdata[24])

Every damaged copy of the bad case failed as it must, among them::

    check-views-bad: delay case failed as expected: compare_port_slack: FAIL: func/SS: setup slack differs from sign-off's by more than 1 ps at 1 port: flt_data_err (121.0 against 130.9)
    check-views-bad: procedure case failed as expected: port_slack: FAIL: .../redstart_dpc.func.sdc line 751 is no plain constraint (invalid command name "at_mean_arrival")

The other view checks (models, both SPEF files with all 124,943 routed nets,
both SDC files on the netlist, the GDS layers) passed as for run 28.

Hand-off of ECO 2 (run 30)
--------------------------

The clean clone's ``make signoff`` at commit 2b6a53a rebuilt run 30 in
``build/eco2/flow`` (DEF checksum 6ba83fc1, the same as the working tree's)
and built its hand-off folder in the views step, in 2,808 s with four
threads a session. ``make check-views`` then ran in a lane beside the whole
sign-off with two threads a session and passed in 4,523 s. The manifest
names commit 2b6a53a, not dirty. The abstract has the checksum of release
1.0's (``8ec493b56bbe4844``), since pins and outline have not moved.

The plain SDC files take these reference pins, in ps from the arrivals of
sign-off's own pins at SS and FF::

    views_sdc: core_clk reference pin g_bank[13].u_bank.compared_line[80]$_DFF_P_/CLK, 0.547 ps at most from the arrivals of SS u_tracker.u_lost_queue.slot[198]$_DFFE_PP_/CLK, FF g_bank[5].u_bank.read_signature[6]$_DFF_P_/CLK
    views_sdc: cfg_clk reference pin u_regs.counter_value[27]$_DFFE_PP_/CLK, 0.115 ps at most from the arrivals of SS u_regs.w_data[28]$_DFFE_PP_/CLK, FF u_regs.request_bits[0]$_DFFE_PP_/CLK
    views_sdc: scan_clk reference pin u_tracker.retire[62]$_DFF_P_/CLK, 0.726 ps at most from the arrivals of SS u_tracker.g_entry[16].u_entry.key1_type[1]$_DFF_P_/CLK, FF g_bank[7].u_bank.sweep_index[5]$_DFFE_PP_/CLK

The SS register of ``core_clk`` and ``cfg_clk`` is the one that sign-off's
slack check on run 30 took (``nearest`` in its ``sta.tsv``). The delays that
count from the mean arrival as a number are 447.81 ps for ``core_clk`` in
the func file and 501.77 ps for ``scan_clk`` in the shift file. The first is
sign-off's mean. The second is 0.74 ps below sign-off's 502.51 ps. The shift
sessions found rising arrivals at only 4,061 of the 24,983 register clock
pins (``wrote ... shift.SS.arrivals, 4061 clock pins``), and the mean over
those pins is 501.77 ps, so the session's mean covered only them. The ports
that use it have no timed path in shift mode, so no slack moves.

The comparison with sign-off's own constraints::

    compare_port_slack: func/SS: 1271 ports, 1236 with setup and 1234 with hold paths, largest difference 0.4911 ps (hold, scan_out[10])
    compare_port_slack: func/FF: 1271 ports, 1236 with setup and 1234 with hold paths, largest difference 0.5473 ps (setup, scan_out[13])
    compare_port_slack: shift/SS: 1271 ports, 1205 with setup and 1205 with hold paths, largest difference 0.1617 ps (hold, axi_awaddr[8])
    compare_port_slack: shift/FF: 1271 ports, 1205 with setup and 1205 with hold paths, largest difference 0.7256 ps (hold, dat_fil_check[15])
    compare_port_slack: PASS: 5084 ports in 4 pairs of mode and corner, largest difference 0.7256 ps (shift/FF hold dat_fil_check[15])

The other checks passed: 62 checks on the func models and 59 on the shift
models, both SPEF files annotating all 135,056 nets with wires (359 have
none, 187.71 pF in all), both SDC files read on the netlist without a
missing object, and no shape on M8, M9, V7, V8 or V9 in the GDS. The model
figures, the worse of rise and fall at the smallest slews and load, in ps:

========================================= ================ ================
Arc                                       SS               FF
========================================= ================ ================
``core_clk`` clock tree paths             302.4 to 523.1   178.0 to 309.4
``cfg_clk`` clock tree paths              472.7 to 491.8   249.1 to 260.1
``req_valid`` hold to ``core_clk``        331.3            199.5
``scan_clk`` clock tree paths             358.3 to 584.0   214.3 to 349.6
hold arcs to ``scan_clk``, 1,179          239.3 to 457.9   155.5 to 259.5
``scan_in`` hold to ``scan_clk``, most    394.6            250.1
``scan_out[0]`` from ``scan_clk``         719.0 to 752.4   394.6 to 411.6
========================================= ================ ================

The trees are about 150 ps deeper at SS and 70 ps at FF than in run 28, as
``make report-clocks`` also shows. The highest hold arc to ``scan_clk`` is
now that of ``core_rst_n`` and the lowest that of ``cfg_rst_n``. The most
that a ``scan_in`` port needs is that of ``scan_in[5]`` at SS and
``scan_in[10]`` at FF. The ``scan_in`` figures were read from the models
with the functions of ``scripts/check_views.py``, which prints only
``scan_in[0]``.

``make check-views-bad`` passed in 478 s, every damaged copy failing as it
must, among them::

    check-views-bad: delay case failed as expected: compare_port_slack: FAIL: func/SS: setup slack differs from sign-off's by more than 1 ps at 1 port: flt_data_err (91.2 against 100.8)
    check-views-bad: procedure case failed as expected: port_slack: FAIL: .../redstart_dpc.func.sdc line 751 is no plain constraint (invalid command name "at_mean_arrival")
    check-views-bad: gds case failed as expected: check_gds_layers: FAIL: M8 holds 1 shape on 80/0

No chip-level flow read the folder, and the models' clock tree paths and
SRAM arcs rest on the SRAMs' typical view, as for run 28.

Hand-off of ECO 2 (run 32)
--------------------------

Run 32 was laid out in ``build/eco2/flow`` of the working tree from the
sources of commit 495660b (DEF checksum 3b81ad81). ``make handoff`` built its hand-off folder
in 2,954 s with four threads a session, as the first step of a run of the
checks beside the whole sign-off of the same layout. ``make check-views`` and
``make check-views-bad`` then ran in a lane of that run with two threads a
session and passed in 6,074 s and 907 s. The manifest names commit ab16da0,
dirty with ``runs/eco2.rst`` changed. Neither differs from 495660b in what the
layout and the views are built from. The abstract has the checksum of release
1.0's (``8ec493b56bbe4844``), since pins and outline have not moved.

The plain SDC files take these reference pins and shifts::

    views_sdc: core_clk reference pin g_bank[3].u_bank.compared_line[101]$_DFF_P_/CLK, delays shifted by -6.623 ps, then 0.158 ps at most from the arrivals of SS g_bank[14].u_bank.g_slot[0].stored[62]$_DFF_P_/CLK, FF g_bank[7].u_bank.g_slot[1].stored[50]$_DFF_P_/CLK
    views_sdc: cfg_clk reference pin u_regs.counter_index[1]$_DFFE_PP_/CLK, delays shifted by -0.248 ps, then 0.135 ps at most from the arrivals of SS u_regs.w_data[16]$_DFFE_PP_/CLK, FF u_regs.aw_word[5]$_DFFE_PP_/CLK
    views_sdc: scan_clk reference pin u_tap_fil.input_data[220]$_DFF_P_/CLK, delays shifted by 2.881 ps, then 0.153 ps at most from the arrivals of SS u_tracker.lost_pending[13]$_DFF_P_/CLK, FF u_tracker.g_entry[14].u_entry.loaded_reclaim_snp_next$_SDFF_PP0_/CLK

The SS and FF registers of ``core_clk`` and ``cfg_clk`` are those that
sign-off's slack check on run 32 took (``nearest`` in its ``sta.tsv``). The
delays that count from the mean arrival as a number are 478.55 ps for
``scan_clk`` in the func file, which is sign-off's mean, and 534.73 ps for
``core_clk``, ``cfg_clk``, ``scan_mode`` and ``scan_en`` in the shift file.
The shift sessions found rising arrivals at 4,081 of the 25,003 register
clock pins (``wrote ... shift.SS.arrivals, 4081 clock pins``). They are 20
more than in run 31, because the 20 flip-flops that patch 9b adds to the
tracker entries (``reclaim_at_complete``) lie outside the clock gates.

The comparison with sign-off's own constraints::

    compare_port_slack: func/SS: 1271 ports, 1236 with setup and 1234 with hold paths, largest difference 0.1577 ps (hold, dat_fil_check[10])
    compare_port_slack: func/FF: 1271 ports, 1236 with setup and 1234 with hold paths, largest difference 0.1578 ps (setup, flt_poison_err)
    compare_port_slack: shift/SS: 1271 ports, 1204 with setup and 1204 with hold paths, largest difference 0.1534 ps (setup, axi_awaddr[3])
    compare_port_slack: shift/FF: 1271 ports, 1204 with setup and 1204 with hold paths, largest difference 0.1529 ps (setup, axi_araddr[3])
    compare_port_slack: PASS: 5084 ports in 4 pairs of mode and corner, largest difference 0.1578 ps (func/FF setup flt_poison_err)

The other checks passed: 62 checks on the func models and 59 on the shift
models, both SPEF files annotating all 142,324 nets with wires (361 have
none, 198.18 pF in all), both SDC files read on the netlist without a missing
object, and no shape on M8, M9, V7, V8 or V9 in the GDS. The model figures
are given in the integration notes. ``make check-views-bad`` failed each of
its ten damaged copies as it must, among them::

    check-views-bad: delay case failed as expected: compare_port_slack: FAIL: func/SS: setup slack differs from sign-off's by more than 1 ps at 1 port: flt_data_err (132.8 against 142.9)
    check-views-bad: procedure case failed as expected: port_slack: FAIL: .../redstart_dpc.func.sdc line 752 is no plain constraint (invalid command name "at_mean_arrival")
    check-views-bad: gds case failed as expected: check_gds_layers: FAIL: M8 holds 1 shape on 80/0

The check compares the plain files with the mode's own SDC read in
OpenROAD, and in shift mode both see only the registers outside the clock
gates. Sign-off's mean ``scan_clk`` arrival at SS is 535.05 ps against the
session's 534.73 ps, so the shift file's budgets count from a register about
0.3 ps earlier than sign-off's (2.7 ps in run 31). No check measures that
difference port by port.

In shift mode one port fewer has a timed path than in run 31 (1,204 against
1,205). Chain 5 now begins at ``g_bank[1].u_bank.read_signature[0]``, a
register behind a clock gate, so neither side of the comparison finds a path
from ``scan_in[5]``, and the check does not cover that port. Sign-off's own
timing of the shift mode does (hold slack 91.6 ps at SS and 19.5 ps at FF),
and the shift models carry its arcs (a hold of 424.7 ps at SS). No chip-level
flow read the folder.
