First placement of the full RTL
===============================

This run took the RTL of ``design.json`` at commit 799a18a (56 tracker
entries) through synthesis, floorplan and placement with ``make place``, then
``make report-place report-ir picture check-floorplan``, from a clean export
of that commit. Timing is the functional mode at the slow corner, with
placement parasitics and ideal clocks. The clock tree, routing and hold were
not run.

======================= =====================================================
Figure                  Value
======================= =====================================================
synthesized cells       134,578 (133,439 without buffers and ties)
SLVT share              14.2% of the cells
cell area               21,461.9 um2, with 17,236.8 um2 of SRAMs
core                    216.594 x 270.810 um (1.2503:1), 65.98% utilization
after placement         43,525 um2 of instances, 74% of the core
global placement        final overflow 0.0998
worst setup slack       -277.4 ps
total negative slack    -1,073.6 ns
floorplan check         0 failures
early sign-off          SIGNOFF PARTIAL: placement, exceptions, constrained
                        and sdc passed
======================= =====================================================

The picture is ``redstart_dpc_place.png``: the bank array fills the
south-east corner and every channel between a mirrored pair holds cells.

Constraints mended on the way
-----------------------------

The early sign-off of an earlier placement of the same RTL, at 122,994 cells,
failed its sdc check:

::

  fail derate/func: fakeram_256x64 -early -cell_check, fakeram7_256x34 -early -cell_check: the derate helps, by 10%
  fail input_delay/func: scan_clk: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)

The SRAM checks are now derated late only, and the scan ports, ``scan_clk``
among them, have a functional budget of 213 ps in the sign-off
configuration, the share of the period that shift mode gives them. The run
above passes.

Cell density by region
----------------------

The placer spreads cells evenly, so every region lies between 65% and 68% of
its rows, and none is above the 70% at which the regions would be resized.

================== ========= ========= =============
Region             Cells um2 Rows um2  Density
================== ========= ========= =============
west strip         3,256.5   4,874.6   66.8%
tracker band       11,931.9  18,268.4  65.3%
west of the array  5,235.3   7,889.6   66.4%
north-east corner  1,359.7   2,035.0   66.8%
each bank channel  278 - 283 417 - 420 66.5% - 67.9%
================== ========= ========= =============

The even density hides where the logic went. In the same RTL at 122,994
cells the bank registers alone took 5,226 um2, 327 um2 a bank, against
417 um2 of rows in each channel, so most of each bank's queue lies outside
its channel.

Worst path
----------

::

  Startpoint: u_tracker.keep_single$_SDFF_PP0_
  Endpoint: u_tracker.keep_alloc_snp$_SDFF_PP0_
       2   61.0  526.8 ^ load_slew37924/Y (BUFx3_ASAP7_75t_R)
       1   56.5  740.8 v _228165_/Y (OR5x1_ASAP7_75t_L)
                933.3   data arrival time
               -277.4   slack (VIOLATED)

The path is the tracker's free-entry pick for the snoop tap, 22 cells deep,
whose fan-in spans the tracker band.

Static drop, estimate
---------------------

``make report-ir`` fed both rails along the M7 straps, toggled every net in
one cycle of ten and gave each SRAM the specified 2.0 or 1.2 mW, 129 mW in
all. 99% of the VDD pins lie within 5.8 mV of the supply and 99% of the VSS
pins within 9.5 mV of ground (0.9% and 1.5% of 0.63 V), and the medians
within 2.8 and 3.0 mV, in line with the 7.6 mV of the grid's derivation. The worst pin reads 191 mV on VDD and 204 mV on VSS, at the core
clock mux, which drives every clock pin alone until the clock tree is built.
The figure is not a sign-off figure.

What follows
------------

- The count without buffers and ties is 57% above the planned 85,000, so the
  core is 32% larger than the plan's 44,300 um2. ``TRACKER_ENTRIES`` is still
  to be set from this count, and the outline moves with it.
- The channel width must then be set from the measured bank area. At 60% the
  bank registers alone need 13 um of channel, and the whole bank more.
- The tracker's free-entry pick, orphan and retire trees need a shorter form
  or a pipeline stage before the clock tree is built.
- Not run: clock tree, routing, hold, and the drop with a built clock tree.
