"""Sign-off of both levels and the project's own checks, as make signoff runs them."""

import argparse
import fnmatch
import glob
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = "build/signoff"
OWN = f"{OUT}/own"
SLICE = "build/nsrm_slice"
TOP = "build/nsrm_top"
PENDING = "signoff/pending"
OPENROAD_PYTHON = ["openroad", "-python", "-no_splash", "-exit"]


def level_run(level):
    return f"{OUT}/{level}"


def own_checks(rtl):
    """Name and command of every own check, on the files that the sign-off runs wrote."""
    slice_run = level_run("nsrm_slice")
    top_run = level_run("nsrm_top")
    spefs = []
    for corner in ("SS", "FF"):
        spefs += ["--top-spef", f"{corner}={top_run}/parasitics/{corner}.spef",
                  "--block-spef", f"{corner}={slice_run}/parasitics/{corner}.spef"]
    return [
        ("check_floorplan_slice", OPENROAD_PYTHON + ["scripts/check_floorplan.py", "nsrm_slice", f"{SLICE}/final.odb",
                                                     f"{SLICE}/scan_chains.txt"]),
        ("check_floorplan_top", OPENROAD_PYTHON + ["scripts/check_floorplan.py", "nsrm_top", f"{TOP}/final.odb",
                                                   f"{TOP}/scan_chains.txt"]),
        ("flat_timing", ["python3", "scripts/flat_timing.py",
                         "--top-netlist", f"{top_run}/layout/final.v",
                         "--block-netlist", f"{slice_run}/layout/final.v"] + spefs +
         ["--sdc", "sdc/nsrm_top.sdc", "--out", f"{OWN}/flat_timing"]),
        ("cell_mix", OPENROAD_PYTHON + ["scripts/cell_mix.py", "--block", f"{SLICE}/final.odb", "--top", f"{TOP}/final.odb",
                                        "--block-inserted", f"{SLICE}/inserted", "--top-inserted", f"{TOP}/inserted"]),
        ("clock_report", OPENROAD_PYTHON + ["scripts/clock_report.py", "--sdc", "sdc/nsrm_top.sdc",
                                            "--top-netlist", f"{top_run}/layout/final.v",
                                            "--block-netlist", f"{slice_run}/layout/final.v"] + spefs +
         ["--top-spef", f"TT={top_run}/parasitics/TT.spef", "--block-spef", f"TT={slice_run}/parasitics/TT.spef",
          "--top-database", f"{TOP}/final.odb", "--block-database", f"{SLICE}/final.odb",
          "--top-inserted", f"{TOP}/inserted", "--block-inserted", f"{SLICE}/inserted",
          "--out", f"{OWN}/clock_report"]),
        ("reset_x_rtl", ["python3", "scripts/reset_x.py", "--out", f"{OWN}/reset_x_rtl"] + rtl),
        ("reset_x_netlist", ["python3", "scripts/reset_x.py", "--netlist", "--out", f"{OWN}/reset_x_netlist",
                             f"{SLICE}/synth.v", f"{TOP}/synth.v"]),
        ("scan_shift_slice", ["python3", "scripts/scan_shift.py", "--out", f"{OWN}/scan_shift_slice",
                              "--top", "nsrm_slice", "--chains", f"{SLICE}/scan_chains.txt",
                              f"{slice_run}/layout/final.v"]),
        ("scan_shift_top", ["python3", "scripts/scan_shift.py", "--out", f"{OWN}/scan_shift_top",
                            "--top", "nsrm_top", "--chains", f"{TOP}/scan_chains.txt",
                            "--block", "nsrm_slice", "--block-chains", f"{SLICE}/scan_chains.txt",
                            f"{top_run}/layout/final.v", f"{slice_run}/layout/final.v"]),
    ]


def pending_keys():
    """Keys of signoff/pending that belong to the project's own checks (no colon)."""
    keys = []
    for line in open(os.path.join(ROOT, PENDING)):
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.append(words[0])
    return keys


