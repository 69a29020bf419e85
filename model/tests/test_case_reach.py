"""What the committed cases reach in every slice-local function, walked through the model."""

import os

import gen_cases as gc
import nsrm_model as nm

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "tests", "cases")


def walk(name):
    """Port items of a case in file order, each with its output, the model after it and, for a
    queue request, the function's vector count and pending bits before it."""
    model = nm.NsrmModel(gc.package_vectors())
    with open(os.path.join(CASES, name, "stim.mem")) as handle:
        stim = [int(line, 16) for line in handle.read().splitlines()[1:]]
    core_reset = False
    for word in stim:
        kind = word >> 248
        payload = word & ((1 << 240) - 1)
        if kind in (gc.K_RESET_CORE, gc.K_RESET_BOTH):
            core_reset = True
        elif kind == gc.K_BARRIER and core_reset:
            model.reset_core()
            core_reset = False
        elif kind in gc.INTERFACE:
            function = (payload >> 4) & 0xFF
            before = None
            if kind == gc.K_QUEUE and function < nm.FUNCTIONS:
                before = (model.count[nm.VEC][function], model.pending[function])
            output = gc.apply_item(model, gc.Item(kind, 0, payload))
            model.drain_messages()
            yield kind, payload, model, output, before


def local(function):
    return function % nm.SLICE_FUNCTIONS


def test_boundaries_reach_entry_1023_from_a_base_with_each_bit_clear():
    clear_bits = set()
    for kind, payload, model, output, _ in walk("boundaries"):
        if kind != gc.K_COMMAND or nm.unpack_output(output)["status"] != nm.ST_OK:
            continue
        fields = nm.unpack_command(payload)
        entry = model.attach[fields["function"], fields["nsid"] - 1]
        base = (entry >> 2) & 0x3FF
        if base + ((fields["slba"] + fields["nlb"]) >> nm.EXTENT_SHIFT) == nm.EXTENTS - 1:
            clear_bits |= {bit for bit in range(10) if not (base >> bit) & 1}
    assert clear_bits == set(range(10))


