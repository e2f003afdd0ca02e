Redstart-DPC specification
==========================

Redstart-DPC (``redstart_dpc``) checks the line data that one system-cache
slice moves over its CHI interconnect. It taps the slice's fill, writeback and
snoop data channels and its request and snoop channels, reduces every data beat
to a byte-parity signature, assembles the two beats of each 64-byte line in a
transaction tracker, and keeps one signature for each line in 16 SRAM banks.
When clean data leaves a cache with a signature other than the one it was
filled with, when a beat arrives with a DataCheck error, or when poison has
been dropped, the block raises a fault flag to the safety island. It never
drives the interconnect.

The block is one flat level on ASAP7 with metal M1 to M7, clocked at 1.41 GHz,
with about 85,000 cells and 32 SRAM macros. What you see at the ports and
registers is specified in :doc:`interface`, and this document does not repeat
its tables.

Data flow
---------

Every data beat is reduced to its signature at the tap, so the three 256-bit
buses end in the west strip beside their pins. From there on the tracker works
on 32-bit signature halves, and a bank stores one 64-bit signature (one parity
bit a byte) for each line.

===== ==================== ============================================ ================================== =====
Stage Unit                 Work in the cycle                            Registered result                  Edge
===== ==================== ============================================ ================================== =====
T0    ``dpc_tap`` (x3)     none                                         all tap fields, raw                n+1
T1    ``dpc_tap``          32 byte parities, DataCheck compare, beat    signature half, parity error,      n+2
                           class from opcode and Resp                   poison, key, half, class
T2    ``dpc_tracker``      key match against both keys of every         entry state, one-hot of the        n+3
                           entry, half write, completion                completing entry for each tap
T3    ``dpc_tracker``      AND-OR read of the completed entry           one retire register a port (3)     n+4
T4    ``dpc_crossbar``     broadcast of the retire registers to 16      bank queue entry                   n+5
                           banks
B0    ``dpc_bank`` (x16)   queue head drives the SRAM address           SRAM samples the address           n+6
B1    ``dpc_bank``         SRAM read (218 ps with the 10% derate)       read register (signature, meta)    n+7
B2    ``dpc_bank``         tag, signature and poison compare, next      fault event, write request         n+8
                           state
F0    ``dpc_fault_log``    OR of 16 bank events and 3 tap events        ``flt_*``                          n+9
===== ==================== ============================================ ================================== =====

The last beat of a line on the pins in cycle n is registered at T0 by edge n+1
and at B2 by edge n+8, and the flag register loads at edge n+9. The flag is
therefore high in cycle n+9, one cycle inside the specification's limit of
ten. The spare cycle is kept for a repeater stage on the crossbar in case
placement needs one. A full bank queue, the write of an earlier line or a
same-index hold add cycles, which the limit excuses. A DataCheck error goes
from T1 straight to F0 and sets the flag in cycle n+3.

A request takes two stages in ``dpc_request_tap`` and the tracker. R0
registers the request and R1 decodes the opcode, hashes the address and looks
up the tracker. A request in cycle m is written into the tracker at edge m+2,
which is the edge at which a beat of cycle m reaches T2. A beat can therefore
arrive in the same cycle as its request.

Each data tap takes one beat a cycle without back-pressure, so at full rate the
three taps bring 1.5 lines a cycle. The tracker completes up to three lines a
cycle, one on each retire port, and the hash spreads them so that a bank
receives 0.094 lines a cycle on average. The testbench's workload run measures
the sustained rate (see ``runs/README.rst``).

Tracker
-------

The tracker holds ``TRACKER_ENTRIES`` entries (see `Sizing`_) in flip-flops.
Each field group sits behind its own clock gate, so an entry's storage is
clocked only in the cycle in which that group is written.

