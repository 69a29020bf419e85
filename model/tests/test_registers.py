import pytest

import nsrm_model as nm
from nsrm_model import NsrmModel

UNMAPPED = [0x0003, 0x000F, 0x0013, 0x0017, 0x001F, 0x0026, 0x0FFF, 0x1800, 0x1FFF,
            0x4800, 0x7FFF, 0xC000, 0xFFFF]


def test_identity():
    assert NsrmModel(32).reg_read(nm.REG_ID) == 0x4E530820
    assert NsrmModel(48).reg_read(nm.REG_ID) == 0x4E530830
    assert NsrmModel().reg_read(nm.REG_STATUS) == 1


def test_reset_values():
    m = NsrmModel()
    assert [m.reg_read(nm.REG_POOL_SIZE + k) for k in range(3)] == [8192, 8192, 4096]
    assert [m.reg_read(nm.REG_POOL_COUNT + k) for k in range(3)] == [0, 0, 0]
    assert [m.reg_read(nm.function_address(77, r)) for r in range(16)] == \
        [64, 64, 32, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0xFFFFFFFF, 0, 0, 0]
    assert m.reg_read(nm.REG_RAW_HIGH) == 0


@pytest.mark.parametrize("address", UNMAPPED)
def test_outside_the_map(address):
    m = NsrmModel()
    before = m.snapshot()
    m.reg_write(address, 0xFFFFFFFF)
    assert m.snapshot() == before
    assert m.reg_read(address) == 0


def test_read_only_registers_ignore_writes():
    m = NsrmModel()
    m.queue_request(nm.pack_queue(nm.QOP_SQ_CREATE, function=3, queue=3))
    before = m.snapshot()
    for address in [nm.REG_ID, nm.REG_STATUS, nm.REG_POOL_COUNT, nm.REG_POOL_COUNT + 2] + \
            [nm.function_address(3, r) for r in range(3, 16)]:
        m.reg_write(address, 0xFFFFFFFF)
    assert m.snapshot() == before


def test_undefined_bits():
    m = NsrmModel()
    m.reg_write(nm.REG_RAW_HIGH, 0xFFFFFFFF)
    m.reg_write(nm.REG_POOL_SIZE, 0xFFFFFFFF)
    m.reg_write(nm.cq_map_address(5, 5), 0xFFFFFFFF)
    m.reg_write(nm.attach_address(5, 5), 0xFF800000 | nm.attach_value(1, 1, 3, 5))
    assert m.reg_read(nm.REG_RAW_HIGH) == 3
    assert m.reg_read(nm.REG_POOL_SIZE) == 0x3FFF
    assert m.reg_read(nm.cq_map_address(5, 5)) == 0xBF
    assert m.reg_read(nm.attach_address(5, 5)) == nm.attach_value(1, 1, 3, 5)


def test_extent_write_and_read():
    m = NsrmModel()
    m.reg_write(nm.extent_address(6, 1023), 0xF8000000 | 1 << 26 | 0x2345678)
    assert m.reg_read(nm.extent_address(6, 1023)) == 1 << 26 | 0x2345678
    codeword = nm.encode(1 << 26 | 0x2345678)
    assert m.reg_read(nm.raw_address(6, 1023)) == codeword & 0xFFFFFFFF


def test_raw_write_with_high_bits():
    m = NsrmModel()
    codeword = nm.encode(0x4001234)
    m.reg_write(nm.REG_RAW_HIGH, codeword >> 32)
    m.reg_write(nm.raw_address(0, 0), codeword & 0xFFFFFFFF)
    assert m.reg_read(nm.extent_address(0, 0)) == 0x4001234
    # Parity bit 33 flipped: corrected, data as stored
    m.reg_write(nm.REG_RAW_HIGH, (codeword >> 32) ^ 2)
    m.reg_write(nm.raw_address(0, 0), codeword & 0xFFFFFFFF)
    assert m.reg_read(nm.extent_address(0, 0)) == 0x4001234 | 1 << 30
    # Two data bits flipped: uncorrectable, data as stored
    m.reg_write(nm.REG_RAW_HIGH, codeword >> 32)
    m.reg_write(nm.raw_address(0, 0), (codeword ^ 0x3) & 0xFFFFFFFF)
    assert m.reg_read(nm.extent_address(0, 0)) == (0x4001234 ^ 3) | 1 << 31
    assert m.reg_read(nm.raw_address(0, 0)) == (codeword ^ 0x3) & 0xFFFFFFFF


def test_table_registers_reach_the_right_slice():
    m = NsrmModel()
    m.reg_write(nm.extent_address(3, 5), 1 << 26 | 0x33)
    assert m.reg_read(nm.extent_address(2, 5)) == 0
    assert m.reg_read(nm.extent_address(4, 5)) == 0
    assert m.extent[3][5] == nm.encode(1 << 26 | 0x33)


def test_counter_writes_clear():
    m = NsrmModel()
    for address in nm.COUNTER_ADDRESSES:
        m.counters[address] = 77
        m.reg_write(address, 77)
        assert m.reg_read(address) == 0


def test_reset_core_clears_everything():
    m = NsrmModel()
    fresh = m.snapshot()
    m.queue_request(nm.pack_queue(nm.QOP_VEC_ALLOC, function=1, count=3))
    m.queue_request(nm.pack_queue(nm.QOP_CQ_CREATE, function=1, queue=3, enable=1, vector=2))
    m.event(nm.pack_event(nm.EVT_MASK_CLEAR, 1, 2))
    m.event(nm.pack_event(nm.EVT_COMPLETION, 1, 3))
    m.event(nm.pack_event(3))
    m.reg_write(nm.REG_RAW_HIGH, 2)
    m.reg_write(nm.REG_POOL_SIZE + 1, 5)
    m.reg_write(nm.function_address(1, nm.FR_VEC_LIMIT), 5)
    m.reg_write(nm.attach_address(1, 1), nm.attach_value(1, 0, 0, 1))
    m.reg_write(nm.extent_address(0, 0), 0x4000000)
    m.reg_write(nm.attach_address(1, 2), nm.attach_value(1, 0, 1000, 100))
    m.reset_reg()
    assert m.snapshot() != fresh
    m.reset_core()
    assert m.snapshot() == fresh
    assert m.drain_messages() == []