def test_queues_create_read_and_delete_every_queue_id_of_every_local_function():
    wanted = {(kind, f, q) for kind in (nm.SQ, nm.CQ) for f in range(nm.SLICE_FUNCTIONS) for q in range(nm.QUEUES)}
    created, read_set, deleted, read_clear = set(), set(), set(), set()
    commands_absent, commands_present = set(), set()
    for kind, payload, model, output, _ in walk("queues"):
        if kind == gc.K_QUEUE:
            op, function, queue = payload & 0xF, (payload >> 4) & 0xFF, (payload >> 12) & 0xFFFF
            if op <= nm.QOP_CQ_DELETE and output & 0xF == nm.QST_OK:
                (created if op % 2 == 0 else deleted).add((op // 2, local(function), queue))
        elif kind == gc.K_READ:
            address = payload >> 32
            register = (address - nm.REG_FUNCTION_BASE) % 16
            if nm.REG_FUNCTION_BASE <= address < nm.REG_CQ_MAP_BASE and nm.FR_SQ_VALID <= register < nm.FR_MASK:
                function = (address - nm.REG_FUNCTION_BASE) // 16
                queue_kind = (register - nm.FR_SQ_VALID) // 2
                half = (register - nm.FR_SQ_VALID) % 2
                for queue in range(32 * half, 32 * half + 32):
                    key = (queue_kind, local(function), queue)
                    if (model.queue_valid[queue_kind][function] >> queue) & 1:
                        read_set.add(key)
                    elif key in deleted:
                        read_clear.add(key)
        elif kind == gc.K_COMMAND:
            fields = nm.unpack_command(payload)
            if fields["function"] < nm.FUNCTIONS and fields["sqid"] < nm.QUEUES:
                valid = (model.queue_valid[nm.SQ][fields["function"]] >> fields["sqid"]) & 1
                (commands_present if valid else commands_absent).add((local(fields["function"]), fields["sqid"]))
    for reached in (created, read_set, deleted, read_clear):
        assert reached >= wanted
    every_sq = {(f, q) for f in range(nm.SLICE_FUNCTIONS) for q in range(nm.QUEUES)}
    assert commands_absent >= every_sq and commands_present >= every_sq


def test_interrupts_free_every_pending_vector_of_every_local_function():
    vectors = gc.package_vectors()
    cleared, read_after = set(), set()
    freed_at = {}
    for kind, payload, model, output, before in walk("interrupts"):
        if kind == gc.K_EVENT and payload & 3 == nm.EVT_COMPLETION:
            freed_at.pop((payload >> 2) & 0xFF, None)
        elif kind == gc.K_QUEUE and payload & 0xF == nm.QOP_VEC_ALLOC:
            freed_at.pop((payload >> 4) & 0xFF, None)
        elif kind == gc.K_QUEUE and payload & 0xF == nm.QOP_VEC_FREE:
            function, count = (payload >> 4) & 0xFF, (payload >> 36) & 0xFF
            if output & 0xF == nm.QST_OK:
                top, pending = before
                for vector in range(top - count, top):
                    if (pending >> vector) & 1:
                        cleared.add((local(function), vector))
                        freed_at.setdefault(function, set()).add(vector)
        elif kind == gc.K_READ:
            address = payload >> 32
            register = (address - nm.REG_FUNCTION_BASE) % 16
            if nm.REG_FUNCTION_BASE <= address < nm.REG_CQ_MAP_BASE and register in (nm.FR_PENDING, nm.FR_PENDING + 1):
                function = (address - nm.REG_FUNCTION_BASE) // 16
                half = register - nm.FR_PENDING
                for vector in freed_at.get(function, set()):
                    if vector // 32 == half:
                        read_after.add((local(function), vector))
    every = {(f, v) for f in range(nm.SLICE_FUNCTIONS) for v in range(vectors)}
    assert cleared >= every and read_after >= every


def walk_events(name):
    """Event items of a case in file order, each with its gap, the model before it and the
    messages then waiting while vec_ready is held low (None while it is not)."""
    model = nm.NsrmModel(gc.package_vectors())
    with open(os.path.join(CASES, name, "stim.mem")) as handle:
        stim = [int(line, 16) for line in handle.read().splitlines()[1:]]
    held = []
    vec_low = False
    core_reset = False
    for word in stim:
        kind = word >> 248
        payload = word & ((1 << 240) - 1)
        if kind == gc.K_SINK:
            vec_low = (payload >> 16) & 0xFF == gc.LOW
            if not vec_low:
                held = []
        elif kind in (gc.K_RESET_CORE, gc.K_RESET_BOTH):
            core_reset = True
        elif kind == gc.K_BARRIER and core_reset:
            model.reset_core()
            core_reset = False
        elif kind in gc.INTERFACE:
            data = payload & 0xFFFFFFFF
            if kind == gc.K_EVENT:
                yield (word >> 240) & 0xFF, data, model, held if vec_low else None
            gc.apply_item(model, gc.Item(kind, 0, payload))
            key = ((data >> 2) & 0xFF, (data >> 10) & 0xFFFF)
            if kind == gc.K_EVENT and data & 3 == nm.EVT_MASK_SET and vec_low and not model.event_malformed(data):
                if key in held[1:]:
                    model.withdraw(*key)
                held = held[:1] + [message for message in held[1:] if message != key]
            messages = model.drain_messages()
            if vec_low:
                held += messages


def test_mask_window_sets_a_mask_one_and_two_cycles_after_its_clear_in_every_slice():
    reached = set()
    previous = None
    for gap, data, model, held in walk_events("mask_window"):
        kind, function, vector = data & 3, (data >> 2) & 0xFF, (data >> 10) & 0xFFFF
        if kind == nm.EVT_MASK_SET and gap <= 1 and previous == (nm.EVT_MASK_CLEAR, function, vector):
            reached.add((function // nm.SLICE_FUNCTIONS, gap))
        previous = None
        if kind == nm.EVT_MASK_CLEAR and held and function < nm.FUNCTIONS and vector < model.vectors:
            # Masked and pending, and the clear's message would wait behind another
            if (model.mask[function] & model.pending[function]) >> vector & 1:
                previous = (kind, function, vector)
    assert reached == {(s, gap) for s in range(nm.SLICES) for gap in (0, 1)}


def test_mask_window_withdraws_a_message_beside_an_idle_local_function_4_in_every_slice():
    reached = set()
    for _, data, model, held in walk_events("mask_window"):
        function, vector = (data >> 2) & 0xFF, (data >> 10) & 0xFFFF
        if data & 3 != nm.EVT_MASK_SET or not held or (function, vector) not in held[1:]:
            continue
        neighbour = function - local(function) + 4
        idle = not ((model.mask[neighbour] | model.pending[neighbour]) >> vector) & 1
        if neighbour != function and vector < model.count[nm.VEC][neighbour] and idle:
            reached.add(function // nm.SLICE_FUNCTIONS)
    assert reached == set(range(nm.SLICES))
