# Redstart-DPC reference model

import collections
import dataclasses

LINE_MASK = (1 << 34) - 1
TRACKER_ENTRIES_DEFAULT = 56
BANKS = 16
INDICES = 256
LOG_RECORDS = 16
LOST_ENTRIES = 8
BANK_QUEUE_LINES = 4
BANK_QUEUE_INPUTS = 3
SWEEP_CYCLES = 256
CHIP_ID = 0x52445043

# Data taps, also the retire ports
TAP_FIL = 0
TAP_WBK = 1
TAP_SNP = 2
TAP_NAMES = ("fill", "writeback", "snoop data")

# Transaction types, part of every key
FILL = "fill"
WRITE = "write"
SNOOP = "snoop"
TAP_KIND = {TAP_FIL: FILL, TAP_WBK: WRITE, TAP_SNP: SNOOP}

# Request classes
COPY_BACK = "copy_back"
FULL_WRITE = "full_write"
PARTIAL = "partial"

# Half classes
CLEAN = "clean"
DIRTY = "dirty"
CANCELLED = "cancelled"
REQUEST_CLASS = "request"
SIGNATURE_CLASSES = (FILL, DIRTY, FULL_WRITE)
STORING_CLASSES = (FILL, DIRTY, FULL_WRITE, PARTIAL)

# Stored line states
INVALID = 0
STATE_CLEAN = 1
STATE_DIRTY = 2
UNKNOWN = 3

# Request opcodes
READ_NO_SNP = 0x04
WRITE_EVICT_FULL = 0x15
WRITE_CLEAN_FULL = 0x17
WRITE_BACK_FULL = 0x1B
WRITE_EVICT_OR_EVICT = 0x42
WRITE_BACK_PTL = 0x1A
WRITE_UNIQUE_FULL = 0x19
WRITE_NO_SNP_FULL = 0x1D
WRITE_UNIQUE_FULL_STASH = 0x20
WRITE_UNIQUE_PTL = 0x18
WRITE_NO_SNP_PTL = 0x1C
WRITE_UNIQUE_PTL_STASH = 0x21

REQUEST_OPCODES = {
    WRITE_EVICT_FULL: COPY_BACK,
    WRITE_CLEAN_FULL: COPY_BACK,
    WRITE_BACK_FULL: COPY_BACK,
    WRITE_EVICT_OR_EVICT: COPY_BACK,
    WRITE_BACK_PTL: PARTIAL,
    WRITE_UNIQUE_FULL: FULL_WRITE,
    WRITE_NO_SNP_FULL: FULL_WRITE,
    WRITE_UNIQUE_FULL_STASH: FULL_WRITE,
    WRITE_UNIQUE_PTL: PARTIAL,
    WRITE_NO_SNP_PTL: PARTIAL,
    WRITE_UNIQUE_PTL_STASH: PARTIAL,
}
SIZED_PARTIAL_OPCODES = (WRITE_UNIQUE_PTL, WRITE_NO_SNP_PTL, WRITE_UNIQUE_PTL_STASH)
LINE_SIZE = 6

# Snoop opcodes that create a transaction
SNOOP_OPCODES = frozenset(list(range(0x01, 0x06)) + list(range(0x07, 0x0A)) + list(range(0x11, 0x18)))

# DAT opcodes
COMP_DATA = 0x4
DATA_SEP_RESP = 0xB
COPY_BACK_WR_DATA = 0x2
NON_COPY_BACK_WR_DATA = 0x3
NCB_WR_DATA_COMP_ACK = 0xC
WRITE_DATA_CANCEL = 0x7
SNP_RESP_DATA = 0x1
SNP_RESP_DATA_FWDED = 0x6
SNP_RESP_DATA_PTL = 0x5

# Resp values
RESP_I = 0b000
RESP_SC = 0b001
RESP_UC = 0b010
RESP_SD = 0b011
RESP_I_PD = 0b100
RESP_SC_PD = 0b101
RESP_UC_PD = 0b110
RESP_SD_PD = 0b111
PASS_DIRTY = 0b100

# Registers
REGISTERS = collections.OrderedDict([
    ("ID", 0x000),
    ("PARAMS", 0x004),
    ("CONFIG", 0x008),
    ("CONTROL", 0x00C),
    ("STATUS", 0x010),
    ("LOG0", 0x020),
    ("LOG1", 0x024),
    ("LINES", 0x040),
    ("FILLS", 0x044),
    ("MISMATCH", 0x048),
    ("POISON_DROP", 0x04C),
    ("PARITY_FIL", 0x050),
    ("PARITY_WBK", 0x054),
    ("PARITY_SNP", 0x058),
    ("TRACKER_FULL", 0x05C),
    ("ORPHAN", 0x060),
    ("TIMEOUT", 0x064),
    ("RETRIED", 0x068),
    ("SNOOP_NO_DATA", 0x06C),
    ("QUEUE_FULL", 0x070),
    ("TAG_MISS", 0x074),
    ("UNKNOWN_SIG", 0x078),
    ("FILL_CONFLICT", 0x07C),
    ("LOST_OVERFLOW", 0x080),
    ("CANCELLED", 0x084),
])
REGISTER_NAMES = {offset: name for name, offset in REGISTERS.items()}
COUNTERS = [name for name, offset in REGISTERS.items() if offset >= 0x040]
WRAPPING_COUNTERS = ("LINES", "FILLS")
PARITY_COUNTERS = ("PARITY_FIL", "PARITY_WBK", "PARITY_SNP")

