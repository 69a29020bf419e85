"""Hold a placed level to the floorplan and scan targets of the plan."""

import os
import re
import sys

import odb
from openroad import Design, Tech

import chain_report

# Targets
SLICE_UTILIZATION_PCT = 53.0
SLICE_UTILIZATION_TOLERANCE_PCT = 0.5
SLICE_ASPECT = (1.0, 1.5)
TOP_ASPECT = 1.6
TOP_ASPECT_TOLERANCE = 0.01
CHANNEL_UM = 12.0
MIN_STRIP_UM = 32.5
KEEP_OUT_UM = 2.0
EDGE_UM = 2.0
CLOCK_CENTRE_UM = 2.0
TOP_LAYER = {"nsrm_slice": "M6", "nsrm_top": "M7"}
SUPPLY_TOP_LAYER = {"nsrm_slice": "M6", "nsrm_top": "M9"}
CHAIN_FLOPS = 1500
CHAIN_BALANCE = 0.10
SLICE_CHAINS = 4
TOP_CHAINS = 5
CHAIN_CLOCKS = {"nsrm_slice": ["core_clk"] * SLICE_CHAINS, "nsrm_top": ["core_clk"] * 4 + ["reg_clk"]}
LATCHES = ("DLL", "DHL")
LOCKUP_MASTER = "DLLx1_ASAP7_75t_L"
LOCKUP_NAME = re.compile(r"scan_lockup_\d+$")
SYNC_FIRST_STAGE = re.compile(r"stage1(\[\d+\])?$")
SLICES = 8
SLICE_SRAMS = {"fakeram7_256x34": 4, "fakeram_256x64": 1, "fakeram7_128x64": 1}
NORTH_ORDER = ["cmd_in_", "cmd_out_", "q_req_", "q_resp_", "evt_", "vec_"]
REGISTER_PORT = ["reg_clk", "reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
WEST_PORTS = ["rst_n", "reg_rst_n", "scan_en", "scan_mode", "scan_in", "scan_out"]

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"check_floorplan: no database {path}")
    tech = Tech()
    design = Design(tech)
    if path.endswith(".def"):
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        platform = os.path.join(flow_home, "platforms", "asap7", "lef")
        lefs = ["asap7_tech_1x_201209.lef"]
        lefs += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
        lefs += [f"{ram}.lef" for ram in SLICE_SRAMS]
        lefs = [os.path.join(platform, lef) for lef in lefs]
        # A LEF beside the DEF with its name (X.lef for X.def) is read as well,
        # because a kept case may place masters that the kit does not hold.
        own_lef = path[:-len(".def")] + ".lef"
        if os.path.isfile(own_lef):
            lefs.append(own_lef)
        for lef in lefs:
            tech.readLef(lef)
        design.readDef(path)
    else:
        design.readDb(path)
    block = design.getBlock()
    if block is None:
        raise SystemExit(f"check_floorplan: {path} holds no design")
    return tech, design, block


def um(value):
    return value / DBU


def box_um(box):
    return um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())