def run(name, command, log):
    os.makedirs(os.path.dirname(log), exist_ok=True)
    start = time.time()
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    lines = open(log, errors="replace").read().splitlines()[1:]
    return status, lines, time.time() - start


def failed_keys(lines):
    return [line.split()[1].rstrip(":") for line in lines if line.startswith("FAIL ") and len(line.split()) > 1]


def judge_own(name, status, lines, pending):
    """PASS, OPEN where every miss is listed in signoff/pending, else FAIL."""
    if status == 0:
        return "PASS"
    keys = failed_keys(lines)
    listed = lambda key: any(fnmatch.fnmatchcase(key, row) for row in pending)
    if listed(name) or (keys and all(listed(key) for key in keys)):
        return "OPEN"
    return "FAIL"


def judge_signoff(lines):
    verdicts = [line.split()[1] for line in lines if line.startswith("SIGNOFF ") and len(line.split()) > 1]
    verdict = verdicts[-1] if verdicts else "none"
    return {"PASS": "PASS", "OPEN": "OPEN"}.get(verdict, "FAIL"), verdict


def make(target, log):
    """One make target of the flow, its output in LOG; the last lines are shown if it fails."""
    status, lines, seconds = run(f"make_{target}", ["make", "--no-print-directory", target], log)
    print(f"{'PASS' if status == 0 else 'FAIL'} make {target} ({seconds:.0f} s): exit {status}, log in {log}",
          flush=True)
    if status != 0:
        for line in lines[-20:]:
            print(f"  {line}")
    return status


def signoff_step(level, jobs, release):
    command = ["signoff", "run", f"signoff/{level}.toml", "-j", str(jobs), "--out", level_run(level)]
    return (f"signoff_{level}", command + (["--release"] if release else []), "signoff")


def judge_step(step, outcome, pending):
    """Verdict of one finished step, printed with its misses."""
    name, command, kind = step
    status, lines, seconds = outcome
    log = step_log(step)
    if kind == "signoff":
        verdict, said = judge_signoff(lines)
        detail = f"SIGNOFF {said}"
    else:
        verdict = judge_own(name, status, lines, pending)
        keys = failed_keys(lines)
        detail = f"exit {status}" + (f", misses {' '.join(sorted(set(keys)))}" if keys else "")
    print(f"== {name}")
    for line in lines:
        if line.startswith(("FAIL ", "SKIP ")) or line.startswith("SIGNOFF "):
            print(f"  {line}")
    if status != 0 and kind == "own" and not failed_keys(lines) and lines:
        print(f"  {lines[-1]}")
    print(f"{verdict} {name} ({seconds:.0f} s): {detail}, log in {log}", flush=True)
    return verdict


def step_log(step):
    name, _, kind = step
    return f"{OWN}/{name}.log" if kind == "own" else f"{OUT}/{name}.log"


def signoff_all(args):
    """Sign-off and own checks. With --build, make builds the slice, whose sign-off then runs beside
    the top's flow; without it, the last builds are judged. The top's sign-off follows, and the own
    checks run beside it once it has written the parasitics that they read."""
    results = []
    pending = pending_keys()
    own = [(name, command, "own") for name, command in own_checks(args.rtl)]

    if args.part == "all":
        slice_step = signoff_step("nsrm_slice", args.slice_jobs, args.release)
        top_step = signoff_step("nsrm_top", args.top_jobs, args.release)
        if args.build:
            if make("slice-abstract", f"{OUT}/make_slice.log") != 0:
                print("signoff: FAIL, the slice was not built")
                return 1
            # The slice's sign-off reads only the slice's build and writes only
            # its own folder, so it runs while make builds the top on its views.
            with ThreadPoolExecutor(max_workers=1) as pool:
                slice_run = pool.submit(run, slice_step[0], slice_step[1], step_log(slice_step))
                built = make("top-gds", f"{OUT}/make_top.log")
                results.append((slice_step[0], judge_step(slice_step, slice_run.result(), pending)))
            if built != 0:
                results.append(("make_top_gds", "FAIL"))
                return summary(results)
        else:
            results.append((slice_step[0], judge_step(slice_step, run(slice_step[0], slice_step[1],
                                                                          step_log(slice_step)), pending)))
        # The own checks read the netlist and parasitics that the top's run
        # writes first. They start once its routing check has ended, whose
        # router (about 10 GB) the kernel killed for memory when they ran
        # beside it, and run beside the rest of it (most of all its DRC).
        if os.path.isfile(step_log(top_step)):
            os.remove(step_log(top_step))
        with ThreadPoolExecutor(max_workers=1) as pool:
            top_run = pool.submit(run, top_step[0], top_step[1], step_log(top_step))
            wait_for_check(step_log(top_step), "routing", top_run)
            own_results = own_side_by_side(own, args.own_jobs, pending)
            results.append((top_step[0], judge_step(top_step, top_run.result(), pending)))
        results += own_results
        return summary(results)

    return summary(own_side_by_side(own, args.own_jobs, pending))


