Placement at 20 tracker entries
===============================

These runs took the RTL of commit 47cc030 (``TRACKER_ENTRIES`` = 20) through
``make place report-place picture check-floorplan`` and the early sign-off
on ``3_place.def``. Timing is the functional mode at the slow corner with
placement parasitics and ideal clocks, read by ``make report-place``.

Before and after
----------------

The first run placed the netlist as the flow stood. Its placement stage
repaired slew and capacitance only, because the stock flow leaves setup
repair to the clock tree stage. The second run added
``flow/place_repair.tcl``, a setup repair after detailed placement with SLVT
allowed, followed by legalization.

==================== ==================== ====================
Figure               Without setup repair With setup repair
==================== ==================== ====================
synthesized cells    85,421               85,421
logic cells (a)      85,106               85,106
core                 195.318 x 244.080 um 195.318 x 244.080 um
utilization (b)      66.00%               66.00%
placed cells         101,611              97,890
worst setup slack    -165.7 ps            +6.3 ps
total negative slack -15,946.8 ps         0
failing endpoints    616                  0
SLVT share           1.4%                 11.8%
floorplan check      0 failures           0 failures
early sign-off       5 of 5 passed        5 of 5 passed
early sign-off time  5 min 24 s           5 min 25 s
run time             52 s (c)             63 s (d)
==================== ==================== ====================

(a) Without buffers and ties. (b) Synthesized cells and SRAMs over the core.
(c) ``make place`` from synthesis. (d) ``make place report-place picture
check-floorplan`` from the floorplan. The early sign-off ends in SIGNOFF
PARTIAL, as it must before routing.

The SLVT share is counted on the placed database by ``flow/count_vt.tcl``
(taps and SRAMs aside), which failed as it should with a limit of 10%.
Placement now meets the clock by 6.3 ps, inside the target of -35 ps.

Worst paths by unit
-------------------

===================== ============================= =========== ==========
Unit                  Worst endpoint                Without     With
===================== ============================= =========== ==========
bank compare (B2)     ``event_mismatch``            -165.7      +37.2 (a)
bank queue            ``queue_count``               -143.3      +42.3
crossbar (T4)         ``g_slot[*].stored``          -132.1      +10.5
SRAM inputs (B0)      ``u_meta.u_ram``              -50.4       +38.4
R1 free-entry pick    ``snp_rewrite_q``             -53.2       +6.3
fault log             ``g_counter[*].count``        -39.9       +47.6
tracker entry control ``keep_attach_snp``           -25.2       +38.0
T2 match and merge    ``g_half[*].signature``       +8.8        +26.8
T3 retire             ``retire``                    +63.2       +35.2
tap inputs            ``u_snp_tap.request``         +22.9       +35.1
===================== ============================= =========== ==========

(a) The worst bank register after repair, ``reading_line``.

The worst path before repair ran inside bank 9 from the compare register to
the mismatch event, and went from (38.6, 58.9) down to the south edge and
back to (108.4, 140.4):

::

  g_bank[9].u_bank.compared_line[31]$_DFF_P_/QN   148.0  (38.6, 58.9)
  rebuffer18156/Y                                 247.2  (40.2, 2.4)
  load_slew22674/Y                                364.6  (104.2, 2.7)
  _116242_/Y (OR5x1)                              694.5  (105.1, 93.2)
  g_bank[9].u_bank.event_mismatch$_DFF_P_/D       830.0  (108.4, 140.4)
  slack                                          -165.7

The crossbar path took a slew buffer tree from the retire register at
(28.3, 96.4) up to the north band and back down to bank 2 at (107.1, 36.7).
Both are wire, not logic depth, and setup repair rebuffers them. The R1
snoop pick is the deepest logic left, and it meets by 6.3 ps, so the tracker
needs no RTL change for placement.

Bank channels
-------------

The placer spreads cells to an even density, so every region lies between
57% and 61% after repair, and none is above the 70% at which regions are
resized. The channels still do not hold their banks' logic. Each bank's
cells, counted on the floorplan database by following each unnamed cell to
the registers it drives, take 568 to 587 um2, against 417 um2 of rows in a
12 um channel. Only 8% to 45% of each bank's 1,021 registers lie in its own
channel, and their mean distance to the channel centre is 44 to 100 um.

At 65% density a bank needs about 880 um2 of rows, a channel of about 23 um.
Four such banks across are 195 um wide, the whole core width at 66%
utilization, so the channels cannot simply be widened. The fix that fits is
a street of about 9 um above each row of banks, joined to the channel mouths,
with each bank's cells fenced into its channel and street. That takes 37 um
of height from the tracker band, which then holds the tracker and fault log
near 80%, so it needs the tracker band to reach into the area west of the
array.

One run tried that plan on the RTL of commit 36561de: 10.26 um streets and
an inclusive region for each bank holding its channel and street, filled
with the 44,835 cells (9,204 um2) that the connectivity count gives the
banks. Each bank region came out 76% to 81% full after repair, the repair
added 11,066 buffers, and the worst setup slack at placement fell to
-240.8 ps, on the bank sweep index and the crossbar into the bank queues.
The fences were therefore left out of the flow. A second try needs more
street height than the 33 um left above the array allows, so it waits for
a larger share of the core for the banks.

Not run
-------

Clock tree, routing and hold at placement, the static drop estimate, and the
fenced bank regions above.
