Flow timing against sign-off
============================

After detailed routing, the routed hold repair (``flow/route_eco.tcl``) pads
every hold end below ``ECO_HOLD_MARGIN`` at the fast corner, and gives the
shift-mode input paths below ``ECO_SHIFT_HOLD_MARGIN`` slower threshold
cells. In run 23 it aimed at 2 ps by its own reading, and sign-off then read
+0.46 ps at the fast corner, on a scan path from ``g_bank[2]`` into
``g_bank[3]``. This record compares the flow's timing with sign-off's end
by end on run 23, gives the cause, and records the change to the repair and
its trials on the freeze netlist.

How each side times
-------------------

=================== ================================== ===================================
Item                Routed repair of run 23            Sign-off
=================== ================================== ===================================
Extraction          the router's own, of the routed    OpenRCX (OpenROAD 26Q2) on the
                    design before the repair           final DEF, with the kit's via
                                                       resistances (V1 to V3 17.2 ohm,
                                                       V4 and V5 11.8 ohm, V6 8.2 ohm)
Rules               ``rcx_patterns.rules``             the same file
Corners             slow and fast in one session, one  SS, TT and FF, each in a session of
                    SPEF for both                      its own, one SPEF for all three
Constraints         ``redstart_dpc.flow.sdc``, with    ``redstart_dpc.func.sdc``
                    ``scan_en`` free; for the shift    (``scan_en`` at 0) and
                    inputs the repair's own scan_clk   ``redstart_dpc.shift.sdc``
                    set-up                             (``scan_en`` at 1)
Order of reading    constraints, then the SPEF         SPEF, constraints, SPEF again
Derates             5% on cells and nets, 10% on the   the same lines in each mode's SDC
                    SRAMs with their checks late only
Uncertainty         21 ps setup, 8 ps hold             the same
Clocks              propagated                         propagated
=================== ================================== ===================================

The final report of the flow also extracts with the router (``6_final.spef``)
but times nothing. That SPEF is the one that ``make report-clocks`` and the
hand-off views read.

The flow's side was timed by ``flow/report_timing_ends.tcl`` in the layout
tool (``make report-timing-ends``), on the routed database of
``build/flow_run23`` (run 23, flow commit 2954af1, rebuilt at 5d3b8ff) with
the router's extraction of the final layout, both corners in one session
and the flow's constraints. For the functional mode it reads the
constraints before the SPEF, as the repair did. For shift mode it takes the
repair's scan_clk set-up after the SPEF, since the repair's shift step comes
after its extraction. Sign-off's side is::

    signoff run signoff/redstart_dpc.toml -D flow=flow_run23 -j 2 --only parasitics,slack --out build/so_corr_before

at commit 5d3b8ff. It passed both checks with setup +24.59 ps and hold
+0.46 ps, the figures of the whole sign-off run in ``signoff_fourth.rst``.
Sign-off's TT corner binds nothing (worst hold 8.4 ps, worst setup 150 ps),
so the tables give SS for setup and FF for hold. Setup in shift mode has
over 6.5 ns of slack and is left out. The repair's shift set-up times no
output port against scan_clk, and sign-off reads those 55 ends at +57 ps of
hold or more.

Run 23
------

Each table lists sign-off's ten worst ends, with the flow's slack of the
same end (ps). A positive difference means that the flow read the end
better than sign-off.

Setup, func, SS:

================================================================= ======== ======== ==========
End                                                                   Flow Sign-off Difference
================================================================= ======== ======== ==========
``g_bank[6].u_bank.g_slot[1].u_slot_gate.u_icg/ENA``                +22.00   +24.59      -2.59
``g_bank[6].u_bank.g_slot[0].u_slot_gate.u_icg/ENA``                +23.62   +25.77      -2.15
``g_bank[6].u_bank.g_slot[2].u_slot_gate.u_icg/ENA``                +31.24   +33.58      -2.34
``g_bank[6].u_bank.g_slot[3].u_slot_gate.u_icg/ENA``                +31.24   +33.72      -2.48
``u_tracker.g_entry[12].u_entry.key1_expect[1]$_DFFE_PP_/D``        +22.84   +35.56     -12.72
``u_tracker.snp_reclaim_q$_SDFF_PP0_/D``                            +23.38   +35.92     -12.54
``u_tracker.snp_rewrite_q$_SDFF_PP0_/D``                            +26.20   +39.03     -12.84
``u_tracker.g_entry[13].u_entry.key1_srcid[8]$_DFFE_PP_/D``         +23.25   +39.27     -16.02
``u_tracker.g_entry[11].u_entry.g_half[1].u_half_gate.u_icg/ENA``   +34.32   +39.57      -5.25
``u_tracker.u_lost_queue.tail[3]$_DFF_P_/D``                        +34.84   +39.85      -5.01
================================================================= ======== ======== ==========