=================================== ========= ==================================================
Field                               Bits      Written
=================================== ========= ==================================================
valid                               1         R1, cleared at completion, expiry or reclaim
key type, first and second key      2 x 3     R1, one-hot by data tap, zero for no key
TxnID, first and second key         2 x 12    R1
SrcID, first and second key         2 x 11    R1
expected halves, first and second   2 x 2     R1, from opcode, Size and ``addr[5]``
write class, first and second key   2 x 2     R1, copy-back, full-line or partial write
halves present                      2         T2
halves owned by the second key      2         T2
age                                 2         on each timeout tick, up to 3
line (bank 4, index 8, tag 22)      34        one cycle after R1
first key's TxnID, for the log      12        one cycle after R1
split mark                          1         one cycle after R1, cleared by a new key
half class                          2 x 3     T2
signature half                      2 x 32    T2
poison                              2 x 4     T2
=================================== ========= ==================================================

An entry holds 192 bits and a few control flops.

Lookup and allocation
~~~~~~~~~~~~~~~~~~~~~

In R1 the new key is compared with both keys of every live entry of the same
type, and the new line address with the line of every live, incomplete entry
whose second key is free. A key hit replaces the entry, a line hit attaches the
new key as the entry's second key, and otherwise the request allocates. The
order of these steps, the reclaim of data-less snoop entries and the outcome
of every collision are given in :doc:`interface`. ``req_`` takes the lowest
free entry and ``snp_`` the highest free entry other than the one ``req_``
takes, both from the same free vector in the same cycle.

The transaction type is part of the key. A fill key is matched only by beats
on the fill tap, a write key only by beats on the writeback tap and a snoop
key only by beats on the snoop data tap. Because a key hit replaces its entry,
no two live keys of one type are ever equal, and T2 needs no priority between
entries.

R1 sees every entry written up to the previous edge. It also compares
``req_`` and ``snp_`` of the same cycle with each other. The line address of
a new entry is written one cycle after its keys, and R1 compares a new line
with that pending address as well, so a request in the next cycle still finds
it.

The picks come from entry state alone, so they stay off the key compare. A
key hit of ``snp_`` on the snoop entry that ``req_`` would reclaim refuses
``req_`` rather than moving it to the next snoop entry. The key hit then
only reaches the registered decisions, while a second pick would have put it
on the key load of every entry.

A ``req_`` key hit on an entry that completes in the same cycle and stays
live for its second key must not replace it. R1 cannot wait for T2's
completion, so it relies on the key contract instead. A key that comes back
while a beat of that key is at T1 can only follow that key's last beat, after
which the first key's halves are present. R1 therefore ignores the key hit
when the request's key equals that of the T1 beat on its tap, the entry's
second key is a snoop or a write with halves still to come after the T1
beats, and the halves present, the first key's own and the second key's T1
beat together cover every half the entry awaits. The compare of the request
with the T1 beats is between registers, and the second key's beat is T2's own
match of that key. Both run beside the key compare, so they add a few gates
to the key hit and nothing to the pick.

Match and merge
~~~~~~~~~~~~~~~

In T2 each of the three T1 beats compares its key with both keys of every
live entry whose key type names its tap. A matching beat writes its half
(``dataid[1]``), signature, poison and half class in the same cycle. Two
halves of one line on two taps in the same cycle are both written.

When an entry has two keys, each key has its own expected halves, and each
half records the rank of the beat that wrote it. A fill beat ranks below write
and snoop data, and between equal ranks the second, newer key ranks higher. A
beat overwrites a half only if it ranks at least as high as the beat already
there, and when both keys write one half in the same cycle the higher-ranked
beat is kept. Fill data from memory therefore never replaces newer data.

The T2 path is estimated at about 520 ps, against the 688 ps that the period
leaves after setup uncertainty.

Completion and retire
~~~~~~~~~~~~~~~~~~~~~

An entry completes in the cycle in which its last awaited half is written.
It awaits every half that its keys expect (both halves when they expect none,
as for a snoop), and when a write first key has a fill second key, every half
that the write expects must hold the write's own beat. The entry is freed at
the edge that completes it. If a request attaches to the entry in that same
cycle, or if the entry's second key is a snoop or a write with halves still
to come, the entry stays live for that key alone, with no half present, and
the completed line is still retired. A key kept so awaits only the halves it
has not written: the second key's two expected-half bits sit outside its key
clock gate and take those halves at the completing edge. A request that
replaces the entry through its first key at that edge drops the kept key, so
the entry registers the drop and the tracker sends the line to the lost-update
queue even though it retires.

