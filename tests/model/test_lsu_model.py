import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import lsu_model as m  # noqa: E402
from lsu_model import LsuModel, Operation  # noqa: E402

PAGE_VA = 0x7F_1234_5000
PAGE_PA = 0x12_3456_7000
BYTE, HALF, WORD, DOUBLE = 0, 1, 2, 3


def make_unit(**kwargs):
    unit = LsuModel(**kwargs)
    unit.tlb_refill(PAGE_VA >> 12, PAGE_PA >> 12)
    unit.tlb_refill((PAGE_VA >> 12) + 1, (PAGE_PA >> 12) + 1)
    for offset in range(0, 0x2000, 64):
        unit.preload(PAGE_PA + offset)
    return unit


def load(offset, size, lq_id=0, sq_id=0, signed=False):
    base = PAGE_VA + (offset & ~0x7FF)
    return Operation(store=False, size=size, base=base, offset=offset & 0x7FF, lq_id=lq_id, sq_id=sq_id,
                     signed=signed)


def store(offset, size, data, sq_id, lq_id=0):
    base = PAGE_VA + (offset & ~0x7FF)
    return Operation(store=True, size=size, base=base, offset=offset & 0x7FF, lq_id=lq_id, sq_id=sq_id, data=data)


def far_store(va, size, data, sq_id, lq_id=0):
    return Operation(store=True, size=size, base=va, offset=0, lq_id=lq_id, sq_id=sq_id, data=data)


def far_load(va, size, lq_id=0, sq_id=0):
    return Operation(store=False, size=size, base=va, offset=0, lq_id=lq_id, sq_id=sq_id)


# IDS AND ADDRESSES

def test_id_age_with_wrap():
    assert m.is_older(0b000011, 0b000101, 6)
    assert not m.is_older(0b000101, 0b000011, 6)
    assert m.is_older(0b001111, 0b100001, 6)
    assert not m.is_older(0b100001, 0b001111, 6)
    assert not m.is_older(7, 7, 6)


def test_offset_is_signed_and_wraps():
    assert Operation(False, 0, base=0x1000, offset=0xFFF).va == 0xFFF
    assert Operation(False, 0, base=0, offset=0x800).va == (1 << 48) - 0x800


# LOADS AND STORES

@pytest.mark.parametrize("size", [BYTE, HALF, WORD, DOUBLE])
def test_store_drain_load_round_trip(size):
    unit = make_unit()
    value = 0x8877_6655_4433_2211 & ((1 << (8 << size)) - 1)
    assert unit.issue(store(0x40, size, value, sq_id=0, lq_id=0)).status == m.DONE
    unit.commit_store(0)
    assert unit.drain_all() == [0]
    result = unit.issue(load(0x40, size, lq_id=0, sq_id=1))
    assert result.status == m.DONE and result.data == value


def test_sign_and_zero_extension():
    unit = make_unit()
    unit.issue(store(0x80, WORD, 0x0000_80F0, sq_id=0))
    unit.commit_store(0)
    unit.drain_all()
    assert unit.issue(load(0x80, BYTE, sq_id=1, signed=True)).data == 0xFFFF_FFFF_FFFF_FFF0
    assert unit.issue(load(0x80, BYTE, sq_id=1)).data == 0xF0
    assert unit.issue(load(0x80, HALF, sq_id=1, signed=True)).data == 0xFFFF_FFFF_FFFF_80F0
    assert unit.issue(load(0x80, WORD, sq_id=1, signed=True)).data == 0x80F0


def test_unwritten_memory_reads_its_pattern():
    unit = make_unit()
    expected = unit.memory.read(PAGE_PA + 0x100, 8)
    assert unit.issue(load(0x100, DOUBLE, sq_id=0)).data == expected


# FORWARDING

def test_full_cover_forwards_before_drain():
    unit = make_unit()
    unit.issue(store(0x200, DOUBLE, 0x0102_0304_0506_0708, sq_id=3))
    result = unit.issue(load(0x202, HALF, sq_id=4))
    assert result.status == m.DONE and result.data == 0x0506


def test_younger_store_is_not_forwarded():
    unit = make_unit()
    before = unit.memory.read(PAGE_PA + 0x200, 8)
    unit.issue(store(0x200, DOUBLE, 0x1111, sq_id=5))
    assert unit.issue(load(0x200, DOUBLE, sq_id=5)).data == before


