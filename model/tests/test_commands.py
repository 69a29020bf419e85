import pytest

import nsrm_model as nm
from nsrm_model import NsrmModel, pack_command, unpack_output


def status_of(model, **fields):
    return unpack_output(model.command(pack_command(**fields)))["status"]


@pytest.fixture
def model():
    m = NsrmModel()
    # Function 21 (slice 1, local 5): NSID 1 at base 1020 with 4 extents, NSID 2 write protected
    m.queue_request(nm.pack_queue(nm.QOP_SQ_CREATE, function=21, queue=63))
    m.queue_request(nm.pack_queue(nm.QOP_SQ_CREATE, function=127, queue=0))
    m.reg_write(nm.attach_address(21, 1), nm.attach_value(1, 0, 1020, 4))
    m.reg_write(nm.attach_address(21, 2), nm.attach_value(1, 1, 10, 2))
    m.reg_write(nm.attach_address(21, 16), nm.attach_value(1, 0, 12, 1))
    m.reg_write(nm.attach_address(127, 1), nm.attach_value(1, 0, 0, 1))
    for index in list(range(1020, 1024)) + [10, 11, 12]:
        m.reg_write(nm.extent_address(1, index), 1 << 26 | 0x100 + index)
    m.reg_write(nm.extent_address(7, 0), 1 << 26 | 0x777)
    return m


def test_success_layout(model):
    out = unpack_output(model.command(pack_command(
        function=21, nsid=1, opcode=0x02, slba=0x2_1234, nlb=0x10, tag=0xBEEF, sqid=63)))
    assert out["status"] == 0
    assert out["physical_lba"] == (0x100 + 1022) << 16 | 0x1234
    assert out["second_extent"] == 0 and out["split"] == 0
    assert (out["tag"], out["function"], out["sqid"], out["opcode"], out["nlb"]) == (0xBEEF, 21, 63, 2, 0x10)
    assert out["write"] == 0


def test_split_command(model):
    out = unpack_output(model.command(pack_command(function=21, nsid=1, opcode=0x01, slba=0x2_FFFF, nlb=1, sqid=63)))
    assert out["status"] == 0 and out["split"] == 1 and out["write"] == 1
    assert out["physical_lba"] == (0x100 + 1022) << 16 | 0xFFFF
    assert out["second_extent"] == 0x100 + 1023


def test_largest_command_crosses_once(model):
    out = unpack_output(model.command(pack_command(function=21, nsid=1, slba=0x2_0001, nlb=0xFFFF, sqid=63)))
    assert out["split"] == 1 and out["second_extent"] == 0x100 + 1023
    out = unpack_output(model.command(pack_command(function=21, nsid=1, slba=0x2_0000, nlb=0xFFFF, sqid=63)))
    assert out["status"] == 0 and out["split"] == 0


def test_function_boundary(model):
    assert status_of(model, function=127, nsid=1, sqid=0) == 0
    assert status_of(model, function=128, nsid=1, sqid=0) == nm.ST_BAD_FUNCTION
    assert status_of(model, function=255, nsid=1, sqid=0) == nm.ST_BAD_FUNCTION


def test_sq_boundary(model):
    assert status_of(model, function=21, nsid=1, sqid=63) == 0
    assert status_of(model, function=21, nsid=1, sqid=64) == nm.ST_BAD_SQ
    assert status_of(model, function=21, nsid=1, sqid=62) == nm.ST_BAD_SQ
    # 64 + 63 must not fold onto SQ 63
    assert status_of(model, function=21, nsid=1, sqid=127) == nm.ST_BAD_SQ
    assert status_of(model, function=21, nsid=1, sqid=0xFFFF) == nm.ST_BAD_SQ


def test_namespace_boundary(model):
    assert status_of(model, function=21, nsid=0, sqid=63) == nm.ST_BAD_NAMESPACE
    assert status_of(model, function=21, nsid=16, sqid=63) == 0
    assert status_of(model, function=21, nsid=17, sqid=63) == nm.ST_BAD_NAMESPACE
    assert status_of(model, function=21, nsid=0x80000001, sqid=63) == nm.ST_BAD_NAMESPACE
    assert status_of(model, function=21, nsid=0xFFFFFFFF, sqid=63) == nm.ST_BAD_NAMESPACE
    assert status_of(model, function=21, nsid=3, sqid=63) == nm.ST_BAD_NAMESPACE


def test_extent_index_boundary(model):
    # Extent 3 is index 1023, extent 4 would be index 1024 and lies past the size
    assert status_of(model, function=21, nsid=1, slba=0x3_FFFF, sqid=63) == 0
    assert status_of(model, function=21, nsid=1, slba=0x4_0000, sqid=63) == nm.ST_LBA_RANGE
    assert status_of(model, function=21, nsid=1, slba=0x3_FFFF, nlb=1, sqid=63) == nm.ST_LBA_RANGE


def test_carry_out_of_slba(model):
    assert status_of(model, function=21, nsid=1, slba=2**64 - 1, nlb=1, sqid=63) == nm.ST_LBA_RANGE
    assert status_of(model, function=21, nsid=1, slba=2**64 - 0x10000, nlb=0xFFFF, sqid=63) == nm.ST_LBA_RANGE


def test_attach_write_boundary(model):
    address = nm.attach_address(21, 5)
    model.reg_write(address, nm.attach_value(1, 0, 1000, 24))
    assert model.reg_read(address) == nm.attach_value(1, 0, 1000, 24)
    model.reg_write(address, nm.attach_value(1, 0, 1000, 25))
    assert model.reg_read(address) == nm.attach_value(1, 0, 1000, 24)
    assert model.reg_read(nm.REG_ATTACH_REFUSED) == 1
    # The refusal looks at the written fields even when valid is clear
    model.reg_write(address, nm.attach_value(0, 0, 1023, 2))
    assert model.reg_read(nm.REG_ATTACH_REFUSED) == 2