A second key does not hold back its line (finding MC-8 of the design review).
A copy-back write that the slice answers with RetryAck sends no data, and a
line held for it would keep newer data from the bank while a later clean snoop
of the line was compared against older stored data. The one exception is a
write second key on an entry whose first key is a one-half partial write. The
entry awaits every half that either key expects, so it also waits for the
other half that the second write expects. If that write sends nothing, the
entry waits until it expires, and its line is never compared (finding RR-5,
open).

The rule costs each entry a register for the dropped key and moves the
second key's two expected-half bits out of its key clock gate. Over the
three RTL changes after the freeze (MC-8, MC-10 and MC-11) synthesis went
from 89,796 to 88,834 cells and from 14,687.8 to 14,592.6 um2 of cell area,
a change within the spread of synthesis itself, so no area cost could be
measured. The tracker's worst setup end at sign-off went from +35.6 ps in
run 23 to +30.5 ps in run 27 (``key1_srcid`` of entry 1), and the block's
worst from +24.6 ps to +19.5 ps, now on a request-tap input.

The retire port of the lowest-numbered tap whose beat matched the entry in
its completion cycle, written or not, takes the line. A fill beat that the
rank rule keeps from being written still counts, so a line that a write half
completes beside it retires on port 0. In T3 each retire port reads its
entry through the registered one-hot vector, with an AND-OR over all
entries. A new allocation into the
freed entry is written at the end of T3, after the read.

Write data that is cancelled (CopyBackWrData with Resp I, or WriteDataCancel)
frees the entry without a bank operation when every present half is
cancelled.

The split mark of :doc:`interface` is set one cycle after R1, from the
decisions that R1 registered. In R1 each entry registers whether its line
equals that of each request, which adds a flop to the line compare and
nothing to the pick. One cycle later the entries that are still live and
were not taken by either tap OR these bits into one flag for each request
tap, and the placed entries and the other entries of the line set their
mark. A line that completes in that cycle is read at T3 in the next, so the
mark is always in time. A new key clears the mark one cycle after its load,
so that a line retiring from the entry in the load cycle still reads the old
mark. The T3 read turns the halves of a split line into partial writes
before the retire register.

Timeouts
~~~~~~~~

A tick comes every 2^TIMEOUT_EXP cycles of ``core_clk``, and every live entry
counts the ticks it sees, up to three. An entry expires after three ticks, and
a snoop entry with no half present expires after two, because a snoop answered
without data never sends a beat. One expired entry is freed in each cycle,
the lowest-numbered first.

Lost updates
~~~~~~~~~~~~

A transaction that is refused, replaced, reclaimed or expires, snoops
included, may have changed its line without the bank seeing it, and a stale
signature would later raise a false flag on a clean compare. Its line address
therefore goes into the eight-entry lost-update queue, and so does a line that
finds its bank queue full unless every half that it carries is clean. The
oldest lines of the queue go out as invalidations, one on each retire port
that is idle in that cycle, lowest port first. While an invalidation for a
bank is waiting, that bank compares no clean half. When the queue overflows,
clean compares are suspended until software re-arms the checker.

Line classes and bank operations
--------------------------------

Each half takes its class when its beat arrives, from the tap, the DAT opcode
and the full Resp, by the table in :doc:`interface`. PassDirty alone does not
decide it, because a snoop responder that keeps a modified line sends it with
PassDirty = 0. NonCopyBackWrData takes the class of its write request, held in
the key's write class. At B2 the bank handles each half by its class, with the
operations and the poison rule tabled in :doc:`interface`. A line whose halves
came from two transactions is handled half by half.

Banks
-----

The line address is hashed into a bank, an index and a tag by the formula in
:doc:`interface`. The hash is one-to-one, and it spreads power-of-two strides
over all 16 banks. Each bank holds one ``fakeram_256x64`` for the signatures
(wrapper ``dpc_sram_signature``) and one ``fakeram7_256x34`` for the meta word
(``dpc_sram_meta``). Both are single-port. The meta word holds the tag (22),
the poison (8), the state (2) and the epoch stamp (2).

