"""Hold cells of the top and the slice by path class, and their area flat and per level."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import odb

BLOCK_LABELS = ["cts_hold", "global_route_hold", "hold_eco"]
TOP_LABELS = ["repair_hold", "global_route_hold"]
CLASSES = ["dispatch into the slices", "8:1 result merge", "scan hops", "register port", "other"]
BLOCK_CLASSES = ["scan hops", "SRAM inputs", "slice input ports", "other"]
HOLD_NAME = re.compile(r"hold(_eco)?\d+$")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")
# Stops the search through logic for the registers and ports that launch a
# path, so that a cell in a wide cone does not walk the whole netlist.
MAX_LOGIC_DEPTH = 12


def read_records(folder, labels):
    """{label: [(name, master, area)]} of the hold records; a missing record stops the report."""
    missing = [label for label in labels if not os.path.isfile(os.path.join(folder, f"{label}.txt"))]
    if missing:
        raise SystemExit(f"FAIL hold_report: no record {', '.join(missing)} in {folder}")
    records = {}
    for entry in sorted(os.listdir(folder)):
        label = entry[:-4]
        if not entry.endswith(".txt") or "hold" not in label:
            continue
        rows = []
        for number, line in enumerate(open(os.path.join(folder, entry)), 1):
            words = line.split()
            if len(words) != 3:
                raise SystemExit(f"FAIL hold_report: {folder}/{entry} line {number} is not 'name master area'")
            rows.append((words[0], words[1], float(words[2])))
        records[label] = rows
    return records


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None:
        raise SystemExit(f"FAIL hold_report: {path} holds no design")
    return chip.getBlock()


def cell_area(block):
    """Standard-cell area of a level, fill, taps and blocks aside."""
    dbu = block.getDbUnitsPerMicron()
    area = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        area[inst.getName()] = master.getWidth() * master.getHeight() / dbu / dbu
    return area


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB"))


def signal_terms(inst, output):
    for term in inst.getITerms():
        if term.getSigType() in ("POWER", "GROUND") or term.getNet() is None:
            continue
        if term.isOutputSignal() == output and (output or term.isInputSignal()):
            yield term


def driver(net):
    """('port', name), ('pin', iterm) or None for the driver of a net."""
    for term in net.getITerms():
        if term.isOutputSignal():
            return "pin", term
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return "port", bterm.getName()
    return None


def pin_name(term):
    return f"{term.getInst().getName()}/{term.getMTerm().getName()}"


def buffered_driver(cell, hold_names):
    """Driver of a hold cell's input past any buffers and hold cells in front of it."""
    inst = cell
    seen = set()
    while True:
        inputs = [term.getNet() for term in signal_terms(inst, False)]
        if len(inputs) != 1 or inputs[0].getName() in seen:
            return None
        seen.add(inputs[0].getName())
        source = driver(inputs[0])
        if source is None or source[0] == "port":
            return source
        inst = source[1].getInst()
        if inst.getMaster().isBlock() or not (is_buffer(inst) or inst.getName() in hold_names):
            return source


def launchers(cell, hold_names):
    """Registers, ports and block pins that launch the paths through a hold cell."""
    found = set()
    seen = set()
    frontier = [(term.getNet(), 0) for term in signal_terms(cell, False)]
    while frontier:
        net, depth = frontier.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        source = driver(net)
        if source is None:
            continue
        kind, item = source
        if kind == "port":
            found.add(("port", item))
            continue
        inst = item.getInst()
        master = inst.getMaster()
        if master.isBlock():
            found.add(("block", pin_name(item)))
            continue
        if master.getName().startswith(SEQUENTIAL):
            found.add(("register", pin_name(item)))
            continue
        buffered = is_buffer(inst) or inst.getName() in hold_names
        if not buffered and depth >= MAX_LOGIC_DEPTH:
            found.add(("logic", pin_name(item)))
            continue
        for term in signal_terms(inst, False):
            frontier.append((term.getNet(), depth if buffered else depth + 1))
    return found


def served(cell, hold_names):
    """Pins that the paths through a hold cell end on, past any further hold cells and buffers."""
    pins = []
    seen = set()
    frontier = [cell]
    while frontier:
        inst = frontier.pop()
        for out in signal_terms(inst, True):
            net = out.getNet()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for term in net.getITerms():
                if term.isOutputSignal():
                    continue
                load = term.getInst()
                if load.getName() in hold_names or (is_buffer(load) and not load.getMaster().isBlock()):
                    frontier.append(load)
                else:
                    pins.append(term)
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    pins.append(bterm)
    return pins