def wait_for_check(log, check, future):
    """Until the sign-off log at LOG has a verdict line for CHECK, or the run has ended."""
    verdict = re.compile(rf"^(PASS|FAIL|OPEN|N/A)\s+{check}\s")
    while not future.done():
        if os.path.isfile(log) and any(verdict.match(line) for line in open(log, errors="replace")):
            return
        time.sleep(10)


def own_side_by_side(own, jobs, pending):
    """The own checks read and write files of their own, so they run side by side."""
    results = []
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        outcomes = [pool.submit(run, name, command, step_log((name, command, kind))) for name, command, kind in own]
        for step, outcome in zip(own, outcomes):
            results.append((step[0], judge_step(step, outcome.result(), pending)))
    return results


def summary(results):
    print()
    for name, verdict in results:
        print(f"{verdict:5} {name}")
    verdicts = [verdict for _, verdict in results]
    if "FAIL" in verdicts:
        print("signoff: FAIL")
        return 1
    if "OPEN" in verdicts:
        print("signoff: OPEN, every miss is listed in signoff/pending; not signed off")
        return 0
    print("signoff: PASS")
    return 0


def bad_inputs(args):
    """Each own check on its kept bad input, which it must reject on its target."""
    work = f"{OWN}/bad_inputs"
    shutil.rmtree(os.path.join(ROOT, work), ignore_errors=True)
    os.makedirs(os.path.join(ROOT, work))

    # Inputs that the cases build from the committed ones
    subprocess.run(["python3", "tests/cases/flat_timing/make_parasitics.py", f"{work}/flat_timing"], cwd=ROOT,
                   check=True)
    # Records of the hold repairs for the cell mix case: the block's lists all
    # three of its hold cells, the top's misses its one
    for level, names in (("block", ["hold1", "hold2", "hold3"]), ("top", [])):
        os.makedirs(os.path.join(ROOT, work, f"{level}_inserted"))
        with open(os.path.join(ROOT, work, f"{level}_inserted", "repair_hold.txt"), "w") as out:
            out.writelines(f"{name} BUFx2_ASAP7_75t_L 0.0875\n" for name in names)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(ROOT, work, "rtl"))
    subprocess.run(["patch", "-p1", "-s", "-d", work, "-i",
                    os.path.join(ROOT, "tests/cases/reset_x/clock_gate_without_reset.patch")], cwd=ROOT, check=True)
    patched_rtl = [path.replace("rtl/", f"{work}/rtl/", 1) for path in args.rtl]

    flat = "tests/cases/flat_timing"
    cases = [
        ("flat_timing", ["python3", "scripts/flat_timing.py", "--top", "tiny_top", "--block", "tiny_block",
                         "--top-netlist", f"{flat}/top.v", "--block-netlist", f"{flat}/block.v",
                         "--top-spef", f"SS={work}/flat_timing/top.spef", "--top-spef", f"FF={work}/flat_timing/top.spef",
                         "--block-spef", f"SS={work}/flat_timing/block.spef",
                         "--block-spef", f"FF={work}/flat_timing/block.spef",
                         "--sdc", f"{flat}/tiny.sdc", "--modes", "func", "--out", f"{work}/flat_timing"],
         ["flat_timing_setup_ss", "flat_timing_hold_ss", "flat_timing_hold_ff", "clock_latency_ss", "clock_skew_ss"],
         ["flat_timing_session_func_SS", "flat_timing_session_func_FF"]),
        ("cell_mix", OPENROAD_PYTHON + ["scripts/cell_mix.py", "--block", "tests/cases/cell_mix/block.def",
                                        "--top", "tests/cases/cell_mix/top.def",
                                        "--lef", "tests/cases/cell_mix/tiny_block.lef",
                                        "--block-inserted", f"{work}/block_inserted",
                                        "--top-inserted", f"{work}/top_inserted"],
         ["hold_buffer_area", "slvt_share", "hold_buffer_records_tiny_top"], ["hold_buffer_records_tiny_block"]),
        ("reset_x", ["python3", "scripts/reset_x.py", "--out", f"{work}/reset_x"] + patched_rtl,
         ["reset_x_rtl_both_masks", "reset_x_rtl_first_core_masks"], ["reset_x_rtl_both_status"]),
        ("scan_shift", ["python3", "scripts/scan_shift.py", "--out", f"{work}/scan_shift", "--top", "scan_case",
                        "--chains", "tests/cases/scan_shift/chains.txt", "tests/cases/scan_shift/cut_chain.v"],
         ["scan_shift_scan_case"], ["scan_shift_scan_case", "scan_shift_scan_en_scan_case"]),
        ("scan_shift_lockup", ["python3", "scripts/scan_shift.py", "--out", f"{work}/scan_shift_lockup",
                               "--top", "lockup_case", "--chains", "tests/cases/scan_shift/lockup_chains.txt",
                               "tests/cases/scan_shift/lockup_chain.v"],
         ["scan_shift_lockup_case", "scan_shift_lockups_lockup_case"],
         ["scan_shift_lockup_case", "scan_shift_scan_en_lockup_case"]),
        ("scan_en_lead", ["python3", "scripts/scan_shift.py", "--out", f"{work}/scan_en_lead", "--top", "scan_case",
                          "--scan-en-lead", "6", "--chains", "tests/cases/scan_shift/chains.txt",
                          "tests/cases/scan_shift/cut_chain.v"],
         ["scan_shift_scan_en_scan_case"], []),
        ("floorplan_pins", OPENROAD_PYTHON + ["scripts/check_floorplan.py", "pins",
                                              "tests/cases/floorplan/vec_beside_clock.pins"],
         ["pin_order"], ["clock_pin"]),
        ("floorplan_utilization", OPENROAD_PYTHON + ["scripts/check_floorplan.py", "nsrm_slice",
                                                     "tests/cases/floorplan/sparse_routed_slice.def"],
         ["utilization"], ["aspect"]),
        ("floorplan_chains", OPENROAD_PYTHON + ["scripts/check_floorplan.py", "nsrm_top",
                                                "tests/cases/floorplan/bad_chains_top.def",
                                                "tests/cases/floorplan/bad_chains_top.txt"],
         ["chain_clocks", "chain_balance", "chain_ends", "chain_lockups", "chain_report"],
         ["chain_length", "chain_cover", "outline"]),
        ("floorplan_slice_chains", OPENROAD_PYTHON + ["scripts/check_floorplan.py", "nsrm_slice",
                                                      "tests/cases/floorplan/bad_chains_slice.def",
                                                      "tests/cases/floorplan/bad_chains_slice.txt"],
         ["chain_balance", "chain_ends", "chain_lockups", "chain_report"],
         ["chains", "chain_clocks", "chain_length", "chain_cover", "aspect", "sram_places", "pin_sides"]),
        ("floorplan_strip", OPENROAD_PYTHON + ["scripts/check_floorplan.py", "nsrm_top",
                                               "tests/cases/floorplan/short_strip_top.def"],
         ["strip"], ["outline", "slices", "channels"]),
        ("handoff_sdc", ["python3", "scripts/handoff_sdc.py", "--design", "tiny_top", "--netlist",
                         f"{flat}/block.v", f"{flat}/top.v", "--check", "tests/cases/handoff/helper_sourced.sdc"],
         ["sdc_tiny_top_helper_sourced.sdc"], []),
        ("hold_report", OPENROAD_PYTHON + ["scripts/hold_report.py", "--top-database", "missing_top.odb",
                                           "--top-inserted", "tests/cases/hold_report/top_inserted",
                                           "--block-database", "missing_block.odb",
                                           "--block-inserted", "tests/cases/hold_report/block_inserted"],
         ["hold_report"], []),
        ("handoff_gds", ["bash", "-c", f"python3 tests/cases/handoff/make_abstract_gds.py {work}/handoff_gds && "
                         f"python3 scripts/check_gds.py --top-gds {work}/handoff_gds/top.gds "
                         f"--block-gds {work}/handoff_gds/block.gds --top tiny_top --block tiny_block --instances 2"],
         ["gds_tiny_top_tiny_block_layout"], ["gds_tiny_top_instances"]),
        ("clock_slew", ["bash", "-c", " ".join(
            OPENROAD_PYTHON + ["tests/cases/clock_slew/make_case.py", f"{work}/clock_slew", "&&"] +
            OPENROAD_PYTHON + ["scripts/clock_report.py", "--top", "tiny_top", "--block", "tiny_block", "--instances", "2", "--memories", "0",
                               "--sdc", f"{flat}/tiny.sdc", "--top-netlist", "tests/cases/clock_slew/top.v",
                               "--block-netlist", "tests/cases/clock_slew/block.v"] +
            [f"--{level}-spef {corner}={work}/clock_slew/{level}.spef" for level in ("top", "block")
             for corner in ("SS", "FF", "TT")] +
            [f"--{level}-database {work}/clock_slew/{level}.odb --{level}-inserted {work}/clock_slew/{level}_inserted"
             for level in ("top", "block")] + ["--out", f"{work}/clock_slew"])],
         ["clock_gate_slew_tt"], ["clock_slew_session_tt", "memory_clock_slew_tt"]),
    ]

    failed = 0
    for name, command, must_fail, must_pass in cases:
        status, lines, seconds = run(name, command, f"{work}/{name}.log")
        failures = set(failed_keys(lines))
        passes = {line.split()[1].rstrip(":") for line in lines if line.startswith("PASS ") and len(line.split()) > 1}
        missing = [key for key in must_fail if key not in failures]
        unmet = [key for key in must_pass if key not in passes]
        rejected = status != 0 and not missing and not unmet
        for line in lines:
            if line.startswith(("PASS ", "FAIL ")):
                print(f"  {line}")
        print(f"{'PASS' if rejected else 'FAIL'} {name}_bad_input ({seconds:.0f} s): exit {status}"
              + (f", expected misses not reported {missing}" if missing else "")
              + (f", expected passes not reported {unmet}" if unmet else ""), flush=True)
        failed += not rejected
    print(f"bad inputs: {len(cases) - failed} rejected as they must be, {failed} not")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Sign-off of both levels and the own checks.")
    parser.add_argument("part", choices=["all", "own", "bad-inputs"])
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL of the top, package first")
    parser.add_argument("--build", action="store_true",
                        help="with all: make builds both levels first, the slice's sign-off beside the top's flow")
    parser.add_argument("--release", action="store_true", help="with all: the sign-off command's release bars")
    parser.add_argument("--slice-jobs", type=int, default=4, help="jobs of the slice's sign-off run")
    parser.add_argument("--top-jobs", type=int, default=12, help="jobs of the top's sign-off run")
    parser.add_argument("--own-jobs", type=int, default=4, help="own checks run side by side")
    args = parser.parse_args()
    os.chdir(ROOT)
    sys.exit(bad_inputs(args) if args.part == "bad-inputs" else signoff_all(args))


if __name__ == "__main__":
    main()
