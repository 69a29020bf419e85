import random

import pytest

import nsrm_model as nm
from nsrm_model import NsrmModel, pack_command, unpack_output


def physical_of(slice_number, index):
    return 0x200000 | slice_number << 10 | index


def random_slba(rng):
    choice = rng.randrange(4)
    if choice == 0:
        return rng.randrange(0, 40 << 16)
    if choice == 1:
        return (rng.randrange(0, 1100) << 16) + rng.choice([0, 1, 0xFFFF, 0xFFFE, rng.randrange(1 << 16)])
    if choice == 2:
        return 2**64 - rng.randrange(1, 1 << 17)
    return rng.randrange(2**64)


@pytest.mark.parametrize("seed", range(20))
def test_no_extent_outside_the_partition(seed):
    rng = random.Random(seed)
    m = NsrmModel()
    for slice_number in range(nm.SLICES):
        for index in range(nm.EXTENTS):
            m.reg_write(nm.extent_address(slice_number, index), 1 << 26 | physical_of(slice_number, index))

    functions = [rng.randrange(128) for _ in range(12)] + [127, 0, 16, 15]
    for function in functions:
        m.queue_request(nm.pack_queue(nm.QOP_SQ_CREATE, function=function, queue=rng.randrange(64)))
        for _ in range(8):
            base = rng.choice([0, 1, 1000, 1020, 1023, rng.randrange(1024)])
            size = rng.choice([0, 1, 4, 24, 25, 1024, 2047, rng.randrange(2048)])
            value = nm.attach_value(rng.randrange(2) | (rng.random() < 0.8), rng.randrange(2), base, size)
            m.reg_write(nm.attach_address(function, rng.randrange(1, 17)), value)

    for entry in m.attach.values():
        assert ((entry >> 2) & 0x3FF) + ((entry >> 12) & 0x7FF) <= nm.EXTENTS

    attached = [key for key, entry in m.attach.items() if entry & 1 and entry >> 12]
    successes = 0
    for _ in range(4000):
        if rng.random() < 0.6:
            function, index = rng.choice(attached)
            nsid = index + 1
            size = m.attach[(function, index)] >> 12
            slba = (rng.randrange(size + 1) << 16) + rng.randrange(1 << 16)
        else:
            function = rng.choice(functions + [128, 133, 255])
            nsid = rng.choice([0, 17, 0x80000001] + list(range(1, 17)))
            slba = random_slba(rng)
        sqids = [q for q in range(64) if m.queue_valid[nm.SQ][function % 128] >> q & 1] or [0]
        command = pack_command(
            function=function,
            nsid=nsid,
            opcode=rng.choice([0x01, 0x02, 0x04, 0x08, 0x09, 0x00]),
            slba=slba,
            nlb=rng.choice([0, 0xFFFF, rng.randrange(1 << 16)]),
            sqid=rng.choice(sqids + [64, 64 + sqids[0], 0x8000 | sqids[0]]),
        )
        out = unpack_output(m.command(command))
        assert out["status"] != nm.ST_INDEX_RANGE
        if out["status"] != nm.ST_OK:
            assert out["physical_lba"] == 0 and out["second_extent"] == 0
            continue

        successes += 1
        fields = nm.unpack_command(command)
        entry = m.attach[(fields["function"], fields["nsid"] - 1)]
        base = (entry >> 2) & 0x3FF
        size = (entry >> 12) & 0x7FF
        used = [out["physical_lba"] >> 16] + ([out["second_extent"]] if out["split"] else [])
        for physical in used:
            assert physical >> 10 == 0x800 | fields["function"] >> 4
            assert base <= physical & 0x3FF < base + size
    assert successes > 200