CONFIG_RESET = (7 << 0) | (20 << 8)
CONTROL_CLEAR_DATA_FLAG = 1 << 0
CONTROL_CLEAR_POISON_FLAG = 1 << 1
CONTROL_REARM = 1 << 2
CONTROL_CLEAR_LOG_LOST = 1 << 3
CONFIG_COUNTER_LOAD = 1 << 31

# Log classes
LOG_PARITY = 0
LOG_MISMATCH = 1
LOG_POISON = 2


# Address hash

def line_address(addr):
    return (addr >> 6) & LINE_MASK


def hash_line(la):
    h = (la & 0xFFF) ^ ((la >> 12) & 0xFFF) ^ ((la >> 24) & 0x3FF)
    index = h >> 4
    bank = (h & 0xF) ^ ((h >> 4) & 0xF) ^ ((h >> 8) & 0xF)
    tag = la >> 12
    return bank, index, tag


def unhash_line(bank, index, tag):
    high = (index >> 4) & 0xF
    h = (index << 4) | (bank ^ (index & 0xF) ^ high)
    low = h ^ (tag & 0xFFF) ^ (tag >> 12)
    return (tag << 12) | low


def address_of(bank, index, tag, offset=0):
    return (unhash_line(bank, index, tag) << 6) | offset


# Parity and signatures

def byte_parity(value):
    return bin(value).count("1") & 1


def signature(data):
    result = 0
    for i in range(32):
        result |= byte_parity((data >> (8 * i)) & 0xFF) << i
    return result


def datacheck(data):
    return signature(data) ^ 0xFFFFFFFF


def parity_error(data, check):
    return (datacheck(data) ^ check) != 0


# Request and beat decode

@dataclasses.dataclass
class Request:
    kind: str
    request_class: str
    expect: frozenset
    txnid: int
    srcid: int
    la: int


def decode_request(opcode, size, addr, txnid, srcid):
    la = line_address(addr)
    if opcode == READ_NO_SNP:
        if size != LINE_SIZE:
            return None
        return Request(FILL, FILL, frozenset((0, 1)), txnid, srcid, la)
    request_class = REQUEST_OPCODES.get(opcode)
    if request_class is None:
        return None
    expect = frozenset((0, 1))
    if opcode in SIZED_PARTIAL_OPCODES and size != LINE_SIZE:
        expect = frozenset(((addr >> 5) & 1,))
    return Request(WRITE, request_class, expect, txnid, srcid, la)


def decode_snoop(opcode, addr, txnid, srcid):
    if opcode not in SNOOP_OPCODES:
        return None
    return Request(SNOOP, SNOOP, frozenset(), txnid, srcid, line_address(addr))


def beat_class(tap, opcode, resp):
    if tap == TAP_FIL:
        if opcode in (COMP_DATA, DATA_SEP_RESP):
            return FILL
        return None
    if tap == TAP_WBK:
        if opcode == COPY_BACK_WR_DATA:
            if resp & PASS_DIRTY:
                return DIRTY
            if resp in (RESP_SC, RESP_UC):
                return CLEAN
            if resp == RESP_I:
                return CANCELLED
            # Resp SD without PassDirty is not listed for copy-back data: store it rather than compare
            return DIRTY
        if opcode in (NON_COPY_BACK_WR_DATA, NCB_WR_DATA_COMP_ACK):
            return REQUEST_CLASS
        if opcode == WRITE_DATA_CANCEL:
            return CANCELLED
        return None
    if opcode in (SNP_RESP_DATA, SNP_RESP_DATA_FWDED):
        if resp & PASS_DIRTY:
            return DIRTY
        if resp in (RESP_I, RESP_SC):
            return CLEAN
        return DIRTY
    if opcode == SNP_RESP_DATA_PTL:
        return PARTIAL
    return None


def half_class(beat, request_class):
    if beat == REQUEST_CLASS:
        return {COPY_BACK: DIRTY, FULL_WRITE: FULL_WRITE, PARTIAL: PARTIAL}[request_class]
    # Copy-back data of a partial request carries unwritten bytes: never store or compare it
    if request_class == PARTIAL and beat in (CLEAN, DIRTY):
        return PARTIAL
    return beat


# Timing left open by the documents

@dataclasses.dataclass(frozen=True)
class Variant:
    name: str = "base"
    tick_offset: int = 0
    epoch_offset: int = 0
    queue_room_sees_issue: bool = False
    lost_push_delay: int = 0
    lost_room_sees_send: bool = False
    lost_sends_per_cycle: int = 1
    invalidation_delay: int = 0
    clean_lines_hold: bool = False
    reserve_every_write_slot: bool = False
    pending_at_issue: bool = False
    pending_includes_limbo: bool = True
    write_before: int = 2
    write_after: int = 3
    read_before: int = 2
    read_after: int = 3


# Tracker state

@dataclasses.dataclass
class Key:
    kind: str
    txnid: int
    srcid: int
    request_class: str
    expect: frozenset

    def same(self, kind, txnid, srcid):
        return self.kind == kind and self.txnid == txnid and self.srcid == srcid