@pytest.mark.parametrize("opcode", range(256))
def test_write_protect(model, opcode):
    status = status_of(model, function=21, nsid=2, opcode=opcode, slba=0x1_0000, sqid=63)
    expected = nm.ST_WRITE_PROTECT if opcode in (0x01, 0x04, 0x08, 0x09) else 0
    assert status == expected


def test_unmapped_and_uncorrectable(model):
    # First entry unmapped, then the second entry of a split unmapped
    model.reg_write(nm.extent_address(1, 1021), 0)
    assert status_of(model, function=21, nsid=1, slba=0x1_0000, sqid=63) == nm.ST_EXTENT_INVALID
    assert status_of(model, function=21, nsid=1, slba=0x0_FFFF, nlb=1, sqid=63) == nm.ST_EXTENT_INVALID
    assert status_of(model, function=21, nsid=1, slba=0x0_FFFF, nlb=0, sqid=63) == 0

    # A double error in the second entry wins over an unmapped first entry
    model.reg_write(nm.REG_RAW_HIGH, nm.encode(1 << 26 | 0x55) >> 32)
    model.reg_write(nm.raw_address(1, 1022), (nm.encode(1 << 26 | 0x55) ^ 0b11) & 0xFFFFFFFF)
    assert status_of(model, function=21, nsid=1, slba=0x1_FFFF, nlb=1, sqid=63) == nm.ST_UNCORRECTABLE
    assert status_of(model, function=21, nsid=1, slba=0x2_0000, sqid=63) == nm.ST_UNCORRECTABLE
    # Not split, so the bad second entry is not read
    assert status_of(model, function=21, nsid=1, slba=0x2_FFFF, nlb=0, sqid=63) == nm.ST_UNCORRECTABLE
    assert status_of(model, function=21, nsid=1, slba=0x3_0000, nlb=0, sqid=63) == 0


def test_corrected_flags(model):
    codeword = nm.encode(1 << 26 | 0x3ABCDEF & 0x3FFFFFF)
    model.reg_write(nm.REG_RAW_HIGH, codeword >> 32)
    model.reg_write(nm.raw_address(1, 1023), (codeword ^ 1 << 7) & 0xFFFFFFFF)
    out = unpack_output(model.command(pack_command(function=21, nsid=1, slba=0x2_FFFF, nlb=1, sqid=63)))
    assert out["status"] == 0
    assert (out["corrected_first"], out["corrected_second"]) == (0, 1)
    assert out["second_extent"] == 0x3ABCDEF & 0x3FFFFFF
    out = unpack_output(model.command(pack_command(function=21, nsid=1, slba=0x3_0000, sqid=63)))
    assert (out["corrected_first"], out["corrected_second"], out["split"]) == (1, 0, 0)
    assert model.reg_read(nm.REG_CORRECTED) == 2
    assert model.reg_read(nm.REG_CMD_ERRORS) == 0


def test_status_order():
    m = NsrmModel()
    # Every check fails at once: the function check wins, then each in turn
    bad = dict(function=200, nsid=0, sqid=70, opcode=0x01, slba=2**63)
    assert status_of(m, **bad) == nm.ST_BAD_FUNCTION
    bad["function"] = 3
    assert status_of(m, **bad) == nm.ST_BAD_SQ
    m.queue_request(nm.pack_queue(nm.QOP_SQ_CREATE, function=3, queue=5))
    bad["sqid"] = 5
    assert status_of(m, **bad) == nm.ST_BAD_NAMESPACE
    m.reg_write(nm.attach_address(3, 1), nm.attach_value(1, 1, 0, 2))
    bad["nsid"] = 1
    assert status_of(m, **bad) == nm.ST_LBA_RANGE
    bad["slba"] = 0x1_0000
    assert status_of(m, **bad) == nm.ST_WRITE_PROTECT
    bad["opcode"] = 0x02
    assert status_of(m, **bad) == nm.ST_EXTENT_INVALID


def test_error_output_is_cleared():
    m = NsrmModel()
    data = pack_command(function=0x85, nsid=7, opcode=0x09, slba=0x1_FFFF, nlb=0xFFFF, tag=0x1234, sqid=0xABCD)
    out = m.command(data)
    assert out == 0x1234 | 0x85 << 16 | 0xABCD << 24 | 0x09 << 40 | 0xFFFF << 48 | 1 << 64 | 1 << 143


def test_error_counters(model):
    for _ in range(3):
        model.command(pack_command(function=200))
    assert model.reg_read(nm.REG_CMD_ERRORS) == 3
    model.reg_write(nm.REG_CMD_ERRORS, 0x1234)
    assert model.reg_read(nm.REG_CMD_ERRORS) == 0
    model.counters[nm.REG_CMD_ERRORS] = 0xFFFE
    model.command(pack_command(function=200))
    model.command(pack_command(function=200))
    assert model.reg_read(nm.REG_CMD_ERRORS) == 0xFFFF


def test_uncorrectable_counts_twice():
    m = NsrmModel()
    m.queue_request(nm.pack_queue(nm.QOP_SQ_CREATE, function=0, queue=0))
    m.reg_write(nm.attach_address(0, 1), nm.attach_value(1, 0, 0, 1))
    m.reg_write(nm.raw_address(0, 0), 0b11)
    assert status_of(m, function=0, nsid=1, sqid=0) == nm.ST_UNCORRECTABLE
    assert m.reg_read(nm.REG_CMD_ERRORS) == 1
    assert m.reg_read(nm.REG_UNCORRECTABLE) == 1
    assert m.reg_read(nm.REG_CORRECTED) == 0