def classify(sources, pins, slices):
    """Path class of one hold cell, from where its paths start and which pins it serves."""
    names = []
    scan = False
    into_slice = False
    for pin in pins:
        if isinstance(pin, odb.dbBTerm):
            names.append(pin.getName())
            continue
        names.append(pin_name(pin))
        term_name = pin.getMTerm().getName()
        if pin.getInst().getName() in slices:
            into_slice = True
            scan |= term_name.startswith("scan_in")
        else:
            scan |= term_name == "SI"
    if scan:
        return "scan hops"
    if any(name.startswith("reg_") for kind, name in sources if kind == "port") or \
            any(name.startswith("reg_") for name in names if "/" not in name) or \
            any(re.match(r"u_reg_(bridge|core)\.", name) for name in names):
        return "register port"
    if into_slice:
        return "dispatch into the slices"
    if any(kind == "block" for kind, _ in sources):
        return "8:1 result merge"
    return "other"


def classify_block(source, sources, pins):
    """Path class of one hold cell of the slice."""
    scan_launch = source is not None and source[0] == "pin" and \
        source[1].getInst().getMaster().getName().startswith(SEQUENTIAL) and \
        source[1].getMTerm().getName() == "QN"
    cell_pins = [pin for pin in pins if isinstance(pin, odb.dbITerm)]
    if scan_launch and any(pin.getMTerm().getName() == "SI" for pin in cell_pins):
        return "scan hops"
    if any(pin.getInst().getMaster().isBlock() for pin in cell_pins):
        return "SRAM inputs"
    if any(kind == "port" for kind, _ in sources):
        return "slice input ports"
    return "other"


def launcher_group(kind, item, own="ports and top registers"):
    """A launcher with its bus indices dropped: a port, a block pin or a register's unit."""
    if kind == "register":
        return f"register {unit(item, own)}"
    bus = re.sub(r"\\?\[\d+\\?\]", "[*]", item)
    return f"{kind} {bus}"


def unit(name, own="ports and top registers"):
    """Top-level unit of an instance or port name."""
    first = re.split(r"[./\[]", name, maxsplit=1)[0]
    return first if first.startswith("u_") else own


def served_name(pins):
    if not pins:
        return "none"
    return pins[0].getName() if isinstance(pins[0], odb.dbBTerm) else pin_name(pins[0])


def recorded_holds(block, records, area):
    """{name: label} of the recorded hold cells in a layout. A hold cell in no record stops the report."""
    label_of = {}
    for label, rows in records.items():
        for name, _, _ in rows:
            label_of[name] = label
    unrecorded = sorted(name for name in area if HOLD_NAME.match(name) and name not in label_of)
    if unrecorded:
        raise SystemExit(f"FAIL hold_report: {len(unrecorded)} hold cells of {block.getName()} are in no record "
                         f"(first {unrecorded[0]})")
    return {name: label for name, label in label_of.items() if name in area}


def class_cells(block, label_of, path_class_of, own):
    """Class, served unit, launch kinds and launchers of every hold cell of a level."""
    hold_names = set(label_of)
    per_class = defaultdict(list)
    per_unit = Counter()
    per_source = Counter()
    per_launcher = Counter()
    cell_lines = []
    for name in sorted(hold_names):
        inst = block.findInst(name)
        sources = launchers(inst, hold_names)
        pins = served(inst, hold_names)
        path_class = path_class_of(inst, sources, pins)
        per_class[path_class].append(name)
        target = served_name(pins)
        per_unit[path_class, unit(target, own)] += 1
        kinds = "+".join(sorted({kind for kind, _ in sources})) or "none"
        per_source[path_class, kinds] += 1
        for kind, item in sources:
            per_launcher[path_class, launcher_group(kind, item, own)] += 1
        source_text = ",".join(sorted(f"{kind}:{item}" for kind, item in sources)[:4]) or "none"
        cell_lines.append(f"{name} {label_of[name]} {path_class.replace(' ', '_')} {source_text} {target}")
    return per_class, per_unit, per_source, per_launcher, cell_lines


def class_table(say, title, level, classes, per_class, area, total):
    share_header = f"share of {level} hold"
    say(title)
    say(f"{'class':<28} {'cells':>6} {'area um2':>9} {share_header:>{len(share_header) + 1}}")
    for path_class in classes:
        names = per_class.get(path_class, [])
        class_area = sum(area[name] for name in names)
        share = 100.0 * class_area / total if total else 0.0
        say(f"{path_class:<28} {len(names):>6} {class_area:>9.2f} {share:>{len(share_header)}.1f}%")
    say(f"{'all':<28} {sum(len(names) for names in per_class.values()):>6} {total:>9.2f}")


