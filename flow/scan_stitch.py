"""Scan chains stitched by location after global placement."""

import os
import re

import odb
from openroad import Design, Tech

ROW_BIN_UM = 5.0
MAX_CHAIN = 1500

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_IN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Chains for each clock port, as (clock, first scan port index, chain count)
plan = []
for entry in os.environ["SCAN_PLAN"].split(","):
    clock, first, count = entry.split(":")
    plan.append((clock, int(first), int(count)))
sync_first_stage = re.compile(os.environ["SYNC_FIRST_STAGE"])


def clock_root(inst):
    """Name of the port whose clock reaches this flop."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        driver = None
        for term in net.getITerms():
            if term.isOutputSignal():
                driver = term
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if master.startswith("ICG"):
            net = driver.getInst().findITerm("CLK").getNet()
        elif master.startswith(("BUF", "HB")):
            net = driver.getInst().findITerm("A").getNet()
        else:
            return None
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


# Each clock's flops are cut into vertical bands, one a chain. A band is walked
# down its west half and back up its east half, so it starts and ends near the
# north edge where the scan ports are.
def serpentine(flops, downward):
    """Rows of ROW_BIN_UM, alternating in x, from north to south or back."""
    rows = {}
    for flop in flops:
        x, y = centre(flop)
        rows.setdefault(int(y // ROW_BIN_UM), []).append((x, flop))
    order = []
    for turn, row in enumerate(sorted(rows, reverse=downward)):
        cells = sorted(rows[row], key=lambda item: item[0], reverse=bool(turn % 2))
        order += [flop for _, flop in cells]
    return order


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"no port {name}")
    return bterm


def output_net(flop):
    term = flop.findITerm("QN")
    net = term.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_qn_{flop.getName()}")
        term.connect(net)
    return net


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
by_clock = {}
for flop in flops:
    by_clock.setdefault(clock_root(flop), []).append(flop)
unplanned = set(by_clock) - {clock for clock, _, _ in plan}
if unplanned:
    raise SystemExit(f"flops on clocks outside the scan plan: {sorted(map(str, unplanned))}")

report = open(os.environ["CHAIN_REPORT"], "w")
for clock, first, count in plan:
    members = sorted(by_clock.get(clock, []), key=lambda flop: centre(flop)[0])
    size = -(-len(members) // count)
    if size > MAX_CHAIN:
        raise SystemExit(f"{clock}: {len(members)} flops need chains of {size}, over {MAX_CHAIN}")
    for band in range(count):
        group = members[band * size:(band + 1) * size]
        middle = sorted(centre(flop)[0] for flop in group)[len(group) // 2]
        west = [flop for flop in group if centre(flop)[0] < middle]
        east = [flop for flop in group if centre(flop)[0] >= middle]
        chain = serpentine(west, downward=True) + serpentine(east, downward=False)

        # A chain never ends on a synchronizer's first stage
        if sync_first_stage.search(chain[-1].getName()):
            last = next(i for i in range(len(chain) - 1, -1, -1)
                        if not sync_first_stage.search(chain[i].getName()))
            chain.append(chain.pop(last))

        index = first + band
        scan_in = port_net(f"scan_in[{index}]")
        net = scan_in.getNet()
        if net is None:
            net = odb.dbNet_create(block, f"scan_in_{index}")
            scan_in.connect(net)
        # SDFH has only QN, so every stage of a chain inverts
        for flop in chain:
            flop.findITerm("SI").connect(net)
            net = output_net(flop)

        # The last QN takes over scan_out from the tie that the RTL put there
        scan_out = port_net(f"scan_out[{index}]")
        tied = scan_out.getNet()
        scan_out.disconnect()
        scan_out.connect(net)
        if tied is not None and not list(tied.getBTerms()):
            loads = [term for term in tied.getITerms() if not term.isOutputSignal()]
            if not loads:
                for term in list(tied.getITerms()):
                    odb.dbInst_destroy(term.getInst())
                odb.dbNet_destroy(tied)

        length_um = sum(abs(centre(a)[0] - centre(b)[0]) + abs(centre(a)[1] - centre(b)[1])
                        for a, b in zip(chain, chain[1:]))
        print(f"chain {index}: {clock}, {len(chain)} flops, {length_um:.0f} um between flops, "
              f"ends on {chain[-1].getName()}")
        report.write(f"chain {index} {clock} {len(chain)}\n")
        report.writelines(f"  {flop.getName()}\n" for flop in chain)
report.close()

design.writeDb(os.environ["STAGE_OUT"])