@dataclasses.dataclass
class Half:
    half_class: str
    signature: int
    poison: int
    owner: int


@dataclasses.dataclass
class Entry:
    keys: list
    la: int
    halves: list
    age: int = 0
    closed: bool = False
    split: bool = False

    @classmethod
    def start(cls, request):
        key = Key(request.kind, request.txnid, request.srcid, request.request_class, request.expect)
        return cls([key, None], request.la, [None, None])

    # Kept for one key after its line retired: that key alone, with no half and no further key
    @classmethod
    def kept_for(cls, key, la, expect=None):
        if expect is None:
            expect = key.expect
        fresh = Key(key.kind, key.txnid, key.srcid, key.request_class, frozenset(expect))
        return cls([fresh, None], la, [None, None], 0, True)

    # A snoop entry keeps that role only while no request has attached to it
    def pure_snoop(self):
        return self.keys[0].kind == SNOOP and self.keys[1] is None

    def no_half(self):
        return self.halves[0] is None and self.halves[1] is None

    def complete(self):
        expect = set()
        for key in self.keys:
            if key is not None:
                expect |= key.expect
        if not expect:
            expect = {0, 1}
        if any(self.halves[h] is None for h in expect):
            return False

        # A first write key waits for its own halves while the second key's fill data stands in them.
        # A second write key never holds the line back.
        first, second = self.keys
        if first.kind == WRITE and second is not None and second.kind == FILL:
            if any(self.halves[h].owner != 0 for h in first.expect):
                return False
        return True

    # Fill data ranks below write and snoop data, and between equals the second key ranks higher
    def rank(self, k):
        return (0 if self.keys[k].kind == FILL else 1, k)

    def takes(self, k, current):
        return current is None or current.owner == k or self.rank(k) > self.rank(current.owner)

    # Halves that a second snoop or write key has still to write, which outlive the completed line.
    # A snoop counts both halves, and a fill second key is never kept.
    def second_left(self):
        second = self.keys[1]
        if second is None or second.kind == FILL:
            return frozenset()
        expect = second.expect or frozenset((0, 1))
        return frozenset(h for h in expect if self.halves[h] is None or self.halves[h].owner != 1)

    def first_key_is(self, request):
        first = self.keys[0]
        return first is not None and first.same(request.kind, request.txnid, request.srcid)


@dataclasses.dataclass
class Line:
    la: int
    halves: list
    txnid: int
    port: int = 0
    invalidate: bool = False

    @property
    def bank(self):
        return hash_line(self.la)[0]

    @property
    def index(self):
        return hash_line(self.la)[1]

    @property
    def tag(self):
        return hash_line(self.la)[2]

    def classes(self):
        return [h.half_class if h is not None else None for h in self.halves]

    def may_write(self):
        if self.invalidate:
            return True
        return any(c in STORING_CLASSES for c in self.classes())

    # A refused line with any half that is not clean, cancelled halves included, becomes a lost update
    def all_clean(self):
        present = [c for c in self.classes() if c is not None]
        return bool(present) and all(c == CLEAN for c in present)


@dataclasses.dataclass
class Stored:
    tag: int = 0
    signature: list = dataclasses.field(default_factory=lambda: [0, 0])
    poison: list = dataclasses.field(default_factory=lambda: [0, 0])
    state: int = INVALID
    stamp: int = 0


@dataclasses.dataclass
class Event:
    log_class: int
    tap: int
    bank: int
    la: int
    txnid: int


@dataclasses.dataclass
class Issued:
    cycle: int
    line: Line
    pending: bool
    suspended: bool


class Bank:
    def __init__(self, number):
        self.number = number
        self.array = [Stored() for _ in range(INDICES)]
        self.queue = []
        self.issued = []
        self.reserved = set()

    def clear_queue(self):
        self.queue = []
        self.issued = []
        self.reserved = set()

    def sweep(self):
        self.array = [Stored() for _ in range(INDICES)]


# Bank operation on one line

