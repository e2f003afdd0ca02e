Redstart-DPC interface
======================

Redstart-DPC (``redstart_dpc``) sits beside one system-cache slice and taps the
slice's CHI traffic. It never drives the interconnect. Every tap port is an
input, and the block tells the safety island through two fault flags when line
data was corrupted in flight or when poison was dropped. Software reads the
counters and the fault log through an AXI4-Lite slave. This document gives
what you see at the ports and registers, with enough detail to verify the
block from it. The pipeline and the physical design are in
:doc:`specification`.

Ports
-----

Every input on the tap ports is sampled on the rising edge of ``core_clk``.
The AXI4-Lite ports are sampled and driven on the rising edge of ``cfg_clk``.

Data taps
~~~~~~~~~

There are three data taps with the same fields: ``dat_fil_`` (fill data from
memory into the slice), ``dat_wbk_`` (copy-back and write data arriving at the
slice) and ``dat_snp_`` (snoop response data). A tap carries at most one beat
a cycle and has no back-pressure. A beat is 32 bytes, so a 64-byte line takes
two beats.

================  =====  ======================================================
Field             Width  Meaning
================  =====  ======================================================
``valid``         1      A beat is present in this cycle
``data``          256    Beat data, byte ``i`` in bits ``8i+7:8i``
``check``         32     CHI DataCheck, odd parity of each byte
``poison``        4      CHI Poison, one bit for each 64 bits of data
``txnid``         12     TxnID of the data flit
``srcid``         11     SrcID of the data flit
``dataid``        2      CHI DataID; bit 1 selects the half of the line
``opcode``        4      CHI DAT opcode
``resp``          3      CHI Resp; bit 2 is PassDirty
================  =====  ======================================================

Request taps
~~~~~~~~~~~~

``req_`` carries the requests that create fill, copy-back and write
transactions, and ``snp_`` carries snoops. Each takes at most one request a
cycle.

================  =====  ====================================================
Field             Width  Meaning
================  =====  ====================================================
``req_valid``     1      A request is present in this cycle
``req_opcode``    7      CHI REQ opcode
``req_size``      3      CHI Size (6 is 64 bytes)
``req_addr``      40     Physical address
``req_txnid``     12     TxnID of the key (see `Key contract`_)
``req_srcid``     11     SrcID of the key
``snp_valid``     1      A snoop is present in this cycle
``snp_opcode``    5      CHI SNP opcode
``snp_addr``      40     Physical address (bits 2:0 are ignored)
``snp_txnid``     12     Snoop TxnID
``snp_srcid``     11     Node ID of the snooped node
================  =====  ====================================================

Fault flags
~~~~~~~~~~~

================== ==========================================================
Port               Meaning
================== ==========================================================
``flt_data_err``   Set by a DataCheck error on any tap or by a clean signature
                   mismatch; held until software clears it
``flt_poison_err`` Set by dropped poison; held until software clears it
================== ==========================================================

Both flags are driven straight from registers on ``core_clk``.

AXI4-Lite slave
~~~~~~~~~~~~~~~

