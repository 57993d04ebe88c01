"""Tests of the reference model itself."""

import random
import re
import sys
from pathlib import Path

import pytest

MODEL_DIR = Path(__file__).resolve().parent
REPO = MODEL_DIR.parent
sys.path.insert(0, str(MODEL_DIR))

import rfp_model as model  # noqa: E402

ONES = (1 << 64) - 1


# hash

def test_matrix_rows():
    assert model.H3_ROWS[0] == 0xDC1B77AE0BF34DAD
    assert model.H3_ROWS[1] == 0x64F0EEB9026E6076
    assert model.H3_ROWS[2] == 0x7B07CE91E5906136
    assert model.H3_ROWS[36] == 0x7AC78FB373FFBFF6
    assert len(model.H3_ROWS) == 37


@pytest.mark.parametrize("key, expected", [
    (0x0123456789ABCDEF, 0x3DD6B02FB),
    (1, 0x4FD3EDD61),
    (ONES, 0x838884B26),
    (0, 0),
])
def test_worked_example_hashes(key, expected):
    assert model.h3_hash(key) == expected
    assert model.h3_hash_by_rows(key) == expected


def test_byte_tables_match_matrix():
    rng = random.Random(7)
    for _ in range(500):
        key = rng.getrandbits(64)
        assert model.h3_hash(key) == model.h3_hash_by_rows(key)


# addresses

def test_worked_example_block():
    hash_value = model.h3_hash(0x0123456789ABCDEF)
    assert hash_value & 0x1FFF == 0x2FB
    assert model.positions(hash_value) == (24, 45, 46, 7)
    block = model.block_address(hash_value, 3, model.Descriptor(0, 0x1000, 10))
    assert block == 0x12F8
    assert model.split_block(block) == (0, 6, 0x97)


def test_block_rule_sizes():
    hash_value = 0x1ABCD
    assert model.block_address(hash_value, 5, model.Descriptor(0, 0x1777, 0)) == 0x1777
    assert model.block_address(hash_value, 5, model.Descriptor(0, 0x1777, 4)) == 0x1770 | (0xD ^ 5)
    whole = model.block_address(hash_value, 5, model.Descriptor(0, 0x1777, 13))
    assert whole == (hash_value & 0x1FFF) ^ 5
    for size_log2 in (14, 15):
        assert model.block_address(hash_value, 5, model.Descriptor(0, 0x1777, size_log2)) == whole


def test_block_stays_in_owned_range():
    rng = random.Random(3)
    for _ in range(2000):
        hash_value = rng.getrandbits(37)
        filter_index = rng.randrange(8)
        descriptor = model.Descriptor(rng.randrange(4), rng.getrandbits(13), rng.randrange(16))
        size_log2 = min(descriptor.size_log2, 13)
        block = model.block_address(hash_value, filter_index, descriptor)
        assert block >> size_log2 == descriptor.base >> size_log2
        assert (block ^ hash_value ^ filter_index) & ((1 << size_log2) - 1) == 0


def test_descriptor_register_fields():
    value = 2 | (0x1ABC << 2) | (11 << 15)
    assert model.Descriptor.from_register(value) == model.Descriptor(2, 0x1ABC, 11)
    assert model.Descriptor(2, 0x1ABC, 11).register() == value


def test_row_data_layout():
    row = model.Row((1, 2, 3, 4), 0x55 << 120, 0x81)
    packed = row.pack()
    assert packed & ONES == 1
    assert packed >> 192 & ONES == 4
    assert packed >> 376 & 0xFF == 0x55
    assert packed >> 384 == 0x81
    assert model.Row.unpack(packed) == row


# row results

def _one_filter_pair():
    # filter 0 and filter 1 on one column, each with a single block
    functional = model.FunctionalModel()
    functional.write_register(model.REG_DESC + 0, model.Descriptor(0, 0x0100, 0).register())
    functional.write_register(model.REG_DESC + 4, model.Descriptor(0, 0x0200, 0).register())
    key = 0x0123456789ABCDEF
    bits = sum(1 << position for position in model.positions(model.h3_hash(key)))
    functional.install(0x0100, bits)
    functional.install(0x0200, bits & ~(1 << 7))
    return functional, key


