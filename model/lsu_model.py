from dataclasses import dataclass

# STATUS CODES
DONE = 0
REPLAY_MISS = 1
REPLAY_OVERLAP = 2
REPLAY_TLB_MISS = 3
REPLAY_FILL_FULL = 4
MISALIGNED_STORE = 5
PAGE_FAULT = 6

# L2 MESSAGES
READ_SHARED = 0
READ_MODIFIED = 1
WRITEBACK = 2
PROBE_ACK = 3
PROBE_ACK_DATA = 4
FILL_SHARED = 0
FILL_MODIFIED = 1

LQ_ID_BITS = 5
SQ_ID_BITS = 6
TLB_ENTRIES = 16
FILL_ENTRIES = 2
WAYS = 4
VA_MASK = (1 << 48) - 1
CROSS_CHECK_DW_MASK = (1 << 18) - 1   # PA[20:3]


def is_older(a, b, bits):
    """True when id a is older than id b (phase in the top bit)."""
    phase_bit = 1 << (bits - 1)
    index_mask = phase_bit - 1
    if (a & phase_bit) == (b & phase_bit):
        return (a & index_mask) < (b & index_mask)
    return (a & index_mask) >= (b & index_mask)


def oldest(ids, bits):
    best = None
    for candidate in ids:
        if best is None or is_older(candidate, best, bits):
            best = candidate
    return best


def line_of(pa):
    return pa >> 6


def dw_of(pa):
    return pa >> 3


def set_of(line):
    return line & 0x3F


def byte_mask(offset, size_bytes):
    return ((1 << size_bytes) - 1) << offset


@dataclass
class Operation:
    store: bool
    size: int                 # 0 byte, 1 half, 2 word, 3 doubleword
    base: int
    offset: int = 0           # 12-bit signed
    lq_id: int = 0
    sq_id: int = 0
    data: int = 0
    signed: bool = False

    @property
    def va(self):
        offset = self.offset & 0xFFF
        if offset & 0x800:
            offset -= 0x1000
        return (self.base + offset) & VA_MASK

    @property
    def size_bytes(self):
        return 1 << self.size


@dataclass
class Result:
    status: int
    data: int = 0
    fill_id: int = 0


@dataclass
class StoreEntry:
    sq_id: int
    dw: int
    mask: int                 # own bytes
    data: int                 # whole merged doubleword
    lq_id: int                # LQ id of the next load
    committed: bool = False
    flagged: bool = False

    @property
    def line(self):
        return self.dw >> 3

    @property
    def half(self):
        return self.dw & 1


@dataclass
class LoadRecord:
    lq_id: int
    pieces: list              # (dw, mask) read by the load
    flagged: bool = False


@dataclass
class TlbEntry:
    vpn: int
    ppn: int
    read_ok: bool
    write_ok: bool


@dataclass
class FillEntry:
    line: int
    modified: bool            # read for modified
    way: int = None           # way held shared by an upgrade


@dataclass
class CacheLine:
    line: int
    modified: bool = False
    dirty: bool = False


@dataclass
class ProbeAnswer:
    kind: int                 # PROBE_ACK or PROBE_ACK_DATA
    data: bytes = b""


class Memory:
    """Byte-addressed physical memory. Bytes never written read as a fixed pattern of their address."""

    def __init__(self):
        self.bytes = {}

    def read_byte(self, pa):
        if pa in self.bytes:
            return self.bytes[pa]
        return (pa * 0x9D + 0x3B) & 0xFF

    def write_byte(self, pa, value):
        self.bytes[pa] = value & 0xFF

    def read(self, pa, size_bytes):
        value = 0
        for i in range(size_bytes):
            value |= self.read_byte(pa + i) << (8 * i)
        return value

    def write(self, pa, size_bytes, value):
        for i in range(size_bytes):
            self.write_byte(pa + i, value >> (8 * i))

    def read_dw(self, dw):
        return self.read(dw << 3, 8)

    def write_dw(self, dw, value):
        self.write(dw << 3, 8, value)