The slave has 12-bit addresses and 32-bit data: ``axi_awvalid``,
``axi_awready``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``,
``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_araddr[11:0]``, ``axi_arprot[2:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. The protection bits are ignored.
The slave handles one write and one read at a time. AW and W may arrive in
either order or together, and B follows once both have been taken. A read and
a write of the same register whose AR handshake and later AW or W handshake
fall on the same ``cfg_clk`` edge are both carried out, and the read returns
the value from before the write. Responses are always OKAY. Address bits 1:0
are ignored. A read of an address that is not in the register map returns 0,
and a write to it has no effect.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== ==== =========================================================
Port            Dir  Meaning
=============== ==== =========================================================
``core_clk``    in   Core clock, 0.709 ns (1.41 GHz)
``cfg_clk``     in   Register clock, ``core_clk`` divided by 2; its rising
                     edges line up with every second rising edge of
                     ``core_clk`` at the pins
``core_rst_n``  in   Core reset, active low
``cfg_rst_n``   in   Register reset, active low
``scan_clk``    in   Scan shift clock, 10 ns, used only when ``scan_mode`` = 1
``scan_mode``   in   Test mode: ``scan_clk`` clocks every register
``scan_en``     in   Scan shift enable
``scan_in``     in   16 scan chain inputs
``scan_out``    out  16 scan chain outputs
=============== ==== =========================================================

In functional operation ``scan_mode`` and ``scan_en`` must be held at 0.

Key contract
------------

The block pairs data beats with requests by a key: the transaction type
(fill, write or snoop), the TxnID and the SrcID that the data flits carry.
The slice's tap logic must present each key on ``req_`` or ``snp_`` no later
than the cycle in which the first data beat of that transaction appears on
its data tap. A request presented in the same cycle as a beat is in time.

===================== =========== =========================================
Transaction           Tap         Key presented (TxnID, SrcID)
===================== =========== =========================================
Fill from memory      ``req_``    ReadNoSnp TxnID, memory node ID, when the
                                  slice sends the ReadNoSnp
Copy-back or write    ``req_``    DBID, requester's node ID, when the slice
                                  sends CompDBIDResp or DBIDResp
Snoop                 ``snp_``    Snoop TxnID, snooped node ID, once for
                                  every node snooped
===================== =========== =========================================

The type is part of the key. A fill key is matched only by beats on the fill
tap, a write key only by beats on the writeback tap, and a snoop key only by
beats on the snoop data tap. Two live transactions of the same type must not
share a TxnID and SrcID. A request whose key equals that of a live entry of
the same type is taken as a retry (see `Requests`_).

Opcodes and line classes
------------------------

Request opcodes
~~~~~~~~~~~~~~~

Only the requests below create a transaction. Others are ignored and
counted nowhere.

=========================== ====== ======== ================ ===============
Opcode                      Value  Type     Halves expected  Line class
=========================== ====== ======== ================ ===============
ReadNoSnp, Size 6           0x04   fill     both             fill
WriteEvictFull              0x15   write    both             copy-back
WriteCleanFull              0x17   write    both             copy-back
WriteBackFull               0x1B   write    both             copy-back
WriteEvictOrEvict           0x42   write    both             copy-back
WriteBackPtl                0x1A   write    both             partial write
WriteUniqueFull             0x19   write    both             full-line write
WriteNoSnpFull              0x1D   write    both             full-line write
WriteUniqueFullStash        0x20   write    both             full-line write
WriteUniquePtl              0x18   write    see below        partial write
WriteNoSnpPtl               0x1C   write    see below        partial write
WriteUniquePtlStash         0x21   write    see below        partial write
=========================== ====== ======== ================ ===============

A partial write with Size 6 expects both halves. With a smaller Size it
expects one half, the one that ``req_addr[5]`` selects, and completes with it.
A ReadNoSnp with a Size other than 6 is not a cache fill and is ignored.

Snoops with opcodes 0x01 to 0x05, 0x07 to 0x09 and 0x11 to 0x17 create a
snoop transaction. Other snoop opcodes (SnpMakeInvalid, SnpMakeInvalidStash,
SnpStash*, SnpDVMOp, SnpQuery and reserved values) are ignored. A snoop may be
answered with or without data, so a snoop transaction expects no half of its
own.

Data beats
~~~~~~~~~~

The class of each half is set when its beat arrives, from the tap, the DAT
opcode and Resp.

=========== ================================== ========================== =================
Tap         DAT opcode                         Resp                       Half class
=========== ================================== ========================== =================
fill        CompData (0x4), DataSepResp (0xB)  any                        fill
writeback   CopyBackWrData (0x2)               PassDirty = 1              dirty
writeback   CopyBackWrData (0x2)               SC (001), UC (010)         clean
writeback   CopyBackWrData (0x2)               I (000)                    cancelled
writeback   NonCopyBackWrData (0x3),           any                        the request's
            NCBWrDataCompAck (0xC)                                        class
writeback   WriteDataCancel (0x7)              any                        cancelled
snoop data  SnpRespData (0x1),                 PassDirty = 1              dirty
            SnpRespDataFwded (0x6)
snoop data  SnpRespData (0x1),                 I (000), SC (001)          clean
            SnpRespDataFwded (0x6)
snoop data  SnpRespData (0x1),                 UC/UD (010), SD (011)      dirty
            SnpRespDataFwded (0x6)
snoop data  SnpRespDataPtl (0x5)               any                        partial write
=========== ================================== ========================== =================

For a copy-back request, NonCopyBackWrData is taken as dirty, and so is
CopyBackWrData with any other Resp. For a partial-write request (WriteBackPtl,
WriteUniquePtl, WriteNoSnpPtl, WriteUniquePtlStash) every writeback beat that
is not cancelled takes the class partial write, and CopyBackWrData with
PassDirty = 1 is no exception. A beat with any other opcode on a tap matches
nothing and is counted as an orphan beat. Snoop data that the responder keeps
as UC, UD or SD is stored rather than compared, because the responder may
already have changed the line.

The byte-parity signature of a beat is the even parity of each of its 32
bytes: bit ``i`` is the XOR of ``data[8i+7:8i]``. A line's signature is the
64 bits of its two beats, half 0 (``dataid[1]`` = 0) in bits 31:0.

Normal operation
----------------

Arrival checks
~~~~~~~~~~~~~~

Every valid beat on every data tap is checked against its DataCheck. A byte
whose ``check`` bit equals the even parity of the byte (so that the byte and
its check bit hold an even number of ones) is in error. A beat with one or
more errors raises one parity event for its tap: the tap's parity counter
increments, ``flt_data_err`` is set and a log record is written. The beat is
then handled like any other beat, with the signature computed from its data.

Requests
~~~~~~~~

A request on ``req_`` or ``snp_`` whose opcode creates a transaction is looked
up in the tracker, which holds ``TRACKER_ENTRIES`` entries (read it from
PARAMS). Each entry holds one line and up to two keys. The lookup, in order:

1. Key hit. If the request's key (type, TxnID, SrcID) equals either key of a
   live entry, the whole entry is replaced by the new request and RETRIED
   increments. If the entry completes in the same cycle, its line retires
   normally and nothing is counted. If that entry completes in that cycle and
   stays live for its second key (see `Line assembly`_), a key hit on that
   second key takes the entry as a new entry with nothing counted. In a later
   cycle a key hit on the kept key replaces the entry like any other. A
   ``req_`` key hit on the first key is ignored when the beat that completes
   the entry is that key's last, so ``req_`` goes on to steps 2 and 3. Any
   other key hit on the first key in that cycle replaces the entry: the line
   still retires, and the second key is dropped as a replaced transaction, so
   RETRIED increments and the line becomes a lost update. The line takes its
   retire port before the lost update enters the lost-update queue, so the
   bank stores the line first and then invalidates it.
2. Line hit. Otherwise, if the line address equals that of a live, incomplete
   entry whose second key is free, the new key becomes that entry's second
   key. Among several such entries the lowest-numbered takes it. A snoop
   attaches only to an entry whose first key is not a snoop, so each snooped
   node of one snoop gets its own entry. A snoop entry, below, is one whose
   first key is a snoop and whose second key is free.
3. Allocation. Otherwise ``req_`` takes the lowest-numbered free entry, and
   ``snp_`` the highest-numbered free entry other than the one ``req_`` takes
   in the same cycle. When no entry is free, a snoop entry with no half
   present may be reclaimed (the lowest-numbered such entry for ``req_``, the
   highest other than ``req_``'s for ``snp_``); SNOOP_NO_DATA increments and
   the reclaimed line becomes a lost update. If the reclaimed entry completes
   in the same cycle, its line retires normally, nothing is counted, and the
   request takes the entry. With nothing to take, the request is refused,
   TRACKER_FULL increments and its line becomes a lost update.

A request that replaces an entry (step 1) makes the replaced entry's line a
lost update too. A beat that is written into an entry in the cycle in which a
request replaces or reclaims it (a beat presented in the cycle before the
request) is dropped with the entry, unless it completes the entry. It is not
counted as an orphan, and later beats of the dropped transaction are.

Requests on ``req_`` and ``snp_`` in the same cycle are also compared with
each other. If both name the same line and neither hits an existing entry,
the snoop becomes the second key of the entry that ``req_`` allocates. If both
would attach to the same existing entry, or both keys hit it, ``req_`` takes
it and ``snp_`` goes on without it, to another entry of its line or to
allocation. If the key of ``snp_`` hits an entry that ``req_`` would attach to
or reclaim, ``snp_`` replaces that entry (RETRIED increments and its line
becomes a lost update). ``req_`` then goes on as if that entry were not
there, to another entry of its line or to a free entry. When it needs a
reclaim and the hit entry was its pick, ``req_`` is refused.

If a request attaches as a second key to an entry in the cycle in which that
entry completes, the entry stays live for the new key alone, with no half
present and an age of zero, and the completed line is still retired. This
holds for a fill key too, whose line is then stored after the completed one.
Such an entry takes no further key.

Line assembly
~~~~~~~~~~~~~

A request presented in cycle m can be matched by beats presented from cycle m
onwards. Every beat is compared with both keys of every live entry in the
same cycle. A beat that matches writes its half (selected by ``dataid[1]``),
its signature, its poison and its half class into the entry. Two beats of one
line on two taps in the same cycle are both written.

When an entry has two keys, a half written by one key may be overwritten by
the other key's beat only if that beat has at least the same rank. A fill
beat ranks below write and snoop data, and between two beats of the same rank
the second (newer) key ranks higher. So the newer key's half is kept in either
arrival order, and fill data from memory never replaces write or snoop data.
When both keys write the same half in the same cycle, the higher-ranked beat
is kept.

An entry is complete when every half that its keys expect is present (both
halves if its keys expect none, as for a snoop), and, when the first key is a
write and the second a fill, every half that the write expects holds the
write's own beat. So a write key waits for its own halves when only fill data
from memory stands in them. A complete entry is freed at once and its line is
retired. A beat that matches no live entry is an orphan and increments
ORPHAN.

A second key that is a snoop or a write does not hold back the line that it
attached to, with the one exception below, and the line never drops that key's
later halves. The key's data may come much later, or never (a write that the
slice answered with RetryAck, a snoop answered without data), and meanwhile
the line is the newest data that the bank could compare a clean snoop or fill
against. When the entry completes and its second key, a snoop or a write, has
halves still to come, the completed line is retired at once, with the halves
that the key has written so far. The entry stays live for that key alone, with
no half present, an age of zero and only the halves that the key has not yet
written still expected (both for a snoop that has sent none), and it takes no
further key. Those halves are assembled and retired as a line of their own,
after the first in the same bank queue, so the bank stores them over the
line's. A key that never sends them expires alone (see `Timeouts`_), and its
line becomes a lost update, while the completed line has already been stored.
A fill second key that attached before the completion cycle is never kept,
because memory data must not be stored over newer data: its later beats are
orphans.

A write second key does hold back its line when the first key is a one-half
partial write. The entry awaits every half that either key expects, so it
waits for the other half that the second write expects. If that write sends
nothing, the entry waits until it expires (see `Timeouts`_), and its line is
never compared.

A line whose present halves are all cancelled is dropped at completion and
increments CANCELLED. Other lines go to their bank, where each half is handled
by its class and a cancelled half has no operation.

Split lines
~~~~~~~~~~~

The bank cannot order two entries of one line, so an entry whose data may be
older or newer than that of another entry is marked split. A split entry
retires every present half that is not cancelled with the class partial
write, so the stored line becomes unknown (its poison is ORed in, and no
clean half is compared). The line then counts in LINES and not in FILLS.
An entry is marked split in these cases:

- A request is placed in an entry (replacing, attaching, joining, allocating
  or reclaiming) while another entry with the same line stays live at the
  end of that cycle. This is the case when the entry of the line has its
  second key taken, takes no further key, or is taken by the other request
  tap in that cycle. Both entries are marked. A snoop is not marked against
  an entry whose first key is a snoop, because only one of the snooped nodes
  can return changed data.
- A fill or snoop key attaches as the second key to an entry that already
  holds a half, written by a beat presented no later than the cycle before
  the request.
- A write key attaches in the same way to an entry whose first key is a
  snoop. The snoop's half can be older than a line that another snoop entry
  has already stored, and the line retires before the write's own halves.
  A write key that attaches to an entry whose first key is a fill or a write
  does not mark it, because the first key's halves are the newest of the
  line and the write's own halves reach the bank after them.

An entry whose last beat was presented in the cycle before the request, or
earlier, has been freed by then and marks nothing, unless it stays live for
its second key. An entry kept for its second key keeps its mark, and an entry
kept for a key that attached in its completion cycle starts unmarked.

Bank operations
~~~~~~~~~~~~~~~

The line address is ``LA = addr[39:6]``. It is hashed as
``h = LA[11:0] ^ LA[23:12] ^ {2'b0, LA[33:24]}``. The line's index is
``h[11:4]``, its bank is ``h[3:0] ^ h[7:4] ^ h[11:8]`` and its tag is
``LA[33:12]``. Each of the 16 banks stores, for each of its 256 indices, a
tag, a 64-bit signature, 8 poison bits (one per 64 bits of the line), a state
(invalid, clean, dirty or unknown) and a 2-bit epoch stamp.

The stored line hits when its state is not invalid and its tag equals the
line's tag. Each half of an arriving line is handled by its class:

============== ================================================================
Half class     Bank operation on a hit
============== ================================================================
fill           Poison check, then store signature half and poison half
clean          Poison check, then compare with the stored signature half
dirty          Poison check, then store signature half and poison half
full write     Store signature half and poison half, no poison check
partial write  OR the written poison into the stored poison; signature unknown
============== ================================================================

The poison check fails when a poison bit set in the stored half is clear in
the arriving half. A failing check raises one dropped-poison event for the
line (POISON_DROP, ``flt_poison_err``, a log record).

A clean half is compared only when the stored state is clean or dirty, clean
compares are not suspended, and no lost update for the same bank is waiting
(see `Lost updates`_) when the line is at B2. A line whose last beat was on
the pins in cycle n and that meets no bank contention is at B2 in the cycle
that starts at edge n+7. Otherwise the line increments UNKNOWN_SIG once and is
not compared. A difference in any bit of a compared half raises one mismatch
event for the line (MISMATCH, ``flt_data_err``, a log record).

After a store the state is unknown if a half was a partial write, or if the
state was unknown and only one half carried a full signature. Otherwise it is
dirty if any half was dirty or a full write, and clean if all stored halves
were fills. The epoch stamp is set to the current epoch on every store.

On a miss (tag differs or state invalid):

- A line with clean halves increments TAG_MISS once and is not compared.
- A line with a fill half, when the stored line is valid, has poison and was
  stamped less than two epochs ago, is not stored at all and increments
  FILL_CONFLICT.
- Otherwise a line with any fill, dirty, full-write or partial-write half
  replaces the stored line: new tag, each half's signature and poison from the
  line (a half that carries none gets poison 0), state as after a store, with
  the stored state taken as unknown when only one half carries a signature.

An invalidation (see `Lost updates`_) sets the state to invalid when the tag
hits, and does nothing otherwise.

LINES counts each line whose bank operation ran, invalidations aside and
fill conflicts included, and FILLS counts those with a fill half. Both wrap.
The epoch stamp is compared modulo 4, so a poisoned line stamped four epochs
ago counts as young again.

The epoch advances every 2^EPOCH_EXP cycles of ``core_clk``.

Timeouts
~~~~~~~~

A tick occurs once every 2^TIMEOUT_EXP cycles of ``core_clk``. Every live
entry counts the ticks it sees, up to three. An entry that has seen three
ticks, or a snoop entry with no half present that has seen two ticks, has
expired. A snoop entry therefore lives at least one full tick period, and
any other entry at least two. In each cycle the lowest-numbered expired entry is freed, and
TIMEOUT (or SNOOP_NO_DATA for the snoop entry) increments, and its line
becomes a lost update. An entry that completes, is replaced or takes a key in
a cycle is not freed by expiry in that cycle. The phase of the tick and of
the epoch follows a free-running cycle count, so write CONFIG before traffic
when a test depends on them.

When an entry completes while its second key is a snoop or a write with halves
still to come, the completed line is retired and the entry stays live for that
key alone, with no half present and an age of zero, and takes no further key,
as after an attachment in the completion cycle (see `Line assembly`_). Data
that the key sends later is then assembled and stored. An entry kept for a
snoop is a snoop entry and expires after two ticks, and one kept for a write
after three.

Lost updates
~~~~~~~~~~~~

A transaction that is refused, replaced, reclaimed or expires, and a line that
finds its bank queue full, may have changed the line without the bank seeing
it. Its line address goes into an eight-entry lost-update queue, at edge m+4
for a request on the pins in cycle m that is refused, replaces an entry or
reclaims one, at edge c+5 for an entry that expires, where c is the last cycle
in which a beat on the pins still reaches the entry, and at edge n+7 for a
line whose last beat was on the pins in cycle n and that its bank queue
refuses. The oldest lines of the queue are sent to their banks as
invalidations, one on each idle retire port, lowest port first. An
invalidation that finds its bank queue full goes back into the lost-update
queue.

A lost update is waiting for its bank from the edge at which it enters the
queue (from edge n+6 for a line that its bank queue refused) until the edge at
which its invalidation reaches B2 in the bank. With nothing ahead of it in the
lost-update queue or in the bank queue, that is four edges after it entered
the queue, edge m+8 for a request. While it waits, the bank compares no clean
half (see `Bank operations`_).

When a line address arrives and the lost-update queue has no room,
LOST_OVERFLOW increments, clean compares are suspended and STATUS.SUSPENDED is
set, until software writes CONTROL.REARM. An overflow in the cycle in which
REARM acts is counted, but it leaves SUSPENDED clear, because the sweep that
follows invalidates every line.

Bank queues
~~~~~~~~~~~

Each bank queue holds four lines and takes up to three in a cycle, in retire
port order. A line that arrives while the queue holds four lines is refused,
even when the head issues in that cycle. It increments QUEUE_FULL and, unless
every half that it carries is clean, becomes a lost update. Cancelled halves
are not carried, so a line with one clean and one cancelled half is not lost.
A refused invalidation goes back to the lost-update queue and is not counted.
A line that arrives while its bank sweeps is dropped and not counted. Lines of
one bank are handled in queue order. A line is held in the queue while a line
with the same index is between its read and its write, so that it sees the
stored result of the line before it.

Faults
~~~~~~

The fault flags are set by events and held until cleared through CONTROL.
A set and a clear of the same flag in the same cycle leave it set.

=========== =================== ============================================
Event       Flag                Log class
=========== =================== ============================================
DataCheck   ``flt_data_err``    0, parity error
Mismatch    ``flt_data_err``    1, clean signature mismatch
Poison      ``flt_poison_err``  2, dropped poison
=========== =================== ============================================

With no bank contention (empty queue, no same-index hold and no write of an
earlier line in the read cycle), a flag rises 9 cycles after the cycle in
which the line's last beat was on its tap, within the specification's limit
of 10. A DataCheck error sets ``flt_data_err`` 3 cycles after its beat.

Every event also writes a record into the 16-record fault log. At most one
record is written each cycle, in this order: parity on the fill, writeback and
snoop data taps, then bank 0 to bank 15, mismatch before poison. An event that
finds no room, or that loses to another event in the same cycle, sets
STATUS.LOG_LOST. The record is written 2 cycles after the event sets its flag.
LOG_LOST is set 1 cycle after the flag for an event that loses to another
event of its cycle, and 2 cycles after it for an event that finds no room. A
CLEAR_LOG_LOST that acts at the edge at which LOG_LOST is set leaves it set,
as for the flags. Counters count every event.

Registers
---------

Offsets are in bytes. RO registers ignore writes. Bits outside the named
fields read 0, and writes to them have no effect. Every counter is 32 bits.
LINES and FILLS wrap, and every other counter saturates at 0xFFFFFFFF. A write
to any counter clears it, or, when CONFIG.COUNTER_LOAD is 1, loads the written
value. A write and an increment of the same counter in the same ``core_clk``
cycle leave the written value.

======== =============== ==== ===============================================
Offset   Name            Type Content
======== =============== ==== ===============================================
0x000    ID              RO   0x52445043
0x004    PARAMS          RO   [7:0] TRACKER_ENTRIES, [15:8] banks (16),
                              [23:16] log records (16)
0x008    CONFIG          RW   [4:0] TIMEOUT_EXP (reset 7),
                              [12:8] EPOCH_EXP (reset 20),
                              [31] COUNTER_LOAD (reset 0)
0x00C    CONTROL         WO   [0] CLEAR_DATA_FLAG, [1] CLEAR_POISON_FLAG,
                              [2] REARM, [3] CLEAR_LOG_LOST; reads 0
0x010    STATUS          RO   [0] READY, [1] SUSPENDED, [2] DATA_FLAG,
                              [3] POISON_FLAG, [4] LOG_LOST,
                              [12:8] LOG_COUNT
0x020    LOG0            RO   Head record: [0] VALID, [2:1] CLASS,
                              [4:3] TAP, [8:5] BANK, [10:9] LA[33:32],
                              [22:11] TXNID
0x024    LOG1            RO   Head record: LA[31:0]; the read pops the
                              record when LOG0.VALID is 1
0x040    LINES           RW   Lines processed by the banks (wraps)
0x044    FILLS           RW   Fill lines processed (wraps)
0x048    MISMATCH        RW   Clean signature mismatches
0x04C    POISON_DROP     RW   Lines that dropped poison
0x050    PARITY_FIL      RW   Beats with DataCheck errors, fill tap
0x054    PARITY_WBK      RW   Beats with DataCheck errors, writeback tap
0x058    PARITY_SNP      RW   Beats with DataCheck errors, snoop data tap
0x05C    TRACKER_FULL    RW   Requests refused for want of an entry
0x060    ORPHAN          RW   Beats that matched no entry
0x064    TIMEOUT         RW   Entries freed by the timeout
0x068    RETRIED         RW   Entries replaced by a request with their key
0x06C    SNOOP_NO_DATA   RW   Snoop entries freed with no half present
0x070    QUEUE_FULL      RW   Lines refused by a full bank queue
0x074    TAG_MISS        RW   Clean lines with no stored line
0x078    UNKNOWN_SIG     RW   Clean lines not compared (signature unknown,
                              compares suspended or a lost update pending
                              for the bank)
0x07C    FILL_CONFLICT   RW   Fills not stored over a young poisoned line
0x080    LOST_OVERFLOW   RW   Lost updates that found the queue full
0x084    CANCELLED       RW   Lines dropped with every half cancelled
======== =============== ==== ===============================================

CONTROL bits act when written as 1 with ``axi_wstrb[0]`` set. CONFIG bytes are
written where their strobe is set. A counter write acts when any strobe is
set, and it then clears the counter or loads all 32 bits of the written value,
whatever the strobes.

In the log, TAP is the data tap of a parity event, or the retire port (0 to 2)
that carried the line of a bank event. BANK and LA are 0 for a parity event.
TXNID is the beat's TxnID for a parity event and the first key's TxnID for a
bank event. For a line that an entry kept for its second key retires, TXNID is
that key's TxnID. A record stays at the head until a read of LOG1 pops it. A
pop and a new record in the same cycle are both taken, also when the log is
full. With the log empty, LOG0 and LOG1 read 0 and a read of LOG1 pops
nothing.

READY is 0 from reset, and after REARM, until every bank has written the
invalid state to all 256 indices (256 cycles). Until then every tap is ignored
and nothing is counted. After REARM, READY reads 1 from the 261st ``core_clk``
edge after the ``cfg_clk`` edge of the write's last handshake, and the taps
take the beats and requests that the 262nd edge and later edges sample.
`Resets`_ gives the same edges for a core reset.

REARM clears the tracker, the lost-update queue, the bank queues and
SUSPENDED, and starts the bank sweep. Counters, flags and the log are kept.
With REARM acting at edge A (see `Clock domains`_), a beat or request on the
pins in cycle A-4 or earlier is handled and counted as usual, and so is a
request in cycle A-3. A beat in cycle A-3 is checked for DataCheck errors and
then dropped without a count. From cycle A-2 on every tap is ignored until
READY.

Clock domains
-------------

``cfg_clk`` is synchronous to ``core_clk``. The counters, the log and the
flags live on ``core_clk`` and are read across the boundary without
synchronizers. A read returns the values held after the first ``core_clk``
edge that follows its AR handshake. A write to CONTROL or to a counter reaches
the ``core_clk`` side as a request that acts in exactly one ``core_clk``
cycle, at the fourth ``core_clk`` edge after the ``cfg_clk`` edge of its last
AW or W handshake. A pop of the log acts once for each R handshake of a LOG1
read, at the second ``core_clk`` edge after that handshake. A read that
follows a pop returns the next record.

The same-cycle rules of `Registers`_ and `Faults`_ (a flag set against its
clear, a counter write against an increment, a pop against a new record) apply
where both sides act at the same edge. A flag is set at the edge given in
`Faults`_, and each counter increments at the edge below, counted from the
cycle in which its beat or request was on the pins. The bank counters assume
no bank contention.

====== ============================================= ==============================
Edge   Counted from                                  Counters
====== ============================================= ==============================
n+4    cycle n of a beat with a DataCheck error      PARITY_FIL, PARITY_WBK,
                                                     PARITY_SNP
n+6    cycle n of the beat                           ORPHAN
n+6    cycle n of the line's last beat               CANCELLED
m+5    cycle m of the request                        TRACKER_FULL, RETRIED,
                                                     SNOOP_NO_DATA of a reclaim
c+6    cycle c, the last in which a beat still       TIMEOUT, SNOOP_NO_DATA of an
       reaches the entry                             expiry
n+8    cycle n of the line's last beat               QUEUE_FULL
E+2    edge E at which the lost update would enter   LOST_OVERFLOW
       the queue (see `Lost updates`_)
n+11   cycle n of the line's last beat               LINES, FILLS, MISMATCH,
                                                     POISON_DROP, TAG_MISS,
                                                     UNKNOWN_SIG, FILL_CONFLICT
====== ============================================= ==============================

Resets
------

Each reset is synchronized in its own domain by two flip-flops and then acts
synchronously. Hold ``core_rst_n`` low for at least 4 cycles of ``core_clk``
and ``cfg_rst_n`` low for at least 4 cycles of ``cfg_clk``, with the clocks
running. The two resets may be asserted and released in any order.

================ ============================================================
Reset            Effect
================ ============================================================
``core_rst_n``   Clears the tracker, the queues, the flags, the counters,
                 the log and SUSPENDED, and starts the bank sweep (READY
                 goes to 0). CONFIG keeps its value. Requests from the
                 ``cfg_clk`` side that arrive during the reset are dropped.
``cfg_rst_n``    Sets CONFIG to its reset value and clears the AXI4-Lite
                 slave. A read or write in progress is abandoned without a
                 response. A log read abandoned before its R handshake does
                 not pop. The ``core_clk`` side keeps running and sees no
                 request from the reset.
================ ============================================================

No port accepts a transfer while the logic behind it is in reset. The taps
ignore beats and requests while the core side is in reset or sweeping. The
AXI4-Lite slave holds ``axi_awready``, ``axi_wready`` and ``axi_arready`` low,
and ``axi_bvalid`` and ``axi_rvalid`` low, from the edge after it closes for
either reset until it reopens, and takes transfers again within 4 cycles of
``cfg_clk`` after both resets have ended. A read taken before a ``core_rst_n`` reset completes normally and
returns either the value from before the reset or its reset value.

The slave closes before the logic behind it takes a reset. Count the
``core_clk`` edges from the first one that samples ``core_rst_n`` low as
edge 1. The slave takes transfers up to the first ``cfg_clk`` edge at or
after edge 3 (edge 3 or 4 by the phase of ``cfg_clk``) and none after it,
and the core side takes the reset from edge 5. A transfer keeps its state in
the slave through a core reset, as follows.

========================================= ====================================================
Transfer when the slave closes            Outcome
========================================= ====================================================
Address and data taken before the         The write acts before edge 5 and the reset clears
closing edge                              it, so the counter reads 0. The response is given
                                          after the slave reopens.
Address or data taken at the closing      The write waits, acts after the reset and keeps its
edge, or the other half still to come     value. The remaining handshake and the response
                                          come after the slave reopens.
Write response pending                    Given after the slave reopens.
Read address taken before the closing     The read returns the value from before the reset,
edge                                      after the slave reopens.
Read address taken at the closing edge    The read returns the value from before the reset
                                          (slave closing at edge 3) or the reset value
                                          (closing at edge 4), after the slave reopens.
Read data pending                         Given after the slave reopens.
========================================= ====================================================

After ``core_rst_n`` rises, count from the first edge that samples it high as
edge 1. The core side acts normally from edge 5. STATUS.READY reads 1 from
edge 261, and the taps take the beats and requests that edge 262 and later
edges sample. The slave reopens at the first ``cfg_clk`` edge at or after edge
5 and takes its first transfer at the next ``cfg_clk`` edge. Counted in
``cfg_clk`` edges, a cfg reset closes the slave at edge 3 and clears it from
edge 4, and the slave takes transfers again from edge 4 after ``cfg_rst_n``
rises.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one entry, line,
queue or register. The last column names what shows it: a testbench run (with
the step of the run in parentheses), a directed case of the ``cases`` run, or a
model run (``messages_*`` and ``pipeline_*``, listed in ``runs/models.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Case
     - Outcome
     - Shown by
   * - ``req_`` and ``snp_`` in one cycle, same line
     - Snoop joins the entry of ``req_``
     - ``merge``, ``merge_request_and_snoop_same_cycle_join``
   * - ``req_`` and ``snp_`` attach to one entry
     - ``req_`` attaches, ``snp_`` allocates, both split
     - ``merge`` (REQ and SNP for one incomplete entry)
   * - Last free entry wanted by ``req_`` and ``snp_``
     - ``req_`` takes it, ``snp_`` reclaims or is refused
     - Refused: ``loss`` (DR-8), ``tracker_full_req_and_snp_on_last_free_entry``.
       Reclaims: ``loss`` (REQ takes the last free entry and SNP reclaims)
   * - No free entry for ``req_`` or ``snp_``
     - Lowest snoop entry to ``req_``, highest to ``snp_``
     - ``loss`` (reclaimed snoop), ``snoop_reclaimed_then_dirty_data_orphaned``
   * - No free or reclaimable entry
     - Refused, TRACKER_FULL, line lost
     - ``loss`` (DR-5), ``lost_tracker_full_write_then_clean_copy``,
       ``lost_snoop_refused_then_dirty_data_then_clean_copy``
   * - Line hit on several entries of one line
     - Lowest-numbered entry takes the key
     - ``request_joins_lowest_of_two_snoop_entries``
   * - Snoops of one line to two nodes
     - Own entries, not split against each other
     - ``merge`` (two snooped nodes), ``request_joins_lowest_of_two_snoop_entries``
   * - Attachment in the completion cycle
     - Entry kept for the new key
     - ``merge`` (second review case 4), ``attach_in_completion_cycle_snoop_kept``,
       ``attach_in_completion_cycle_write_kept``,
       ``attach_in_completion_cycle_entry_takes_no_further_key``
   * - ``snp_`` key hits the entry ``req_`` would take
     - ``snp_`` replaces it, ``req_`` goes on without it
     - ``snoop_key_hit_wins_entry_that_request_would_join``,
       ``snoop_key_hit_wins_entry_that_request_would_reclaim``,
       ``messages_snoop_key_hit``, ``messages_reclaim_next``
   * - Key of a live entry reused by its type
     - Entry replaced, RETRIED, line lost
     - ``retry`` (DR-6), ``retry_key_reused_on_another_line``
   * - Equal TxnID and SrcID of two types
     - Separate transactions
     - ``retry`` (second review case 5), ``copy_back_and_snoop_same_key_told_apart``
   * - Key hit on an entry that completes alone
     - Line retired, request takes the entry, no count
     - ``retry`` (key back in the completion cycle)
   * - Key hit on an entry kept for its snoop
     - In the completion cycle ``snp_`` renews it, nothing counted, and
       ``req_`` goes on without it. Later a hit on the kept key replaces
       the entry (step 1): RETRIED, line lost
     - ``snoop_key_reused_on_entry_kept_for_silent_snoop``, ``messages_kept_snoop``
   * - Key hit on the write an entry is kept for
     - In the completion cycle ``req_`` renews it, nothing counted. Later it
       replaces the entry (step 1): RETRIED, line lost
     - ``retire_early_write_key_retried_as_line_completes``
   * - Line completes before its second key's halves
     - Line retired, entry kept for the key's halves
     - ``merge`` (MC-8, IR-1), ``retire_early_fill_completes_before_copy_back``,
       ``retire_early_copy_back_data_later_clean_snoop_of_write_matches``,
       ``messages_second_write_holds``, ``messages_four``
   * - First key reused by its last beat's completion
     - ``req_`` goes on without the entry
     - ``retry`` (MC-8: fill key reused),
       ``retire_early_fill_key_reused_on_other_line_as_line_completes``,
       ``retire_early_fill_key_reused_on_same_line_as_line_completes``
   * - Other first-key hit as the entry is kept
     - Entry replaced, second key lost, RETRIED
     - ``retire_early_snoop_key_reused_as_line_completes``,
       ``retire_early_write_key_reused_as_line_completes_over_poison``,
       ``messages_first_key_hit``
   * - Line of a dropped second key and its retire
     - Line stored first, then invalidated
     - ``retire_early_snoop_key_reused_as_line_completes_for_full_write``
   * - Reclaim of an entry that completes in the same cycle
     - Line retired, request takes the entry, no count
     - ``retry`` (kept snoop entry of a full tracker loaded for a reclaim in
       its completion cycle)
   * - Replace or reclaim and a beat into one entry
     - Request takes the entry, beat dropped
     - ``loss`` (reclaim of a snoop entry and its first beat), ``replace_drops_beat_written_in_same_cycle``,
       ``messages_beat_and_request``
   * - Two live entries of one line
     - Both marked split, line stored unknown
     - ``merge`` (third request for a line), ``line_in_two_entries_stored_unknown``,
       ``messages_split_line``
   * - Fill or snoop key attached after a half
     - Entry marked split, line stored unknown
     - Snoop: ``merge`` (second review case 4),
       ``snoop_attached_after_fill_half_stored_unknown``.
       Fill: ``fill_attached_after_snoop_half_stored_unknown``,
       ``messages_attach_after_data``
   * - Write key attached after a snoop's half
     - Entry marked split, line stored unknown
     - ``retire_early_copy_back_after_stale_snoop_half_stored_unknown``,
       ``owner_snoop_entry_with_write_attached``, ``messages_write_after_snoop_data``
   * - Two halves of a line in one cycle
     - Both written, line completes
     - ``merge``, ``fault``, ``merge_fill_and_forwarded_snoop_same_cycle``
   * - First and second key write one half
     - Higher-ranked half is kept
     - ``merge`` (half ranks), ``owner_fill_with_full_write_attached_same_cycle``,
       ``owner_full_write_with_fill_attached_same_cycle``
   * - Beats on two taps match an entry in its completion cycle
     - Retire port of the lower tap, whether or not its beat is written
     - ``fault`` (halves on two taps in one cycle)
   * - Two lines of one bank in one cycle
     - Queued in retire port order
     - ``fault``, ``bank_two_lines_one_cycle_in_port_order``
   * - Same index as a line between read and write
     - Held until the write is done
     - ``loss`` (DR-17), ``bank_same_index_hold_sees_previous_store``,
       ``bank_write_slot_back_to_back_lines``, ``pipeline_no_hold``, ``pipeline_dr17``
   * - Line and a full bank queue
     - QUEUE_FULL, line lost unless all halves clean
     - ``loss`` (bank queue full), ``bank_queue_full_clean_lines_counted``,
       ``lost_bank_queue_full_dirty_line_then_clean_copy``
   * - Lost update and three busy retire ports
     - Sent on an idle port, no clean compare of its bank
     - ``lost_update_pending_skips_clean_compare``,
       ``lost_invalidation_in_b1_skips_clean_compare_0_ahead`` (and 1, 2),
       ``lost_invalidation_in_bank_queue_skips_clean_compare_0`` (and 1, 2)
   * - Invalidation and a full bank queue
     - Back to the lost-update queue, not counted
     - ``lost_invalidation_refused_by_full_bank_queue_3`` (and 7)
   * - Lost update and a full lost-update queue
     - LOST_OVERFLOW, no clean compare until REARM
     - ``loss`` (lost-update overflow), ``lost_overflow_suspends_compares_until_rearm``
   * - REARM and a lost-update overflow
     - Overflow counted, SUSPENDED cleared
     - ``loss`` (REARM against a lost-update overflow)
   * - Several entries expired in one cycle
     - One freed each cycle, lowest first
     - ``retry`` (timeouts), ``timeout_after_three_ticks_lowest_first``
   * - Completion and expiry of one entry
     - Line completes, no timeout
     - ``retry`` (last beat against the expiry)
   * - Replacement or attachment and expiry
     - Not freed by expiry in that cycle
     - ``retry`` (key reuse and attachment against the expiry)
   * - REARM and a beat or request
     - With REARM acting at edge A, handled when on the pins by cycle A-4
       (a request by A-3). A beat in cycle A-3 is checked for DataCheck and
       dropped uncounted. Later ones are ignored until READY
     - ``loss`` (REARM against a DataCheck error)
   * - REARM and a line on its way to the bank
     - Processed before the sweep, or dropped uncounted
     - ``loss`` (REARM against a line)
   * - Log pop and new record in one cycle
     - Both taken
     - ``regs`` (DR-12: log pops, pop of a full log)
   * - CLEAR_LOG_LOST and a lost record in one cycle
     - LOG_LOST stays set
     - ``regs`` (CLEAR_LOG_LOST against a lost record)
   * - Flag clear and set in one cycle
     - Flag stays set
     - ``regs`` (DR-12: flag clears), ``flags_cleared_one_at_a_time``
   * - Counter write and increment in one cycle
     - Written value kept
     - ``regs`` (counter write against an increment)
   * - Read and write of one register on one edge
     - Read returns the value from before the write
     - ``regs`` (read and write of one register)
   * - Several events in one cycle
     - All counted, one logged
     - ``fault`` (three DataCheck errors),
       ``parity_on_orphan_beats_of_every_tap_same_cycle``,
       ``log_order_parity_before_bank_event_same_cycle``,
       ``log_order_lower_bank_first_same_cycle``, ``log_order_mismatch_before_poison_one_line``
   * - ``cfg_rst_n`` and a register transfer
     - Abandoned, a LOG1 read without R pops nothing
     - ``reset`` (cfg reset in each cycle of a register transfer)
   * - ``core_rst_n`` and a register read
     - Completes with the old or the reset value
     - ``reset`` (core reset in each cycle of a register transfer)
   * - ``core_rst_n`` and a request to ``core_clk``
     - Dropped when it arrives during the reset
     - ``reset`` (counter write against a core reset)
   * - Counter write in the first edges of ``core_rst_n``
     - Cleared when its last handshake comes by edge 2, acts after the
       reset when it comes at the closing edge (3 or 4)
     - ``reset`` (counter write and read in the first edges of a core
       reset, counter write against a core reset)
   * - Register handshake at the closing edge of ``core_rst_n``
     - Answered after the reset, a write acting then and a read returning
       the value from before the reset or the reset value
     - ``reset`` (counter write and read in the first edges of a core
       reset), ``reset`` (slave closed in reset)
   * - Any handshake from the edge after the slave closes until it reopens
     - None, on every channel, for a core reset, a cfg reset or both
     - ``reset`` (slave closed in reset)
   * - ``cfg_rst_n`` and a request to ``core_clk``
     - No request made or lost by the reset
     - ``reset`` (counter write against a cfg reset)