def test_mixed_masks():
    functional, key = _one_filter_pair()
    first = functional.probe(model.Row((key, 0, 0, 0), 0xA, 0x01))
    second = functional.probe(model.Row((key, 0, 0, 0), 0xB, 0x03))
    assert (first.passed, first.hit, first.sideband) == (True, 0x01, 0xA)
    assert (second.passed, second.hit, second.sideband) == (False, 0x01, 0xB)


def test_empty_mask_passes():
    functional = model.FunctionalModel()
    result = functional.probe(model.Row((5, 6, 7, 8), 0x1234, 0x00))
    assert (result.passed, result.hit, result.sideband) == (True, 0, 0x1234)


def test_install_replaces_block():
    functional, key = _one_filter_pair()
    assert not functional.probe(model.Row((key, 0, 0, 0), 0, 0x02)).passed
    functional.install(0x0200, ONES)
    assert functional.probe(model.Row((key, 0, 0, 0), 0, 0x02)).passed


def test_uninstalled_block_is_unknown():
    functional = model.FunctionalModel()
    with pytest.raises(model.UnknownBlock):
        functional.probe(model.Row((1, 1, 1, 1), 0, 0x01))


def test_counters():
    functional, key = _one_filter_pair()
    functional.probe(model.Row((key, 0, 0, 0), 0, 0x01))
    functional.probe(model.Row((key, 0, 0, 0), 0, 0x03))
    functional.probe(model.Row((key, 0, 0, 0), 0, 0x00))
    assert functional.read_register(model.REG_ROWS) == 3
    assert functional.read_register(model.REG_PROBES + 0) == 2
    assert functional.read_register(model.REG_PROBES + 4) == 2
    assert functional.read_register(model.REG_PROBES + 8) == 1
    assert functional.read_register(model.REG_PROBES + 12) == 0
    functional.write_register(model.REG_CTRL, 0)
    functional.probe(model.Row((key, 0, 0, 0), 0, 0x01))
    assert functional.read_register(model.REG_ROWS) == 3
    functional.write_register(model.REG_CTRL, 3)
    assert functional.read_register(model.REG_ROWS) == 0
    assert functional.read_register(model.REG_CTRL) == 1


# cycle model

def test_conflict_free_latency():
    cycles, released = model.conflict_free_latency(depth=8)
    assert cycles == 10
    assert released.result.passed is False
    assert model.conflict_free_latency(depth=4)[0] == 10


def _one_bank_model(depth, loop=4):
    # every filter owns a single block in slice 0, bank 0
    descriptors = [model.Descriptor(filter_index % 4, filter_index * 32, 0) for filter_index in range(8)]
    memory = model.FilterMemory()
    for filter_index in range(8):
        memory.install(filter_index * 32, ONES if filter_index != 6 else 0)
    return model.CycleModel(descriptors, memory, depth, loop)


@pytest.mark.parametrize("depth, dispatch_cycles", [(4, 8), (5, 7), (8, 1)])
def test_lanes_beyond_credits_leave(depth, dispatch_cycles):
    cycle_model = _one_bank_model(depth)
    row = model.Row((1, 2, 3, 4), 0x77, 0xFF)
    flights = []
    results = []
    taken = False
    while len(results) < 1 and cycle_model.cycle < 100:
        if cycle_model.stages[0]:
            flights.append(cycle_model.stages[0][0])
        accepted, _, transferred = cycle_model.step(None if taken else row, None, True)
        taken = taken or accepted
        if transferred is not None:
            results.append(transferred)
    assert len(results) == 1
    assert (results[0].result.passed, results[0].result.hit) == (False, 0xBF)
    assert flights[0].dispatch_cycles == dispatch_cycles
    # the eight pops to one bank take eight cycles whatever the depth
    assert results[0].valid_cycle - results[0].accept_cycle == 17


def test_cycle_model_matches_vectors():
    descriptors, installs, rows, results, counters = model.build_vectors(seed=1, count=300)
    rng = random.Random(11)
    cycle_model = model.CycleModel(descriptors, model.FilterMemory(), depth=4)
    released = model.run_cycle_model(cycle_model, rows, installs,
                                     res_ready=lambda cycle: rng.random() < 0.7,
                                     row_valid=lambda cycle: rng.random() < 0.8)
    assert [item.row for item in released] == rows
    assert [item.result for item in released] == results
    assert cycle_model.counters.rows == counters.rows
    assert cycle_model.counters.hits == counters.hits
    assert cycle_model.memory.blocks == dict(installs)
    assert cycle_model.idle() and not cycle_model.ins_busy()


