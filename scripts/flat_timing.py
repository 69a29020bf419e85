"""Flat timing of the top with every block instance, from both levels' final netlists and parasitics."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "scripts", "flat_timing.tcl")
LATENCY_PS = 595.0
SKEW_PS = 100.0
CORNERS = ["SS", "FF"]
SPEF_MISMATCH = re.compile(r"Warning \d+: .*\.spef line \d+, .* not found")


def corner_files(entries, what):
    files = {}
    for entry in entries:
        corner, _, path = entry.partition("=")
        files[corner] = path
    if sorted(files) != sorted(CORNERS):
        raise SystemExit(f"FAIL flat_timing: {what} needs one file for each of {CORNERS}, got {sorted(files)}")
    return files


def session(args, mode, corner):
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    env = dict(os.environ)
    env.update({
        "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
        "SDC_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_TOP": args.top,
        "FLAT_BLOCK": args.block,
        "FLAT_TOP_NETLIST": os.path.abspath(args.top_netlist),
        "FLAT_BLOCK_NETLIST": os.path.abspath(args.block_netlist),
        "FLAT_TOP_SPEF": os.path.abspath(args.top_spef[corner]),
        "FLAT_BLOCK_SPEF": os.path.abspath(args.block_spef[corner]),
        "FLAT_SDC": os.path.abspath(args.sdc),
        "FLAT_LATENCY": "1" if mode == args.modes[0] else "0",
    })
    with open(log, "w") as out:
        status = subprocess.run(["timeout", str(args.timeout), "sta", "-no_splash", "-exit", SESSION],
                                stdout=out, stderr=subprocess.STDOUT, env=env, cwd=ROOT).returncode
    facts = {"status": status, "log": log, "latency": {}, "unmatched": 0, "errors": []}
    for line in open(log, errors="replace"):
        if line.startswith("FLAT "):
            words = line.split()
            if words[1] == "latency":
                facts["latency"][words[2]] = words[3:]
            else:
                facts[words[1]] = words[2:]
        elif SPEF_MISMATCH.match(line):
            facts["unmatched"] += 1
        elif line.startswith("Error"):
            facts["errors"].append(line.strip())
    return mode, corner, facts


def number(words):
    try:
        return float(words[0])
    except (IndexError, TypeError, ValueError):
        return float("nan")


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold, clock insertion delay and skew.")
    parser.add_argument("--top-netlist", required=True, help="the top's final netlist (OUT/layout/final.v)")
    parser.add_argument("--block-netlist", required=True, help="the block's final netlist")
    parser.add_argument("--top-spef", action="append", required=True, metavar="CORNER=PATH")
    parser.add_argument("--block-spef", action="append", required=True, metavar="CORNER=PATH")
    parser.add_argument("--sdc", default="sdc/nsrm_top.sdc")
    parser.add_argument("--top", default="nsrm_top")
    parser.add_argument("--block", default="nsrm_slice")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], help="SDC_MODE values, the main one first")
    parser.add_argument("--out", required=True, help="folder for the session logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each session")
    args = parser.parse_args()
    args.top_spef = corner_files(args.top_spef, "--top-spef")
    args.block_spef = corner_files(args.block_spef, "--block-spef")

    inputs = [args.top_netlist, args.block_netlist, args.sdc] + list(args.top_spef.values()) + \
        list(args.block_spef.values())
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"FAIL flat_timing: missing {missing}")
        sys.exit(1)
    os.makedirs(args.out, exist_ok=True)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = list(pool.map(lambda job: session(args, *job),
                             [(mode, corner) for mode in args.modes for corner in CORNERS]))
    results = []

    def check(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    # A session counts only if it ran to its end on a fully annotated, fully clocked design.
    sound = {}
    for mode, corner, facts in runs:
        problems = []
        if facts["status"] != 0 or "done" not in facts:
            problems.append("timed out" if facts["status"] == 124 else f"ended early (status {facts['status']})")
        if facts["errors"]:
            problems.append(facts["errors"][0])
        if facts["unmatched"]:
            problems.append(f"{facts['unmatched']} SPEF lines name pins or nets that the netlist lacks")
        for key, what in (("unannotated", "drivers without parasitics"),
                          ("partially_unannotated", "drivers with partial parasitics")):
            if key not in facts:
                problems.append(f"no count of {what}")
            elif number(facts[key]) != 0:
                problems.append(f"{facts[key][0]} {what} ({' '.join(facts[key][1:4])})")
        if number(facts.get("unclocked")) != 0:
            problems.append(f"{facts.get('unclocked', ['no count of'])[0]} unclocked registers "
                            f"{' '.join(facts.get('unclocked', [])[1:])}")
        blocks = number(facts.get("instances"))
        if not blocks > 0:
            problems.append(f"no instance of {args.block}")
        sound[mode, corner] = not problems
        check(f"flat_timing_session_{mode}_{corner}", not problems,
              "; ".join(problems) + f", see {facts['log']}" if problems else
              f"{int(blocks)} instances of {args.block}, all drivers annotated, every register clocked")

    def slack(key, corners):
        figures = []
        passed = True
        for mode, corner, facts in runs:
            if corner not in corners:
                continue
            wns = number(facts.get(f"{key}_wns"))
            tns = number(facts.get(f"{key}_tns"))
            where = facts.get(f"{key}_path", ["none", "none"])
            passed = passed and sound[mode, corner] and wns >= 0
            figures.append(f"{mode} {corner} WNS {wns:+.1f} ps TNS {tns:.1f} ps"
                           + (f" from {where[0]} to {where[1]}" if wns < 0 else ""))
        return passed, "; ".join(figures)

    passed, detail = slack("setup", ["SS"])
    check("flat_timing_setup_ss", passed, detail)
    for corner in CORNERS:
        passed, detail = slack("hold", [corner])
        check(f"flat_timing_hold_{corner.lower()}", passed, detail)

    # Insertion delay by instance and skew across all of them, at each corner
    for mode, corner, facts in runs:
        if mode != args.modes[0]:
            continue
        groups = facts["latency"]
        least_all = []
        most_all = []
        for group in sorted(groups, key=lambda name: (name == "top", name)):
            count, least, most, least_pin, most_pin = groups[group]
            least_all.append((number([least]), least_pin))
            most_all.append((number([most]), most_pin))
            print(f"note latency {corner}: {group} {count} sinks {number([least]):.1f} to {number([most]):.1f} ps")
        if not groups or any(value != value for value, _ in least_all + most_all):
            check(f"clock_latency_{corner.lower()}", False, f"no insertion delays read, see {facts['log']}")
            check(f"clock_skew_{corner.lower()}", False, f"no insertion delays read, see {facts['log']}")
            continue
        latest = max(most_all)
        earliest = min(least_all)
        check(f"clock_latency_{corner.lower()}", sound[mode, corner] and latest[0] <= LATENCY_PS,
              f"core_clk insertion delay at most {latest[0]:.1f} ps ({latest[1]}) over {len(groups)} groups, "
              f"target {LATENCY_PS:.0f} ps")
        skew = latest[0] - earliest[0]
        check(f"clock_skew_{corner.lower()}", sound[mode, corner] and skew <= SKEW_PS,
              f"{skew:.1f} ps from {earliest[1]} to {latest[1]}, target {SKEW_PS:.0f} ps")

    failed = results.count(False)
    print(f"flat_timing: {results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