def bank_operation(stored, line, epoch, compare_allowed):
    counts = collections.Counter()
    events = []
    if line.invalidate:
        if stored.state != INVALID and stored.tag == line.tag:
            stored.state = INVALID
            return counts, events, True
        return counts, events, False
    # A cancelled half beside a live one carries nothing, like a missing half
    classes = [c if c != CANCELLED else None for c in line.classes()]

    # LINES also counts a fill conflict, because its bank operation ran
    counts["LINES"] += 1
    if FILL in classes:
        counts["FILLS"] += 1
    signed = [h for h in (0, 1) if classes[h] in SIGNATURE_CLASSES]
    partial = PARTIAL in classes
    storing = bool(signed) or partial
    new_dirty = any(c in (DIRTY, FULL_WRITE) for c in classes)
    hit = stored.state != INVALID and stored.tag == line.tag
    if hit:
        poison_drop = False
        mismatch = False
        skipped = False
        for h in (0, 1):
            if classes[h] in (FILL, CLEAN, DIRTY):
                if stored.poison[h] & ~line.halves[h].poison & 0xF:
                    poison_drop = True
            if classes[h] == CLEAN:
                if stored.state in (STATE_CLEAN, STATE_DIRTY) and compare_allowed:
                    if stored.signature[h] != line.halves[h].signature:
                        mismatch = True
                else:
                    skipped = True
        if skipped:
            counts["UNKNOWN_SIG"] += 1
        if mismatch:
            events.append(LOG_MISMATCH)
        if poison_drop:
            events.append(LOG_POISON)
        if storing:
            for h in (0, 1):
                if classes[h] in SIGNATURE_CLASSES:
                    stored.signature[h] = line.halves[h].signature
                    stored.poison[h] = line.halves[h].poison
                elif classes[h] == PARTIAL:
                    stored.poison[h] |= line.halves[h].poison
            if partial:
                stored.state = UNKNOWN
            elif stored.state == UNKNOWN and len(signed) == 1:
                stored.state = UNKNOWN
            elif new_dirty:
                stored.state = STATE_DIRTY
            else:
                stored.state = STATE_CLEAN
            stored.stamp = epoch
        return counts, events, storing
    if CLEAN in classes:
        counts["TAG_MISS"] += 1
    # The age of a 2-bit stamp is taken modulo 4, so it reads young again after four epochs
    if FILL in classes and stored.state != INVALID and (stored.poison[0] or stored.poison[1]) \
            and (epoch - stored.stamp) % 4 < 2:
        counts["FILL_CONFLICT"] += 1
        return counts, events, False
    if storing:
        stored.tag = line.tag
        for h in (0, 1):
            if classes[h] in SIGNATURE_CLASSES:
                stored.signature[h] = line.halves[h].signature
                stored.poison[h] = line.halves[h].poison
            elif classes[h] == PARTIAL:
                stored.signature[h] = 0
                stored.poison[h] = line.halves[h].poison

            # A clean half on a miss is neither stored nor its poison kept
            else:
                stored.signature[h] = 0
                stored.poison[h] = 0
        if partial or len(signed) == 1:
            stored.state = UNKNOWN
        elif new_dirty:
            stored.state = STATE_DIRTY
        else:
            stored.state = STATE_CLEAN
        stored.stamp = epoch
    return counts, events, storing


# Cycle model of the block