Hold, func, FF:

===================================================== ======== ======== ==========
End                                                       Flow Sign-off Difference
===================================================== ======== ======== ==========
``g_bank[3].u_bank.g_slot[3].stored[106]$_DFF_P_/SI``    +3.46    +0.46      +3.00
``g_bank[10].u_bank.read_signature[1]$_DFF_P_/SI``       +2.60    +0.58      +2.02
``g_bank[3].u_bank.g_slot[3].stored[71]$_DFF_P_/SI``     +2.39    +0.94      +1.45
``g_bank[3].u_bank.g_slot[0].stored[15]$_DFF_P_/SI``     +2.59    +2.07      +0.52
``g_bank[3].u_bank.g_slot[3].stored[84]$_DFF_P_/SI``     +2.37    +2.69      -0.31
``g_bank[3].u_bank.g_slot[3].stored[54]$_DFF_P_/SI``     +4.94    +2.81      +2.13
``g_bank[3].u_bank.g_slot[3].stored[62]$_DFF_P_/SI``     +2.38    +2.83      -0.45
``u_snp_tap.request[3]$_DFF_P_/D``                       +4.35    +2.95      +1.40
``g_bank[3].u_bank.g_slot[3].stored[75]$_DFF_P_/SI``     +2.56    +2.95      -0.40
``g_bank[10].u_bank.event_txnid[4]$_DFF_P_/SI``          +3.04    +2.96      +0.07
===================================================== ======== ======== ==========

Hold, shift, FF:

===================================================== ======== ======== ==========
End                                                       Flow Sign-off Difference
===================================================== ======== ======== ==========
``g_bank[3].u_bank.g_slot[3].stored[106]$_DFF_P_/SI``    +3.46    +0.46      +3.00
``g_bank[10].u_bank.read_signature[1]$_DFF_P_/SI``       +2.60    +0.58      +2.02
``u_snp_tap.request[3]$_DFF_P_/D``                       +1.71    +0.84      +0.87
``g_bank[3].u_bank.g_slot[3].stored[71]$_DFF_P_/SI``     +2.39    +0.94      +1.45
``u_core_reset_sync.stage_first$_DFF_P_/D``              +2.23    +1.83      +0.40
``g_bank[3].u_bank.g_slot[0].stored[15]$_DFF_P_/SI``     +2.59    +2.07      +0.52
``g_bank[3].u_bank.g_slot[3].stored[84]$_DFF_P_/SI``     +2.37    +2.69      -0.31
``g_bank[3].u_bank.g_slot[3].stored[54]$_DFF_P_/SI``     +4.94    +2.81      +2.13
``g_bank[3].u_bank.g_slot[3].stored[62]$_DFF_P_/SI``     +2.38    +2.83      -0.45
``g_bank[3].u_bank.g_slot[3].stored[75]$_DFF_P_/SI``     +2.56    +2.95      -0.40
===================================================== ======== ======== ==========

The flow's own worst hold ends were others: ``g_bank[3]`` slot 0
``stored[120]`` at +2.27 ps (sign-off +5.36 ps) and ``g_bank[0]`` slot 2
``stored[83]`` at +2.33 ps (sign-off +4.05 ps). The repair had brought them
to its 2 ps margin, and left ``stored[106]`` alone, since it read that end
at +3.46 ps. The same scan paths are the worst in both modes, since
scan_clk and core_clk take the same tree below the clock muxes.