Queue and issue
~~~~~~~~~~~~~~~

A bank queue holds four lines and accepts up to three in one cycle, in retire
port order. The head issues its read (B0) in any cycle in which the port
carries no write and no same-index hold applies. Every line needs a read. A
line that changes the stored word registers its write request at the end of
B2 and drives the write in the next cycle, which the write takes ahead of the
head. A line read in cycle c is therefore written in cycle c+3.

Same-index hold
~~~~~~~~~~~~~~~

The head is held while a line with the same index that may write is in B1 or
B2. A line may write when it is an invalidation or has a fill, dirty,
full-write or partial-write half. It issues after that line's write, in cycle
c+4 at the earliest, and reads the stored result.

Sweep
~~~~~

After a core reset and after a re-arm, each bank writes the invalid state to
all 256 indices, one index a cycle. The taps are ignored until every bank has
finished and STATUS.READY is set.

Faults and registers
--------------------

DataCheck events come from T1 of each tap, and mismatch and dropped-poison
events from B2 of each bank. F0 sets the two flag registers, writes at most one
record a cycle into the 16-record fault log and increments the counters. The
flags, the counters and the log live on ``core_clk``. The register file is an
AXI4-Lite slave on ``cfg_clk``, and it reads the ``core_clk`` values directly
across the synchronous boundary. It samples them at the ``cfg_clk`` edge that
follows the AR handshake, so a read returns the values held after the first
``core_clk`` edge that follows the handshake.

A request from the ``cfg_clk`` side (a CONTROL write, a counter write or a log
pop) crosses as a toggle of a ``cfg_clk`` register. The ``core_clk`` side
turns each change of the toggle into a pulse of exactly one cycle, so no
request acts twice. The log pops on the R handshake of a LOG1 read, and a flag
that is set and cleared in the same cycle stays set. The register map, the
counter rules and the logging order are in :doc:`interface`.

Clocking
--------

========== ================================================= ======== =======
Clock      Source                                            Period   Mode
========== ================================================= ======== =======
core_clk   port                                              0.709 ns func
cfg_clk    port, divided by 2 from core_clk outside the      1.418 ns func
           block, rising edges aligned with every second
           core_clk rising edge at the pins
scan_clk   port                                              10.0 ns  shift
========== ================================================= ======== =======

``cfg_clk`` is declared in the constraints as a generated clock of
``core_clk`` on its own port (``create_generated_clock -divide_by 2 -source``
on the ``core_clk`` port). Every path between the two domains is therefore
timed as a synchronous path, within one ``core_clk`` period, and no
synchronizer sits between them. The two trees are built to the same insertion
delay at the registers, so these paths see only the skew between the trees.
The SRAM clock pins are placed on the ``core_clk`` tree deliberately, because
their inputs need 50 ps of hold and their read takes 218 ps.

In test mode ``scan_mode`` selects ``scan_clk`` onto both roots. Each root
has its own instance of the wrapper ``dpc_clock_mux`` (``u_core_clock_mux``
and ``u_cfg_clock_mux``), built from an AO22 cell with an inverter on the
select. Clock gates are ICG cells behind the wrapper ``dpc_clock_gate``, with
their test enable on ``scan_en``.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low. Each is synchronized in its
own domain by ``dpc_reset_sync`` (two flip-flops) and then acts synchronously,
because the ASAP7 scan flip-flops have no asynchronous reset.

Hold each reset low for at least 4 cycles of its own clock, with the clock
running. An assertion that arrives close to an edge may be missed by that
edge, and two more edges pass it through the synchronizer. The synchronized
reset closes the AXI4-Lite slave at once and reaches the logic behind the
slave later, through two more flip-flops on the core side and one on the
``cfg_clk`` side. Each register with a reset clears in one edge, and nothing
in either domain needs the reset for longer.

