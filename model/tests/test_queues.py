import pytest

import nsrm_model as nm
from nsrm_model import NsrmModel, pack_queue, unpack_response


def request(model, op, **fields):
    return unpack_response(model.queue_request(pack_queue(op, **fields)))


def test_create_and_delete():
    m = NsrmModel()
    assert request(m, nm.QOP_SQ_CREATE, function=9, queue=63, tag=0xA) == {"status": 0, "tag": 0xA, "count": 1}
    assert request(m, nm.QOP_SQ_CREATE, function=9, queue=0, tag=0xB) == {"status": 0, "tag": 0xB, "count": 2}
    assert request(m, nm.QOP_SQ_CREATE, function=9, queue=63)["status"] == nm.QST_EXISTS
    assert m.reg_read(nm.function_address(9, nm.FR_SQ_VALID)) == 1
    assert m.reg_read(nm.function_address(9, nm.FR_SQ_VALID + 1)) == 1 << 31
    assert m.reg_read(nm.function_address(9, nm.FR_SQ_COUNT)) == 2
    assert m.reg_read(nm.REG_POOL_COUNT + nm.SQ) == 2
    assert request(m, nm.QOP_SQ_DELETE, function=9, queue=63) == {"status": 0, "tag": 0, "count": 1}
    assert request(m, nm.QOP_SQ_DELETE, function=9, queue=63)["status"] == nm.QST_ABSENT
    assert m.reg_read(nm.REG_QUEUE_REFUSED) == 2


def test_request_boundaries():
    m = NsrmModel()
    assert request(m, nm.QOP_CQ_CREATE, function=127, queue=63)["status"] == 0
    assert request(m, nm.QOP_CQ_CREATE, function=128, queue=1, tag=3) == {"status": nm.QST_BAD_FUNCTION, "tag": 3, "count": 0}
    assert request(m, 6, function=127, queue=1) == {"status": nm.QST_BAD_OP, "tag": 0, "count": 0}
    assert request(m, 15, function=127)["status"] == nm.QST_BAD_OP
    assert request(m, nm.QOP_CQ_CREATE, function=127, queue=64) == {"status": nm.QST_BAD_QUEUE, "tag": 0, "count": 1}
    assert request(m, nm.QOP_SQ_DELETE, function=127, queue=0x8000)["status"] == nm.QST_BAD_QUEUE
    # Vector operations ignore the queue ID
    assert request(m, nm.QOP_VEC_ALLOC, function=127, queue=0xFFFF, count=1)["status"] == 0


def test_status_order():
    m = NsrmModel()
    assert request(m, 7, function=128, queue=99)["status"] == nm.QST_BAD_FUNCTION
    assert request(m, 7, function=1, queue=99)["status"] == nm.QST_BAD_OP
    assert request(m, nm.QOP_CQ_CREATE, function=1, queue=99, enable=1, vector=5)["status"] == nm.QST_BAD_QUEUE
    m.reg_write(nm.function_address(1, nm.FR_CQ_LIMIT), 0)
    m.reg_write(nm.REG_POOL_SIZE + nm.CQ, 0)
    assert request(m, nm.QOP_CQ_CREATE, function=1, queue=9, enable=1, vector=0)["status"] == nm.QST_BAD_VECTOR
    assert request(m, nm.QOP_CQ_CREATE, function=1, queue=9)["status"] == nm.QST_FUNCTION_LIMIT
    m.reg_write(nm.function_address(1, nm.FR_CQ_LIMIT), 64)
    assert request(m, nm.QOP_CQ_CREATE, function=1, queue=9)["status"] == nm.QST_POOL_EMPTY
    m.reg_write(nm.REG_POOL_SIZE + nm.CQ, 1)
    assert request(m, nm.QOP_CQ_CREATE, function=1, queue=9)["status"] == 0
    m.reg_write(nm.function_address(1, nm.FR_CQ_LIMIT), 0)
    assert request(m, nm.QOP_CQ_CREATE, function=1, queue=9)["status"] == nm.QST_EXISTS


def test_function_limit_and_low_limit():
    m = NsrmModel()
    m.reg_write(nm.function_address(4, nm.FR_SQ_LIMIT), 2)
    assert request(m, nm.QOP_SQ_CREATE, function=4, queue=0)["status"] == 0
    assert request(m, nm.QOP_SQ_CREATE, function=4, queue=1)["status"] == 0
    assert request(m, nm.QOP_SQ_CREATE, function=4, queue=2) == {"status": nm.QST_FUNCTION_LIMIT, "tag": 0, "count": 2}
    # A limit below the count is kept, and deletes still work
    m.reg_write(nm.function_address(4, nm.FR_SQ_LIMIT), 1)
    assert m.reg_read(nm.function_address(4, nm.FR_SQ_LIMIT)) == 1
    assert request(m, nm.QOP_SQ_DELETE, function=4, queue=0)["count"] == 1
    assert request(m, nm.QOP_SQ_CREATE, function=4, queue=0)["status"] == nm.QST_FUNCTION_LIMIT
    m.reg_write(nm.function_address(4, nm.FR_SQ_LIMIT), 0x1FF)
    assert m.reg_read(nm.function_address(4, nm.FR_SQ_LIMIT)) == 0x7F


