First placement of the full RTL
===============================

This run took the RTL of ``design.json`` with 56 tracker entries through
synthesis, floorplan and global and detailed placement with ``make place``,
then ``make report-place picture check-floorplan``. Timing is the functional
mode at the slow corner, with placement parasitics and ideal clocks. The clock
tree, routing and hold were not run.

======================= =====================================================
Figure                  Value
======================= =====================================================
synthesized cells       122,994 (122,462 without buffers and ties)
SLVT share              9.0% of the cells
cell area               19,966.8 um2, with 17,236.8 um2 of SRAMs
core                    212.382 x 265.410 um (1.2497:1), 66.00% utilization
after placement         41,721 um2 of instances, 74% of the core
global placement        final overflow 0.0989
worst setup slack       -329.8 ps
total negative slack    -1,460.6 ns
floorplan check         0 failures
early sign-off          SIGNOFF PARTIAL, lock, placement, exceptions,
                        constrained and sdc passed
======================= =====================================================

The first early sign-off run on this placement failed its sdc check twice,
and the constraints were mended before the run above:

::

  fail derate/func: fakeram_256x64 -early -cell_check, fakeram7_256x34 -early -cell_check: the derate helps, by 10%
  fail input_delay/func: scan_clk: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)

The SRAM checks are now derated late only, and the scan ports, ``scan_clk``
among them, have a functional budget of 213 ps in the sign-off configuration,
the share of the period that shift mode gives them.

The picture is ``redstart_dpc_place.png``: the bank array fills the
south-east corner and every channel between a mirrored pair holds cells.

Cell density by region
----------------------

The placer spreads cells evenly, so every region lies between 64% and 68% of
its rows, and none is above the 70% at which the regions would be resized.

================== ========= ========= =======
Region             Cells um2 Rows um2  Density
================== ========= ========= =======
west strip         3,155.4   4,777.4   66.0%
tracker band       10,827.3  16,785.7  64.5%
west of the array  4,702.8   7,182.0   65.5%
north-east corner  1,339.3   2,035.0   65.8%
each bank channel  277 - 281 417 - 420 66.3 - 67.4%
================== ========= ========= =======

The even density hides where the logic went. The bank registers alone take
5,226 um2, 327 um2 a bank, against 417 um2 of rows in each channel, so most
of each bank's queue lies outside its channel. The worst paths inside a bank
(``g_bank[7]`` queue head to its slots) cross that distance.

Worst path
----------

::

  Startpoint: u_tracker.g_entry[10].u_entry.loaded_alloc_req$_SDFF_PP0_
  Endpoint: u_tracker.orphan_q[0]$_DFF_P_
       3   39.2  131.9 ^ rebuffer9461/Y (BUFx3_ASAP7_75t_L)
      37   75.4  271.8 ^ rebuffer10154/Y (BUFx3_ASAP7_75t_L)
       1  130.6  777.1 ^ _211299_/Y (AND5x1_ASAP7_75t_R)
                975.2   data arrival time
               -329.8   slack (VIOLATED)

The orphan flag of each tap ANDs the misses of all 56 entries after the key
compare, 16 cells deep, and its fan-in spans the tracker band.

What follows
------------

- The cell count is 45% above the planned 85,000, so the outline is 27%
  larger than the plan's 44,300 um2. ``TRACKER_ENTRIES`` is still to be set
  from this count, and the outline moves with it.
- The channel width must then be set from the measured bank area. At 60% the
  bank registers alone need 13 um of channel, and the whole bank more.
- The orphan and retire trees of the tracker need a shorter form or a
  pipeline stage before the clock tree is built.
- Not run: clock tree, routing, hold, static IR drop with the SRAM power.