Count the ``core_clk`` edges of a core reset from the first one that samples
``core_rst_n`` low as edge 1. The slave closes at the first ``cfg_clk`` edge
at or after edge 3, and the core side takes the reset at edge 5 and at every
later edge while it lasts. After ``core_rst_n`` rises, with edge 1 as the
first edge that samples it high, the core side takes the reset for the last
time at edge 4 and acts normally from edge 5. The slave reopens at the first
``cfg_clk`` edge at or after edge 5 and takes transfers from the next one.
Counted the same way in ``cfg_clk`` edges, a cfg reset closes the slave at
edge 3 and clears the slave's registers and CONFIG from edge 4. The slave
reopens at edge 3 after ``cfg_rst_n`` rises, when its registers act again
from edge 4.

A core reset alone clears the tracker, the queues, the flags, the counters,
the log and the suspended state, and starts the bank sweep. CONFIG keeps its
value, and a request from the ``cfg_clk`` side that arrives during the reset
is dropped. A cfg reset alone returns CONFIG to its reset value and clears the
AXI4-Lite slave, and the ``core_clk`` side keeps checking. The full effects
are tabled in :doc:`interface`.

No port accepts a transfer while the logic behind it is in reset. The taps
ignore beats and requests while the core side is in reset or sweeping. The
AXI4-Lite slave holds its ready and valid outputs low from the edge after it
closes until it reopens, so no handshake completes at an edge at which the
core side or the slave's own registers take a reset.

Test modes
----------

====== ============== ============ ================================================
Mode   ``scan_mode``  ``scan_en``  Use
====== ============== ============ ================================================
func   0              0            normal operation and sign-off at SS and FF
shift  1              1            scan shift on ``scan_clk``, every port at 3.0 ns
====== ============== ============ ================================================

The flow's own constraints set case analysis on ``scan_mode`` = 0 only and
leave ``scan_en`` free. The timer passes no clock edge through a clock gate
whose test enable is held at 1, so with ``scan_en`` held the gated registers
would get no timing or hold repair on their shift paths. The sign-off
constraints of each mode hold both.

Below the two clock muxes both modes share the clock trees, so only the way
from each clock port to its mux differs. After the trees are built, the flow
delays ``scan_clk`` ahead of the earlier mux until the offset between the two
muxes is the one that ``core_clk`` and ``cfg_clk`` have, within half a
buffer. Shift paths between the two trees then see the skew that functional
hold repair has covered, and a hold repair in shift mode takes the rest.

The design has full scan in 16 chains of about equal length, from
``scan_in[i]`` to ``scan_out[i]``. The flip-flops are swapped to SDFH cells
after the floorplan, and the chains are stitched by location after the first
global placement. ``scan_out`` is tied low in the RTL and driven by the chains
once they are stitched. No chain ends on, or starts from a port into, the
first stage of a reset synchronizer, and the stitching script finds those
stages by query. The SRAMs are not scanned. ``scan_en`` reaches every scan
flip-flop and clock gate, so it gets a buffer tree of its own.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle with height to width 1.25:1, the long side on the
west. It was sized once for 66% utilization from the RTL freeze netlist, the
one of run 23, and its outline is fixed from then on. Utilization counts the
standard cells of the synthesized netlist, before the scan swap, plus the
macros, over the core area. The macros take

  16 x (16.72 x 42.0 + 8.93 x 42.0) = 16 x 1,077.3 = 17,236.8 um2.

The freeze netlist has 14,687.8 um2 of cells, so the core needs
(14,687.8 + 17,236.8) / 0.66 = 48,370.6 um2. Its width, the square root of
that area over 1.25, is 196.714 um, which is rounded up to whole sites of
0.054 um. Its height, 1.25 times the width, is rounded to the nearest whole
row of 0.27 um. This gives 3,643 sites and 911 rows. The die adds a margin of
2.16 um (eight rows) on every side.

===== ========== =========== ========== =================
Box   Width (um) Height (um) Area (um2) Height over width
===== ========== =========== ========== =================
Core  196.722    245.970     48,387.7   1.2503
Die   201.042    250.290     50,318.8   1.2450
===== ========== =========== ========== =================

