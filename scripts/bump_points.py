#!/usr/bin/env python3
"""Write the top's supply feed points into the [power] table of its sign-off
configuration.

The top is fed from a bump grid at a 50 um pitch in x and y for each rail, as
the plan's power section states. Each bump lands a square pad of PAD_UM on the
M9 straps of its rail beneath it, and joins each of them along the pad's whole
width. So a bump is entered as points every STEP_UM along every strap of its
rail whose centre lies under the pad, not as one point. The table sits between
the two marker lines in the configuration, and everything between them is
rewritten.

Usage: python3 scripts/bump_points.py [signoff/nsrm_top.toml]
"""

import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONFIG = "signoff/nsrm_top.toml"
BEGIN = "# BEGIN bump points (written by scripts/bump_points.py)"
END = "# END bump points"


def constant(path, name):
    with open(os.path.join(ROOT, path)) as handle:
        found = re.search(rf"^{name} = ([0-9.]+)$", handle.read(), re.MULTILINE)
    if not found:
        sys.exit(f"bump_points: no {name} in {path}")
    return float(found.group(1))


# Die of the top, from the slice outline as flow/nsrm_top/floorplan.py sets it
SLICE_X_UM = constant("flow/nsrm_slice/floorplan.py", "DIE_WIDTH_UM")
COLUMNS = constant("flow/nsrm_top/floorplan.py", "COLUMNS")
DIE_X_UM = (2 * constant("flow/nsrm_top/floorplan.py", "SIDE_MARGIN_UM") + COLUMNS * SLICE_X_UM
            + (COLUMNS - 1) * constant("flow/nsrm_top/floorplan.py", "CHANNEL_UM"))
DIE_Y_UM = DIE_X_UM / constant("flow/nsrm_top/floorplan.py", "ASPECT")
CORE_MARGIN_UM = 1.0
PITCH_UM = 50.0
# M9 straps (flow/nsrm_top/pdn.tcl): 2 um wide, a VSS and a VDD strap in
# every 6.4 um, with these centres for the first of each rail. The grid only
# has straps that fit inside the core.
STRAP_PITCH_UM = 6.4
STRAP_WIDTH_UM = 2.0
FIRST_STRAP_X_UM = {"VDD": 6.226, "VSS": 3.026}
# Bump grid: the first column of each rail, and the first row
BUMP_X_UM = {"VDD": 9.226, "VSS": 31.026}
FIRST_ROW_Y_UM = 25.0
PAD_UM = 16.0
STEP_UM = 2.0


def straps_under(net, centre):
    straps = []
    x = FIRST_STRAP_X_UM[net]
    while x + STRAP_WIDTH_UM / 2 <= DIE_X_UM - CORE_MARGIN_UM:
        if abs(x - centre) <= PAD_UM / 2:
            straps.append(round(x, 3))
        x += STRAP_PITCH_UM
    return straps


def bump_points(net):
    points = []
    x = BUMP_X_UM[net]
    while x + PAD_UM / 2 <= DIE_X_UM:
        y = FIRST_ROW_Y_UM
        while y + PAD_UM / 2 <= DIE_Y_UM:
            for strap in straps_under(net, x):
                for k in range(int(PAD_UM / STEP_UM) + 1):
                    points.append((strap, round(y - PAD_UM / 2 + k * STEP_UM, 3)))
            y += PITCH_UM
        x += PITCH_UM
    return points


def table():
    lines = [
        BEGIN,
        f"# Bumps at a {PITCH_UM:g} um pitch for each rail: VDD at x = {BUMP_X_UM['VDD']} + {PITCH_UM:g}i um,",
        f"# VSS at x = {BUMP_X_UM['VSS']} + {PITCH_UM:g}i um, y = {FIRST_ROW_Y_UM:g} + {PITCH_UM:g}j um. Each {PAD_UM:g} um pad",
        f"# feeds the M9 straps of its rail under it at points every {STEP_UM:g} um along them.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        points = bump_points(net)
        lines.append(f"sources.{net} = [")
        for i in range(0, len(points), 9):
            row = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[i:i + 9])
            lines.append(f"  {row},")
        lines.append("]")
    lines.append(END)
    return lines


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else CONFIG
    with open(path) as handle:
        text = handle.read().splitlines()
    if BEGIN not in text or END not in text:
        sys.exit(f"bump_points: {path} has no '{BEGIN}' ... '{END}' block")
    start = text.index(BEGIN)
    end = text.index(END)
    if end < start:
        sys.exit(f"bump_points: the markers in {path} are out of order")
    out = text[:start] + table() + text[end + 1:]
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"bump_points: {path}: die {DIE_X_UM:.3f} x {DIE_Y_UM:.3f} um, {len(bump_points('VDD'))} VDD and "
          f"{len(bump_points('VSS'))} VSS points")


if __name__ == "__main__":
    main()
