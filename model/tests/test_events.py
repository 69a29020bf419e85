import pytest

import nsrm_model as nm
from nsrm_model import NsrmModel, pack_event


@pytest.fixture
def model():
    m = NsrmModel()
    m.queue_request(nm.pack_queue(nm.QOP_VEC_ALLOC, function=33, count=32))
    m.queue_request(nm.pack_queue(nm.QOP_CQ_CREATE, function=33, queue=63, enable=1, vector=31))
    m.queue_request(nm.pack_queue(nm.QOP_CQ_CREATE, function=33, queue=1, enable=1, vector=0))
    m.queue_request(nm.pack_queue(nm.QOP_CQ_CREATE, function=33, queue=2, enable=0, vector=2))
    return m


def test_masked_vector_fires_on_unmask(model):
    model.event(pack_event(nm.EVT_COMPLETION, 33, 63))
    assert model.drain_messages() == []
    assert model.reg_read(nm.function_address(33, nm.FR_PENDING)) == 1 << 31
    model.event(pack_event(nm.EVT_MASK_CLEAR, 33, 31))
    assert model.drain_messages() == [(33, 31)]
    assert model.reg_read(nm.function_address(33, nm.FR_PENDING)) == 0
    assert model.drain_messages() == []


def test_completions_merge_while_pending(model):
    model.event(pack_event(nm.EVT_MASK_CLEAR, 33, 0))
    model.event(pack_event(nm.EVT_COMPLETION, 33, 1))
    model.event(pack_event(nm.EVT_COMPLETION, 33, 1))
    assert model.drain_messages() == [(33, 0)]
    model.event(pack_event(nm.EVT_COMPLETION, 33, 1))
    assert model.drain_messages() == [(33, 0)]


def test_disabled_entry_and_unallocated_vector(model):
    model.event(pack_event(nm.EVT_MASK_CLEAR, 33, 2))
    model.event(pack_event(nm.EVT_COMPLETION, 33, 2))
    model.event(pack_event(nm.EVT_COMPLETION, 33, 5))
    assert model.drain_messages() == []
    # A map entry written by register works without a CQ create, but needs an allocated vector
    model.reg_write(nm.cq_map_address(40, 9), 0x85)
    model.event(pack_event(nm.EVT_MASK_CLEAR, 40, 5))
    model.event(pack_event(nm.EVT_COMPLETION, 40, 9))
    assert model.drain_messages() == []
    model.queue_request(nm.pack_queue(nm.QOP_VEC_ALLOC, function=40, count=6))
    model.event(pack_event(nm.EVT_COMPLETION, 40, 9))
    assert model.drain_messages() == [(40, 5)]


@pytest.mark.parametrize("data", [
    pack_event(3, 33, 1),
    pack_event(nm.EVT_COMPLETION, 33, 1, reserved=0x20),
    pack_event(nm.EVT_COMPLETION, 33, 1, reserved=1),
    pack_event(nm.EVT_COMPLETION, 128, 1),
    pack_event(nm.EVT_COMPLETION, 33, 64),
    pack_event(nm.EVT_COMPLETION, 33, 0x4001),
    pack_event(nm.EVT_MASK_CLEAR, 33, 32),
    pack_event(nm.EVT_MASK_SET, 33, 32),
])
def test_malformed(model, data):
    model.event(pack_event(nm.EVT_MASK_CLEAR, 33, 0))
    before = model.snapshot()
    model.event(data)
    assert model.reg_read(nm.REG_MALFORMED) == 1
    model.counters[nm.REG_MALFORMED] = 0
    assert model.snapshot() == before


def test_well_formed_boundaries(model):
    model.event(pack_event(nm.EVT_MASK_CLEAR, 33, 31))
    model.event(pack_event(nm.EVT_COMPLETION, 33, 63))
    model.event(pack_event(nm.EVT_MASK_SET, 127, 0))
    assert model.reg_read(nm.REG_MALFORMED) == 0
    assert model.drain_messages() == [(33, 31)]


def test_vector_count_48():
    m = NsrmModel(48)
    m.event(pack_event(nm.EVT_MASK_CLEAR, 0, 47))
    m.event(pack_event(nm.EVT_MASK_CLEAR, 0, 48))
    assert m.reg_read(nm.REG_MALFORMED) == 1
    assert m.reg_read(nm.function_address(0, nm.FR_MASK)) == 0xFFFFFFFF
    assert m.reg_read(nm.function_address(0, nm.FR_MASK + 1)) == 0x7FFF


def test_mask_readout_above_vector_count():
    m = NsrmModel(32)
    assert m.reg_read(nm.function_address(0, nm.FR_MASK)) == 0xFFFFFFFF
    assert m.reg_read(nm.function_address(0, nm.FR_MASK + 1)) == 0
    m = NsrmModel(16)
    assert m.reg_read(nm.function_address(0, nm.FR_MASK)) == 0xFFFF


