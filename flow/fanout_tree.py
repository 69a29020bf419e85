"""Balanced buffer tree for each high-fanout control net."""

import os

import odb
from openroad import Design, Tech

LEAF_LOADS = 24
BRANCH_LOADS = 12
LEAF_BUFFER = "BUFx6f_ASAP7_75t_L"
BRANCH_BUFFER = "BUFx12f_ASAP7_75t_L"
REPEATER_SPACING_UM = 60.0

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_IN"])
block = design.getBlock()
db = block.getDb()
core = block.getCoreArea()


def master(name):
    for lib in db.getLibs():
        found = lib.findMaster(name)
        if found:
            return found
    raise SystemExit(f"no master {name}")


def location(term):
    box = term.getInst().getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def split(loads, size):
    """Halve along the longer side at the median until each part holds at most size."""
    if len(loads) <= size:
        return [loads]
    xs = [location(term)[0] for term in loads]
    ys = [location(term)[1] for term in loads]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(loads, key=lambda term: (location(term)[axis], term.getInst().getName()))
    middle = len(ordered) // 2
    return split(ordered[:middle], size) + split(ordered[middle:], size)


def build(root, loads, size, buffer, level):
    """Drive every cluster of loads from its own buffer; return the buffers' inputs."""
    inputs = []
    for index, cluster in enumerate(split(loads, size)):
        points = [location(term) for term in cluster]
        x = sum(p[0] for p in points) // len(points)
        y = sum(p[1] for p in points) // len(points)
        x = min(max(x, core.xMin()), core.xMax() - buffer.getWidth())
        y = min(max(y, core.yMin()), core.yMax() - buffer.getHeight())
        name = f"{root.getName()}_tree_{level}_{index}"
        inst = odb.dbInst_create(block, buffer, name)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        # Nets get a suffix: a net named like its buffer makes the written
        # Verilog illegal and its parasitics unmatchable.
        net = odb.dbNet_create(block, f"{name}_net")
        for term in cluster:
            term.disconnect()
            term.connect(net)
        inst.findITerm("Y").connect(net)
        inst.findITerm("A").connect(root)
        inputs.append(inst.findITerm("A"))
    return inputs


def strip_buffers(root):
    """Loads behind the buffers on a net, with those buffers and their nets removed."""
    loads, buffers, nets = [], [], [root]
    while nets:
        net = nets.pop()
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if inst.getMaster().getName().startswith("BUF"):
                buffers.append(inst)
                nets.append(inst.findITerm("Y").getNet())
            else:
                loads.append(term)
    for term in loads:
        term.disconnect()
    for inst in buffers:
        output = inst.findITerm("Y").getNet()
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(output)
    return loads, len(buffers)


def repeat(root, port, loads):
    """Repeaters from the port pin to the centre of the loads, first along x."""
    dbu = block.getDbUnitsPerMicron()
    pin = port.getBBox()
    x0, y0 = (pin.xMin() + pin.xMax()) // 2, (pin.yMin() + pin.yMax()) // 2
    x1 = sum(location(term)[0] for term in loads) // len(loads)
    y1 = sum(location(term)[1] for term in loads) // len(loads)
    span = abs(x1 - x0) + abs(y1 - y0)
    count = int(span / dbu // REPEATER_SPACING_UM) + 1
    buffer = master(BRANCH_BUFFER)
    for term in loads:
        term.disconnect()
    net = root
    for index in range(count):
        # Walk the L-shaped route from the pin, one spacing per repeater
        step = index * span // count
        along_x = min(step, abs(x1 - x0))
        x = x0 + (along_x if x1 >= x0 else -along_x)
        along_y = step - along_x
        y = y0 + (along_y if y1 >= y0 else -along_y)
        x = min(max(x, core.xMin()), core.xMax() - buffer.getWidth())
        y = min(max(y, core.yMin()), core.yMax() - buffer.getHeight())
        name = f"{root.getName()}_repeater_{index}"
        inst = odb.dbInst_create(block, buffer, name)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        inst.findITerm("A").connect(net)
        net = odb.dbNet_create(block, f"{name}_net")
        inst.findITerm("Y").connect(net)
    for term in loads:
        term.connect(net)
    return count


# The resizer buffers scan_en as one chain along its Steiner tree, about 25
# buffers deep for the slice's 4,600 scan enables, which missed the port budget
# by 300 ps. So we drop those buffers and cluster the loads by location instead.
repeated = os.environ.get("REPEATED_NETS", "").split()
for port in os.environ["FANOUT_TREE_NETS"].split():
    root = block.findBTerm(port).getNet()
    loads, removed = strip_buffers(root)
    for term in loads:
        term.connect(root)
    count = len(loads)
    loads = build(root, loads, LEAF_LOADS, master(LEAF_BUFFER), 0)
    level = 1
    while len(loads) > BRANCH_LOADS:
        loads = build(root, loads, BRANCH_LOADS, master(BRANCH_BUFFER), level)
        level += 1
    print(f"{port}: {removed} repair buffers removed, {count} loads under a tree of {level} levels, "
          f"{len(loads)} buffers at the root")

    # A net that the constraints hold constant in every mode is never buffered by
    # the resizer, so it gets repeaters from its pin (scan_mode reached 1.3 ns of slew).
    if port in repeated:
        print(f"{port}: {repeat(root, block.findBTerm(port), loads)} repeaters from the pin")

design.writeDb(os.environ["STAGE_OUT"])
