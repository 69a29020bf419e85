"""Cut bad_chains_slice.def and its chain report bad_chains_slice.txt from a stitched slice database."""

import os
import sys

import odb
from openroad import Design, Tech

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(HERE))), "scripts"))

import chain_report

# Registers kept from the head of each chain. Chain 3 is a third shorter.
LENGTHS = {0: 12, 1: 12, 2: 12, 3: 8}
LOCKUP_MASTER = "DLLx1_ASAP7_75t_L"
LOCKUP_AFTER = 5
SWAPPED = (3, 4)
PORTS = {"core_clk"} | {f"scan_{side}[{index}]" for side in ("in", "out") for index in LENGTHS}
NAME = "bad_chains_slice"
USAGE = "openroad -python -exit tests/cases/floorplan/make_bad_chains_slice.py STITCHED_ODB CHAIN_REPORT [FOLDER]"
CHAIN_PINS = {"SDFH": ("CLK", "SI", "QN"), "DLL": ("CLK", "D", "Q"), "BUF": ("A", "Y"), "ICG": ("CLK", "GCLK")}


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        raise SystemExit(f"{net.getName()} has {len(drivers)} drivers")
    return drivers[0].getInst()


def clock_path(inst, cells, nets):
    """The buffers and gates from the core_clk port to the cell's CLK pin, with their nets."""
    net = inst.findITerm("CLK").getNet()
    while not any(bterm.getName() == "core_clk" for bterm in net.getBTerms()):
        nets.add(net.getName())
        source = driver(net)
        master = source.getMaster().getName()
        if not master.startswith(("BUF", "ICG")):
            raise SystemExit(f"{inst.getName()} is clocked through {master} {source.getName()}")
        cells.add(source.getName())
        net = source.findITerm("CLK" if master.startswith("ICG") else "A").getNet()
    nets.add(net.getName())


def gate_input(inst):
    """The net at the CLK pin of the first clock gate above the cell, or the root."""
    net = inst.findITerm("CLK").getNet()
    while not any(bterm.getName() == "core_clk" for bterm in net.getBTerms()):
        source = driver(net)
        if source.getMaster().getName().startswith("ICG"):
            return source.findITerm("CLK").getNet()
        net = source.findITerm("A").getNet()
    return net


def move(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


def lockup(block, number, launch, clock, capture_pin):
    """A latch named scan_lockup_<number> after the launch register, its Q on a net of its own to capture_pin."""
    master = block.getDb().findMaster(LOCKUP_MASTER)
    latch = odb.dbInst_create(block, master, f"scan_lockup_{number}")
    latch.setLocation(*launch.getLocation())
    latch.setPlacementStatus("PLACED")
    latch.findITerm("D").connect(launch.findITerm("QN").getNet())
    latch.findITerm("CLK").connect(clock)
    output = odb.dbNet_create(block, f"scan_lockup_{number}_q")
    latch.findITerm("Q").connect(output)
    move(capture_pin, output)
    return latch


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(f"usage: {USAGE}")
    folder = sys.argv[3] if len(sys.argv) == 4 else HERE
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    report = chain_report.read(sys.argv[2])

    # Heads of the chains and what they need: clock paths, SRAMs, scan_out buffers
    chains = {index: [block.findInst(name) for name in report[index].registers[:length]]
              for index, length in LENGTHS.items()}
    if any(inst is None for registers in chains.values() for inst in registers):
        raise SystemExit(f"{sys.argv[2]} names registers that {sys.argv[1]} does not hold")
    cells = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")}
    nets = set(PORTS)
    outputs = {}
    for index, registers in chains.items():
        for inst in registers:
            cells.add(inst.getName())
            clock_path(inst, cells, nets)
            nets.add(inst.findITerm("QN").getNet().getName())
        buffer = driver(block.findNet(f"scan_out[{index}]"))
        if not buffer.getMaster().getName().startswith("BUF"):
            raise SystemExit(f"scan_out[{index}] is driven by {buffer.getMaster().getName()}")
        cells.add(buffer.getName())
        outputs[index] = buffer.findITerm("A")

    # Chains stitched again from their heads
    for index, registers in chains.items():
        for launch, capture in zip(registers, registers[1:]):
            if capture.findITerm("SI").getNet().getName() != launch.findITerm("QN").getNet().getName():
                move(capture.findITerm("SI"), launch.findITerm("QN").getNet())
        move(outputs[index], registers[-1].findITerm("QN").getNet())

    # Chain 0 gets a good lockup, chain 1 one clocked ahead of its launch
    # register's gate, and chain 2 ends on a latch.
    latches = {}
    for index, number in ((0, 0), (1, 1)):
        launch, capture = chains[index][LOCKUP_AFTER], chains[index][LOCKUP_AFTER + 1]
        clock = launch.findITerm("CLK").getNet() if index == 0 else gate_input(launch)
        latches[index] = lockup(block, number, launch, clock, capture.findITerm("SI"))
    last = chains[2][-1]
    latches[2] = lockup(block, 2, last, last.findITerm("CLK").getNet(), outputs[2])
    cells |= {latch.getName() for latch in latches.values()}
    nets |= {f"scan_lockup_{number}_q" for number in range(3)}

    # Everything else goes
    for inst in list(block.getInsts()):
        if inst.getName() not in cells:
            odb.dbInst_destroy(inst)
    for net in list(block.getNets()):
        if net.getName() not in nets:
            odb.dbNet_destroy(net)
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        kept = next((pins for prefix, pins in CHAIN_PINS.items() if master.startswith(prefix)), ())
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getMTerm().getName() not in kept:
                iterm.disconnect()
    for blockage in list(block.getBlockages()):
        odb.dbBlockage_destroy(blockage)
    for net in block.getNets():
        net.setNonDefaultRule(None)

    # The tree's wide-wire rules and the grid's vias are left out as well,
    # since OpenDB can delete neither.
    path = os.path.join(folder, f"{NAME}.def")
    odb.write_def(block, path)
    lines = []
    skipping = None
    for line in open(path):
        words = line.split()
        if skipping is None and words and words[0] in ("NONDEFAULTRULES", "VIAS"):
            skipping = words[0]
        elif skipping is not None and words[:2] == ["END", skipping]:
            skipping = None
        elif skipping is None:
            lines.append(line)
    with open(path, "w") as out:
        out.write(f"# Generated by tests/cases/floorplan/make_bad_chains_slice.py from "
                  f"{os.path.basename(sys.argv[1])}\n")
        out.writelines(lines)

    # The report leaves out the latch at the end of chain 2, as the stitch
    # does not place one there, and swaps two registers of chain 3.
    rows = []
    for index, registers in chains.items():
        entries = [("register", inst.getName()) for inst in registers]
        if index in (0, 1):
            entries.insert(LOCKUP_AFTER + 1, ("lockup", latches[index].getName()))
        if index == 3:
            first, second = SWAPPED
            entries[first], entries[second] = entries[second], entries[first]
        lockups = sum(1 for kind, _ in entries if kind == "lockup")
        rows.append(f"chain {index} core_clk {len(registers)} lockups {lockups}")
        rows += [f"  lockup {name}" if kind == "lockup" else f"  {name}" for kind, name in entries]
    with open(os.path.join(folder, f"{NAME}.txt"), "w") as out:
        out.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