def pin_sides(block):
    """Port name to (edge, layer names, x, y) of its first pin."""
    left, bottom, right, top = box_um(block.getDieArea())
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge, layers, centre = None, set(), None
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                x0, y0, x1, y1 = box_um(box)
                layers.add(box.getTechLayer().getName())
                centre = ((x0 + x1) / 2, (y0 + y1) / 2)
                if abs(y1 - top) < 0.01:
                    edge = "north"
                elif abs(y0 - bottom) < 0.01:
                    edge = "south"
                elif abs(x1 - right) < 0.01:
                    edge = "east"
                elif abs(x0 - left) < 0.01:
                    edge = "west"
        sides[bterm.getName()] = (edge, layers, centre)
    return sides


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def routing_layers(block, level):
    tech = block.getDb().getTech()
    top = tech.findLayer(TOP_LAYER[level])
    setting = block.getMaxRoutingLayer()
    check("routing_setting", setting == top.getRoutingLevel(),
          f"highest signal layer set to level {setting}, planned {TOP_LAYER[level]} "
          f"(level {top.getRoutingLevel()})")

    high_pins = sorted({layer for _, layers, _ in pin_sides(block).values() for layer in layers
                        if tech.findLayer(layer).getRoutingLevel() > top.getRoutingLevel()})
    check("pin_layers", not high_pins, f"pins above {TOP_LAYER[level]}: {high_pins or 'none'}")

    supply_top = tech.findLayer(SUPPLY_TOP_LAYER[level]).getRoutingLevel()
    high_wires = set()
    for net in block.getNets():
        special = net.getSigType() in ("POWER", "GROUND")
        limit = supply_top if special else top.getRoutingLevel()
        for swire in net.getSWires():
            for wire_box in swire.getWires():
                layer = wire_box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    high_wires.add(f"{net.getName()}/{layer.getName()}")
        wire = net.getWire()
        if wire is not None and not special:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    high_wires.add(f"{net.getName()}/{layer.getName()}")
    check("wire_layers", not high_wires,
          f"wires above {TOP_LAYER[level]} (supplies above {SUPPLY_TOP_LAYER[level]}): "
          f"{sorted(high_wires)[:5] or 'none'}")


def utilization(block):
    """Cells, taps and SRAMs over the core, filler left out."""
    core = block.getCoreArea()
    core_area = um(core.dx()) * um(core.dy())
    used = 0.0
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE_SPACER":
            continue
        box = inst.getBBox()
        used += um(box.getDX()) * um(box.getDY())
    return 100.0 * used / core_area


def is_routed(block):
    return any(net.getWire() is not None for net in block.getNets()
               if net.getSigType() not in ("POWER", "GROUND"))


def slice_utilization(block):
    # Only the routed slice is held to the band. Placement, the tree and repair
    # still add cells, so an earlier database is held to its top alone.
    util = utilization(block)
    low = SLICE_UTILIZATION_PCT - SLICE_UTILIZATION_TOLERANCE_PCT
    high = SLICE_UTILIZATION_PCT + SLICE_UTILIZATION_TOLERANCE_PCT
    if is_routed(block):
        check("utilization", low <= util <= high,
              f"{util:.2f}% of the core, routed, planned {low}% to {high}%")
    else:
        check("utilization", util <= high,
              f"{util:.2f}% of the core, not routed, at most {high}% (the routed slice must reach {low}%)")