def test_withdrawn_message_stays_pending(model):
    model.event(pack_event(nm.EVT_MASK_CLEAR, 33, 0))
    model.event(pack_event(nm.EVT_COMPLETION, 33, 1))
    assert model.drain_messages() == [(33, 0)]
    model.event(pack_event(nm.EVT_MASK_SET, 33, 0))
    model.withdraw(33, 0)
    assert model.drain_messages() == []
    model.event(pack_event(nm.EVT_MASK_CLEAR, 33, 0))
    assert model.drain_messages() == [(33, 0)]



def test_mask_set_right_after_a_clear_keeps_a_pending_vector_masked(model):
    model.event(pack_event(nm.EVT_COMPLETION, 33, 63))
    model.event(pack_event(nm.EVT_MASK_CLEAR, 33, 31))
    assert model.drain_messages() == [(33, 31)]
    model.event(pack_event(nm.EVT_MASK_SET, 33, 31))
    model.withdraw(33, 31)
    assert model.drain_messages() == []
    assert model.reg_read(nm.function_address(33, nm.FR_MASK)) == 1 << 31 | 0x7FFFFFFF
    assert model.reg_read(nm.function_address(33, nm.FR_PENDING)) == 1 << 31
    model.event(pack_event(nm.EVT_MASK_CLEAR, 33, 31))
    assert model.drain_messages() == [(33, 31)]
    assert model.drain_messages() == []


def test_withdraw_sets_only_its_own_function():
    m = NsrmModel()
    for function in (36, 43):
        m.queue_request(nm.pack_queue(nm.QOP_VEC_ALLOC, function=function, count=4))
        m.queue_request(nm.pack_queue(nm.QOP_CQ_CREATE, function=function, queue=2, enable=1, vector=2))
        m.event(pack_event(nm.EVT_MASK_CLEAR, function, 2))
    m.event(pack_event(nm.EVT_COMPLETION, 43, 2))
    assert m.drain_messages() == [(43, 2)]
    m.event(pack_event(nm.EVT_MASK_SET, 43, 2))
    m.withdraw(43, 2)
    assert m.reg_read(nm.function_address(36, nm.FR_PENDING)) == 0
    assert m.reg_read(nm.function_address(43, nm.FR_PENDING)) == 1 << 2
    assert m.drain_messages() == []

def test_pending_clears_at_the_pick(model):
    model.event(pack_event(nm.EVT_MASK_CLEAR, 33, 0))
    model.event(pack_event(nm.EVT_COMPLETION, 33, 1))
    assert model.drain_messages() == [(33, 0)]
    # The message has not been transferred yet, and the bit already reads 0
    assert model.reg_read(nm.function_address(33, nm.FR_PENDING)) == 0
    model.event(pack_event(nm.EVT_COMPLETION, 33, 1))
    assert model.reg_read(nm.function_address(33, nm.FR_PENDING)) == 1
    assert model.drain_messages() == [(33, 0)]


def test_cancel_merges_with_a_completion_after_the_pick(model):
    model.event(pack_event(nm.EVT_MASK_CLEAR, 33, 0))
    model.event(pack_event(nm.EVT_COMPLETION, 33, 1))
    assert model.drain_messages() == [(33, 0)]
    model.event(pack_event(nm.EVT_COMPLETION, 33, 1))
    assert model.drain_messages() == [(33, 0)]
    model.event(pack_event(nm.EVT_MASK_SET, 33, 0))
    model.withdraw(33, 0)
    model.withdraw(33, 0)
    model.event(pack_event(nm.EVT_COMPLETION, 33, 1))
    assert model.reg_read(nm.function_address(33, nm.FR_PENDING)) == 1
    assert model.drain_messages() == []
    model.event(pack_event(nm.EVT_MASK_CLEAR, 33, 0))
    assert model.drain_messages() == [(33, 0)]
    assert model.drain_messages() == []


def test_cancel_of_a_freed_vector_sets_nothing(model):
    model.event(pack_event(nm.EVT_MASK_CLEAR, 33, 31))
    model.event(pack_event(nm.EVT_COMPLETION, 33, 63))
    assert model.drain_messages() == [(33, 31)]
    model.queue_request(nm.pack_queue(nm.QOP_VEC_FREE, function=33, count=1))
    model.withdraw(33, 31)
    assert model.reg_read(nm.function_address(33, nm.FR_PENDING)) == 0
    model.event(pack_event(nm.EVT_MASK_CLEAR, 33, 31))
    assert model.drain_messages() == []
