"""Slice outline, macros and pins."""

import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.environ["FLOW_DIR"])
from pin_file import place_pins  # noqa: E402

# Outline as derived from the routed cell area by scripts/slice_outline.py,
# with the core 1 um inside the die
DIE_WIDTH_UM = 104.382
DIE_HEIGHT_UM = 123.93
CORE_MARGIN_UM = 1.0
STACK_GAP_UM = 0.54

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_IN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {DIE_WIDTH_UM} {DIE_HEIGHT_UM}}} "
    f"-core_area {{{CORE_MARGIN_UM} {CORE_MARGIN_UM} {DIE_WIDTH_UM - CORE_MARGIN_UM} "
    f"{DIE_HEIGHT_UM - CORE_MARGIN_UM}}}")
design.evalTclString(f"source {os.environ['FLOW_HOME']}/platforms/asap7/openRoad/make_tracks.tcl")
core = block.getCoreArea()
core_left, core_bottom = core.xMin() / dbu, core.yMin() / dbu
core_right, core_top = core.xMax() / dbu, core.yMax() / dbu


def macros(master_name, count):
    found = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
                   key=lambda inst: inst.getName())
    if len(found) != count:
        raise SystemExit(f"expected {count} {master_name}, found {len(found)}")
    return found


def size(inst):
    master = inst.getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


def place(inst, x, y, orientation):
    design.evalTclString(
        f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
        f"-orientation {orientation}")


# The command path runs from the north pins down to the attach table and back
# up through the extent banks, whose pins face the logic in the middle. A band
# under the north edge stays free for the port flops and the interrupt logic.
banks = macros("fakeram7_256x34", 4)
cq_map = macros("fakeram7_128x64", 1)[0]
attach = macros("fakeram_256x64", 1)[0]

# CQ map in the south-west corner, mirrored so that its pins face east
place(cq_map, core_left, core_bottom, "MY")
cq_top = core_bottom + size(cq_map)[1]

# Extent banks: 0 and 1 on the east edge as they are, 2 and 3 on the west
# edge mirrored, all four level with each other above the CQ map. A memory's
# lowest pin (rd_out[0], on M4) sits 0.048 um above its bottom edge, so on a
# memory stacked directly above another, that pin's wire runs too close to the
# obstruction below. Stacked memories stand STACK_GAP_UM apart.
bank_width, bank_height = size(banks[0])
for row, (east, west) in enumerate([(banks[0], banks[2]), (banks[1], banks[3])]):
    y = cq_top + STACK_GAP_UM + (1 - row) * (bank_height + STACK_GAP_UM)
    place(east, core_right - bank_width, y, "R0")
    place(west, core_left, y, "MY")

# Attach table in the middle of the south edge, pins facing west
attach_width, _ = size(attach)
place(attach, (core_left + core_right - attach_width) / 2, core_bottom, "R0")

for inst in banks + [cq_map, attach]:
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"macro {inst.getName():28s} {inst.getMaster().getName():16s} {inst.getOrient():3s} "
          f"({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f})")

# Area as floorplanned: the scan netlist without synthesis buffers, before taps
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if not inst.getMaster().isBlock()) / dbu / dbu
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts() if inst.getMaster().isBlock()) / dbu / dbu
core_area = (core_right - core_left) * (core_top - core_bottom)
print(f"core {core_right - core_left:.3f} x {core_top - core_bottom:.3f} um = {core_area:.0f} um2, "
      f"standard cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2, "
      f"utilization before taps {100 * (cell_area + macro_area) / core_area:.1f}%")

pins = place_pins(design, os.environ["PIN_FILE"], side_pitch_um=0.0)
print(f"pins placed: {pins}")

design.writeDb(os.environ["STAGE_OUT"])