def sram_placement(block):
    left, bottom, right, top = box_um(block.getCoreArea())
    middle = (left + right) / 2
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() in SLICE_SRAMS]
    counts = {name: sum(1 for inst in srams if inst.getMaster().getName() == name) for name in SLICE_SRAMS}
    check("sram_count", counts == SLICE_SRAMS, f"{counts}, planned {SLICE_SRAMS}")

    # Every kit SRAM has its pins on its west edge as drawn, so R0 faces them
    # west and MY east. The banks and the CQ map face the logic in the middle,
    # and the attach table in the middle of the south edge may face either way.
    wrong = []
    for inst in srams:
        x0, y0, x1, y1 = box_um(inst.getBBox())
        name = inst.getMaster().getName()
        orient = inst.getOrient()
        east = (x0 + x1) / 2 > middle
        if not inst.isPlaced() or inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{inst.getName()} not fixed")
        if name == "fakeram_256x64":
            if orient not in ("R0", "MY"):
                wrong.append(f"{inst.getName()} {orient}")
        elif orient != ("R0" if east else "MY"):
            wrong.append(f"{inst.getName()} {orient}")
        if name == "fakeram7_256x34" and not (abs(x1 - right) < EDGE_UM or abs(x0 - left) < EDGE_UM):
            wrong.append(f"{inst.getName()} off the east and west edges")
        if name == "fakeram7_128x64" and (east or abs(x0 - left) >= EDGE_UM):
            wrong.append(f"{inst.getName()} off the west edge")
        if name == "fakeram_256x64" and abs(y0 - bottom) >= EDGE_UM:
            wrong.append(f"{inst.getName()} off the south edge")
    east_banks = sum(1 for inst in srams if inst.getMaster().getName() == "fakeram7_256x34"
                     and box_um(inst.getBBox())[0] > middle)
    if east_banks != 2:
        wrong.append(f"{east_banks} extent banks on the east edge, planned 2")
    map_top = max((box_um(inst.getBBox())[3] for inst in srams
                   if inst.getMaster().getName() == "fakeram7_128x64"), default=None)
    west_bank_bottom = min((box_um(inst.getBBox())[1] for inst in srams
                            if inst.getMaster().getName() == "fakeram7_256x34"
                            and box_um(inst.getBBox())[0] < middle), default=None)
    if map_top is not None and west_bank_bottom is not None and map_top > west_bank_bottom:
        wrong.append("CQ map not below the west extent banks")
    check("sram_places", not wrong, "; ".join(wrong) or "banks on the east (R0) and west (MY) edges, "
          "CQ map below the west banks, attach table on the south edge")

    # Keep-out: no row within KEEP_OUT_UM of an SRAM, so that no cell can be
    # legalized there. Cells are judged by their rows, because a database from
    # global placement still holds cells between rows.
    intruders = []
    for inst in srams:
        x0, y0, x1, y1 = box_um(inst.getBBox())
        keep_out = (x0 - KEEP_OUT_UM, y0 - KEEP_OUT_UM, x1 + KEEP_OUT_UM, y1 + KEEP_OUT_UM)
        for row in block.getRows():
            if overlaps(box_um(row.getBBox()), keep_out):
                intruders.append(f"row {row.getName()} at {inst.getName()}")
        for other in block.getInsts():
            if other.getMaster().isBlock() or other.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                continue
            if overlaps(box_um(other.getBBox()), keep_out):
                intruders.append(f"{other.getName()} at {inst.getName()}")
    check("keep_out", not intruders,
          f"{len(intruders)} rows or fixed cells within {KEEP_OUT_UM} um of an SRAM {intruders[:3]}")