def test_partial_overlap_replays_until_drain():
    unit = make_unit()
    unit.issue(store(0x300, BYTE, 0xAB, sq_id=0))
    assert unit.issue(load(0x300, WORD, lq_id=0, sq_id=1)).status == m.REPLAY_OVERLAP
    unit.commit_store(0)
    unit.drain(0)
    result = unit.issue(load(0x300, WORD, lq_id=0, sq_id=1))
    assert result.status == m.DONE and result.data & 0xFF == 0xAB


def test_full_cover_older_than_partial_still_replays():
    unit = make_unit()
    unit.issue(store(0x300, DOUBLE, 0, sq_id=0))
    unit.issue(store(0x301, BYTE, 0xCD, sq_id=1))
    assert unit.issue(load(0x300, HALF, sq_id=2)).status == m.REPLAY_OVERLAP


def test_partial_older_than_full_cover_forwards():
    unit = make_unit()
    unit.issue(store(0x301, BYTE, 0xCD, sq_id=0))
    unit.issue(store(0x300, HALF, 0x1234, sq_id=1))
    result = unit.issue(load(0x300, HALF, sq_id=2))
    assert result.status == m.DONE and result.data == 0x1234


def test_non_overlapping_youngest_store_is_skipped():
    unit = make_unit()
    unit.issue(store(0x300, WORD, 0xAABB_CCDD, sq_id=0))
    unit.issue(store(0x306, HALF, 0x7777, sq_id=1))
    result = unit.issue(load(0x300, HALF, sq_id=2))
    assert result.status == m.DONE and result.data == 0xCCDD


# R1: NARROW STORES TO ONE DOUBLEWORD

@pytest.mark.parametrize("issue_order", [(0, 1), (1, 0)])
def test_r1_narrow_stores_to_one_doubleword(issue_order):
    unit = make_unit()
    stores = [store(0x400, BYTE, 0x5A, sq_id=0), store(0x401, BYTE, 0xA5, sq_id=1)]
    for i in issue_order:
        assert unit.issue(stores[i]).status == m.DONE
    unit.commit_store(0)
    unit.commit_store(1)
    assert unit.drain(0) == 0
    assert unit.drain(0) == 1
    assert unit.issue(load(0x400, HALF, sq_id=2)).data == 0xA55A


def test_r1_drain_between_stores():
    unit = make_unit()
    unit.issue(store(0x400, BYTE, 0x5A, sq_id=0))
    unit.commit_store(0)
    unit.drain_all()
    unit.issue(store(0x401, BYTE, 0xA5, sq_id=1))
    unit.commit_store(1)
    unit.drain_all()
    assert unit.issue(load(0x400, HALF, sq_id=2)).data == 0xA55A


# S1: LATE OLDER STORE AND YOUNGER ENTRIES

def test_s1_late_older_store_respects_store_between():
    unit = make_unit()
    oldest = store(0x500, HALF, 0x2211, sq_id=0)       # bytes 0 and 1
    middle = store(0x501, BYTE, 0xBB, sq_id=1)         # byte 1
    youngest = store(0x500, BYTE, 0xCC, sq_id=2)       # byte 0
    for operation in (youngest, middle, oldest):
        assert unit.issue(operation).status == m.DONE

    assert unit.issue(load(0x500, BYTE, sq_id=1)).data == 0x11
    assert unit.issue(load(0x501, BYTE, sq_id=2)).data == 0xBB
    assert unit.issue(load(0x500, HALF, sq_id=3)).status == m.REPLAY_OVERLAP

    for sq_id in range(3):
        unit.commit_store(sq_id)
    unit.drain(0)
    assert unit.issue(load(0x500, HALF, sq_id=3)).status == m.REPLAY_OVERLAP
    unit.drain(0)
    unit.drain(0)
    assert unit.issue(load(0x500, HALF, sq_id=3)).data == 0xBBCC


