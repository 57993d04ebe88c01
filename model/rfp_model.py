#!/usr/bin/env python3
"""Fluorspar-RFP reference model: the probe function, the pipeline cycle model and test vectors."""

import argparse
import collections
import dataclasses
import random
import sys
from pathlib import Path

# sizes, as in rfp_pkg
FILTERS = 8
COLUMNS = 4
KEY_BITS = 64
SIDEBAND_BITS = 128
ROW_BITS = COLUMNS * KEY_BITS + SIDEBAND_BITS + FILTERS
SLICES = 4
BANKS = 8
BANK_ROWS = 256
BLOCK_BITS = 64
ADDR_BITS = 13
SIZE_BITS = 4
HASH_BITS = 37
POS_BITS = 6
WINDOW = 64
TAG_BITS = 6
H3_SEED = 0x9E3779B97F4A7C15

KEY_MASK = (1 << KEY_BITS) - 1
ADDR_MASK = (1 << ADDR_BITS) - 1
COUNTER_MASK = (1 << 32) - 1
BLOCKS = 1 << ADDR_BITS
DEPTHS = range(4, 11)


# H3 hash

def h3_matrix():
    state = H3_SEED
    rows = []
    for _ in range(HASH_BITS):
        state ^= (state << 13) & KEY_MASK
        state ^= state >> 7
        state ^= (state << 17) & KEY_MASK
        rows.append(state)
    return rows


H3_ROWS = h3_matrix()


def h3_hash_by_rows(key):
    return sum((((key & row).bit_count() & 1) << bit) for bit, row in enumerate(H3_ROWS))


