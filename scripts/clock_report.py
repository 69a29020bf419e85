"""core_clk insertion per instance, skew, clock-gate and SRAM clock-pin slew at TT and hold-buffer area of a
routed top and its block."""

import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "scripts", "flat_timing.tcl")
INSERTION_PS = 595.0
SKEW_PS = 100.0
HOLD_SHARE_PCT = 10.0
CLOCK_SLEW_PS = 60.0
CORNERS = ["SS", "FF"]
SLEW_CORNER = "TT"
SLEW_LISTED = 10
SLEW_KINDS = ["gate", "memory"]
SPEF_MISMATCH = re.compile(r"Warning \d+: .*\.spef line \d+, .* not found")
BLOCK_LABELS = ["cts_setup", "cts_hold", "global_route_design", "global_route_setup", "global_route_hold",
                "global_route_design_margin", "hold_eco"]
TOP_LABELS = ["repair_design", "repair_setup", "repair_hold", "global_route_design", "global_route_setup",
              "global_route_hold", "global_route_design_margin"]

results = []
lines = []


def say(text):
    print(text)
    lines.append(text)


def check(name, passed, detail):
    results.append(passed)
    say(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def corner_files(entries, what, level):
    """SS and FF as given, and TT as given or from the sign-off run of the level."""
    files = dict(entry.partition("=")[::2] for entry in entries)
    # The flow extracts no TT parasitics of the top, so TT is read from the
    # sign-off run, which extracts every corner, unless given.
    files.setdefault(SLEW_CORNER, os.path.join(ROOT, "build", "signoff", level, "parasitics", f"{SLEW_CORNER}.spef"))
    if sorted(files) != sorted(CORNERS + [SLEW_CORNER]):
        raise SystemExit(f"FAIL clock_report: {what} needs one file for each of {CORNERS}, and may give "
                         f"{SLEW_CORNER}, got {sorted(files)}")
    return files


def commit():
    try:
        return subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def session(args, corner):
    """One flat sta session in func mode at one corner, as flat_timing.py runs it: insertion at SS and FF,
    clock-pin slew at TT."""
    log = os.path.join(args.out, f"flat_func_{corner}.log")
    env = dict(os.environ)
    env.update({
        "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
        "SDC_MODE": "func",
        "FLAT_CORNER": corner,
        "FLAT_TOP": args.top,
        "FLAT_BLOCK": args.block,
        "FLAT_TOP_NETLIST": os.path.abspath(args.top_netlist),
        "FLAT_BLOCK_NETLIST": os.path.abspath(args.block_netlist),
        "FLAT_TOP_SPEF": os.path.abspath(args.top_spef[corner]),
        "FLAT_BLOCK_SPEF": os.path.abspath(args.block_spef[corner]),
        "FLAT_SDC": os.path.abspath(args.sdc),
        "FLAT_LATENCY": "0" if corner == SLEW_CORNER else "1",
        "FLAT_CLOCK_SLEW": "1" if corner == SLEW_CORNER else "0",
    })
    with open(log, "w") as out:
        status = subprocess.run(["timeout", str(args.timeout), "sta", "-no_splash", "-exit", SESSION],
                                stdout=out, stderr=subprocess.STDOUT, env=env, cwd=ROOT).returncode
    insertion = {}
    facts = {"status": status, "done": False, "log": log, "insertion": insertion, "slews": [], "unparsed": [],
             "errors": [], "unmatched": 0}
    for line in open(log, errors="replace"):
        words = line.split()
        if line.startswith("FLAT insertion ") and len(words) == 10:
            group, kind = words[2], words[3]
            insertion[group, kind] = {"count": int(words[4]), "min": float(words[5]), "mean": float(words[6]),
                                      "max": float(words[7]), "min_pin": words[8], "max_pin": words[9]}
        elif line.startswith("FLAT slew "):
            try:
                kind, value, pin, net = words[2:]
                if kind not in SLEW_KINDS:
                    raise ValueError(kind)
                facts["slews"].append((kind, float(value), pin, net))
            except ValueError:
                facts["unparsed"].append(line.strip())
        elif line.startswith("FLAT ") and len(words) > 1 and words[1] != "insertion":
            facts[words[1]] = words[2:]
        elif SPEF_MISMATCH.match(line):
            facts["unmatched"] += 1
        elif line.startswith("Error"):
            facts["errors"].append(line.strip())
    facts["done"] = "done" in facts
    return corner, facts


def slew_session_problems(facts, args):
    """Why the TT session's figures cannot be taken, if they cannot."""
    problems = []
    if facts["status"] != 0 or not facts["done"]:
        problems.append("timed out" if facts["status"] == 124 else f"ended early (status {facts['status']})")
    problems += facts["errors"][:1]
    if facts["unmatched"]:
        problems.append(f"{facts['unmatched']} SPEF lines name pins or nets that the netlist lacks")
    for key, what in (("unannotated", "drivers without parasitics"),
                      ("partially_unannotated", "drivers with partial parasitics"),
                      ("unclocked", "unclocked registers")):
        if (facts.get(key) or ["none"])[0] != "0":
            problems.append(f"{' '.join(facts.get(key) or ['no count of'])} {what}")
    if (facts.get("instances") or ["0"])[0] == "0":
        problems.append(f"no instance of {args.block}")
    if facts["unparsed"]:
        problems.append(f"{len(facts['unparsed'])} slew lines not understood, first '{facts['unparsed'][0]}'")
    counts = facts.get("slew_pins", [])
    read = [str(sum(1 for kind, *_ in facts["slews"] if kind == wanted)) for wanted in SLEW_KINDS]
    if counts != read:
        problems.append(f"slews read for {', '.join(f'{count} {kind} pins' for count, kind in zip(read, SLEW_KINDS))}, "
                        f"the session counted {' '.join(counts) or 'none'}")
    elif read[0] == "0":
        problems.append("no clock gate found")
    elif int(read[1]) != args.memories:
        problems.append(f"{read[1]} SRAM clock pins found, {args.memories} expected")
    return problems


def worst_first(facts, kinds):
    """(slew, pin, net) of the pins of the given kinds, worst first. A pin without a slew comes first."""
    pins = [(value, pin, net) for kind, value, pin, net in facts["slews"] if kind in kinds]
    return sorted(pins, key=lambda entry: (-(math.inf if math.isnan(entry[0]) else entry[0]), entry[1]))


def over_limit(pins):
    return [entry for entry in pins if not entry[0] <= CLOCK_SLEW_PS]


def clock_slew(facts, args, flat):
    """Clock-pin slew at TT of every clock gate and SRAM, each held to CLOCK_SLEW_PS. Sign-off holds the
    registers' clock pins to the same limit."""
    say("")
    say(f"clock-pin slew at {SLEW_CORNER} (ps, larger of rise and fall, extracted, func), {flat}")
    problems = slew_session_problems(facts, args)
    check(f"clock_slew_session_{SLEW_CORNER.lower()}", not problems,
          f"{'; '.join(problems)}, see {facts['log']}" if problems else
          f"{facts['instances'][0]} instances of {args.block}, all drivers annotated, every register clocked")
    say(f"{'pins':18} {'count':>6} {'over':>6} {'worst':>7}  pin and its net")
    for what, kinds in (("clock gates", ["gate"]), ("memories", ["memory"])):
        pins = worst_first(facts, kinds)
        if pins:
            value, pin, net = pins[0]
            say(f"{what:18} {len(pins):6d} {len(over_limit(pins)):6d} {value:7.1f}  {pin} on {net}")
        else:
            say(f"{what:18} {0:6d} {'-':>6} {'-':>7}")

    for name, what, kinds in (("clock_gate", "clock-gate CLK pins", ["gate"]),
                              ("memory_clock", "SRAM clock pins", ["memory"])):
        key = f"{name}_slew_{SLEW_CORNER.lower()}"
        pins = worst_first(facts, kinds)
        if problems:
            check(key, False, f"not measured, see {facts['log']}")
            continue
        if not pins:
            check(key, kinds == ["memory"] and args.memories == 0, f"no {what}, {args.memories} SRAMs expected")
            continue
        over = over_limit(pins)
        value, pin, net = pins[0]
        check(key, not over, f"{len(over)} of {len(pins)} {what} over {CLOCK_SLEW_PS:.0f} ps, worst {value:.1f} ps "
              f"at {pin} on {net} ({flat})")
        for value, pin, net in over[:SLEW_LISTED]:
            say(f"  {value:7.1f} ps  {pin} on {net}")
        if len(over) > SLEW_LISTED:
            say(f"  and {len(over) - SLEW_LISTED} more")


def read_records(folder, labels):
    """{label: [(name, master, area)]} of every record in the folder; missing expected labels apart."""
    records = {}
    missing = [label for label in labels if not os.path.isfile(os.path.join(folder, f"{label}.txt"))]
    if os.path.isdir(folder):
        for entry in sorted(os.listdir(folder)):
            if not entry.endswith(".txt"):
                continue
            rows = []
            for number, line in enumerate(open(os.path.join(folder, entry)), 1):
                words = line.split()
                if len(words) != 3:
                    raise SystemExit(f"FAIL hold_buffer_area: {folder}/{entry} line {number} is not "
                                     f"'name master area'")
                rows.append((words[0], words[1], float(words[2])))
            records[entry[:-4]] = rows
    return records, missing


def level_area(path, hold_names):
    """Standard-cell area, fill and taps aside, and the area of the named cells still in the layout."""
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cell_area = 0.0
    hold_area = 0.0
    kept = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        cell_area += area
        if inst.getName() in hold_names:
            hold_area += area
            kept += 1
    return block.getName(), cell_area, hold_area, kept


def main():
    parser = argparse.ArgumentParser(description="Clock insertion, skew and hold-buffer area of a routed top.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top-spef", action="append", required=True, metavar="CORNER=PATH",
                        help="SS and FF, and TT unless build/signoff/TOP/parasitics/TT.spef")
    parser.add_argument("--block-spef", action="append", required=True, metavar="CORNER=PATH",
                        help="SS and FF, and TT unless build/signoff/BLOCK/parasitics/TT.spef")
    parser.add_argument("--top-database", required=True)
    parser.add_argument("--block-database", required=True)
    parser.add_argument("--top-inserted", required=True, help="the top's LEVEL_DIR/inserted")
    parser.add_argument("--block-inserted", required=True, help="the block's LEVEL_DIR/inserted")
    parser.add_argument("--sdc", default="sdc/nsrm_top.sdc")
    parser.add_argument("--top", default="nsrm_top")
    parser.add_argument("--block", default="nsrm_slice")
    parser.add_argument("--instances", type=int, default=8)
    parser.add_argument("--memories", type=int, default=48, help="SRAM clock pins that the flat design holds")
    parser.add_argument("--hold-classes", help="hold cells by path class, as scripts/hold_report.py writes them")
    parser.add_argument("--out", required=True, help="folder for the report and the session logs")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    args.top_spef = corner_files(args.top_spef, "--top-spef", args.top)
    args.block_spef = corner_files(args.block_spef, "--block-spef", args.block)
    os.makedirs(args.out, exist_ok=True)

    # Runs and commit that every figure comes from
    top_run = os.path.dirname(os.path.realpath(args.top_netlist))
    block_run = os.path.dirname(os.path.realpath(args.block_netlist))
    head = commit()
    say(f"clock and hold report at commit {head}")
    say(f"run T: {top_run}")
    say(f"run B: {block_run}")
    say(f"{SLEW_CORNER} parasitics: {args.top_spef[SLEW_CORNER]}, {args.block_spef[SLEW_CORNER]}")
    flat = f"runs T and B, commit {head[:12]}"

    inputs = [args.top_netlist, args.block_netlist, args.sdc, args.top_database, args.block_database] + \
        list(args.top_spef.values()) + list(args.block_spef.values())
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        check("clock_report_inputs", False, f"missing {missing}")
        sys.exit(1)

    # Insertion per instance, flops and SRAM clock pins apart
    with ThreadPoolExecutor(max_workers=len(CORNERS) + 1) as pool:
        sessions = dict(pool.map(lambda corner: session(args, corner), CORNERS + [SLEW_CORNER]))
    groups = [f"u_slice{index}" for index in range(args.instances)] + ["top"]
    for corner in CORNERS:
        facts = sessions[corner]
        insertion = facts["insertion"]
        say("")
        say(f"core_clk insertion at {corner} (ps, late rise, extracted, func), {flat}")
        say(f"{'instance':10} {'sinks':6} {'count':>6} {'min':>7} {'mean':>7} {'max':>7}")
        absent = []
        sinks = []
        for group in groups:
            for kind in ("flops", "srams"):
                figures = insertion.get((group, kind))
                if figures is None:
                    absent.append(f"{group} {kind}")
                    continue
                if figures["count"] == 0:
                    say(f"{group:10} {kind:6} {0:6d} {'-':>7} {'-':>7} {'-':>7}")
                    continue
                say(f"{group:10} {kind:6} {figures['count']:6d} {figures['min']:7.1f} {figures['mean']:7.1f} "
                    f"{figures['max']:7.1f}")
                sinks.append((figures["min"], figures["min_pin"]))
                sinks.append((figures["max"], figures["max_pin"]))
        sound = facts["status"] == 0 and facts["done"] and not absent
        if not sound:
            reason = f"session status {facts['status']}" + (", no end" if not facts["done"] else "") + \
                (f", no figures for {', '.join(absent[:4])}" if absent else "")
            check(f"clock_insertion_{corner.lower()}", False, f"{reason}, see {facts['log']}")
            check(f"clock_skew_{corner.lower()}", False, f"{reason}, see {facts['log']}")
            continue
        latest = max(sinks)
        earliest = min(sinks)
        check(f"clock_insertion_{corner.lower()}", latest[0] <= INSERTION_PS,
              f"at most {latest[0]:.1f} ps at {latest[1]}, target {INSERTION_PS:.0f} ps ({flat})")
        skew = latest[0] - earliest[0]
        check(f"clock_skew_{corner.lower()}", skew <= SKEW_PS,
              f"{skew:.1f} ps from {earliest[1]} ({earliest[0]:.1f} ps) to {latest[1]} ({latest[0]:.1f} ps), "
              f"target {SKEW_PS:.0f} ps ({flat})")

    clock_slew(sessions[SLEW_CORNER], args, flat)

    # Hold buffers, from the flow's record of every inserted cell
    say("")
    say("hold buffers, area of the cells that hold repair inserted and the layout still holds")
    levels = []
    for level, folder, labels, database, run in (
            (args.block, args.block_inserted, BLOCK_LABELS, args.block_database, "B"),
            (args.top, args.top_inserted, TOP_LABELS, args.top_database, "T")):
        records, absent = read_records(folder, labels)
        if absent:
            check(f"hold_records_{level}", False, f"no record {', '.join(absent)} in {folder}")
            continue
        hold_labels = sorted(label for label in records if "hold" in label)
        names = {name for label in hold_labels for name, _, _ in records[label]}
        recorded = sum(area for label in hold_labels for _, _, area in records[label])
        name, cell_area, hold_area, kept = level_area(database, names)
        share = 100.0 * hold_area / cell_area if cell_area else float("nan")
        say(f"note hold_buffers_{level}: {kept} of {len(names)} recorded cells ({', '.join(hold_labels)}) remain, "
            f"{hold_area:.2f} um2 of {cell_area:.2f} um2 standard-cell area ({share:.2f}%), "
            f"{recorded:.2f} um2 as inserted (run {run}, commit {head[:12]})")
        levels.append((level, cell_area, hold_area))
    if len(levels) == 2:
        (_, block_cells, block_hold), (_, top_cells, top_hold) = levels
        cells = args.instances * block_cells + top_cells
        hold = args.instances * block_hold + top_hold
        share = 100.0 * hold / cells
        check("hold_buffer_area", share < HOLD_SHARE_PCT,
              f"{hold:.2f} um2 of {cells:.2f} um2 flat ({args.instances} x {args.block} and {args.top}), "
              f"{share:.2f}%, target under {HOLD_SHARE_PCT:.0f}% ({flat})")
    else:
        check("hold_buffer_area", False, "a level's records are missing, so the flat share was not computed")

    # Hold cells by path class
    say("")
    if args.hold_classes:
        if os.path.isfile(args.hold_classes):
            say(f"hold cells by path class, from {args.hold_classes}")
            for line in open(args.hold_classes):
                say(line.rstrip("\n"))
        else:
            check("hold_classes", False, f"{args.hold_classes} was not written")
    else:
        say("hold cells by path class: not given (--hold-classes, written by scripts/hold_report.py)")

    failed = results.count(False)
    say("")
    say(f"clock_report: {results.count(True)} passed, {failed} failed")
    with open(os.path.join(args.out, "clock_report.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