def test_s1_each_drain_leaves_program_order_prefix():
    unit = make_unit()
    base = unit.memory.read(PAGE_PA + 0x508, 8)
    unit.issue(store(0x50A, BYTE, 0x77, sq_id=1))
    unit.issue(store(0x508, WORD, 0x4433_2211, sq_id=0))
    unit.commit_store(0)
    unit.commit_store(1)
    unit.drain(1)
    after_first = unit.memory.read(PAGE_PA + 0x508, 8)
    assert after_first == (base & ~0xFFFF_FFFF) | 0x4433_2211
    unit.drain(1)
    assert unit.memory.read(PAGE_PA + 0x508, 8) == (base & ~0xFFFF_FFFF) | 0x4477_2211


# R3: LOADS ACROSS A DOUBLEWORD OR A LINE

def test_r3_doubleword_crossing_load_reads_both_halves():
    unit = make_unit()
    unit.issue(store(0x608, DOUBLE, 0x8877_6655_4433_2211, sq_id=0))
    low = unit.memory.read(PAGE_PA + 0x604, 4)
    result = unit.issue(load(0x604, DOUBLE, sq_id=1))
    assert result.status == m.DONE
    assert result.data == (0x4433_2211 << 32) | low


def test_r3_partial_store_in_second_doubleword_replays():
    unit = make_unit()
    unit.issue(store(0x60A, BYTE, 0x99, sq_id=0))
    assert unit.issue(load(0x604, DOUBLE, sq_id=1)).status == m.REPLAY_OVERLAP


def test_r3_older_store_to_second_doubleword_flags_load():
    unit = make_unit()
    assert unit.issue(load(0x604, DOUBLE, lq_id=4, sq_id=1)).status == m.DONE
    assert unit.violation is None
    unit.issue(store(0x60C, WORD, 0x1234_5678, sq_id=0, lq_id=4))
    assert unit.violation is None
    unit.issue(store(0x60A, HALF, 0x5678, sq_id=0, lq_id=4))
    assert unit.violation == 4


def test_r3_line_and_page_crossing_load():
    unit = make_unit()
    unit.issue(store(0x1000, WORD, 0xDDCC_BBAA, sq_id=0))
    unit.issue(store(0xFFC, WORD, 0x4433_2211, sq_id=1))
    assert unit.issue(load(0xFFE, WORD, sq_id=2)).data == 0xBBAA_4433


def test_r3_misaligned_store_reported():
    unit = make_unit()
    assert unit.issue(store(0x705, WORD, 1, sq_id=0)).status == m.MISALIGNED_STORE
    assert unit.issue(store(0x706, WORD, 1, sq_id=0)).status == m.MISALIGNED_STORE
    assert unit.issue(store(0x707, HALF, 1, sq_id=0)).status == m.MISALIGNED_STORE
    assert not unit.stores
    assert unit.issue(store(0x703, WORD, 1, sq_id=0)).status == m.DONE


# ORDERING

def test_younger_load_flagged_by_late_older_store():
    unit = make_unit()
    assert unit.issue(load(0x800, WORD, lq_id=2, sq_id=1)).status == m.DONE
    unit.issue(store(0x804, WORD, 7, sq_id=0, lq_id=2))
    assert unit.violation is None
    unit.issue(store(0x802, HALF, 7, sq_id=0, lq_id=2))
    assert unit.violation == 2


def test_older_load_not_flagged():
    unit = make_unit()
    unit.issue(load(0x800, WORD, lq_id=1, sq_id=0))
    unit.issue(store(0x800, WORD, 7, sq_id=0, lq_id=2))
    assert unit.violation is None


ALIAS_VA = 0x7F_2000_0000
ALIAS_PA = PAGE_PA + (1 << 21)


def test_two_pass_load_flagged_by_store_aliasing_on_pa_20_3():
    unit = make_unit()
    unit.tlb_refill(ALIAS_VA >> 12, ALIAS_PA >> 12)
    unit.preload(ALIAS_PA + 0x200)
    unit.preload(ALIAS_PA + 0x300)
    assert unit.issue(load(0x204, DOUBLE, lq_id=2, sq_id=1)).status == m.DONE
    assert unit.issue(load(0x300, WORD, lq_id=3, sq_id=1)).status == m.DONE
    assert unit.issue(far_store(ALIAS_VA + 0x300, BYTE, 1, sq_id=0, lq_id=3)).status == m.DONE
    assert unit.violation is None
    assert unit.issue(far_store(ALIAS_VA + 0x204, BYTE, 1, sq_id=0, lq_id=2)).status == m.DONE
    assert unit.violation == 2