Cause
-----

The extractions differ. On run 23's final layout, with the same rules
file, the sums over all 135,089 nets of both SPEF files are:

=================== ============ ============
Sum over the nets   Router       OpenRCX
=================== ============ ============
Capacitance         216.5 pF     191.8 pF
of it coupling      71.9 pF      114.2 pF
Resistance          48.83 Mohm   49.68 Mohm
=================== ============ ============

The router's extraction finds 13% more capacitance. Setting the kit's via
resistances on the cut layers changed nothing in it, its older extraction
versions gave 212.5 pF and its exact mode 216.5 pF. OpenRCX run on a DEF
written by the router gave sign-off's SPEF to the last digit of every sum.

The following sessions of the layout tool on run 23 take the parts of the
difference apart, at the worst end of each kind (ps). "SDC first" reads the
constraints before the SPEF, as the repair did, and "between reads" reads
them between two reads of the SPEF, as sign-off does.

================================================== ================ ============== ============= ===============
Session                                            ``stored[106]``  ``request[3]`` ``g_slot[1]`` ``snp_reclaim``
                                                   hold FF          hold FF        setup SS      setup SS
================================================== ================ ============== ============= ===============
repair's view: own SPEF, both corners, SDC first   +3.46            +4.35          +22.00        +23.38
sign-off's SPEF, both corners, SDC first           +0.49            +4.26          +24.35        +34.47
sign-off's SPEF, both corners, SDC between reads   +0.49            +3.99          +24.35        +34.47
sign-off's SPEF, FF alone, func SDC between reads  +0.49            +3.37
sign-off's SPEF, FF alone, func SDC first          +0.49            -1.31
sign-off                                           +0.46            +2.95          +24.59        +35.92
================================================== ================ ============== ============= ===============

(``stored[106]`` is ``g_bank[3].u_bank.g_slot[3].stored[106]$_DFF_P_/SI``,
``request[3]`` is ``u_snp_tap.request[3]$_DFF_P_/D``, ``g_slot[1]`` the
clock-gate enable of ``g_bank[6]`` slot 1, and ``snp_reclaim`` is
``u_tracker.snp_reclaim_q$_SDFF_PP0_/D``.)

With sign-off's SPEF in its session, the flow read the 425 functional hold
ends below 10 ps at sign-off within -0.18 to +1.06 ps of it (mean +0.05 ps),
against -3.09 to +3.63 ps (mean +0.84 ps) with its own extraction. The 373
of them that run from register to register agreed within 0.2 ps. Of the 363
setup ends below 60 ps, the difference went from -27.3 to +5.9 ps (mean
-11.8 ps) to -13.2 to +0.8 ps (mean -0.8 ps).

What is left once the parasitics agree:

- The tap inputs. Their delays count from a reference register that the
  constraints choose by the mean clock arrival, and the choice follows the
  parasitics present when the constraints are read and the corners loaded.
  With both corners in one session, ``request[3]`` still read 1.0 ps better
  than sign-off, and ``u_req_tap.request[0]$_DFF_P_/D`` 1.1 ps better. With
  the fast corner alone and the constraints read before any parasitics, it
  read 4.3 ps worse.
- The write data of the meta SRAM of bank 10 (``wd_in``), 0.78 ps better
  than sign-off, also with one corner alone. It was not traced further.
- Setup ends up to 13.2 ps worse than sign-off, such as the key clock gate
  of tracker entry 2 (+46.05 ps against +59.25 ps). On the same SPEF and
  Liberty the layout tool's timer gives some AND-OR cells more delay than
  sign-off's OpenSTA (``_106803_``, an AO32x1, 36.85 ps against 31.37 ps).
  Sign-off's copy of the flip-flop Liberty, whose clock gates lack one
  ``when`` condition, made no difference there. The flow is pessimistic on
  these ends, so they do not hide a miss.

Derates, uncertainty and clock propagation are the same on both sides, the
SRAMs' typical-view derate included, and did not add to the difference.

Change
------