The freeze netlist fills 65.98% of this core. After the scan swap and the
floorplan's timing repair its cells take 16,508.6 um2, so placement starts
at 69.7%. The plan's estimate of 12,000 um2 of cells gave a core of about
188.3 x 235.3 um, and the region and pin figures below still rest on that
estimate.

The layout settings give the core's width and height and the margin
(``FLOOR_CORE_WIDTH``, ``FLOOR_CORE_HEIGHT`` and ``FLOOR_MARGIN``). The
floorplan snaps a value that is off the site or row grid and warns. Every
later netlist is placed into this outline, and the floorplan step and the
floorplan check report the utilization that results without holding it to a
figure. The check in CI fails when the die or the core differs from the
settings by one database unit (1 nm), so also after such a snap, or when
either departs from 1.25:1 by more than 1%.

Bank array
~~~~~~~~~~

Every signal pin of both SRAMs lies on the macro's west edge on M4, and the
macros block M1 to M4. ASAP7 is a FinFET process, so an SRAM may only be
placed in R0, R180, MX or MY. A bank is therefore a mirrored pair across a
vertical channel, with the signature SRAM on the west in MY and the meta SRAM
on the east in R0, so that both pin edges face the channel. The channel holds the
bank's queue, pipeline registers, compare logic and SRAM hold buffers. Pairs
never abut pin edge to back, and neighbouring banks meet back to back.

With a 12 um channel a bank is 16.72 + 12 + 8.93 = 37.65 um wide and 42 um
tall. Four rows of four banks give an array of 150.6 x 168.0 um, which is
placed in the south-east corner of the core. The macros' M4 supply pins then
run east-west, so the M5 straps cross them.

The channel width is the bank's cell area over 42 um times the channel's
target density of 60%. The plan's 27,000 cells for the 16 banks give about
240 um2 a bank and a 12 um channel (47% before hold buffers). The bank's
registers alone, about 1,000 flip-flops (a four-line queue, the B1 and B2
lines, the read, write and event registers), take about 290 um2, so that
estimate is low and the channel is the first region to be resized from the
synthesized bank area. At the estimated core width each channel can grow by
4.9 um before the array reaches the west strip, and beyond that the core must
grow.

Regions
~~~~~~~

================= ============================ ============================================ ========== ======
Region            Size (um)                    Holds                                        Cells      Fill
                                                                                            (um2)
================= ============================ ============================================ ========== ======
West strip        18 x 235, full height        T0 registers, parity trees, R0 registers     350        8%
Bank channels     16 x (12 x 42)               bank queue and pipeline, hold buffers        16 x 240   47%
Tracker           170 x 67 north band, plus    tracker with the T1 registers and request    7,000      55%
                  20 x 168 west of the array   lookup along its west end, crossbar drivers
North-east corner 55 x 37                      fault merge, counters, log, register file    850        42%
================= ============================ ============================================ ========== ======

The cell areas are estimates from the plan's unit sizes at 0.14 um2 a cell.
The tracker's share is what remains of 85,000 cells, about 49,500. The north
band is 235.3 - 168.0 = 67.3 um tall and 188.3 - 18 = 170.3 um wide. The
column west of the array, 188.3 - 18 - 150.6 = 19.7 um wide, belongs to the
tracker until the channels grow into it. If the first placement shows a region
above about 70%, the regions are resized from the measured cell areas before
any flow setting is changed. Soft blockages keep logic out of the channel
mouths.

The placer keeps only about a quarter of each bank's registers in its own
channel (3,881 of 16,224, or 23.9%, in run 27). The rest lie in the tracker
band, west of the array and in neighbouring channels, drawn there by the
retire ports, the crossbar and the event lines. Holding them in their
channels was tried twice and not kept: fences on the channels (run 4) lost
240 ps of setup, and regions for the 1,600 registers next to the SRAM pins
left 1,112 gcell edges over capacity at global routing. The spread costs M6
tracks over the array instead. In run 27, 193 SRAM nets of banks 1, 5, 6 and
12 cross other columns on M6 with 2,014 um of wire, which takes 237 of the
about 2,650 M6 tracks across the array's height, and the block still routes
without violations and meets setup and hold. The bank registers are
therefore left to the placer, and the channels hold the SRAM hold buffers
and the logic that the placer puts there.

