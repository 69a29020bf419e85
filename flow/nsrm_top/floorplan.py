"""Top outline, slice positions and pins."""

import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.environ["FLOW_DIR"])
from pin_file import place_pins  # noqa: E402

COLUMNS = 4
CHANNEL_UM = 12.0
SIDE_MARGIN_UM = 12.0
SOUTH_MARGIN_UM = 6.0
ASPECT = 1.6
CORE_MARGIN_UM = 1.0
MIN_STRIP_UM = 25.0
EAST_PIN_PITCH_UM = 0.96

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
if strip < MIN_STRIP_UM:
    raise SystemExit(f"north strip of {strip:.1f} um is under {MIN_STRIP_UM} um")

design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {width:.3f} {height:.3f}}} "
    f"-core_area {{{CORE_MARGIN_UM} {CORE_MARGIN_UM} {width - CORE_MARGIN_UM:.3f} "
    f"{height - CORE_MARGIN_UM:.3f}}}")
design.evalTclString(f"source {os.environ['FLOW_HOME']}/platforms/asap7/openRoad/make_tracks.tcl")

# Slices, all R0: u_slice0 to u_slice3 in the near row under the strip, west to
# east, and u_slice4 to u_slice7 in the far row along the south edge
for index, inst in enumerate(slices):
    row, column = divmod(index, COLUMNS)
    x = SIDE_MARGIN_UM + column * (slice_width + CHANNEL_UM)
    y = SOUTH_MARGIN_UM + (1 - row) * (slice_height + CHANNEL_UM)
    design.evalTclString(
        f"place_macro -macro_name {inst.getName()} -location {{{x:.3f} {y:.3f}}} -orientation R0")
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"{inst.getName()} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")

pins = place_pins(design, os.environ["PIN_FILE"], side_pitch_um=EAST_PIN_PITCH_UM)
print(f"pins placed: {pins}")

design.writeDb(os.environ["STAGE_OUT"])