def test_two_pass_load_flagged_by_surrender_of_aliasing_line():
    unit = make_unit()
    unit.tlb_refill(ALIAS_VA >> 12, ALIAS_PA >> 12)
    unit.preload(ALIAS_PA + 0x200)
    assert unit.issue(load(0x23C, DOUBLE, lq_id=4)).status == m.DONE
    unit.probe(m.line_of(ALIAS_PA + 0x240))
    assert unit.violation is None
    unit.probe(m.line_of(ALIAS_PA + 0x200))
    assert unit.violation == 4

def test_violation_names_oldest_and_flush_clears():
    unit = make_unit()
    unit.issue(load(0x900, BYTE, lq_id=0b01110, sq_id=1))
    unit.issue(load(0x900, BYTE, lq_id=0b10001, sq_id=1))
    unit.issue(store(0x900, BYTE, 1, sq_id=0, lq_id=0b01101))
    assert unit.violation == 0b01110
    unit.flush(lq_id=0b01110, sq_id=1)
    assert unit.violation is None and not unit.loads


def test_flush_kills_uncommitted_stores_only():
    unit = make_unit()
    unit.issue(store(0xA00, BYTE, 1, sq_id=0))
    unit.issue(store(0xA01, BYTE, 2, sq_id=1))
    unit.commit_store(0)
    unit.flush(lq_id=0, sq_id=0)
    assert [entry.sq_id for entry in unit.stores.values()] == [0]


# DRAIN

def test_halves_drain_separately_in_program_order():
    unit = make_unit()
    unit.issue(store(0xB00, DOUBLE, 1, sq_id=0))
    unit.issue(store(0xB08, DOUBLE, 2, sq_id=1))
    unit.issue(store(0xB10, DOUBLE, 3, sq_id=2))
    for sq_id in range(3):
        unit.commit_store(sq_id)
    assert unit.drain(1) == 1
    assert unit.drain(1) is None
    assert unit.drain(0) == 0
    assert unit.drain(0) == 2


def test_uncommitted_store_never_drains():
    unit = make_unit()
    unit.issue(store(0xB00, DOUBLE, 1, sq_id=0))
    assert unit.drain_all() == []


def test_drain_sets_dirty():
    unit = make_unit()
    unit.issue(store(0xB00, DOUBLE, 1, sq_id=0))
    unit.commit_store(0)
    unit.drain_all()
    assert unit.find_line(m.line_of(PAGE_PA + 0xB00))[1].dirty


# MICRO-TLB

def test_tlb_miss_and_permissions():
    unit = make_unit()
    assert unit.issue(far_load(0x10_0000_0000, WORD)).status == m.REPLAY_TLB_MISS
    unit.tlb_refill(PAGE_VA >> 12, PAGE_PA >> 12, read_ok=True, write_ok=False)
    assert unit.issue(store(0, WORD, 1, sq_id=0)).status == m.PAGE_FAULT
    assert unit.issue(load(0, WORD)).status == m.DONE
    unit.tlb_refill(PAGE_VA >> 12, PAGE_PA >> 12, read_ok=False, write_ok=True)
    assert unit.issue(load(0, WORD)).status == m.PAGE_FAULT
    assert len(unit.tlb) == 2


def test_tlb_round_robin_replacement():
    unit = LsuModel()
    for vpn in range(17):
        unit.tlb_refill(vpn, vpn + 100)
    assert unit.translate(0) is None
    assert unit.translate(16 << 12).ppn == 116
    unit.tlb_invalidate()
    assert unit.translate(16 << 12) is None


def test_misaligned_store_checked_before_tlb():
    unit = LsuModel()
    assert unit.issue(far_store(0x1007, HALF, 1, sq_id=0)).status == m.MISALIGNED_STORE


# MISSES AND FILLS

def test_miss_join_and_fill_buffer_full():
    unit = LsuModel()
    unit.tlb_refill(PAGE_VA >> 12, PAGE_PA >> 12)
    first = unit.issue(load(0x000, WORD))
    assert (first.status, first.fill_id) == (m.REPLAY_MISS, 0)
    assert unit.issue(load(0x020, WORD)).fill_id == 0
    assert unit.issue(load(0x040, WORD)).fill_id == 1
    assert unit.issue(load(0x080, WORD)).status == m.REPLAY_FILL_FULL
    assert unit.l2_requests == [(m.READ_SHARED, 0, m.line_of(PAGE_PA)), (m.READ_SHARED, 1, m.line_of(PAGE_PA) + 1)]
    unit.fill(0, m.FILL_SHARED)
    assert unit.issue(load(0x000, WORD)).status == m.DONE
    assert unit.issue(load(0x080, WORD)).fill_id == 0


