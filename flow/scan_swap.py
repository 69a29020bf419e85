"""Scan flops in place of the plain ones, before the floorplan is sized."""

import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_IN"])
block = design.getBlock()
db = block.getDb()

masters = {}
for lib in db.getLibs():
    for master in lib.getMasters():
        masters[master.getName()] = master

scan_enable = block.findBTerm("scan_en").getNet()
if scan_enable is None:
    raise SystemExit("scan_en drives no net")

# The reset synchronizers' DFFASRHQN flops have no scan twin and stay as they are
plain = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$")
swapped = 0
for inst in list(block.getInsts()):
    match = plain.match(inst.getMaster().getName())
    if not match:
        continue
    scan_master = masters[f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"]

    # Keep the name and the connections, then drop the plain flop
    name = inst.getName()
    connections = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()}
    odb.dbInst_destroy(inst)
    flop = odb.dbInst_create(block, scan_master, name)
    for pin, net in connections.items():
        if net is not None:
            flop.findITerm(pin).connect(net)
    # SI waits for the chains, which are stitched by location after global placement
    flop.findITerm("SE").connect(scan_enable)
    swapped += 1

left = sum(1 for inst in block.getInsts() if plain.match(inst.getMaster().getName()))
print(f"scan swap: {swapped} flops now SDFH, {left} plain DFFHQN left")
if left:
    raise SystemExit("plain flops left after the swap")

design.writeDb(os.environ["STAGE_OUT"])