class Model:
    def __init__(self, entries=TRACKER_ENTRIES_DEFAULT, variant=None):
        self.entries_count = entries
        self.variant = variant or Variant()
        self.now = 0
        self.config = CONFIG_RESET
        self.trace = None
        self.reset()

    # Reset and re-arm

    def reset(self):
        self.counters = {name: 0 for name in COUNTERS}
        self.data_flag = False
        self.poison_flag = False
        self.log = collections.deque()
        self.log_lost = False
        self.suspended = False
        self.banks = [Bank(b) for b in range(BANKS)]
        self.parity_at = collections.defaultdict(list)
        self.bank_events_at = collections.defaultdict(list)
        self.counts_at = collections.defaultdict(collections.Counter)
        self.clear_pipeline()
        self.sweep_left = 0
        self.control_pulses = []
        self.counter_writes = []
        self.pop_pending = 0

    # Events already past the tracker and the banks still reach the counters after a re-arm
    def clear_pipeline(self):
        self.tracker = [None] * self.entries_count
        self.retired_copies = {}
        self.lost = collections.deque()
        self.lost_limbo = collections.defaultdict(list)
        self.lost_sent = 0
        self.r1_at = collections.defaultdict(list)
        self.t2_at = collections.defaultdict(list)
        self.t3_at = collections.defaultdict(dict)
        self.t4_at = collections.defaultdict(list)
        for bank in self.banks:
            bank.clear_queue()

    def rearm(self):
        self.clear_pipeline()
        self.suspended = False
        for bank in self.banks:
            bank.sweep()
        self.sweep_left = SWEEP_CYCLES

    @property
    def ready(self):
        return self.sweep_left == 0

    # Timebase

    def timeout_exp(self):
        return self.config & 0x1F

    def epoch_exp(self):
        return (self.config >> 8) & 0x1F

    def tick(self, cycle):
        mask = (1 << self.timeout_exp()) - 1
        return ((cycle + self.variant.tick_offset) & mask) == 0

    def epoch(self, cycle):
        return ((cycle + self.variant.epoch_offset) >> self.epoch_exp()) & 3

    # Registers

    def write_register(self, addr, data):
        addr &= 0xFFC
        name = REGISTER_NAMES.get(addr)
        if name == "CONFIG":
            self.config = data & 0x80001F1F
        elif name == "CONTROL":
            self.control_pulses.append(data & 0xF)
        elif name in COUNTERS:
            self.counter_writes.append((name, data & 0xFFFFFFFF))

    def read_register(self, addr):
        addr &= 0xFFC
        name = REGISTER_NAMES.get(addr)
        if name == "ID":
            return CHIP_ID
        if name == "PARAMS":
            return self.entries_count | (BANKS << 8) | (LOG_RECORDS << 16)
        if name == "CONFIG":
            return self.config
        if name == "STATUS":
            return (int(self.ready) | (int(self.suspended) << 1) | (int(self.data_flag) << 2)
                    | (int(self.poison_flag) << 3) | (int(self.log_lost) << 4) | (len(self.log) << 8))
        if name == "LOG0":
            if not self.log:
                return 0
            record = self.log[0]
            return (1 | (record.log_class << 1) | (record.tap << 3) | (record.bank << 5)
                    | ((record.la >> 32) << 9) | (record.txnid << 11))
        if name == "LOG1":
            if not self.log:
                return 0
            return self.log[0].la & 0xFFFFFFFF
        if name in COUNTERS:
            return self.counters[name]
        return 0

    def pop_log(self):
        if self.log:
            self.pop_pending += 1

    # One core_clk cycle

    def cycle(self, req=None, snp=None, beats=(None, None, None)):
        now = self.now
        if self.ready:
            if req is not None:
                request = decode_request(*req)
                if request is not None:
                    self.r1_at[now + 1].append(("req", request))
            if snp is not None:
                request = decode_snoop(*snp)
                if request is not None:
                    self.r1_at[now + 1].append(("snp", request))
            for tap, beat in enumerate(beats):
                if beat is None:
                    continue
                if parity_error(beat["data"], beat["check"]):
                    self.parity_at[now + 2].append(Event(LOG_PARITY, tap, 0, 0, beat["txnid"]))
                self.t2_at[now + 2].append((tap, beat))
        self.fault_stage(now)
        self.bank_stage(now)
        self.tracker_stage(now)
        self.lost_stage(now)
        if self.sweep_left:
            self.sweep_left -= 1
        self.now += 1

    def quiet(self):
        if any(self.tracker) or self.lost or self.control_pulses or self.counter_writes or self.pop_pending:
            return False
        for table in (self.r1_at, self.t2_at, self.parity_at, self.t3_at, self.t4_at,
                      self.bank_events_at, self.counts_at, self.lost_limbo):
            if any(cycle >= self.now and table[cycle] for cycle in list(table)):
                return False
        return not any(bank.queue or bank.issued for bank in self.banks)

    def idle(self, cycles):
        for _ in range(cycles):
            if self.quiet() and not self.sweep_left:
                self.now += cycles - _
                return
            self.cycle()

    def note(self, text):
        if self.trace is not None:
            self.trace.append("%d %s" % (self.now, text))

    def count(self, name, amount=1):
        if amount <= 0:
            return
        value = self.counters[name] + amount
        if name in WRAPPING_COUNTERS:
            value &= 0xFFFFFFFF
        else:
            value = min(value, 0xFFFFFFFF)
        self.counters[name] = value

    # Faults, log, counters and register requests (F0)

    def fault_stage(self, now):
        events = self.parity_at.pop(now, [])
        for tap in (TAP_FIL, TAP_WBK, TAP_SNP):
            amount = sum(1 for event in events if event.tap == tap)
            self.count(PARITY_COUNTERS[tap], amount)
        bank_events = sorted(self.bank_events_at.pop(now, []), key=lambda e: (e.bank, e.log_class))
        events = events + bank_events
        for name, amount in self.counts_at.pop(now, collections.Counter()).items():
            self.count(name, amount)
        for event in bank_events:
            self.count("MISMATCH" if event.log_class == LOG_MISMATCH else "POISON_DROP")

        set_data = any(e.log_class in (LOG_PARITY, LOG_MISMATCH) for e in events)
        set_poison = any(e.log_class == LOG_POISON for e in events)
        set_lost = False
        popped = 0
        if self.pop_pending:
            popped = 1
            self.pop_pending -= 1
        if events:
            room = len(self.log) - popped < LOG_RECORDS
            if room:
                self.log.append(events[0])
                set_lost = len(events) > 1
            else:
                set_lost = True
        for _ in range(popped):
            self.log.popleft()

        for pulse in self.control_pulses:
            if pulse & CONTROL_CLEAR_DATA_FLAG:
                self.data_flag = False
            if pulse & CONTROL_CLEAR_POISON_FLAG:
                self.poison_flag = False
            if pulse & CONTROL_CLEAR_LOG_LOST:
                self.log_lost = False
            if pulse & CONTROL_REARM:
                self.rearm()
        self.control_pulses = []
        self.data_flag |= set_data
        self.poison_flag |= set_poison
        self.log_lost |= set_lost

        for name, value in self.counter_writes:
            self.counters[name] = value if self.config & CONFIG_COUNTER_LOAD else 0
        self.counter_writes = []

    # Lost updates waiting for a bank

    def lost_pending(self, now):
        banks = set()
        for la in self.lost:
            banks.add(hash_line(la)[0])
        if self.variant.pending_includes_limbo:
            for cycle, items in self.lost_limbo.items():
                for la in items:
                    banks.add(hash_line(la)[0])
        for cycle, items in self.t4_at.items():
            for _, line in items:
                if cycle >= now and line.invalidate:
                    banks.add(line.bank)
        for bank in self.banks:
            if any(line.invalidate for line in bank.queue):
                banks.add(bank.number)
            # an invalidation issued behind a clean line still counts until its own B2
            if any(issued.line.invalidate and issued.cycle + 2 > now for issued in bank.issued):
                banks.add(bank.number)
        return banks

    # Banks: queues, issue, B2

    def bank_stage(self, now):
        pending = self.lost_pending(now)
        epoch = self.epoch(now)
        for bank in self.banks:
            still = []
            for issued in bank.issued:
                if issued.cycle + 2 == now:
                    self.bank_decide(bank, issued, now, epoch, pending)
                if issued.cycle + 3 >= now:
                    still.append(issued)
            bank.issued = still
            bank.reserved = {c for c in bank.reserved if c >= now}

        arrivals = collections.defaultdict(list)
        for port, line in sorted(self.t4_at.pop(now, []), key=lambda item: item[0]):
            arrivals[line.bank].append((port, line))

        for bank in self.banks:
            start_length = len(bank.queue)
            issued_now = self.bank_issue(bank, now, pending)
            room = BANK_QUEUE_LINES - start_length
            if issued_now and self.variant.queue_room_sees_issue:
                room += 1
            for port, line in arrivals.get(bank.number, []):
                if room > 0:
                    bank.queue.append(line)
                    room -= 1
                    continue
                self.note("bank %d refuses la %09X from port %d%s" % (bank.number, line.la, port,
                                                                    " invalidation" if line.invalidate else ""))
                # QUEUE_FULL counts lines, so a refused invalidation only goes back to the lost-update queue
                if not line.invalidate:
                    self.counts_at[now + 1]["QUEUE_FULL"] += 1
                if line.invalidate or not line.all_clean():
                    self.lost_limbo[now + 1 + self.variant.lost_push_delay].append(line.la)

    def bank_issue(self, bank, now, pending):
        if not bank.queue or now in bank.reserved:
            return False
        head = bank.queue[0]
        for issued in bank.issued:
            if issued.line.index != head.index:
                continue
            if issued.line.may_write() and now <= issued.cycle + 2:
                return False
            if issued.line.may_write() and now == issued.cycle + 3 and self.variant.reserve_every_write_slot:
                return False
            if self.variant.clean_lines_hold and now <= issued.cycle + 2:
                return False
        bank.queue.pop(0)
        self.note("bank %d issue la %09X index %02X%s" % (bank.number, head.la, head.index,
                                                           " invalidation" if head.invalidate else ""))
        bank.issued.append(Issued(now, head, bank.number in pending, self.suspended))
        if head.may_write() and self.variant.reserve_every_write_slot:
            bank.reserved.add(now + 3)
        return True

    def bank_decide(self, bank, issued, now, epoch, pending):
        line = issued.line
        if self.variant.pending_at_issue:
            blocked = issued.pending or issued.suspended
        else:
            blocked = bank.number in pending or self.suspended
        stored = bank.array[line.index]
        counts, events, written = bank_operation(stored, line, epoch, not blocked)

        # Only a line that changed the stored word takes the port in the cycle after B2
        if written:
            bank.reserved.add(issued.cycle + 3)
        self.note("bank %d B2 la %09X %s blocked=%s %s" % (bank.number, line.la, line.classes(), blocked,
                                                          dict(counts)))
        self.counts_at[now + 1].update(counts)
        for log_class in events:
            self.bank_events_at[now + 1].append(Event(log_class, line.port, bank.number, line.la, line.txnid))

    # Tracker: T3, R1, T2, timeouts

    def tracker_stage(self, now):
        self.retire_stage(now)
        requests = self.r1_at.pop(now, [])
        beats = self.t2_at.pop(now, [])
        tick = self.tick(now)
        counts = self.counts_at[now + 1]
        lost = []
        dropped = []
        self.retired_copies = {}

        # Reclaim sees the halves present at the start of the cycle
        had_half = {number for number, entry in enumerate(self.tracker)
                    if entry is not None and not entry.no_half()}

        # Match beats against the entries live at the start of the cycle
        written = {}
        matched_keys = collections.defaultdict(set)
        for tap, beat in beats:
            kind = TAP_KIND[tap]
            cls = beat_class(tap, beat["opcode"], beat["resp"])
            match = None
            if cls is not None:
                for number, entry in enumerate(self.tracker):
                    if entry is None:
                        continue
                    for k, key in enumerate(entry.keys):
                        if key is not None and key.same(kind, beat["txnid"], beat["srcid"]):
                            match = (number, k)
            if match is None:
                counts["ORPHAN"] += 1
                continue
            number, k = match
            entry = self.tracker[number]
            half = (beat["dataid"] >> 1) & 1
            key = entry.keys[k]
            matched_keys[number].add(k)
            written.setdefault(number, []).append(tap)
            if not entry.takes(k, entry.halves[half]):
                continue
            entry.halves[half] = Half(half_class(cls, key.request_class), signature(beat["data"]),
                                      beat["poison"] & 0xF, k)

        completing = {}
        for number, taps in written.items():
            if self.tracker[number].complete():
                completing[number] = min(taps)

        # Request lookup
        req = next((r for source, r in requests if source == "req"), None)
        snp = next((r for source, r in requests if source == "snp"), None)

        # An entry that completes with a snoop or write second key that has halves still to write stays
        # for that key. req_ passes over its first key only where a beat of that key completed it.
        kept = {number for number in completing if self.tracker[number].second_left()}
        last_beat = {number for number in kept if 0 in matched_keys[number]}

        # The snoop's key hit wins an entry that req_ would attach to or reclaim
        snp_hit = self.key_hit(snp) if snp else None
        req_action = self.lookup(req, exclude=None, skip=snp_hit, kept=last_beat) if req else None
        snp_action = None

        # A snoop that would attach to the entry that req_ attaches to or replaces goes on without it
        if snp:
            target = req_action[1] if req_action and req_action[0] in ("attach", "replace") else None
            snp_action = self.lookup(snp, exclude=target)
            if req_action and req_action[0] == "alloc" and snp_action[0] == "alloc" and req.la == snp.la:
                snp_action = ("join", None)

        touched = set()
        attached = set()
        placed = []
        req_entry = None
        if req_action:
            req_entry = self.place(req, req_action, None, completing, counts, lost, dropped, touched, attached,
                                   had_half, skip=snp_hit, kept=kept)
            if req_entry is not None:
                placed.append((req, req_entry))
        if snp_action:
            if snp_action[0] == "join":
                if req_entry is not None:
                    self.tracker[req_entry].keys[1] = Key(SNOOP, snp.txnid, snp.srcid, SNOOP, frozenset())
                    attached.add(req_entry)
                    placed.append((snp, req_entry))
                else:
                    snp_action = self.lookup(snp, exclude=None)
            if snp_action[0] != "join":
                snp_entry = self.place(snp, snp_action, req_entry, completing, counts, lost, dropped, touched,
                                       attached, had_half, kept=kept)
                if snp_entry is not None:
                    placed.append((snp, snp_entry))

        # Retire completed entries
        # An entry whose snoop or write second key has halves still to write stays live for those halves
        for number, port in sorted(completing.items()):
            entry = self.retired_copy(number)
            self.note("entry %d completes on port %d la %09X" % (number, port, entry.la))
            if number not in touched:
                left = entry.second_left()
                if left:
                    self.tracker[number] = Entry.kept_for(entry.keys[1], entry.la, left)
                    self.tracker[number].split = entry.split
                    touched.add(number)
                    self.note("entry %d kept for %s halves %s" % (number, entry.keys[1].kind, sorted(left)))
                else:
                    self.tracker[number] = None
            self.retire(entry, port, now, counts)

        # Timeout of the lowest expired entry
        # An entry completed, replaced or attached to in this cycle does not expire in it
        for number, entry in enumerate(self.tracker):
            if entry is None or number in touched or number in completing or number in attached:
                continue
            snoop_expired = entry.pure_snoop() and entry.no_half() and entry.age >= 2
            if entry.age >= 3 or snoop_expired:
                counts["SNOOP_NO_DATA" if snoop_expired else "TIMEOUT"] += 1
                lost.append(entry.la)
                self.tracker[number] = None
                break

        self.mark_split(placed)

        if tick:
            for number, entry in enumerate(self.tracker):
                if entry is not None and number not in touched:
                    entry.age = min(entry.age + 1, 3)

        for la in lost:
            self.note("lost la %09X" % la)
            self.lost_limbo[now + self.variant.lost_push_delay].append(la)

        # Push the line of a dropped second key one cycle late. The line takes its retire port first,
        # so the bank stores it before the invalidation arrives.
        for la in dropped:
            self.note("lost la %09X" % la)
            self.lost_limbo[now + 1 + self.variant.lost_push_delay].append(la)

    def key_hit(self, request):
        for number, entry in enumerate(self.tracker):
            if entry is None:
                continue
            for key in entry.keys:
                if key is not None and key.same(request.kind, request.txnid, request.srcid):
                    return number
        return None

    # A key hit on the entry that req_ replaces is passed over, and so is a req_ hit on the first key
    # of an entry that a beat of that key completes while it stays for its second key
    def lookup(self, request, exclude, skip=None, kept=()):
        hit = self.key_hit(request)
        passed = request.kind != SNOOP and hit in kept and self.tracker[hit].first_key_is(request)
        if hit is not None and hit != exclude and not passed:
            return ("replace", hit)
        for number, entry in enumerate(self.tracker):
            if entry is None or entry.closed or entry.la != request.la or entry.keys[1] is not None:
                continue
            if request.kind == SNOOP and entry.keys[0].kind == SNOOP:
                continue
            if number == skip:
                continue
            if number == exclude:
                return ("alloc", None)
            return ("attach", number)
        return ("alloc", None)

    # Entries of one line can reach the bank in either order, so both retire with an unknown signature
    def mark_split(self, placed):
        for request, number in placed:
            entry = self.tracker[number]
            if entry is None:
                continue
            for other_number, other in enumerate(self.tracker):
                if other is None or other_number == number or other.la != request.la:
                    continue
                if request.kind == SNOOP and other.keys[0].kind == SNOOP:
                    continue
                self.note("entries %d and %d split la %09X" % (number, other_number, request.la))
                entry.split = True
                other.split = True

    def place(self, request, action, req_entry, completing, counts, lost, dropped, touched, attached, had_half,
              skip=None, kept=()):
        kind, number = action

        # A key hit replaces the whole entry, both keys. When that entry completes in the same
        # cycle its line still retires, and neither RETRIED nor a lost update is counted, unless
        # the hit on the first key drops a second key that the entry was to be kept for.
        if kind == "replace":
            entry = self.tracker[number]
            if number not in completing:
                counts["RETRIED"] += 1
                lost.append(entry.la)
            else:
                self.retired_copies[number] = entry
                if number in kept and entry.first_key_is(request):
                    self.note("entry %d drops its kept %s key" % (number, entry.keys[1].kind))
                    counts["RETRIED"] += 1
                    dropped.append(entry.la)
            self.tracker[number] = Entry.start(request)
            touched.add(number)
            return number
        if kind == "attach":
            entry = self.tracker[number]
            key = Key(request.kind, request.txnid, request.srcid, request.request_class, request.expect)
            # The entry kept for the new key starts with no age, like a new allocation
            if number in completing:
                self.retired_copies[number] = entry
                self.tracker[number] = Entry.kept_for(key, request.la)
                touched.add(number)
            else:
                entry.keys[1] = key
                attached.add(number)

                # A key that joins after data has arrived may complete the line with older data. A write key
                # does so only behind a snoop's half, which can be older than a line another snoop has stored.
                may_be_older = request.kind != WRITE or entry.keys[0].kind == SNOOP
                if may_be_older and not entry.no_half():
                    self.note("entry %d split by a %s key after data" % (number, request.kind))
                    entry.split = True
            return number
        free = [n for n, entry in enumerate(self.tracker) if entry is None and n != req_entry]
        if free:
            pick = free[0] if request.kind != SNOOP else free[-1]
            self.tracker[pick] = Entry.start(request)
            touched.add(pick)
            return pick
        reclaim = [n for n, entry in enumerate(self.tracker)
                   if entry is not None and n != req_entry and n not in touched
                   and n not in completing and entry.pure_snoop() and n not in had_half]

        # A snoop retry of the entry that req_ would reclaim takes it, and req_ is refused
        if reclaim and request.kind != SNOOP and reclaim[0] == skip:
            reclaim = []
        if reclaim:
            pick = reclaim[0] if request.kind != SNOOP else reclaim[-1]
            counts["SNOOP_NO_DATA"] += 1
            lost.append(self.tracker[pick].la)
            self.tracker[pick] = Entry.start(request)
            touched.add(pick)
            return pick
        counts["TRACKER_FULL"] += 1
        lost.append(request.la)
        return None

    def retired_copy(self, number):
        entry = self.retired_copies.pop(number, None)
        return entry if entry is not None else self.tracker[number]

    def retire(self, entry, port, now, counts):
        present = [h for h in entry.halves if h is not None]
        if present and all(h.half_class == CANCELLED for h in present):
            counts["CANCELLED"] += 1
            return
        halves = list(entry.halves)
        if entry.split:
            halves = [h if h is None or h.half_class == CANCELLED else dataclasses.replace(h, half_class=PARTIAL)
                      for h in halves]
        line = Line(entry.la, halves, entry.keys[0].txnid, port)
        self.t3_at[now + 1][port] = line

    def retire_stage(self, now):
        lines = self.t3_at.pop(now, {})
        for port in range(3):
            if port in lines:
                self.t4_at[now + 1].append((port, lines[port]))
        # One lost-update head a cycle, on the lowest idle port
        idle = [port for port in range(3) if port not in lines]
        for port in idle[:self.variant.lost_sends_per_cycle]:
            if not self.lost:
                break
            la = self.lost.popleft()
            self.lost_sent += 1
            self.t4_at[now + 1 + self.variant.invalidation_delay].append(
                (port, Line(la, [None, None], 0, port, invalidate=True)))

    # Lost-update queue pushes at the end of the cycle

    def lost_stage(self, now):
        arriving = self.lost_limbo.pop(now, [])
        sent = self.lost_sent
        self.lost_sent = 0
        for la in arriving:
            occupancy = len(self.lost) + (0 if self.variant.lost_room_sees_send else sent)
            if occupancy < LOST_ENTRIES:
                self.lost.append(la)
            else:
                self.count_later("LOST_OVERFLOW", now)
                self.suspended = True

    def count_later(self, name, now):
        self.counts_at[now + 1][name] += 1