def overlaps(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def slice_pins(block):
    left, _, right, _ = box_um(block.getDieArea())
    sides = pin_sides(block)
    wrong = [name for name, (edge, layers, _) in sides.items() if edge != "north" or layers != {"M5"}]
    check("pin_sides", not wrong, f"{len(wrong)} of {len(sides)} pins off the north edge or not on M5 "
          f"{sorted(wrong)[:5]}")
    clock = sides.get("core_clk")
    offset = abs(clock[2][0] - (left + right) / 2) if clock and clock[2] else None
    check("clock_pin", offset is not None and offset <= CLOCK_CENTRE_UM,
          f"core_clk {offset if offset is None else round(offset, 3)} um from the middle of the north edge")


def top_pins(block):
    left, bottom, right, top = box_um(block.getDieArea())
    sides = pin_sides(block)
    wrong = []
    for name, (edge, _, centre) in sides.items():
        base = base_name(name)
        if base in WEST_PORTS:
            planned = "west"
        elif base in REGISTER_PORT:
            planned = "east"
            if centre and centre[1] < (bottom + top) / 2:
                wrong.append(f"{name} in the south half of the east edge")
        else:
            planned = "north"
        if edge != planned:
            wrong.append(f"{name} {edge}, planned {planned}")
    check("pin_sides", not wrong, f"{len(wrong)} misplaced {wrong[:5]}")

    north = {name: centre[0] for name, (edge, _, centre) in sides.items() if edge == "north" and centre}
    north_order(north)

    clock = sides.get("core_clk")
    offset = abs(clock[2][0] - (left + right) / 2) if clock and clock[2] else None
    check("clock_pin", offset is not None and offset <= CLOCK_CENTRE_UM and clock[0] == "north",
          f"core_clk {offset if offset is None else round(offset, 3)} um from the middle of the north edge")


def north_order(north):
    """The interfaces from west to east, each bus LSB first, with the clock
    between the command and queue ports. north maps a pin to its x."""
    disorder = []
    spans = []
    for prefix in NORTH_ORDER:
        xs = [x for name, x in north.items() if name.startswith(prefix)]
        spans.append((prefix, min(xs, default=None), max(xs, default=None)))
    for (first, _, first_east), (second, second_west, _) in zip(spans, spans[1:]):
        if first_east is None or second_west is None or first_east >= second_west:
            disorder.append(f"{first} not west of {second}")
    clock = north.get("core_clk")
    command_east = spans[NORTH_ORDER.index("cmd_out_")][2]
    queue_west = spans[NORTH_ORDER.index("q_req_")][1]
    if clock is None or command_east is None or queue_west is None or not command_east < clock < queue_west:
        disorder.append("core_clk not between the command and queue ports")
    buses = {}
    for name, x in north.items():
        if bit_index(name) is not None:
            buses.setdefault(base_name(name), []).append((bit_index(name), x))
    for bus, bits in buses.items():
        ordered = [x for _, x in sorted(bits)]
        if ordered != sorted(ordered):
            disorder.append(f"{bus} not LSB first from west")
    check("pin_order", not disorder, "; ".join(disorder) or "interfaces in order, buses LSB first from west")


def pin_file(path):
    """The top's pin file as handed off: north pins in file order from west."""
    if not os.path.isfile(path):
        raise SystemExit(f"check_floorplan: no pin file {path}")
    north, centre = {}, []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "north":
            north[fields[2]] = len(north)
        if fields[3:] == ["centre"]:
            centre.append(fields[2])
    north_order(north)
    check("clock_pin", centre == ["core_clk"] and "core_clk" in north,
          f"pins marked for the middle of the north edge: {centre or 'none'}")


def top_slices(block):
    left, bottom, right, top = box_um(block.getDieArea())
    slices = {}
    for index in range(SLICES):
        inst = block.findInst(f"u_slice{index}")
        if inst is not None and inst.getMaster().getName() == "nsrm_slice":
            slices[index] = inst
    check("slices", len(slices) == SLICES and all(inst.getOrient() == "R0" for inst in slices.values()),
          f"{len(slices)} of {SLICES} slices found, orientations "
          f"{sorted({inst.getOrient() for inst in slices.values()})}")
    if len(slices) != SLICES:
        return

    boxes = sorted((box_um(inst.getBBox()) for inst in slices.values()), key=lambda b: (-b[1], b[0]))
    rows = [boxes[:4], boxes[4:]]
    gaps = []
    for row in rows:
        row.sort(key=lambda b: b[0])
        gaps += [b[0] - a[2] for a, b in zip(row, row[1:])]
    near_bottom = min(b[1] for b in rows[0])
    far_top = max(b[3] for b in rows[1])
    gaps.append(near_bottom - far_top)
    check("channels", all(0 <= gap <= CHANNEL_UM + 1e-3 for gap in gaps),
          f"channels {sorted(round(gap, 3) for gap in gaps)} um, at most {CHANNEL_UM}")

    strip = top - max(b[3] for b in rows[0])
    check("strip", strip >= MIN_STRIP_UM - 1e-3,
          f"{strip:.3f} um of top logic above the near row, at least {MIN_STRIP_UM} um")
    west = min(b[0] for b in boxes) - left
    east = right - max(b[2] for b in boxes)
    south = min(b[1] for b in boxes) - bottom
    print(f"note margins: west {west:.3f} um, east {east:.3f} um, south {south:.3f} um")


def driven_by_port(net, port, depth=0):
    """Whether a net is the input port, or a buffered copy of it."""
    if net is None or depth > 64:
        return False
    if any(bterm.getName() == port and bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isOutputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")):
            inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
            return any(driven_by_port(pin.getNet(), port, depth + 1) for pin in inputs)
    return False


def chain_step(net, seen):
    """Scan inputs, lockup latches and output ports reached from a net through
    buffers, inverters and the AND gates that pass a chain only while scan_en is 1."""
    found = []
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDFH") and pin == "SI":
                found.append(("register", inst))
            elif master.startswith(LATCHES) and pin == "D":
                found.append(("lockup", inst))
            elif master.startswith(("BUF", "INV", "HB")):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        stack.append(output.getNet())
            elif master.startswith("AND2"):
                others = [other for other in inst.getITerms() if other.isInputSignal() and other is not iterm
                          and other.getMTerm().getName() != pin]
                if others and all(driven_by_port(other.getNet(), "scan_en") for other in others):
                    for output in inst.getITerms():
                        if output.isOutputSignal():
                            stack.append(output.getNet())
            elif master == "nsrm_slice" and pin.startswith("scan_in"):
                found.append(("slice", f"{inst.getName()}/{pin}"))
    return found


def step_names(steps):
    return [target.getName() if kind in ("register", "lockup") else target for kind, target in steps]


def trace_chain(block, index):
    """The registers and lockups of chain index in shift order, as (kind, inst),
    and an error text or None."""
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        return [], f"scan_in[{index}] missing or unconnected"
    cells = []
    seen = set()
    net = port.getNet()
    while True:
        steps = [step for step in chain_step(net, seen) if step[0] != "port" or step[1].startswith("scan_out")]
        if len(steps) != 1:
            return cells, (f"after {len(cells)} registers and lockups the chain reaches {len(steps)} "
                           f"scan inputs {step_names(steps)[:3]}")
        kind, target = steps[0]
        if kind == "port":
            if target != f"scan_out[{index}]":
                return cells, f"ends at {target}"
            return cells, None
        if kind == "slice":
            return cells, f"reaches {target}"
        cells.append((kind, target))
        if len(cells) > 20 * CHAIN_FLOPS:
            return cells, "does not end"
        output = target.findITerm("QN" if kind == "register" else "Q")
        net = output.getNet() if output is not None else None


def slice_chain(block, index):
    """Top chain 5 + 4s + k must pass straight through slice s, chain k."""
    chain = index - TOP_CHAINS
    position, k = divmod(chain, SLICE_CHAINS)
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        return f"scan_in[{index}] missing or unconnected"
    steps = chain_step(port.getNet(), set())
    if steps != [("slice", f"u_slice{position}/scan_in[{k}]")]:
        return f"scan_in[{index}] reaches {step_names(steps)[:3]}"
    inst = block.findInst(f"u_slice{position}")
    steps = chain_step(inst.findITerm(f"scan_out[{k}]").getNet(), set())
    if steps != [("port", f"scan_out[{index}]")]:
        return f"u_slice{position}/scan_out[{k}] reaches {step_names(steps)[:3]}"
    return None


def clock_root(inst):
    """The input port whose clock reaches the CLK pin of a register or latch,
    through buffers and clock gates, or None."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        master = drivers[0].getMaster().getName()
        if master.startswith("ICG"):
            net = drivers[0].findITerm("CLK").getNet()
        elif master.startswith(("BUF", "HB")):
            net = drivers[0].findITerm("A").getNet()
        else:
            return None
    return None


def clock_net(inst):
    return inst.findITerm("CLK").getNet()


def scan_chains(block, level, report_path):
    clocks = CHAIN_CLOCKS[level]
    own = len(clocks)
    ports = sum(1 for bterm in block.getBTerms() if base_name(bterm.getName()) == "scan_in")
    planned = own if level == "nsrm_slice" else own + SLICES * SLICE_CHAINS
    check("chain_ports", ports == planned, f"{ports} scan_in ports, planned {planned}")

    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
    check("scan_flops", not plain, f"{len(flops)} scan flops, {len(plain)} plain flops {plain[:3]}")
    latches = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(LATCHES)]

    # Own chains port to port, through their lockups
    chains = {}
    problems = []
    for index in range(own):
        chains[index], error = trace_chain(block, index)
        if error:
            problems.append(f"chain {index} {error}")
    if level == "nsrm_top":
        for index in range(own, planned):
            error = slice_chain(block, index)
            if error:
                problems.append(f"chain {index} {error}")
    check("chains", not problems, "; ".join(problems[:4]) or f"{own} own chains stitched port to port")
    lengths = [sum(1 for kind, _ in chains[index] if kind == "register") for index in range(own)]
    check("chain_length", lengths and 0 < min(lengths) and max(lengths) <= CHAIN_FLOPS,
          f"registers per chain {lengths}, at most {CHAIN_FLOPS}")

    # One clock a chain
    mixed = []
    for index, cells in chains.items():
        roots = [(inst.getName(), clock_root(inst)) for _, inst in cells]
        strays = [(name, root) for name, root in roots if root != clocks[index]]
        if strays:
            mixed.append(f"chain {index} has {len(strays)} of {len(cells)} cells off {clocks[index]}, first "
                         f"{strays[0][0]} on {strays[0][1]}")
    planned_clocks = ", ".join(f"{clock} chains {[i for i in range(own) if clocks[i] == clock]}"
                               for clock in sorted(set(clocks)))
    check("chain_clocks", not mixed, "; ".join(mixed[:4]) or f"{planned_clocks}, every register and lockup "
          f"on its chain's clock")

    # Chains of one clock within CHAIN_BALANCE of each other. Chains of
    # different clocks are not balanced against each other, because the
    # reg_clk side of the top holds about a hundred registers.
    spreads = []
    balanced = True
    for clock in sorted(set(clocks)):
        counts = [lengths[i] for i in range(own) if clocks[i] == clock]
        if len(counts) == 1:
            spreads.append(f"{clock} {counts} alone")
            continue
        if min(counts) == 0:
            balanced = False
            spreads.append(f"{clock} {counts} with an empty chain")
            continue
        spread = (max(counts) - min(counts)) / min(counts)
        balanced = balanced and spread <= CHAIN_BALANCE
        spreads.append(f"{clock} {counts} {100 * spread:.1f}% apart")
    check("chain_balance", balanced, f"{'; '.join(spreads)}, at most {100 * CHAIN_BALANCE:.0f}% among the chains "
          f"of one clock")

    # Chain ends
    ends = []
    for index, cells in chains.items():
        if not cells:
            continue
        kind, last = cells[-1]
        if kind == "lockup":
            ends.append(f"chain {index} ends on the latch {last.getName()}")
        elif SYNC_FIRST_STAGE.search(last.getName().replace("\\", "")):
            ends.append(f"chain {index} ends on the synchronizer stage {last.getName()}")
    check("chain_ends", not ends, "; ".join(ends[:4]) or "no chain ends on a synchronizer's first stage or a latch")

    # A lockup must share its launch register's clock net, so that it closes
    # at the launch edge and holds the old bit until the clock falls.
    wrong = []
    count = 0
    for index, cells in chains.items():
        for position, (kind, inst) in enumerate(cells):
            if kind != "lockup":
                continue
            count += 1
            name = inst.getName()
            launch = cells[position - 1] if position > 0 else (None, None)
            capture = cells[position + 1] if position + 1 < len(cells) else (None, None)
            if inst.getMaster().getName() != LOCKUP_MASTER:
                wrong.append(f"chain {index} lockup {name} is a {inst.getMaster().getName()}, not {LOCKUP_MASTER}")
            if not LOCKUP_NAME.match(name):
                wrong.append(f"chain {index} lockup {name} is not named scan_lockup_<n>")
            if launch[0] != "register" or capture[0] != "register":
                wrong.append(f"chain {index} lockup {name} does not sit between two registers")
            elif clock_net(inst) is None or clock_net(inst) != clock_net(launch[1]):
                own_net = clock_net(inst).getName() if clock_net(inst) else "nothing"
                wrong.append(f"chain {index} lockup {name} is clocked from {own_net}, its launch register "
                             f"{launch[1].getName()} from {clock_net(launch[1]).getName()}")
    check("chain_lockups", not wrong, "; ".join(wrong[:4]) or
          (f"{count} lockups, each a {LOCKUP_MASTER} named scan_lockup_<n> between two registers, "
           f"on its launch register's clock net" if count else "no lockups"))

    stitched = {inst.getId() for cells in chains.values() for _, inst in cells}
    loose = [inst.getName() for inst in flops + latches if inst.getId() not in stitched]
    check("chain_cover", not loose, f"{len(loose)} of {len(flops) + len(latches)} scan flops and latches in no chain "
          f"{loose[:3]}")

    chain_report_matches(report_path, clocks, chains)


def cell_text(cells, position):
    return " ".join(cells[position]) if position < len(cells) else "the chain's end"


def chain_report_matches(path, clocks, chains):
    """The flow's chain report against the chains traced in the layout."""
    try:
        report = chain_report.read(path)
    except chain_report.ReportError as error:
        check("chain_report", False, str(error))
        return
    differences = []
    if sorted(report) != sorted(chains):
        differences.append(f"the report lists chains {sorted(report)}, the layout {sorted(chains)}")
    for index in sorted(set(report) & set(chains)):
        listed = report[index]
        traced = [(kind, inst.getName()) for kind, inst in chains[index]]
        if listed.clock != clocks[index]:
            differences.append(f"chain {index} on {listed.clock} in the report, planned {clocks[index]}")
        if listed.cells != traced:
            position = next((i for i, (a, b) in enumerate(zip(listed.cells, traced)) if a != b),
                            min(len(listed.cells), len(traced)))
            differences.append(f"chain {index} differs at cell {position}: report "
                               f"{cell_text(listed.cells, position)}, layout {cell_text(traced, position)}")
    registers = sum(chain.depth for chain in report.values())
    lockups = sum(len(chain.lockups) for chain in report.values())
    check("chain_report", not differences, "; ".join(differences[:4]) or
          f"{path} lists {len(report)} chains of {registers} registers and {lockups} lockups as in the layout")


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in list(TOP_LAYER) + ["pins"]:
        raise SystemExit("usage: openroad -python -exit scripts/check_floorplan.py nsrm_slice|nsrm_top DATABASE "
                         "[CHAIN_REPORT]\n"
                         "       openroad -python -exit scripts/check_floorplan.py pins TOP_PIN_FILE\n"
                         "The chain report is scan_chains.txt beside the database unless given.")
    level, path = sys.argv[1], sys.argv[2]
    if level == "pins":
        pin_file(path)
        print(f"check_floorplan pins: {results.count(True)} passed, {results.count(False)} failed")
        sys.exit(1 if False in results else 0)
    report_path = sys.argv[3] if len(sys.argv) == 4 else os.path.join(os.path.dirname(path), "scan_chains.txt")

    tech, design, block = load(path)
    if block.getName() != level:
        raise SystemExit(f"check_floorplan: {path} holds {block.getName()}, not {level}")

    global DBU
    DBU = block.getDbUnitsPerMicron()
    left, bottom, right, top = box_um(block.getDieArea())
    width, height = right - left, top - bottom
    if level == "nsrm_slice":
        slice_utilization(block)
        aspect = max(width, height) / min(width, height)
        check("aspect", SLICE_ASPECT[0] <= aspect <= SLICE_ASPECT[1],
              f"{width:.3f} x {height:.3f} um, {aspect:.3f}:1, planned {SLICE_ASPECT[0]}:1 to {SLICE_ASPECT[1]}:1")
        sram_placement(block)
        slice_pins(block)
    else:
        aspect = width / height
        check("outline", abs(aspect - TOP_ASPECT) <= TOP_ASPECT_TOLERANCE * TOP_ASPECT,
              f"{width:.3f} x {height:.3f} um, {aspect:.3f}:1 with the long edge "
              f"{'north' if width >= height else 'west'}, planned {TOP_ASPECT}:1 long edge north")
        top_slices(block)
        top_pins(block)

    routing_layers(block, level)
    scan_chains(block, level, report_path)

    failed = results.count(False)
    print(f"check_floorplan {level}: {results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