``flow/route_eco.tcl`` now writes a DEF of the routed design and has
OpenRCX in OpenROAD (``ECO_EXTRACT_EXE`` in ``flow/route.mk``) extract it
with the rules file and the via resistances of the platform's RC settings,
as sign-off does. The repair reads that SPEF for each corner with
``read_spef -corner``, reads the flow's constraints, and reads the SPEF
again, the order that sign-off follows. The extraction log goes to
``5_2_route_extract.log`` beside the stage's log, and the stage stops if
OpenROAD fails or writes no SPEF.

Both margins now hold the 2 ps that sign-off is to find and the residual
above. ``ECO_HOLD_MARGIN`` and ``ECO_SHIFT_HOLD_MARGIN`` are 4 ps (from 2
and 1 ps), since the first trial below showed a tap input 1.6 ps better in
the repair's session than at sign-off. No constraint or target changed.

Trials on the freeze netlist
----------------------------

Both trials were built with::

    make final FLOW_DIR=build/flow_corr SYNTH_DIR=build/synth_run23 TOOL_THREADS=4 -o build/synth_run23/redstart_dpc.v

at commit 568a1ea with the change in the working tree. Without ``-o``,
``make -n`` showed that make would synthesize again, since RTL files in the
working tree were newer than the freeze netlist. ``-o`` holds that netlist,
which equals run 23's ``1_2_yosys.v`` byte for byte. Every stage up to
global routing gave run 23's database (the same checksum in each stage's
log), so the two trials differ from run 23 only in the routed repair. The
first trial had margins of 3.5 and 1 ps, the second those of the change.
Each was judged by ``signoff run ... -D flow=flow_corr -j 2 --only
parasitics,slack`` (``--out build/so_corr_after`` and
``build/so_corr_after2``).

=============================================== ============ ============ ============
Figure                                          Run 23       Trial 1      Trial 2
=============================================== ============ ============ ============
Extraction of the repair                        router       OpenRCX      OpenRCX
Margins, functional and shift                   2 and 1 ps   3.5 and 1 ps 4 and 4 ps
Worst hold before the repair, its own reading   -7.6 ps      -8.2 ps      -8.2 ps
Ends below the margin                           32           47           53
Hold buffers and resized cells                  26 and 8     33 and 14    40 and 17
Threshold swaps on shift inputs                 0            1            0
Worst hold after the repair, its own reading    +2.26 ps     +3.62 ps     +4.15 ps
Time of the routed repair                       35 s         105 s        111 s
Detailed routing violations                     0            0            0
Sign-off setup, func SS                         +24.59 ps    +24.59 ps    +24.59 ps
Sign-off hold, func FF                          +0.46 ps     +3.60 ps     +4.09 ps
Sign-off hold, shift FF                         +0.46 ps     +1.34 ps     +4.09 ps
=============================================== ============ ============ ============

Lines of the repair's log in trial 1::

    route_eco: extracting 5_2_route_eco.def into 5_2_route_eco.spef
    worst slack min -8.2
    [INFO RSZ-0046] Found 47 endpoints with hold violations.
    route_eco: u_snp_tap.request[3]$_DFF_P_/D at 0.8 ps: _106881_ XOR2x2_ASAP7_75t_SL to XOR2x2_ASAP7_75t_L, setup 97.5 to 81.7 ps

In trial 1 the repair read ``request[3]`` in shift mode at +2.95 ps after
its threshold swap, and sign-off at +1.34 ps, which counts that input's
delay from the clock of ``g_bank[5].u_bank.g_slot[2].stored[90]``. With
sign-off's SPEF and shift constraints and the fast corner alone, the layout
tool still read it 1.2 ps better, where on run 23, before the swap, it had
read it 0.5 ps worse. The cause was not traced further. The other tap
inputs of trial 2 read up to 1.63 ps better in the repair's session than at
sign-off in shift mode, all of them above 6 ps at sign-off.