class LsuModel:
    def __init__(self, sq_depth=16, memory=None):
        assert 12 <= sq_depth <= 24
        self.sq_depth = sq_depth
        self.memory = memory if memory is not None else Memory()
        self.tlb = []
        self.tlb_next = 0
        self.stores = {}          # SQ index -> StoreEntry
        self.loads = {}           # LQ index -> LoadRecord (executed, uncommitted)
        self.cache = [dict() for _ in range(64)]   # set -> way -> CacheLine
        self.lru = [list(range(WAYS)) for _ in range(64)]
        self.fills = [None] * FILL_ENTRIES
        self.l2_requests = []     # (type, id, line)
        self.oldest_ids = (0, 0)  # LQ and SQ ids after the last commits
        self.oldest_lines = {}    # set parity -> line missed by the oldest operation
        self.oldest_refused = False

    # MICRO-TLB

    def tlb_refill(self, vpn, ppn, read_ok=True, write_ok=True):
        entry = TlbEntry(vpn, ppn, read_ok, write_ok)
        for i, old in enumerate(self.tlb):
            if old.vpn == vpn:
                self.tlb[i] = entry
                return
        if len(self.tlb) < TLB_ENTRIES:
            self.tlb.append(entry)
            self.tlb_next = len(self.tlb) % TLB_ENTRIES
            return
        self.tlb[self.tlb_next] = entry
        self.tlb_next = (self.tlb_next + 1) % TLB_ENTRIES

    def tlb_invalidate(self):
        self.tlb = []
        self.tlb_next = 0

    def translate(self, va):
        for entry in self.tlb:
            if entry.vpn == va >> 12:
                return entry
        return None

    # CACHE STATE

    def find_line(self, line):
        for way, held in self.cache[set_of(line)].items():
            if held.line == line:
                return way, held
        return None, None

    def touch(self, line, way):
        order = self.lru[set_of(line)]
        order.remove(way)
        order.append(way)

    def preload(self, pa, modified=True):
        """Places the line of pa in the cache, as a fill would."""
        line = line_of(pa)
        way, held = self.find_line(line)
        if held is None:
            way = self.choose_victim(set_of(line))
            self.evict(set_of(line), way)
        self.cache[set_of(line)][way] = CacheLine(line, modified)
        self.touch(line, way)

    # ISSUE

    def issue(self, op):
        if op.store:
            return self.execute_store(op)
        return self.execute_load(op)

    def execute_load(self, op):
        va = op.va
        size = op.size_bytes
        first_dw_end = (va | 7) + 1
        passes = [(va, min(size, first_dw_end - va))]
        if passes[0][1] < size:
            passes.append((first_dw_end & VA_MASK, size - passes[0][1]))

        # Both passes run even when the first one fails, so each can start its own fill.
        value = 0
        pieces = []
        shift = 0
        failed = None
        for pass_va, pass_size in passes:
            result, pass_value, piece = self.load_pass(op, pass_va, pass_size)
            if result.status != DONE:
                if failed is None:
                    failed = result
                continue
            value |= pass_value << (8 * shift)
            shift += pass_size
            pieces.append(piece)
        if failed is not None:
            return failed

        if op.signed and op.size < 3 and value >> (8 * size - 1) & 1:
            value -= 1 << (8 * size)
        self.loads[op.lq_id & 0xF] = LoadRecord(op.lq_id, pieces)
        return Result(DONE, value & ((1 << 64) - 1))

    def load_pass(self, op, va, size):
        entry = self.translate(va)
        if entry is None:
            return Result(REPLAY_TLB_MISS), 0, None
        if not entry.read_ok:
            return Result(PAGE_FAULT), 0, None
        pa = (entry.ppn << 12) | (va & 0xFFF)
        self.note_oldest_access(op, line_of(pa))
        dw = dw_of(pa)
        mask = byte_mask(pa & 7, size)

        # forwarding
        source = None
        partial = False
        for store in self.stores_by_age(youngest_first=True):
            if store.dw != dw or store.flagged:
                continue
            if not is_older(store.sq_id, op.sq_id, SQ_ID_BITS):
                continue
            if not store.mask & mask:
                continue
            partial = store.mask & mask != mask
            source = store
            break

        # A tag miss starts a fill whatever the store queue decides.
        way, held = self.find_line(line_of(pa))
        missed = None
        if held is None:
            missed = self.miss(line_of(pa), modified=False, oldest=self.is_oldest(op))

        if partial:
            return Result(REPLAY_OVERLAP), 0, None
        if source is None:
            if missed is not None:
                return missed, 0, None
            self.touch(held.line, way)
            doubleword = self.memory.read_dw(dw)
        else:
            doubleword = source.data
        value = (doubleword >> (8 * (pa & 7))) & ((1 << (8 * size)) - 1)
        return Result(DONE), value, (dw, mask)

    def execute_store(self, op):
        va = op.va
        size = op.size_bytes
        if (va & 7) + size > 8:
            return Result(MISALIGNED_STORE)
        entry = self.translate(va)
        if entry is None:
            return Result(REPLAY_TLB_MISS)
        if not entry.write_ok:
            return Result(PAGE_FAULT)
        pa = (entry.ppn << 12) | (va & 0xFFF)
        line = line_of(pa)
        self.note_oldest_access(op, line)
        way, held = self.find_line(line)
        if held is None or not held.modified:
            return self.miss(line, modified=True, shared_way=way, oldest=self.is_oldest(op))
        self.touch(line, way)

        dw = dw_of(pa)
        mask = byte_mask(pa & 7, size)
        shifted = (op.data & ((1 << (8 * size)) - 1)) << (8 * (pa & 7))
        merged = self.merge(self.old_doubleword(dw, op.sq_id), shifted, mask)
        store = StoreEntry(op.sq_id, dw, mask, merged, op.lq_id)
        self.merge_into_younger(store)
        self.stores[op.sq_id & 0x1F] = store
        self.check_younger_loads(store)
        return Result(DONE)

    # STORE QUEUE

    def stores_by_age(self, youngest_first=False):
        entries = list(self.stores.values())
        ordered = []
        for store in entries:
            position = 0
            while position < len(ordered) and is_older(ordered[position].sq_id, store.sq_id, SQ_ID_BITS):
                position += 1
            ordered.insert(position, store)
        if youngest_first:
            ordered.reverse()
        return ordered

    @staticmethod
    def merge(old, new, mask):
        result = old
        for i in range(8):
            if mask >> i & 1:
                result &= ~(0xFF << (8 * i))
                result |= new & (0xFF << (8 * i))
        return result

    def old_doubleword(self, dw, sq_id):
        for store in self.stores_by_age(youngest_first=True):
            if store.dw == dw and not store.flagged and is_older(store.sq_id, sq_id, SQ_ID_BITS):
                return store.data
        return self.memory.read_dw(dw)

    def merge_into_younger(self, new_store):
        # A store that executes after younger stores to its doubleword gives them the bytes they do not own,
        # except bytes owned by a store in between, so every entry holds the doubleword as of its own place.
        blocked = 0
        for store in self.stores_by_age():
            if store.dw != new_store.dw or store.flagged:
                continue
            if not is_older(new_store.sq_id, store.sq_id, SQ_ID_BITS):
                continue
            writable = new_store.mask & ~store.mask & ~blocked
            store.data = self.merge(store.data, new_store.data, writable)
            blocked |= store.mask

    def commit_store(self, sq_id):
        store = self.stores[sq_id & 0x1F]
        assert store.sq_id == sq_id and not store.flagged
        store.committed = True
        if sq_id & 0x1F == self.sq_depth - 1:
            next_sq = (sq_id & 0x20) ^ 0x20
        else:
            next_sq = sq_id + 1
        self.oldest_committed(self.oldest_ids[0], next_sq)

    def drain(self, half):
        """Drains the oldest committed store of one half; returns its SQ index or None."""
        for store in self.stores_by_age():
            if store.half != half or not store.committed:
                continue
            self.memory.write_dw(store.dw, store.data)
            way, held = self.find_line(store.line)
            assert held is not None and held.modified, "committed store lost its line"
            held.dirty = True
            index = store.sq_id & 0x1F
            del self.stores[index]
            return index
        return None

    def drain_all(self):
        drained = []
        while True:
            step = [self.drain(0), self.drain(1)]
            step = [index for index in step if index is not None]
            if not step:
                return drained
            drained += step

    def drain_line(self, line):
        while any(store.committed and store.line == line for store in self.stores.values()):
            for half in (0, 1):
                if any(store.committed and store.line == line and store.half == half
                       for store in self.stores.values()):
                    self.drain(half)

    # LOAD QUEUE

    @staticmethod
    def first_of_two(load, index):
        return index == 0 and len(load.pieces) == 2

    def check_younger_loads(self, store):
        # The first doubleword of a two-pass load is compared on PA[20:3] only, so an alias flags it as well.
        for load in self.loads.values():
            if is_older(load.lq_id, store.lq_id, LQ_ID_BITS):
                continue
            for index, (dw, mask) in enumerate(load.pieces):
                compare = CROSS_CHECK_DW_MASK if self.first_of_two(load, index) else -1
                if (dw ^ store.dw) & compare == 0 and mask & store.mask:
                    load.flagged = True

    def commit_load(self, lq_id):
        load = self.loads.pop(lq_id & 0xF, None)
        assert load is None or load.lq_id == lq_id
        self.oldest_committed((lq_id + 1) & 0x1F, self.oldest_ids[1])

    # OLDEST OPERATION

    def is_oldest(self, op):
        return (op.lq_id, op.sq_id) == self.oldest_ids

    def note_oldest_access(self, op, line):
        # A line the oldest operation has accessed is no victim until the next commit.
        if self.is_oldest(op):
            self.oldest_lines[line & 1] = line

    def oldest_committed(self, lq_id, sq_id):
        self.oldest_ids = (lq_id, sq_id)
        self.oldest_lines = {}
        self.oldest_refused = False

    @property
    def violation(self):
        return oldest([load.lq_id for load in self.loads.values() if load.flagged], LQ_ID_BITS)

    @property
    def reissue(self):
        return oldest([store.sq_id for store in self.stores.values() if store.flagged], SQ_ID_BITS)

    # FLUSH

    def flush(self, lq_id, sq_id):
        for index, load in list(self.loads.items()):
            if not is_older(load.lq_id, lq_id, LQ_ID_BITS):
                del self.loads[index]
        for index, store in list(self.stores.items()):
            if not store.committed and not is_older(store.sq_id, sq_id, SQ_ID_BITS):
                del self.stores[index]

    # MISSES AND FILLS

    def miss(self, line, modified, shared_way=None, oldest=False):
        for entry_id, fill in enumerate(self.fills):
            if fill is not None and fill.line == line:
                return Result(REPLAY_MISS, fill_id=entry_id)
        free = [entry_id for entry_id, fill in enumerate(self.fills) if fill is None]
        # Once the oldest operation has found no entry free, younger misses leave one free for it until it
        # takes one.
        if free and (oldest or not self.oldest_refused or len(free) == FILL_ENTRIES):
            entry_id = free[0]
            if oldest:
                self.oldest_refused = False
            self.fills[entry_id] = FillEntry(line, modified, shared_way)
            kind = READ_MODIFIED if modified else READ_SHARED
            self.l2_requests.append((kind, entry_id, line))
            return Result(REPLAY_MISS, fill_id=entry_id)
        if oldest:
            self.oldest_refused = True
        return Result(REPLAY_FILL_FULL)

    def queued_stores(self, line_set, way):
        held = self.cache[line_set].get(way)
        if held is None:
            return []
        return [store for store in self.stores.values() if store.line == held.line and not store.flagged]

    def choose_victim(self, line_set):
        reserved = {fill.way for fill in self.fills if fill is not None and fill.way is not None}
        reserved |= {way for way, held in self.cache[line_set].items() if held.line in self.oldest_lines.values()}
        for way in range(WAYS):
            if way not in self.cache[line_set] and way not in reserved:
                return way
        candidates = [way for way in self.lru[line_set] if way not in reserved]
        for way in candidates:
            if not self.queued_stores(line_set, way):
                return way
        for way in candidates:
            if not any(store.committed for store in self.queued_stores(line_set, way)):
                return way
        return None

    def evict(self, line_set, way):
        held = self.cache[line_set].pop(way, None)
        if held is None:
            return
        self.surrender(held.line)
        if held.dirty:
            self.l2_requests.append((WRITEBACK, None, held.line))

    def surrender(self, line):
        for store in self.stores.values():
            if store.line == line and not store.committed:
                store.flagged = True
        for load in self.loads.values():
            for index, (dw, _) in enumerate(load.pieces):
                compare = CROSS_CHECK_DW_MASK >> 3 if self.first_of_two(load, index) else -1
                if ((dw >> 3) ^ line) & compare == 0:
                    load.flagged = True

    def fill(self, entry_id, fill_type):
        fill = self.fills[entry_id]
        assert fill is not None, "fill for an idle entry"
        assert fill_type == FILL_MODIFIED or not fill.modified, "read for modified answered shared"
        line_set = set_of(fill.line)
        way, held = self.find_line(fill.line)
        if held is None:
            way = fill.way if fill.way is not None and fill.way not in self.cache[line_set] else None
        if way is None:
            way = self.choose_victim(line_set)
            while way is None:
                # every way holds committed stores, which drain first
                for store in self.stores_by_age():
                    if store.committed and set_of(store.line) == line_set:
                        self.drain(store.half)
                        break
                way = self.choose_victim(line_set)
            self.evict(line_set, way)
        self.cache[line_set][way] = CacheLine(fill.line, fill_type == FILL_MODIFIED)
        self.touch(fill.line, way)
        self.fills[entry_id] = None

    # COHERENCE

    def probe(self, line):
        way, held = self.find_line(line)
        if held is None:
            return ProbeAnswer(PROBE_ACK)
        self.drain_line(line)
        self.surrender(line)
        del self.cache[set_of(line)][way]
        for fill in self.fills:
            if fill is not None and fill.line == line:
                fill.way = way
        if held.dirty:
            data = bytes(self.memory.read_byte((line << 6) + i) for i in range(64))
            return ProbeAnswer(PROBE_ACK_DATA, data)
        return ProbeAnswer(PROBE_ACK)

    def remote_write(self, pa, size_bytes, value):
        """Another core writes memory after it has probed this unit."""
        assert self.find_line(line_of(pa))[1] is None
        self.memory.write(pa, size_bytes, value)