def test_single_low_ready_costs_one_cycle():
    def transfers(low_cycle):
        rng = random.Random(5)
        descriptors = model.workload_descriptors(7)
        cycle_model = model.CycleModel(descriptors, model.random_memory(rng, descriptors), depth=8)
        count = 0
        for cycle in range(400):
            _, _, transferred = cycle_model.step(model.Row((0, 0, 0, 0), cycle, 0x00), None, cycle != low_cycle)
            count += transferred is not None
        return count

    assert transfers(low_cycle=-1) - transfers(low_cycle=200) == 1


def test_window_holds_rows_when_output_stalls():
    cycle_model = _one_bank_model(8)
    accepted = 0
    for cycle in range(300):
        taken, _, transferred = cycle_model.step(model.Row((0, 0, 0, 0), cycle, 0x00), None, False)
        accepted += taken
        assert transferred is None
    # window, port register and skid, output register and skid
    assert len(cycle_model.window) == model.WINDOW
    assert accepted == model.WINDOW + 4


def test_installs_share_busy_banks():
    # installs to bank 0 of slice 0 while its queue is busy with probes
    cycle_model = _one_bank_model(4)
    installs = [(0x100 + 32 * index, index) for index in range(6)]
    pending = list(installs)
    sent = 0
    installed_by = None
    results = []
    for cycle in range(600):
        row = model.Row((sent, 0, 0, 0), sent, 0xFF) if sent < 40 else None
        row_taken, install_taken, transferred = cycle_model.step(row, pending[0] if pending else None, True)
        sent += row_taken
        if install_taken:
            pending.pop(0)
        if installed_by is None and not pending and not cycle_model.ins_busy():
            installed_by = cycle
        if transferred is not None:
            results.append(transferred)
    # the queue stays busy for about 330 cycles, so the installs must win turns with its head
    assert installed_by is not None and installed_by < 40
    assert all(cycle_model.memory.blocks[address] == contents for address, contents in installs)
    assert [item.row.sideband for item in results] == list(range(40))
    assert cycle_model.idle()


def test_status_reports_an_install_until_a_read_after_it_lands():
    cycle_model = _one_bank_model(4)
    assert not cycle_model.read_status_ins_busy()
    install = (0x100, 1)
    while not cycle_model.step(None, install, True)[1]:
        pass
    while cycle_model.ins_busy():
        cycle_model.step(None, None, True)
    for _ in range(10):
        cycle_model.step(None, None, True)
    # the install was in flight after the previous read, so this read still reports it
    assert cycle_model.read_status_ins_busy()
    cycle_model.step(None, None, True)
    assert not cycle_model.read_status_ins_busy()
    assert cycle_model.memory.blocks[0x100] == 1


def test_longer_credit_loop_costs_throughput():
    short, _ = model.measure_throughput(4, loop=4, cycles=2000, warmup=500, seed=1)
    long, _ = model.measure_throughput(4, loop=6, cycles=2000, warmup=500, seed=1)
    assert short > long + 50


# generated files and the package

def test_vectors_are_current(tmp_path):
    model.write_vectors(tmp_path, seed=1, count=300,
                        command="python3 model/rfp_model.py vectors --seed 1 --rows 300 --out tests/cases")
    for name in model.VECTOR_FILES:
        committed = REPO / "tests" / "cases" / name
        assert committed.read_text() == (tmp_path / name).read_text(), f"{name} is stale"


def test_constants_match_package():
    text = (REPO / "rtl" / "rfp_pkg.sv").read_text()
    values = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text))
    assert values, "no constants found in rfp_pkg.sv"
    for name in ("FILTERS", "COLUMNS", "KEY_BITS", "SIDEBAND_BITS", "SLICES", "BANKS", "BANK_ROWS",
                 "BLOCK_BITS", "ADDR_BITS", "SIZE_BITS", "HASH_BITS", "POS_BITS", "WINDOW", "TAG_BITS"):
        assert int(values[name]) == getattr(model, name), name
    assert int(values["QUEUE_DEPTH"]) in model.DEPTHS
    seed = re.search(r"H3_SEED\s*=\s*64'h([0-9A-Fa-f_]+)", text)
    assert seed and int(seed.group(1).replace("_", ""), 16) == model.H3_SEED