# Stimulus driver with register accesses of a given length

class Driver:
    def __init__(self, model):
        self.model = model
        self.req = None
        self.snp = None
        self.beats = [None, None, None]

    @property
    def variant(self):
        return self.model.variant

    def tap_req(self, opcode, size, addr, txnid, srcid):
        self.req = (opcode, size, addr, txnid, srcid)

    def tap_snp(self, opcode, addr, txnid, srcid):
        self.snp = (opcode, addr, txnid, srcid)

    def tap_beat(self, tap, data, check, poison, txnid, srcid, dataid, opcode, resp):
        self.beats[tap] = dict(data=data, check=check, poison=poison, txnid=txnid, srcid=srcid,
                               dataid=dataid, opcode=opcode, resp=resp)

    def next_cycle(self):
        self.model.cycle(self.req, self.snp, tuple(self.beats))
        self.req = None
        self.snp = None
        self.beats = [None, None, None]

    def idle(self, cycles):
        self.model.idle(cycles)

    def reg_write(self, addr, data):
        self.model.idle(self.variant.write_before)
        self.model.write_register(addr, data)
        self.model.idle(self.variant.write_after)

    def reg_read(self, addr):
        self.model.idle(self.variant.read_before)
        value = self.model.read_register(addr)
        if (addr & 0xFFC) == REGISTERS["LOG1"]:
            self.model.pop_log()
        self.model.idle(self.variant.read_after)
        return value

    def flags(self):
        return int(self.model.data_flag), int(self.model.poison_flag)
