"""Parasitics, databases and hold records of the clock-gate case, written into a folder."""

import os
import re
import sys

import odb

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases", "flat_timing"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import clock_report
from make_parasitics import spef

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\(")
PORTS = [("core_clk", "I"), ("enable", "I"), ("d_in", "I"), ("q_out", "O")]

# Each net's resistance on every branch (kOhm) and capacitance at every node
# (fF), then its pins with the driver first. A name without a colon is a port.
BLOCK_NETS = """
core_clk 0.01 0.5 core_clk clock_buffer:A
clk_local 0.05 1.0 clock_buffer:Y u_gate:CLK last:CLK
clk_gated 0.05 1.0 u_gate:GCLK first:CLK second:CLK
scan_low 0.01 0.2 scan_tie:L u_gate:SE
enable 0.01 0.3 enable u_gate:ENA
d_in 0.01 0.3 d_in first:D
first_qn 0.01 0.3 first:QN first_inverter:A
first_d 0.01 0.3 first_inverter:Y second:D
second_qn 0.01 0.3 second:QN second_inverter:A
second_d 0.01 0.3 second_inverter:Y last:D
q_out 0.01 0.3 last:QN q_out
"""

# The feed of the top's clock gate is a long, heavy wire, so that gate's
# clock pin alone is over the limit. The gate drives its one flop afresh.
TOP_NETS = """
core_clk 0.05 1.0 core_clk u_slice0:core_clk feed_buffer:A u_slice1:core_clk
gate_feed 1.0 12.0 feed_buffer:Y hop_gate:CLK
hop_clk 0.05 1.0 hop_gate:GCLK hop:CLK
scan_low 0.01 0.2 scan_tie:L hop_gate:SE
enable 0.01 0.3 enable u_slice0:enable hop_gate:ENA u_slice1:enable
d_in 0.01 0.3 d_in u_slice0:d_in
link_in 0.05 2.0 u_slice0:q_out hop:D
hop_qn 0.01 0.3 hop:QN hop_inverter:A
link_out 0.05 2.0 hop_inverter:Y u_slice1:d_in
q_out 0.01 0.3 u_slice1:q_out q_out
"""


def database(netlist, design, path):
    """A database of the netlist's standard cells, unplaced, for the hold-buffer area."""
    db = odb.dbDatabase.create()
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    odb.read_lef(db, os.path.join(kit, "asap7_tech_1x_201209.lef"))
    odb.read_lef(db, os.path.join(kit, "asap7sc7p5t_28_L_1x_220121a.lef"))
    block = odb.dbBlock_create(odb.dbChip_create(db, db.getTech()), design)
    for line in open(netlist):
        match = CELL.match(line)
        if match:
            odb.dbInst_create(block, db.findMaster(match.group(1)), match.group(2))
    odb.write_db(db, path)


def nets(text):
    """The nets of the text as spef() takes them."""
    directions = dict(PORTS)
    found = []
    for line in text.strip().splitlines():
        name, resistance, capacitance, *pins = line.split()
        connections = [(pin, "*I", "I" if position else "O") if ":" in pin else (pin, "*P", directions[pin])
                       for position, pin in enumerate(pins)]
        found.append((name, connections, float(resistance), float(capacitance)))
    return found


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    block = spef("tiny_block", PORTS, nets(BLOCK_NETS))
    top = spef("tiny_top", PORTS, nets(TOP_NETS))
    for name, text in (("block.spef", block), ("top.spef", top)):
        with open(os.path.join(folder, name), "w") as out:
            out.write(text)

    database(os.path.join(HERE, "block.v"), "tiny_block", os.path.join(folder, "block.odb"))
    database(os.path.join(HERE, "top.v"), "tiny_top", os.path.join(folder, "top.odb"))

    # Hold records of every stage, none with a cell
    for level, labels in (("block", clock_report.BLOCK_LABELS), ("top", clock_report.TOP_LABELS)):
        os.makedirs(os.path.join(folder, f"{level}_inserted"), exist_ok=True)
        for label in labels:
            open(os.path.join(folder, f"{level}_inserted", f"{label}.txt"), "w").close()


if __name__ == "__main__":
    main()
