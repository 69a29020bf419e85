"""Top outline, slice positions and pins."""

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.environ["FLOW_DIR"])
from pin_file import place_pins  # noqa: E402

COLUMNS = 4
CHANNEL_UM = 12.0
SIDE_MARGIN_UM = 12.0
SOUTH_MARGIN_UM = 6.0
ASPECT = 1.6
CORE_MARGIN_UM = 1.0
MIN_STRIP_UM = 32.5
EAST_PIN_PITCH_UM = 0.96
OUTPUT_STAGE_ROWS = 20
OUTPUT_STAGE_MARGIN_UM = 4.0
REGISTER_PREFIXES = ("SDFH", "DFFH", "DFFL", "DHL", "DLL")

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_IN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "nsrm_slice"),
                key=lambda inst: inst.getName())
if [inst.getName() for inst in slices] != [f"u_slice{index}" for index in range(8)]:
    raise SystemExit(f"expected u_slice0 to u_slice7, found {[inst.getName() for inst in slices]}")
slice_width = slices[0].getMaster().getWidth() / dbu
slice_height = slices[0].getMaster().getHeight() / dbu

# Outline from the slice abstract, 1.6:1, with the strip of top logic taking
# what the two rows, the channel and the south margin leave
width = 2 * SIDE_MARGIN_UM + COLUMNS * slice_width + (COLUMNS - 1) * CHANNEL_UM
height = width / ASPECT
strip = height - SOUTH_MARGIN_UM - 2 * slice_height - CHANNEL_UM
print(f"outline {width:.3f} x {height:.3f} um, slices {slice_width:.3f} x {slice_height:.3f} um, "
      f"north strip {strip:.3f} um")
if strip < MIN_STRIP_UM - 1e-6:
    raise SystemExit(f"north strip of {strip:.1f} um is under {MIN_STRIP_UM} um")

design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {width:.3f} {height:.3f}}} "
    f"-core_area {{{CORE_MARGIN_UM} {CORE_MARGIN_UM} {width - CORE_MARGIN_UM:.3f} "
    f"{height - CORE_MARGIN_UM:.3f}}}")
design.evalTclString(f"source {os.environ['FLOW_HOME']}/platforms/asap7/openRoad/make_tracks.tcl")

# Slices, all R0: u_slice0 to u_slice3 in the near row under the strip, west to
# east, and u_slice4 to u_slice7 in the far row along the south edge.
# place_macro snaps each slice so that its pins meet the routing tracks. The
# 106 um slice is no multiple of that grid, so a snapped slice can leave a
# channel wider than CHANNEL_UM: each slice then goes one site west at a time
# until its channel is at most CHANNEL_UM.
site_width = block.getRows()[0].getSite().getWidth() / dbu
placed = {}


def place_slice(inst, x, y):
    inst.setPlacementStatus("PLACED")
    design.evalTclString(
        f"place_macro -macro_name {inst.getName()} -location {{{x:.4f} {y:.4f}}} -orientation R0")
    box = inst.getBBox()
    return box.xMin() / dbu, box.yMin() / dbu


for index, inst in enumerate(slices):
    row, column = divmod(index, COLUMNS)
    x = SIDE_MARGIN_UM + column * (slice_width + CHANNEL_UM)
    y = SOUTH_MARGIN_UM + (1 - row) * (slice_height + CHANNEL_UM)
    west = placed.get((row, column - 1))
    for step in range(8):
        landed = place_slice(inst, x - step * site_width, y)
        if west is None or landed[0] - west[0] - slice_width <= CHANNEL_UM + 1e-6:
            break
    else:
        raise SystemExit(f"{inst.getName()}: no position within {CHANNEL_UM} um of {slices[index - 1].getName()}")
    placed[(row, column)] = landed
    inst.setPlacementStatus("FIRM")
    print(f"{inst.getName()} at ({landed[0]:.3f}, {landed[1]:.3f})")