Trial 2 meets hold by +4.09 ps in both modes and keeps setup at +24.59 ps.
Its functional margin took ``request[3]`` (4.0 ps in the repair's reading)
into the functional repair, which padded it to +17.2 ps, so no swap was
left to make. That cost the tap input 34 ps of setup at SS (+64.47 ps in
run 23, +30.09 ps now), the price that made the repair leave shift-mode
inputs to threshold swaps after run 19. It is now the third worst setup end.

Trial 2 against sign-off
------------------------

The flow's figures here are the repair's own way of timing: OpenRCX's SPEF
of the final layout (the same file as sign-off's, whose sums matched in
trial 1), both corners in one session and the flow's constraints read
between two reads of the SPEF.

Setup, func, SS:

============================================================ ======== ======== ==========
End                                                              Flow Sign-off Difference
============================================================ ======== ======== ==========
``g_bank[6].u_bank.g_slot[1].u_slot_gate.u_icg/ENA``           +24.35   +24.59      -0.24
``g_bank[6].u_bank.g_slot[0].u_slot_gate.u_icg/ENA``           +25.78   +25.77      +0.01
``u_snp_tap.request[3]$_DFF_P_/D``                             +31.23   +30.09      +1.14
``g_bank[6].u_bank.g_slot[2].u_slot_gate.u_icg/ENA``           +33.53   +33.58      -0.05
``g_bank[6].u_bank.g_slot[3].u_slot_gate.u_icg/ENA``           +33.67   +33.72      -0.05
``u_tracker.g_entry[12].u_entry.key1_expect[1]$_DFFE_PP_/D``   +34.88   +35.56      -0.68
``u_tracker.snp_reclaim_q$_SDFF_PP0_/D``                       +34.47   +35.92      -1.45
``u_tracker.snp_rewrite_q$_SDFF_PP0_/D``                       +37.58   +39.03      -1.46
``u_core_reset_sync.stage_first$_DFF_P_/D``                    +39.83   +39.22      +0.60
``u_tracker.g_entry[13].u_entry.key1_srcid[8]$_DFFE_PP_/D``    +39.21   +39.27      -0.06
============================================================ ======== ======== ==========

Hold, func, FF. The ten worst ends of shift mode at FF are the same, with
the same figures:

==================================================== ======== ======== ==========
End                                                      Flow Sign-off Difference
==================================================== ======== ======== ==========
``g_bank[3].u_bank.g_slot[0].stored[35]$_DFF_P_/SI``    +4.15    +4.09      +0.05
``g_bank[10].u_bank.event_txnid[6]$_DFF_P_/SI``         +4.31    +4.27      +0.04
``g_bank[3].u_bank.g_slot[3].stored[24]$_DFF_P_/SI``    +4.37    +4.33      +0.04
``g_bank[10].u_bank.event_txnid[10]$_DFF_P_/SI``        +4.37    +4.33      +0.03
``g_bank[3].u_bank.g_slot[0].stored[40]$_DFF_P_/SI``    +4.60    +4.59      +0.01
``g_bank[3].u_bank.g_slot[0].stored[2]$_DFF_P_/SI``     +4.74    +4.73      +0.01
``g_bank[2].u_bank.reading_line[9]$_DFF_P_/SI``         +4.84    +4.88      -0.05
``g_bank[10].u_bank.read_signature[8]$_DFF_P_/SI``      +4.94    +4.92      +0.02
``g_bank[5].u_bank.write_signature[47]$_DFF_P_/SI``     +5.08    +5.16      -0.08
``g_bank[15].u_bank.write_meta[27]$_DFF_P_/SI``         +5.24    +5.18      +0.06
==================================================== ======== ======== ==========

Over the 401 functional hold ends below 10 ps at sign-off, the flow now
reads -0.10 to +0.78 ps off sign-off (mean +0.05 ps), the largest again at
the write data of bank 10's meta SRAM. The trial's layout is kept in
``build/flow_corr``.

Not checked
-----------

Only slack and parasitics were run on the trials, not the electrical checks
nor a whole sign-off run. In shift mode at SS, hold from ``snp_addr[24]``
into ``u_snp_tap.request[18]`` fell from +6.43 ps in run 23 to +4.73 ps in
trial 1 and +4.46 ps in trial 2, which was not traced. The margins rest on
the residuals seen on run 23 and the two trials. The hand-off SPEF and
``make report-clocks`` still read the router's extraction, which the final
report writes with 13% more capacitance than sign-off's. The changed repair
adds about 70 s to the detailed-routing stage, the time of the extraction
in OpenROAD.

Run 27
------

The final layout (``closure.rst``) was timed the same way by ``make
report-timing-ends`` on ``build/flow``, with the SPEF that the whole
sign-off run of ``make signoff`` extracted from the same DEF (the clean
clone's DEF equals ``build/flow``'s byte for byte), against that run's
reports (commit 8f851f3). Each table lists sign-off's worst ends (ps).

Setup, func, SS:

=========================================================== ======== ======== ==========
End                                                             Flow Sign-off Difference
=========================================================== ======== ======== ==========
``u_req_tap.request[60]$_DFF_P_/D``                           +20.20   +19.53      +0.67
``u_req_tap.request[61]$_DFF_P_/D``                           +22.70   +22.04      +0.66
``u_tracker.g_entry[1].u_entry.key1_srcid[2]$_DFFE_PP_/D``    +30.10   +30.53      -0.43
``u_tracker.g_entry[11].u_entry.key1_txnid[9]$_DFFE_PP_/D``   +34.99   +35.42      -0.43
``u_tracker.g_entry[0].u_entry.key1_txnid[2]$_DFFE_PP_/D``    +32.60   +35.98      -3.38
``u_tracker.snp_refuse_q$_SDFF_PP0_/D``                       +32.60   +36.08      -3.48
``u_tracker.g_entry[11].u_entry.key1_srcid[1]$_DFFE_PP_/D``   +36.37   +37.05      -0.68
``u_tracker.split_pair_q$_SDFF_PP0_/D``                       +34.43   +37.25      -2.82
``u_tracker.g_entry[10].u_entry.key1_srcid[1]$_DFFE_PP_/D``   +32.94   +37.58      -4.64
``u_tracker.snp_rewrite_q$_SDFF_PP0_/D``                      +37.47   +37.60      -0.13
=========================================================== ======== ======== ==========

Hold, shift, FF. The functional mode's ten worst ends at FF are the seven
register ends below and three more between +5.7 and +6.3 ps, all within
0.17 ps of sign-off:

====================================================== ======== ======== ==========
End                                                        Flow Sign-off Difference
====================================================== ======== ======== ==========
``u_tap_fil.input_poison[1]$_DFF_P_/D``                   +2.57    +2.21      +0.36
``u_tap_fil.input_poison[2]$_DFF_P_/D``                   +3.23    +2.83      +0.40
``u_tap_fil.input_poison[3]$_DFF_P_/D``                   +4.86    +4.45      +0.41
``g_bank[15].u_bank.g_slot[1].stored[71]$_DFF_P_/SI``     +4.67    +4.63      +0.04
``g_bank[6].u_bank.compared_line[103]$_DFF_P_/SI``        +4.88    +4.82      +0.06
``g_bank[9].u_bank.read_signature[50]$_DFF_P_/SI``        +4.93    +4.88      +0.05
``u_fault_log.tag_miss_q[9]$_DFF_P_/SI``                  +5.29    +5.33      -0.04
``u_fault_log.line_done_q[5]$_DFF_P_/SI``                 +5.64    +5.69      -0.05
``g_bank[9].u_bank.compared_line[108]$_DFF_P_/SI``        +5.75    +5.71      +0.04
``u_tracker.retire[14]$_DFF_P_/SI``                       +5.73    +5.76      -0.03
====================================================== ======== ======== ==========

The register ends agree within 0.1 ps, and the repair's 4 ps margin holds
there at sign-off. The shift-mode tap inputs read up to 0.41 ps better in
the flow than at sign-off, as in trial 2. Two of them stayed below the
margin: the routed repair left ``input_poison[1]`` at 2.6 ps and
``input_poison[2]`` at 3.2 ps in shift mode, since no cell of their paths
had the 25 ps of functional setup that a slower threshold needs
(``ECO_SWAP_SETUP_KEEP``). Sign-off reads them at +2.21 and +2.83 ps. Setup
ends in the tracker read up to 4.6 ps worse in the flow than at sign-off,
the timer difference described above, so the flow stays pessimistic there.