def test_sq_pool_shared_by_functions():
    m = NsrmModel()
    m.reg_write(nm.REG_POOL_SIZE + nm.SQ, 3)
    for function in (0, 50, 127):
        assert request(m, nm.QOP_SQ_CREATE, function=function, queue=7)["status"] == 0
    assert request(m, nm.QOP_SQ_CREATE, function=1, queue=7)["status"] == nm.QST_POOL_EMPTY
    assert m.reg_read(nm.REG_POOL_COUNT + nm.SQ) == 3
    request(m, nm.QOP_SQ_DELETE, function=50, queue=7)
    assert request(m, nm.QOP_SQ_CREATE, function=1, queue=7)["status"] == 0


@pytest.mark.parametrize("vectors", [16, 32, 48])
def test_vector_allocate_and_free(vectors):
    m = NsrmModel(vectors)
    assert request(m, nm.QOP_VEC_ALLOC, function=3, count=0)["status"] == nm.QST_BAD_VECTOR
    assert request(m, nm.QOP_VEC_ALLOC, function=3, count=vectors + 1)["status"] == nm.QST_BAD_VECTOR
    assert request(m, nm.QOP_VEC_ALLOC, function=3, count=vectors) == {"status": 0, "tag": 0, "count": vectors}
    assert request(m, nm.QOP_VEC_ALLOC, function=3, count=1) == {"status": nm.QST_FUNCTION_LIMIT, "tag": 0, "count": vectors}
    assert request(m, nm.QOP_VEC_FREE, function=3, count=vectors + 1)["status"] == nm.QST_BAD_VECTOR
    assert request(m, nm.QOP_VEC_FREE, function=3, count=0)["status"] == nm.QST_BAD_VECTOR
    assert request(m, nm.QOP_VEC_FREE, function=3, count=2)["count"] == vectors - 2
    assert m.reg_read(nm.REG_POOL_COUNT + nm.VEC) == vectors - 2
    assert m.reg_read(nm.REG_POOL_SIZE + nm.VEC) == 128 * vectors


def test_vector_pool():
    m = NsrmModel()
    m.reg_write(nm.REG_POOL_SIZE + nm.VEC, 40)
    assert request(m, nm.QOP_VEC_ALLOC, function=0, count=32)["status"] == 0
    assert request(m, nm.QOP_VEC_ALLOC, function=1, count=9)["status"] == nm.QST_POOL_EMPTY
    assert request(m, nm.QOP_VEC_ALLOC, function=1, count=8)["status"] == 0
    assert m.reg_read(nm.REG_POOL_COUNT + nm.VEC) == 40


def test_free_clears_pending_and_masks():
    m = NsrmModel()
    request(m, nm.QOP_VEC_ALLOC, function=2, count=8)
    request(m, nm.QOP_CQ_CREATE, function=2, queue=1, enable=1, vector=7)
    request(m, nm.QOP_CQ_CREATE, function=2, queue=2, enable=1, vector=5)
    m.event(nm.pack_event(nm.EVT_COMPLETION, 2, 1))
    m.event(nm.pack_event(nm.EVT_COMPLETION, 2, 2))
    m.event(nm.pack_event(nm.EVT_MASK_CLEAR, 2, 4))
    assert m.reg_read(nm.function_address(2, nm.FR_PENDING)) == 0xA0
    assert request(m, nm.QOP_VEC_FREE, function=2, count=3)["count"] == 5
    assert m.reg_read(nm.function_address(2, nm.FR_PENDING)) == 0
    # Vectors 5 to 7 are freed, vector 4 stays unmasked
    assert m.reg_read(nm.function_address(2, nm.FR_MASK)) == 0xFFFFFFFF & ~(1 << 4)
    # The map still names vector 7, which is no longer allocated
    m.event(nm.pack_event(nm.EVT_COMPLETION, 2, 1))
    assert m.reg_read(nm.function_address(2, nm.FR_PENDING)) == 0


def test_cq_create_and_delete_write_the_map():
    m = NsrmModel()
    request(m, nm.QOP_VEC_ALLOC, function=70, count=4)
    assert request(m, nm.QOP_CQ_CREATE, function=70, queue=12, enable=1, vector=4)["status"] == nm.QST_BAD_VECTOR
    assert request(m, nm.QOP_CQ_CREATE, function=70, queue=12, enable=1, vector=3)["status"] == 0
    assert m.reg_read(nm.cq_map_address(70, 12)) == 0x83
    # With the interrupt disabled the vector number is not checked and is stored as given
    assert request(m, nm.QOP_CQ_CREATE, function=70, queue=13, enable=0, vector=9)["status"] == 0
    assert m.reg_read(nm.cq_map_address(70, 13)) == 0x09
    assert request(m, nm.QOP_CQ_DELETE, function=70, queue=12)["count"] == 1
    assert m.reg_read(nm.cq_map_address(70, 12)) == 0
    assert m.reg_read(nm.function_address(70, nm.FR_CQ_VALID)) == 1 << 13


def test_nothing_changes_on_refusal():
    m = NsrmModel()
    before = m.snapshot()
    request(m, nm.QOP_VEC_FREE, function=5, count=1)
    request(m, nm.QOP_CQ_DELETE, function=5, queue=3)
    request(m, nm.QOP_CQ_CREATE, function=5, queue=3, enable=1, vector=0)
    after = m.snapshot()
    m.counters[nm.REG_QUEUE_REFUSED] = 0
    assert m.snapshot() == before
    assert after != before