The strip's width is set by routing, not by its cells. The writeback, snoop
data and both request taps send about 270 signals north along the strip to the
tracker band (about 65 for each tap). In 18 um, M5 and M7 offer about 600
tracks between the straps, which puts these buses at 45%.

The crossbar runs north to south over the macros on M5 and M7, which the
macros leave free. Each column of banks receives all three retire ports
(3 x 126 signals) and sends its four banks' events back north, about 600
signals against about 1,250 free M5 and M7 tracks over its 37.65 um. Its
routed reach from the retire registers to the farthest bank is about 210 um in
one cycle.

Pins
~~~~

======= ====== ======= ========================== ==========================================================
Edge    Pins   Layers  Pitch                      Content
======= ====== ======= ========================== ==========================================================
west    1,118  M4, M6  0.21 um average            five tap bands, north to south: fill 325 pins (68.4 um),
                       (0.42 um on each layer)    REQ 74 (15.6 um), writeback 325 (68.4 um),
                                                  SNP 69 (14.5 um), snoop data 325 (68.4 um)
north   114    M5      0.48 um                    AXI4-Lite (112) and the two flags, above the north-east
                                                  corner, 55 um of the edge
south   39     M5      0.48 um, clocks apart      clocks and resets at the centre, scan ports on either side
======= ====== ======= ========================== ==========================================================

The west pins fill the 235.3 um edge at 235.3 / 1,118 = 0.21 um a pin. They
alternate between M4 and M6, so pins on one layer are 0.42 um apart, which
leaves room for the M6 straps that reach the edge. The fill band lies beside
the tracker band, and the other bands send their signals north through the
strip.

Power grid and metal stack
--------------------------

Metal stack
~~~~~~~~~~~

The product has no M8 or M9. A build-time script (``scripts/make_stack.tcl``)
derives the reduced kit from the installed one. It removes M8, M9, V7, V8 and
V9 from the technology LEF and from the router and RC set-up, and writes a
layer map for the remaining layers into ``build/``. The kit's DRC and LVS
decks apply unchanged. Signals route on M2 to M7, the grid shares M6 and M7
with them, and the chip feeds the block on M7. No shape on M8, M9 or their
vias may appear anywhere in the GDS.

Grid
~~~~

====== ============ ============================================ ========= ====================
Layer  Direction    Use                                          Width     Pitch of one net
====== ============ ============================================ ========= ====================
M1, M2 east-west    rails on the cell rows                       0.018 um  0.54 um
M5     north-south  straps, also across the SRAMs' M4 pins        0.120 um  5.4 um
M6     east-west    straps                                       0.288 um  10.8 um
M7     north-south  straps, the block's supply pins              0.544 um  10.8 um
====== ============ ============================================ ========= ====================

VDD and VSS straps alternate, so each table pitch holds one of each. The vias
between M6 and M7 use a cut pitch that the DRC deck accepts, because the
default via array breaks its V6 spacing rule.

IR budget
~~~~~~~~~

The specification allows a static drop of 3% of 0.63 V, 18.9 mV, on each rail
at the SS corner.

======================================= ============ ===================
Load                                    Power        Current at 0.63 V
======================================= ============ ===================
16 x ``fakeram_256x64`` at 2.0 mW       32.0 mW      50.8 mA
16 x ``fakeram7_256x34`` at 1.2 mW      19.2 mW      30.5 mA
logic, estimate                         40 mW        63.5 mA
total                                   91.2 mW      144.8 mA
======================================= ============ ===================

The logic estimate takes about 20,000 flip-flops at about 1 fJ a cycle for
their clock pins and their share of the tree, half of them stopped by clock
gates (14 mW), and about 65,000 other cells at 2 fJ a transition switching in
10% of cycles (18 mW), with a few milliwatts of leakage at 100 C. The measured
power of the workload run is recorded in ``runs/README.rst``.

