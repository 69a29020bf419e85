"""SRAM places against the core edges, supply vias over the SRAMs, and the rows and taps beside them, of a slice.

Run as: openroad -python -exit scripts/slice_floorplan_query.py SLICE.odb
"""

import sys

import odb

SRAMS = ("fakeram7_256x34", "fakeram_256x64", "fakeram7_128x64")


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    left, bottom, right, top = (value / dbu for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    die = block.getDieArea()
    print(f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, core ({left:.3f}, {bottom:.3f}) ({right:.3f}, {top:.3f})")

    # Supply vias that land on each SRAM's M4 pins from the M5 straps
    vias = {}
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    continue
                via = shape.getBlockVia() or shape.getTechVia()
                layers = {layer.getName() for layer in (via.getBottomLayer(), via.getTopLayer())} if via else set()
                if layers == {"M4", "M5"}:
                    vias.setdefault(net_name, []).append(((shape.xMin() + shape.xMax()) / 2, (shape.yMin() + shape.yMax()) / 2))

    rows = list(block.getRows())
    taps = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("TAPCELL")]
    print("sram                                       master            orient  west    east    south   north   "
          "VDD vias VSS vias")
    for inst in sorted(block.getInsts(), key=lambda item: item.getName()):
        if inst.getMaster().getName() not in SRAMS:
            continue
        box = inst.getBBox()
        x0, y0, x1, y1 = (value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        counts = [sum(1 for x, y in vias.get(net, []) if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax())
                  for net in ("VDD", "VSS")]
        print(f"{inst.getName():42s} {inst.getMaster().getName():17s} {inst.getOrient():6s} {x0 - left:7.3f} "
              f"{right - x1:7.3f} {y0 - bottom:7.3f} {top - y1:7.3f} {counts[0]:8d} {counts[1]:8d}")

        # Rows beside the SRAM and the taps on them
        beside = []
        for row in rows:
            row_box = row.getBBox()
            if row_box.yMax() <= box.yMin() or row_box.yMin() >= box.yMax():
                continue
            if row_box.xMax() <= box.xMin() + 1 or row_box.xMin() >= box.xMax() - 1:
                row_taps = [tap for tap in taps if tap.getLocation()[1] == row_box.yMin()
                            and row_box.xMin() <= tap.getLocation()[0] < row_box.xMax()]
                length = row_box.dx() / dbu
                beside.append((length, len(row_taps)))
        if beside:
            short = min(length for length, _ in beside)
            untapped = sum(1 for _, count in beside if count == 0)
            print(f"  rows beside it: {len(beside)}, shortest {short:.2f} um, without a tap {untapped}")


if __name__ == "__main__":
    main()