def test_both_passes_of_a_line_crossing_load_start_fills():
    unit = LsuModel()
    unit.tlb_refill(PAGE_VA >> 12, PAGE_PA >> 12)
    result = unit.issue(load(0x03C, DOUBLE))
    assert (result.status, result.fill_id) == (m.REPLAY_MISS, 0)
    assert unit.l2_requests == [(m.READ_SHARED, 0, m.line_of(PAGE_PA)), (m.READ_SHARED, 1, m.line_of(PAGE_PA) + 1)]


def test_partial_overlap_still_starts_fill_for_other_pass():
    unit = make_unit()
    unit.probe(m.line_of(PAGE_PA + 0x140))
    unit.issue(store(0x13C, BYTE, 0x55, sq_id=0))
    result = unit.issue(load(0x13A, DOUBLE, sq_id=1))
    assert result.status == m.REPLAY_OVERLAP
    assert unit.l2_requests == [(m.READ_SHARED, 0, m.line_of(PAGE_PA + 0x140))]

def test_store_to_shared_line_upgrades_in_place():
    unit = LsuModel()
    unit.tlb_refill(PAGE_VA >> 12, PAGE_PA >> 12)
    unit.issue(load(0x000, WORD))
    unit.fill(0, m.FILL_SHARED)
    result = unit.issue(store(0x000, WORD, 5, sq_id=0))
    assert (result.status, result.fill_id) == (m.REPLAY_MISS, 0)
    assert unit.l2_requests[-1] == (m.READ_MODIFIED, 0, m.line_of(PAGE_PA))
    assert unit.issue(load(0x000, WORD, lq_id=1)).status == m.DONE
    unit.fill(0, m.FILL_MODIFIED)
    assert unit.violation is None
    assert unit.issue(store(0x000, WORD, 5, sq_id=0)).status == m.DONE


def test_read_modified_answered_shared_is_an_error():
    unit = LsuModel()
    unit.tlb_refill(PAGE_VA >> 12, PAGE_PA >> 12)
    unit.issue(store(0x000, WORD, 5, sq_id=0))
    with pytest.raises(AssertionError):
        unit.fill(0, m.FILL_SHARED)


def fill_set(unit, first_line_va, lines, sq_id_start=0):
    """Fills the ways of one set with modified lines 4 KB apart."""
    for i in range(lines):
        va = first_line_va + (i << 12)
        unit.tlb_refill(va >> 12, (PAGE_PA >> 12) + 16 + i)
        unit.issue(far_load(va, WORD))
        entry = [fill is not None for fill in unit.fills].index(True)
        unit.fill(entry, m.FILL_MODIFIED)


def test_s5_eviction_flags_loads_and_uncommitted_stores():
    unit = LsuModel()
    base = 0x40_0000_0040
    fill_set(unit, base, 4)
    assert unit.issue(far_load(base, WORD, lq_id=3, sq_id=0)).status == m.DONE
    for i in range(1, 4):
        assert unit.issue(far_store(base + (i << 12), WORD, i, sq_id=i - 1, lq_id=4)).status == m.DONE
    unit.issue(far_store(base, WORD, 9, sq_id=3, lq_id=4))
    for i in range(1, 4):
        unit.commit_store(i - 1)

    fifth = base + (4 << 12)
    unit.tlb_refill(fifth >> 12, (PAGE_PA >> 12) + 40)
    assert unit.issue(far_load(fifth, WORD, lq_id=5, sq_id=4)).status == m.REPLAY_MISS
    unit.fill(0, m.FILL_SHARED)
    assert unit.violation == 3
    assert unit.reissue == 3
    assert unit.find_line(m.line_of(0x12_3457_7040))[1] is None