The kit's technology LEF states no sheet resistance, so the values below are
taken from the platform's extraction rules, as the resistance of a
minimum-width wire per micron times its width. The router's RC set-up gives
M1 and M2 more (1.27 and 0.83 ohm a square), and the rail estimate uses those.

====== ======= ======= ======= ======= ======= ======= =======
Layer  M1      M2      M3      M4      M5      M6      M7
====== ======= ======= ======= ======= ======= ======= =======
ohm/sq 0.56    0.53    0.56    0.43    0.46    0.38    0.40
====== ======= ======= ======= ======= ======= ======= =======

A wire of resistance R' a micron, fed at both ends by the layer above at a
spacing L and carrying the current of a strip of width p at a current density
J, drops J x p x R' x L^2 / 8 at its middle. The densities are the tracker at
60% fill for the rails (3.2 uA/um2), a meta SRAM for M5 (5.1 uA/um2) and the
bank array's average for M6 (4.0 uA/um2). The block's sign-off feeds every
M7 strap along its length, so M7 itself adds no drop inside the block.

========================================= =======================================  ========
Part                                      Basis                                    Drop
========================================= =======================================  ========
M1 and M2 rails between M5 straps         28 ohm/um, L = 5.4 um                    0.18 mV
vias M2 to M5, one cut each               46 ohm, 9.3 uA a crossing                0.43 mV
M5 straps between M6 straps               3.8 ohm/um, p = 5.4 um, L = 10.8 um      1.53 mV
vias M5 to M6, 3 cuts                     3.9 ohm, 0.30 mA a crossing              1.17 mV
M6 straps between M7 straps               1.32 ohm/um, p = 10.8 um, L = 10.8 um    0.83 mV
vias M6 to M7, 8 cuts                     1.0 ohm, 0.93 mA a crossing              0.96 mV
total, worst cases added                                                           5.1 mV
========================================= =======================================  ========

The estimate is 0.8% of the supply. It takes each M6 strap as fed from both
ends, which holds only where straps of both rails lie on either side of a
load. With M7 straps every 21.6 um the first sign-off run measured 3.76% on
VDD and 6.35% on VSS. The worst loads were the meta SRAMs, whose columns lie
between two M7 straps of the other rail, or east of the last VSS strap, so
that their current ran up to 18 um along M6 from one side. At 10.8 um every
SRAM column has straps of both rails within 5.4 um. The measured drop is
recorded in ``runs/README.rst``.

Tracks left for signals
~~~~~~~~~~~~~~~~~~~~~~~

The straps take tracks that the buses need on M5, M6 and M7. A 0.12 um M5
strap blocks about 6 tracks, a 0.288 um M6 strap about 7 and a 0.544 um M7
strap about 11, with the wide-wire spacing on either side.

====== ============= ===========================================================================
Layer  Strap share   Signals that need the layer
====== ============= ===========================================================================
M5     10.7%         crossbar and bank events over the array, northbound tap buses in the strip
M6     8.6%          west pins, and about 330 signals along the tracker band (the three T1
                     beats and both requests) against about 960 free tracks in its 67 um
M7     13.4%         crossbar over the array, northbound tap buses in the strip
====== ============= ===========================================================================

The M7 pitch of 10.8 um is the widest at which every SRAM column has straps
of both rails beside it. At 21.6 um the straps took half as many M7 tracks,
but the measured drop missed the budget, as given above.

Sizing
------

``TRACKER_ENTRIES`` in ``dpc_pkg`` may be 40 to 112. It is set at the first
synthesis to the value whose synthesized cell count (the standard cells of the
synthesized netlist, buffers and ties aside) comes nearest 85,000. If 40
entries still give more than 85,000 cells, the planned size is corrected, not
the function. The plan's estimate of about 1,000 cells an entry and 35,500
cells for the rest of the block puts the count near 50. The chosen value and
its cell count are recorded in ``runs/README.rst``, and the outline is fixed
from that synthesis.

SLVT cells are held to 32% of the cells through the synthesis and repair
settings, and a script of the project counts them on the final netlist.