gaps = [placed[(row, column)][0] - placed[(row, column - 1)][0] - slice_width
        for row in (0, 1) for column in range(1, COLUMNS)]
gaps += [placed[(0, 0)][1] - placed[(1, 0)][1] - slice_height]
print(f"channels {' '.join(f'{gap:.3f}' for gap in sorted(gaps))} um")
if max(gaps) > CHANNEL_UM + 1e-6 or min(gaps) < CHANNEL_UM - 0.2:
    raise SystemExit(f"channels {sorted(gaps)} um, expected {CHANNEL_UM - 0.2} to {CHANNEL_UM} um")

pins = place_pins(design, os.environ["PIN_FILE"], side_pitch_um=EAST_PIN_PITCH_UM)
print(f"pins placed: {pins}")

# vec output stage: the registers that vec_ready reaches through logic alone,
# and that logic. vec_ready arrives 550 ps into the cycle, so these cells are
# held under the vec pins at the east end of the north edge, and the rest of
# the arbiter reaches them in a full cycle.
ready = block.findBTerm("vec_ready")
if ready is None or ready.getNet() is None:
    raise SystemExit("vec_ready is missing or unconnected")
registers, logic = {}, {}
nets = [ready.getNet()]
seen = set()
while nets:
    net = nets.pop()
    if net.getId() in seen:
        continue
    seen.add(net.getId())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock():
            raise SystemExit(f"vec_ready reaches {inst.getName()} without a register between")
        if master.getName().startswith("ICG"):
            raise SystemExit(f"vec_ready reaches the clock gate {inst.getName()}")
        if master.getName().startswith(REGISTER_PREFIXES):
            registers[inst.getName()] = inst
            continue
        logic[inst.getName()] = inst
        nets += [output.getNet() for output in inst.getITerms() if output.isOutputSignal() and output.getNet()]
# A cone of more than a few dozen registers means vec_ready steers more than
# the output stage again, and no region at the pins would meet its budget.
if not registers or len(registers) > 64:
    raise SystemExit(f"vec_ready reaches {len(registers)} registers, expected the output stage alone")
for name in sorted(registers):
    print(f"output stage register {name}")
print(f"output stage: {len(registers)} registers, {len(logic)} cells of logic from vec_ready")

# Region under the vec pins, from the top row down, a few microns wider than
# the pins. Global and detailed placement keep every other cell out of it, even
# though it is inclusive, so it is only a few rows deep and the port buffers
# stand just south of it.
core = block.getCoreArea()
vec_boxes = [box for bterm in block.getBTerms() if bterm.getName().startswith("vec_")
             for bpin in bterm.getBPins() for box in bpin.getBoxes()]
rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMax())
row_height = rows[-1].getBBox().dy()
site_width = rows[-1].getSite().getWidth()
margin = int(OUTPUT_STAGE_MARGIN_UM * dbu)
west = max(core.xMin(), min(box.xMin() for box in vec_boxes) - margin)
west = core.xMin() + (west - core.xMin()) // site_width * site_width
east = min(rows[-1].getBBox().xMax(), max(box.xMax() for box in vec_boxes) + margin)
north = rows[-1].getBBox().yMax()
south = north - OUTPUT_STAGE_ROWS * row_height
region = odb.dbRegion_create(block, "vec_output_stage")
region.setRegionType("INCLUSIVE")
odb.dbBox_create(region, west, south, east, north)
group = odb.dbGroup_create(region, "vec_output_stage")
for inst in list(registers.values()) + list(logic.values()):
    group.addInst(inst)
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in group.getInsts()) / dbu ** 2
box_area = (east - west) * (north - south) / dbu ** 2
print(f"output stage region ({west / dbu:.3f}, {south / dbu:.3f}) to ({east / dbu:.3f}, {north / dbu:.3f}), "
      f"{area:.1f} of {box_area:.1f} um2")

design.writeDb(os.environ["STAGE_OUT"])