def test_fill_waits_for_committed_stores_to_drain():
    unit = LsuModel()
    base = 0x40_0000_0080
    fill_set(unit, base, 4)
    for i in range(4):
        unit.issue(far_store(base + (i << 12), DOUBLE, 0x100 + i, sq_id=i))
        unit.commit_store(i)
    fifth = base + (4 << 12)
    unit.tlb_refill(fifth >> 12, (PAGE_PA >> 12) + 41)
    unit.issue(far_load(fifth, WORD, sq_id=4))
    unit.fill(0, m.FILL_SHARED)
    assert unit.reissue is None
    assert 0 not in {store.sq_id for store in unit.stores.values()}
    assert unit.memory.read_dw(m.dw_of((((PAGE_PA >> 12) + 16) << 12) | 0x080)) == 0x100
    assert unit.l2_requests[-1][0] == m.WRITEBACK


def test_line_missed_by_oldest_is_no_victim_until_commit():
    unit = LsuModel()
    base = 0x40_0000_00C0
    for i in range(10):
        unit.tlb_refill((base >> 12) + i, (PAGE_PA >> 12) + 16 + i)
    oldest = far_load(base, WORD)
    kept = m.line_of((((PAGE_PA >> 12) + 16) << 12) | 0x0C0)
    assert unit.issue(oldest).fill_id == 0
    unit.fill(0, m.FILL_SHARED)
    for i in range(1, 6):
        result = unit.issue(far_load(base + (i << 12), WORD, lq_id=i))
        unit.fill(result.fill_id, m.FILL_SHARED)
        assert unit.find_line(kept)[1] is not None
    assert unit.issue(oldest).status == m.DONE
    unit.commit_load(0)
    for i in range(6, 10):
        result = unit.issue(far_load(base + (i << 12), WORD, lq_id=i))
        unit.fill(result.fill_id, m.FILL_SHARED)
    assert unit.find_line(kept)[1] is None


def test_refused_oldest_gets_the_next_free_entry():
    unit = LsuModel()
    unit.tlb_refill(PAGE_VA >> 12, PAGE_PA >> 12)
    assert unit.issue(load(0x000, WORD, lq_id=1)).fill_id == 0
    assert unit.issue(load(0x040, WORD, lq_id=2)).fill_id == 1
    assert unit.issue(load(0x080, WORD, lq_id=0)).status == m.REPLAY_FILL_FULL
    unit.fill(0, m.FILL_SHARED)
    assert unit.issue(load(0x0C0, WORD, lq_id=3)).status == m.REPLAY_FILL_FULL
    assert unit.issue(load(0x080, WORD, lq_id=0)).fill_id == 0
    unit.fill(1, m.FILL_SHARED)
    assert unit.issue(load(0x0C0, WORD, lq_id=3)).fill_id == 1


# PROBES

def test_probe_drains_committed_and_flags_uncommitted():
    unit = make_unit()
    line = m.line_of(PAGE_PA + 0xC00)
    unit.issue(store(0xC00, DOUBLE, 0x1122, sq_id=0, lq_id=0))
    unit.issue(store(0xC08, DOUBLE, 0x3344, sq_id=1, lq_id=0))
    unit.commit_store(0)
    unit.issue(load(0xC10, WORD, lq_id=0, sq_id=2))
    answer = unit.probe(line)
    assert answer.kind == m.PROBE_ACK_DATA
    assert answer.data[0:2] == b"\x22\x11"
    assert answer.data[8:10] != b"\x44\x33"
    assert unit.reissue == 1
    assert unit.violation == 0
    assert unit.issue(load(0xC00, WORD, lq_id=1, sq_id=2)).status == m.REPLAY_MISS


def test_probe_to_clean_or_absent_line():
    unit = make_unit()
    assert unit.probe(m.line_of(PAGE_PA + 0xD00)).kind == m.PROBE_ACK
    assert unit.probe(m.line_of(PAGE_PA + 0xD00)).kind == m.PROBE_ACK


def test_remote_write_after_probe_is_seen():
    unit = make_unit()
    unit.probe(m.line_of(PAGE_PA + 0xE00))
    unit.remote_write(PAGE_PA + 0xE00, 4, 0xCAFE_F00D)
    assert unit.issue(load(0xE00, WORD)).status == m.REPLAY_MISS
    unit.fill(0, m.FILL_SHARED)
    assert unit.issue(load(0xE00, WORD)).data == 0xCAFE_F00D
