"""Slice outline for a routed slice's cell area: width first, then height.

Run as: openroad -python -exit scripts/slice_outline.py ROUTED_SLICE.odb
"""

import math
import sys

import odb

SITE_UM = 0.054
ROW_UM = 0.27
CORE_MARGIN_UM = 1.0
TARGET_PCT = 53.0
MAX_WIDTH_UM = 106.0
STRIP_UM = 32.5


def strip_height(width, height):
    """Strip of top logic at 1.6:1 with four slices and 12 um channels across, at the 1.1 margins."""
    return 19.5 + 2.5 * width - 2.0 * height


def core_size(width, height):
    """Core of a die as initialize_floorplan snaps it to sites and rows."""
    core_width = math.floor(round((width - 2 * CORE_MARGIN_UM) / SITE_UM, 6)) * SITE_UM
    core_height = math.floor(round((height - 2 * CORE_MARGIN_UM) / ROW_UM, 6)) * ROW_UM
    return core_width, core_height


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu

    # Cells and SRAMs stay, taps follow the core's area, filler is left out
    fixed = 0.0
    taps = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.getType() == "CORE_SPACER":
            continue
        if master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
            taps += area
        else:
            fixed += area
    tap_density = taps / core_area
    die = block.getDieArea()
    print(f"measured: die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, core {core_area:.1f} um2, "
          f"cells and SRAMs {fixed:.2f} um2, taps {taps:.2f} um2 ({100 * tap_density:.3f}% of the core), "
          f"utilization {100 * (fixed + taps) / core_area:.2f}%")

    def height_for(width):
        """Smallest row-grid die height that fills at most TARGET_PCT of the core."""
        core_width, _ = core_size(width, 0)
        core_height = fixed / (TARGET_PCT / 100 - tap_density) / core_width
        height = math.ceil(round((core_height + 2 * CORE_MARGIN_UM) / ROW_UM, 6)) * ROW_UM
        while True:
            core_width, core_height = core_size(width, height)
            if 100 * (fixed / (core_width * core_height) + tap_density) <= TARGET_PCT:
                return height, core_width, core_height
            height += ROW_UM

    print("width um  height um  core um         die um2    fill %   strip um  aspect")
    chosen = None
    width = math.ceil(90.0 / SITE_UM) * SITE_UM
    while width <= MAX_WIDTH_UM + 1e-9:
        height, core_width, core_height = height_for(width)
        strip = strip_height(width, height)
        fill = 100 * (fixed / (core_width * core_height) + tap_density)
        meets = strip >= STRIP_UM - 1e-9
        if meets and chosen is None:
            chosen = (width, height, core_width, core_height, fill, strip)
        if abs(strip - STRIP_UM) < 1.5 or (chosen and chosen[0] == width):
            print(f"{width:8.3f}  {height:9.3f}  {core_width:.3f} x {core_height:.3f}  {width * height:9.1f}  "
                  f"{fill:6.2f}  {strip:8.2f}  {height / width:.3f}{'  <- first to meet the strip' if chosen and chosen[0] == width else ''}")
        width = round(width + SITE_UM, 6)
    if chosen is None:
        raise SystemExit(f"no width up to {MAX_WIDTH_UM} um keeps the strip at {STRIP_UM} um")
    width, height, core_width, core_height, fill, strip = chosen
    print(f"outline: {width:.3f} x {height:.3f} um ({width * height:.1f} um2, aspect {height / width:.3f}), "
          f"core {core_width:.3f} x {core_height:.3f} um, expected fill {fill:.2f}%, strip {strip:.2f} um")


if __name__ == "__main__":
    main()