def breakdowns(say, classes, per_unit, per_source, per_launcher):
    """Served units, launch kinds and main launchers of each class."""
    say("served unit by class")
    for (path_class, target), count in sorted(per_unit.items(), key=lambda item: (classes.index(item[0][0]),
                                                                                  -item[1])):
        say(f"  {path_class:<28} {target:<28} {count:>6}")
    say("")
    say("launch points by class")
    for (path_class, kinds), count in sorted(per_source.items(), key=lambda item: (classes.index(item[0][0]),
                                                                                    -item[1])):
        say(f"  {path_class:<28} {kinds:<28} {count:>6}")
    say("")
    say("main launchers by class (bus bits together, each cell counted once for each of its launchers)")
    for path_class in classes:
        ranked = sorted(((count, group) for (name, group), count in per_launcher.items() if name == path_class),
                        reverse=True)
        for count, group in ranked[:5]:
            say(f"  {path_class:<28} {group:<40} {count:>6}")


def main():
    parser = argparse.ArgumentParser(description="Hold cells of the top and the slice by path class, and their area.")
    parser.add_argument("--top-database", required=True)
    parser.add_argument("--top-inserted", required=True, help="the top's LEVEL_DIR/inserted")
    parser.add_argument("--block-database", required=True)
    parser.add_argument("--block-inserted", required=True, help="the block's LEVEL_DIR/inserted")
    parser.add_argument("--top-labels", nargs="+", default=TOP_LABELS)
    parser.add_argument("--block-labels", nargs="+", default=BLOCK_LABELS)
    parser.add_argument("--block", default="nsrm_slice")
    parser.add_argument("--out", help="file for the report, besides standard output")
    parser.add_argument("--cells", help="file for one line per hold cell: name, class, launcher, served pin")
    parser.add_argument("--block-cells", help="the same for the block's hold cells")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    # Recorded hold cells that each layout still holds
    top_records = read_records(args.top_inserted, args.top_labels)
    block_records = read_records(args.block_inserted, args.block_labels)
    top = read_block(args.top_database)
    block = read_block(args.block_database)
    top_area = cell_area(top)
    block_area = cell_area(block)
    slices = {inst.getName() for inst in top.getInsts() if inst.getMaster().getName() == args.block}
    if not slices:
        raise SystemExit(f"FAIL hold_report: {args.top_database} has no instance of {args.block}")
    top_labels = recorded_holds(top, top_records, top_area)
    block_labels = recorded_holds(block, block_records, block_area)

    # Class of each hold cell
    top_classes = class_cells(top, top_labels, lambda inst, sources, pins: classify(sources, pins, slices),
                              "ports and top registers")
    block_holds = set(block_labels)
    block_classes = class_cells(
        block, block_labels,
        lambda inst, sources, pins: classify_block(buffered_driver(inst, block_holds), sources, pins),
        "ports and slice registers")

    # Areas, flat and per level
    top_hold = sum(top_area[name] for name in top_labels)
    block_hold = sum(block_area[name] for name in block_labels)
    top_cells = sum(top_area.values())
    block_cells = sum(block_area.values())
    flat_cells = len(slices) * block_cells + top_cells
    flat_hold = len(slices) * block_hold + top_hold

    class_table(say, f"hold cells of {top.getName()} by path class ({args.top_database})", "top", CLASSES,
                top_classes[0], top_area, top_hold)
    say("")
    breakdowns(say, CLASSES, *top_classes[1:4])
    say("")
    say("cells by record")
    for label in sorted(top_records):
        kept = [name for name, _, _ in top_records[label] if name in top_area]
        say(f"  {top.getName()} {label:<20} {len(top_records[label]):>6} recorded, {len(kept):>6} in the layout")
    for label in sorted(block_records):
        kept = [name for name, _, _ in block_records[label] if name in block_area]
        say(f"  {block.getName()} {label:<20} {len(block_records[label]):>6} recorded, {len(kept):>6} in the layout")
    say("")
    say("hold-cell area")
    say(f"  {top.getName():<12} {top_hold:>9.2f} um2 of {top_cells:>9.2f} um2 ({100.0 * top_hold / top_cells:.2f}%)")
    say(f"  {block.getName():<12} {block_hold:>9.2f} um2 of {block_cells:>9.2f} um2 "
        f"({100.0 * block_hold / block_cells:.2f}%)")
    say(f"  {'flat':<12} {flat_hold:>9.2f} um2 of {flat_cells:>9.2f} um2 ({100.0 * flat_hold / flat_cells:.2f}%), "
        f"{len(slices)} x {block.getName()} and {top.getName()}")

    # The slice's own classes, after the top's report so that its lines keep their place
    say("")
    class_table(say, f"hold cells of {block.getName()} by path class ({args.block_database})", "slice",
                BLOCK_CLASSES, block_classes[0], block_area, block_hold)
    say("")
    breakdowns(say, BLOCK_CLASSES, *block_classes[1:4])

    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    for path, cell_lines in ((args.cells, top_classes[4]), (args.block_cells, block_classes[4])):
        if path:
            with open(path, "w") as out:
                out.write("\n".join(cell_lines) + "\n")


if __name__ == "__main__":
    main()