def _byte_tables():
    # The hash is linear over GF(2), so a key's hash is the XOR of the hashes of its bytes.
    tables = []
    for index in range(KEY_BITS // 8):
        single = [h3_hash_by_rows(1 << (8 * index + bit)) for bit in range(8)]
        table = [0] * 256
        for value in range(1, 256):
            lowest = value & -value
            table[value] = table[value ^ lowest] ^ single[lowest.bit_length() - 1]
        tables.append(table)
    return tables


_HASH_TABLES = _byte_tables()


def h3_hash(key):
    value = 0
    for index, table in enumerate(_HASH_TABLES):
        value ^= table[(key >> (8 * index)) & 0xFF]
    return value


def positions(hash_value):
    return tuple((hash_value >> (13 + POS_BITS * index)) & 0x3F for index in range(4))


# descriptors and addresses

@dataclasses.dataclass(frozen=True)
class Descriptor:
    column: int = 0
    base: int = 0
    size_log2: int = 0

    @classmethod
    def from_register(cls, value):
        return cls(value & 0x3, (value >> 2) & ADDR_MASK, (value >> 15) & 0xF)

    def register(self):
        return (self.column & 0x3) | ((self.base & ADDR_MASK) << 2) | ((self.size_log2 & 0xF) << 15)

    @property
    def range_mask(self):
        return (1 << min(self.size_log2, ADDR_BITS)) - 1


def block_address(hash_value, filter_index, descriptor):
    mask = descriptor.range_mask
    return (descriptor.base & ~mask & ADDR_MASK) | (((hash_value & ADDR_MASK) ^ filter_index) & mask)


def split_block(block):
    return block & 0x3, (block >> 2) & 0x7, block >> 5


@dataclasses.dataclass(frozen=True)
class Row:
    keys: tuple
    sideband: int = 0
    mask: int = 0

    def pack(self):
        value = 0
        for column, key in enumerate(self.keys):
            value |= (key & KEY_MASK) << (KEY_BITS * column)
        value |= self.sideband << (COLUMNS * KEY_BITS)
        value |= self.mask << (COLUMNS * KEY_BITS + SIDEBAND_BITS)
        return value

    @classmethod
    def unpack(cls, value):
        keys = tuple((value >> (KEY_BITS * column)) & KEY_MASK for column in range(COLUMNS))
        sideband = (value >> (COLUMNS * KEY_BITS)) & ((1 << SIDEBAND_BITS) - 1)
        mask = (value >> (COLUMNS * KEY_BITS + SIDEBAND_BITS)) & 0xFF
        return cls(keys, sideband, mask)


@dataclasses.dataclass(frozen=True)
class Probe:
    filter: int
    block: int
    positions: tuple


def row_probes(row, descriptors):
    hashes = [h3_hash(key) for key in row.keys]
    probes = []
    for filter_index in range(FILTERS):
        if row.mask >> filter_index & 1:
            descriptor = descriptors[filter_index]
            hash_value = hashes[descriptor.column]
            probes.append(Probe(filter_index, block_address(hash_value, filter_index, descriptor),
                                positions(hash_value)))
    return probes


def bits_set(word, bit_positions):
    return all(word >> position & 1 for position in bit_positions)


@dataclasses.dataclass(frozen=True)
class Result:
    sideband: int
    passed: bool
    hit: int


def row_result(row, hit):
    # res_pass compares against the row's own mask, so an inactive filter never fails a row.
    return Result(row.sideband, (hit & row.mask) == row.mask, hit & row.mask)


# filter memory

class UnknownBlock(Exception):
    pass


class FilterMemory:
    def __init__(self):
        self.blocks = {}

    def install(self, address, contents):
        if not 0 <= address < BLOCKS:
            raise ValueError(f"block address 0x{address:x} out of range")
        self.blocks[address] = contents & ((1 << BLOCK_BITS) - 1)

    def read(self, address):
        if address not in self.blocks:
            raise UnknownBlock(f"block 0x{address:04x} was never installed")
        return self.blocks[address]


# functional model

REG_CTRL = 0x000
REG_STATUS = 0x004
REG_ROWS = 0x008
REG_CONFIG = 0x00C
REG_DESC = 0x020
REG_PROBES = 0x040


class Counters:
    def __init__(self):
        self.clear()

    def clear(self):
        self.rows = 0
        self.probes = [0] * FILTERS
        self.hits = [0] * FILTERS

    def count(self, mask, hit):
        self.rows = (self.rows + 1) & COUNTER_MASK
        for filter_index in range(FILTERS):
            self.probes[filter_index] = (self.probes[filter_index] + (mask >> filter_index & 1)) & COUNTER_MASK
            self.hits[filter_index] = (self.hits[filter_index] + (hit >> filter_index & 1)) & COUNTER_MASK


class FunctionalModel:
    def __init__(self, depth=8, memory=None):
        self.depth = depth
        self.descriptors = [Descriptor()] * FILTERS
        self.memory = memory if memory is not None else FilterMemory()
        self.counters = Counters()
        self.count_enable = True

    def install(self, address, contents):
        self.memory.install(address, contents)

    def write_register(self, address, value):
        address &= 0xFFC
        if address == REG_CTRL:
            self.count_enable = bool(value & 1)
            if value & 2:
                self.counters.clear()
        elif REG_DESC <= address < REG_DESC + 4 * FILTERS:
            self.descriptors[(address - REG_DESC) // 4] = Descriptor.from_register(value)

    def read_register(self, address):
        address &= 0xFFC
        if address == REG_CTRL:
            return int(self.count_enable)
        if address == REG_STATUS:
            return 0x2
        if address == REG_ROWS:
            return self.counters.rows
        if address == REG_CONFIG:
            return self.depth
        if REG_DESC <= address < REG_DESC + 4 * FILTERS:
            return self.descriptors[(address - REG_DESC) // 4].register()
        if REG_PROBES <= address < REG_PROBES + 8 * FILTERS:
            filter_index, offset = divmod(address - REG_PROBES, 8)
            return (self.counters.probes if offset == 0 else self.counters.hits)[filter_index]
        return 0

    def probe(self, row):
        hit = 0
        for probe in row_probes(row, self.descriptors):
            if bits_set(self.memory.read(probe.block), probe.positions):
                hit |= 1 << probe.filter
        result = row_result(row, hit)
        if self.count_enable:
            self.counters.count(row.mask, result.hit)
        return result


# cycle model

@dataclasses.dataclass
class RowInFlight:
    row: object
    accept_cycle: int
    probes: dict
    tag: int = -1
    unsent: list = dataclasses.field(default_factory=list)
    dispatch_cycles: int = 0


@dataclasses.dataclass
class QueueEntry:
    lane: int
    block: int
    positions: tuple
    tag: int


@dataclasses.dataclass
class WindowEntry:
    flight: object
    mask: int
    pending: int
    hits: int
    alloc_cycle: int


@dataclasses.dataclass
class Released:
    result: Result
    row: object
    accept_cycle: int
    release_cycle: int
    valid_cycle: int = -1


class CycleModel:
    """The plan's pipeline, one call of step() per clk cycle.

    Cycle numbers in the comments follow the plan's table, counted from the
    edge that takes a row.
    """

    def __init__(self, descriptors, memory, depth=8, loop=4):
        if depth not in DEPTHS:
            raise ValueError(f"queue depth {depth} is outside 4 to 10")
        if loop < 3:
            raise ValueError("the credit loop is at least three cycles")
        self.descriptors = list(descriptors)
        self.memory = memory
        self.depth = depth
        self.loop = loop
        self.cycle = 0
        self.counters = Counters()

        # elastic stages: port, row, hash and probe registers, each with its skid
        self.stages = [collections.deque() for _ in range(4)]

        # dispatch
        self.credits = [depth] * (SLICES * BANKS)
        self.credit_returns = collections.defaultdict(lambda: [0] * (SLICES * BANKS))
        self.dispatch_register = []

        # slices
        self.queues = [[] for _ in range(SLICES * BANKS)]
        self.priority = [[0] * FILTERS for _ in range(SLICES)]
        self.install_turn = [False] * (SLICES * BANKS)
        self.install_register = [None] * SLICES
        self.wr_done = [False] * SLICES
        self.slice_busy = [False] * SLICES
        self.lane_results = collections.defaultdict(list)

        # install port, and whether an install was in flight since the last STATUS sample
        self.install_port = None
        self.install_skid = collections.deque()
        self.ins_seen = False

        # window and result output
        self.window = collections.deque()
        self.by_tag = {}
        self.next_tag = 0
        self.output = None
        self.skid = None
        self.skid_free = True

        self.max_queue = 0

    @staticmethod
    def bank_index(block):
        slice_index, bank, _ = split_block(block)
        return slice_index * BANKS + bank

    def ins_ready(self):
        return (self.install_port is not None) + len(self.install_skid) <= 2

    def ins_busy(self):
        return self.install_port is not None or bool(self.install_skid) or any(self.slice_busy)

    def read_status_ins_busy(self):
        """STATUS.ins_busy for a read that the core samples in this cycle."""
        value = self.ins_seen or self.ins_busy()
        self.ins_seen = False
        return value

    def idle(self):
        return not self.window and not any(self.stages)

    def step(self, row=None, install=None, res_ready=True):
        """Run one cycle. row and install are the offered transfers (or None).

        Returns (row_taken, install_taken, transferred Released or None).
        """
        cycle = self.cycle
        self.ins_seen = self.ins_seen or self.ins_busy()

        # registered readies
        ready = [len(stage) <= 1 for stage in self.stages]
        skid_ready = len(self.install_skid) <= 1
        window_room = len(self.window) < WINDOW
        row_taken = row is not None and ready[0]
        install_taken = install is not None and self.ins_ready()

        # result port
        transferred = self.output if (self.output is not None and res_ready) else None

        # retire check
        release = None
        if self.window and self.skid_free:
            head = self.window[0]
            if cycle >= head.alloc_cycle + 2 and head.pending == 0:
                release = head

        # bank arbiters and grant stage (cycle 6)
        pops = []
        writes = []
        for slice_index in range(SLICES):
            install_here = self.install_register[slice_index]
            requests = [[] for _ in range(FILTERS)]
            for bank in range(BANKS):
                index = slice_index * BANKS + bank
                head = self.queues[index][0] if self.queues[index] else None
                wants_install = install_here is not None and install_here[1] == bank
                if wants_install and (head is None or self.install_turn[index]):
                    writes.append((slice_index, install_here))
                    if head is not None:
                        self.install_turn[index] = False
                    continue
                if head is not None:
                    requests[head.lane].append(bank)
            for lane in range(FILTERS):
                if not requests[lane]:
                    continue
                start = self.priority[slice_index][lane]
                bank = min(requests[lane], key=lambda candidate: (candidate - start) % BANKS)
                self.priority[slice_index][lane] = (bank + 1) % BANKS
                index = slice_index * BANKS + bank
                if install_here is not None and install_here[1] == bank:
                    self.install_turn[index] = True
                pops.append(index)

        # dispatch decision (cycle 4)
        sends = []
        if self.stages[3]:
            flight = self.stages[3][0]
            flight.dispatch_cycles += 1
            rank = collections.Counter()
            still = []
            for lane in flight.unsent:
                index = self.bank_index(flight.probes[lane].block)
                if rank[index] < self.credits[index]:
                    sends.append((index, rank[index], lane, flight))
                else:
                    still.append(lane)
                rank[index] += 1
            flight.unsent = still

        # install head to its slice
        install_send = None
        if self.install_skid:
            address, contents = self.install_skid[0]
            slice_index, bank, bank_row = split_block(address)
            if not self.slice_busy[slice_index]:
                install_send = (slice_index, (address, bank, bank_row, contents))

        # edge: result output
        if transferred is not None:
            self.output = None
        if self.output is None:
            self.output, self.skid = self.skid, None
        if release is not None:
            entry = self.window.popleft()
            del self.by_tag[entry.flight.tag]
            result = Result(entry.flight.row.sideband, entry.hits == entry.mask, entry.hits)
            self.counters.count(entry.mask, entry.hits)
            released = Released(result, entry.flight.row, entry.flight.accept_cycle, cycle)
            if self.output is None:
                self.output = released
            else:
                assert self.skid is None, "result skid overrun"
                self.skid = released
        if self.output is not None and self.output.valid_cycle < 0:
            self.output.valid_cycle = cycle + 1
        self.skid_free = self.skid is None

        # edge: window updates from the result lanes (cycle 8)
        per_filter = collections.Counter()
        for tag, lane, hit in self.lane_results.pop(cycle, []):
            per_filter[lane] += 1
            entry = self.by_tag[tag]
            assert entry.pending >> lane & 1, "result for a lane that is not pending"
            entry.pending &= ~(1 << lane)
            entry.hits |= int(hit) << lane
        assert all(count <= SLICES for count in per_filter.values())

        # edge: SRAM reads and writes, queue pops and pushes
        for index in pops:
            entry = self.queues[index].pop(0)
            hit = bits_set(self.memory.read(entry.block), entry.positions)
            self.lane_results[cycle + 2].append((entry.tag, entry.lane, hit))
            self.credit_returns[cycle + self.loop - 3][index] += 1
        for slice_index, (address, _, _, contents) in writes:
            self.memory.install(address, contents)
            self.install_register[slice_index] = None
        for slice_index in range(SLICES):
            if self.wr_done[slice_index]:
                self.slice_busy[slice_index] = False
            self.wr_done[slice_index] = False
        for slice_index, _ in writes:
            self.wr_done[slice_index] = True
        pushed = collections.Counter()
        for index, rank, lane, flight in sorted(self.dispatch_register, key=lambda send: (send[0], send[1])):
            # the slice writes at tail plus rank, with the tail taken after this edge's pop
            assert rank == pushed[index], "ranks to one bank are not contiguous"
            pushed[index] += 1
            queue = self.queues[index]
            queue.append(QueueEntry(lane, flight.probes[lane].block, flight.probes[lane].positions, flight.tag))
            assert len(queue) <= self.depth, "bank queue overflow"
            self.max_queue = max(self.max_queue, len(queue))
        self.dispatch_register = sends

        # edge: credits
        for index, _, _, _ in sends:
            self.credits[index] -= 1
        returned = self.credit_returns.pop(cycle, None)
        if returned is not None:
            for index, count in enumerate(returned):
                self.credits[index] += count
                assert self.credits[index] <= self.depth, "credit counter above the queue depth"

        # edge: installs
        if install_send is not None:
            slice_index, write = install_send
            self.install_skid.popleft()
            self.install_register[slice_index] = write
            self.slice_busy[slice_index] = True
        if self.install_port is not None and skid_ready:
            self.install_skid.append(self.install_port)
            self.install_port = None
        if install_taken:
            assert self.install_port is None
            self.install_port = install

        # edge: elastic stages, downstream first
        if self.stages[3] and not self.stages[3][0].unsent:
            self.stages[3].popleft()
        for stage in (2, 1):
            if self.stages[stage] and ready[stage + 1]:
                self.stages[stage + 1].append(self.stages[stage].popleft())
        if self.stages[0] and ready[1] and window_room:
            flight = self.stages[0].popleft()
            flight.tag = self.next_tag
            self.next_tag = (self.next_tag + 1) % WINDOW
            entry = WindowEntry(flight, flight.row.mask, flight.row.mask, 0, cycle)
            self.window.append(entry)
            self.by_tag[flight.tag] = entry
            self.stages[1].append(flight)
        if row_taken:
            probes = {probe.filter: probe for probe in row_probes(row, self.descriptors)}
            self.stages[0].append(RowInFlight(row, cycle, probes, unsent=sorted(probes)))

        self.cycle += 1
        return row_taken, install_taken, transferred


def run_cycle_model(model, rows, installs=(), res_ready=None, row_valid=None, limit=200000):
    """Offer the installs, read STATUS in every cycle after the last one until ins_busy reads 0,
    then offer the rows.

    res_ready and row_valid are functions of the cycle number. A row once
    offered stays offered until it is taken. Returns the transferred results
    in order.
    """
    res_ready = res_ready or (lambda cycle: True)
    row_valid = row_valid or (lambda cycle: True)
    installs = collections.deque(installs)
    rows = list(rows)
    next_row = 0
    holding = False
    results = []
    settled = False
    while len(results) < len(rows) or installs or not settled:
        if model.cycle > limit:
            raise RuntimeError(f"cycle model did not finish within {limit} cycles")
        install = installs[0] if installs else None
        if not installs and not settled:
            settled = not model.read_status_ins_busy()
        row = None
        if settled and next_row < len(rows):
            if holding or row_valid(model.cycle):
                row = rows[next_row]
                holding = True
        row_taken, install_taken, transferred = model.step(row, install, res_ready(model.cycle))
        if install_taken:
            installs.popleft()
        if row_taken:
            next_row += 1
            holding = False
        if transferred is not None:
            results.append(transferred)
    return results


# throughput and latency

def workload_descriptors(size_log2=7):
    # two filters on each column, aligned ranges of one size at distinct bases
    return [Descriptor(filter_index // 2, filter_index << size_log2, size_log2) for filter_index in range(FILTERS)]


def random_memory(rng, descriptors):
    memory = FilterMemory()
    for descriptor in descriptors:
        low = descriptor.base & ~descriptor.range_mask & ADDR_MASK
        for address in range(low, low + descriptor.range_mask + 1):
            if address not in memory.blocks:
                memory.install(address, rng.getrandbits(BLOCK_BITS))
    return memory


def random_row(rng, mask=0xFF):
    return Row(tuple(rng.getrandbits(KEY_BITS) for _ in range(COLUMNS)), rng.getrandbits(SIDEBAND_BITS), mask)


def measure_throughput(depth, loop=4, cycles=20000, warmup=2000, seed=1, size_log2=7):
    """Rows released per 1,000 cycles, rows offered every cycle and res_ready high."""
    rng = random.Random(seed)
    descriptors = workload_descriptors(size_log2)
    model = CycleModel(descriptors, random_memory(rng, descriptors), depth, loop)
    row = random_row(rng)
    start = None
    for cycle in range(warmup + cycles):
        if cycle == warmup:
            start = model.counters.rows
        row_taken, _, _ = model.step(row, None, True)
        if row_taken:
            row = random_row(rng)
    return (model.counters.rows - start) * 1000 / cycles, model


def conflict_free_latency(depth=8, loop=4):
    """Cycles from the edge that takes one row into an idle unit to its res_valid."""
    descriptors = [Descriptor(filter_index % COLUMNS, filter_index, 0) for filter_index in range(FILTERS)]
    memory = FilterMemory()
    for filter_index in range(FILTERS):
        memory.install(filter_index, 0)
    model = CycleModel(descriptors, memory, depth, loop)
    results = run_cycle_model(model, [Row((0, 0, 0, 0), 0x5A, 0xFF)])
    return results[0].valid_cycle - results[0].accept_cycle, results[0]


# test vectors

VECTOR_FILES = ("desc.hex", "install.hex", "rows.hex", "results.hex", "summary.hex")


def vector_descriptors():
    # every size class the rule has: single block, small and mid ranges, the whole memory, above 13
    return [
        Descriptor(0, 0x0123, 6),
        Descriptor(0, 0x0A5A, 8),
        Descriptor(1, 0x1777, 0),
        Descriptor(2, 0x1000, 10),
        Descriptor(1, 0x0ABC, 13),
        Descriptor(3, 0x1E0F, 15),
        Descriptor(2, 0x0333, 4),
        Descriptor(3, 0x15F5, 5),
    ]


def _vector_rows(rng, count):
    ones = KEY_MASK
    rows = []
    repeated = [rng.getrandbits(KEY_BITS) for _ in range(4)]
    masks = [0x00, 0xFF, 0x01, 0x03, 0x80, 0x0F, 0xF0, 0x55, 0xAA]
    while len(rows) < count:
        kind = len(rows) % 10
        if kind == 0:
            keys = (0, 0, 0, 0)
        elif kind == 1:
            keys = (1, ones, 1, ones)
        elif kind == 2:
            keys = tuple(rng.choice(repeated) for _ in range(COLUMNS))
        elif kind == 3:
            key = rng.getrandbits(KEY_BITS)
            keys = (key, key, key, key)
        else:
            keys = tuple(rng.getrandbits(KEY_BITS) for _ in range(COLUMNS))
        mask = rng.choice(masks) if rng.random() < 0.5 else rng.getrandbits(FILTERS)
        sideband = (len(rows) << 112) | rng.getrandbits(112)
        rows.append(Row(keys, sideband, mask))
    return rows


def build_vectors(seed=1, count=300):
    """Descriptors, installs and rows, with the expected results and counters."""
    rng = random.Random(seed)
    descriptors = vector_descriptors()
    rows = _vector_rows(rng, count - 2)

    # Rows A (mask 0x01) and B (mask 0x03) share keys, filter 0 must hit and filter 1 miss.
    pair_keys = tuple(rng.getrandbits(KEY_BITS) for _ in range(COLUMNS))
    pair_at = count // 2
    rows[pair_at:pair_at] = [Row(pair_keys, 0xA << 124 | pair_at, 0x01), Row(pair_keys, 0xB << 124 | pair_at + 1, 0x03)]

    # Each probe is meant to hit or miss, and a block holds the bits of the probes meant to hit.
    contents = {}
    for index, row in enumerate(rows):
        all_hit = rng.random() < 0.15
        for probe in row_probes(row, descriptors):
            wanted = all_hit or rng.random() < 0.6
            if index == pair_at + 1 and probe.filter == 1:
                wanted = False
            if index in (pair_at, pair_at + 1) and probe.filter == 0:
                wanted = True
            contents.setdefault(probe.block, 0)
            if wanted:
                for position in probe.positions:
                    contents[probe.block] |= 1 << position
    for block in contents:
        for _ in range(2):
            contents[block] |= 1 << rng.randrange(BLOCK_BITS)

    # Some blocks are installed twice, so the later install must stand.
    installs = []
    blocks = sorted(contents)
    rng.shuffle(blocks)
    for block in blocks[: len(blocks) // 10]:
        installs.append((block, ~contents[block] & ((1 << BLOCK_BITS) - 1)))
    installs += [(block, contents[block]) for block in blocks]

    model = FunctionalModel()
    for register, descriptor in enumerate(descriptors):
        model.write_register(REG_DESC + 4 * register, descriptor.register())
    for address, block in installs:
        model.install(address, block)
    results = [model.probe(row) for row in rows]
    pair = results[pair_at:pair_at + 2]
    if not (pair[0].passed and pair[0].hit == 0x01 and not pair[1].passed and pair[1].hit == 0x01):
        raise RuntimeError(f"seed {seed} gives no mixed-mask pair, choose another seed")
    return descriptors, installs, rows, results, model.counters


def write_vectors(directory, seed=1, count=300, command=None):
    descriptors, installs, rows, results, counters = build_vectors(seed, count)
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    command = command or f"python3 model/rfp_model.py vectors --seed {seed} --rows {count} --out {directory}"
    header = f"// generated by {command}, do not edit\n"
    summary = [len(installs), len(rows), counters.rows] + counters.probes + counters.hits
    contents = {
        "desc.hex": [f"{descriptor.register():08x}" for descriptor in descriptors],
        "install.hex": [f"{address << 64 | block:020x}" for address, block in installs],
        "rows.hex": [f"{row.pack():098x}" for row in rows],
        "results.hex": [f"{int(result.passed) << 136 | result.hit << 128 | result.sideband:036x}" for result in results],
        "summary.hex": [f"{value:08x}" for value in summary],
    }
    for name in VECTOR_FILES:
        (directory / name).write_text(header + "\n".join(contents[name]) + "\n")
    return descriptors, installs, rows, results, counters


# command line

def main(argv=None):
    parser = argparse.ArgumentParser(prog="rfp_model.py", description="Fluorspar-RFP reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    hash_command = commands.add_parser("hash", help="H3 hash, positions and block addresses of keys")
    hash_command.add_argument("keys", nargs="+", type=lambda text: int(text, 0))
    hash_command.add_argument("--desc", type=lambda text: int(text, 0), action="append", default=[],
                              help="DESC register value, repeat for filters 0, 1, ...")

    throughput = commands.add_parser("throughput", help="rows per 1,000 cycles on the throughput workload")
    throughput.add_argument("--depth", type=int, nargs="+", default=list(DEPTHS))
    throughput.add_argument("--loop", type=int, default=4, help="credit loop in cycles (plan: 4)")
    throughput.add_argument("--cycles", type=int, default=20000, help="measured window")
    throughput.add_argument("--warmup", type=int, default=2000)
    throughput.add_argument("--seed", type=int, default=1)
    throughput.add_argument("--size-log2", type=int, default=7, help="size of every filter range")

    latency = commands.add_parser("latency", help="latency of one row that meets no conflict")
    latency.add_argument("--depth", type=int, default=8)
    latency.add_argument("--loop", type=int, default=4)

    vectors = commands.add_parser("vectors", help="directed stimulus and expected results for the testbench")
    vectors.add_argument("--out", default="tests/cases")
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--rows", type=int, default=300)

    args = parser.parse_args(argv)

    if args.command == "hash":
        descriptors = [Descriptor.from_register(value) for value in args.desc]
        for key in args.keys:
            hash_value = h3_hash(key)
            line = f"key 0x{key:016x} hash 0x{hash_value:010x} positions {positions(hash_value)}"
            for filter_index, descriptor in enumerate(descriptors):
                block = block_address(hash_value, filter_index, descriptor)
                line += f" f{filter_index} 0x{block:04x}"
            print(line)
    elif args.command == "throughput":
        print(f"loop {args.loop}, seed {args.seed}, {args.cycles} cycles after {args.warmup}, "
              f"ranges of {1 << args.size_log2} blocks")
        for depth in args.depth:
            rate, model = measure_throughput(depth, args.loop, args.cycles, args.warmup, args.seed, args.size_log2)
            print(f"depth {depth}: {rate:.1f} rows per 1000 cycles")
    elif args.command == "latency":
        cycles, _ = conflict_free_latency(args.depth, args.loop)
        print(f"latency {cycles} cycles from the accepting edge to res_valid")
    elif args.command == "vectors":
        _, installs, rows, results, _ = write_vectors(args.out, args.seed, args.rows)
        passed = sum(result.passed for result in results)
        print(f"{len(installs)} installs, {len(rows)} rows, {passed} pass, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
