"""Four-state reset check of nsrm_top in Icarus, on RTL or on netlists."""

import argparse
import os
import subprocess
import sys

import cell_models

ROOT = cell_models.ROOT
BENCH = os.path.join(ROOT, "tests", "cases", "reset_x", "reset_x_tb.sv")
SEQUENCES = ["together", "apart"]


def main():
    parser = argparse.ArgumentParser(description="No control output of nsrm_top is unknown after a reset.")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--netlist", action="store_true", help="the files are netlists of kit cells")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
    parser.add_argument("files", nargs="+", help="RTL files, package first, or the netlists of both levels")
    args = parser.parse_args()
    kind = "netlist" if args.netlist else "rtl"

    missing = [path for path in args.files if not os.path.isfile(path)]
    if missing:
        print(f"FAIL reset_x_{kind}: missing {missing}")
        sys.exit(1)
    os.makedirs(args.out, exist_ok=True)

    # Build
    models = cell_models.model_files(args.out) if args.netlist else cell_models.OWN_MODELS
    binary = os.path.join(args.out, "reset_x.vvp")
    build_log = os.path.join(args.out, "build.log")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "reset_x_tb"] + args.files + models + [BENCH]
    with open(build_log, "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    errors = [line for line in open(build_log) if "error:" in line.lower() or "error(s)" in line.lower()]
    if built.returncode != 0 or errors:
        print("".join(errors[:10]), end="")
        print(f"FAIL reset_x_{kind}: the bench did not build, see {build_log}")
        sys.exit(1)

    # One run for each reset, side by side
    runs = {}
    for sequence in SEQUENCES:
        log = open(os.path.join(args.out, f"{sequence}.log"), "w")
        runs[sequence] = (subprocess.Popen(["timeout", str(args.timeout), "vvp", "-n", binary, f"+sequence={sequence}"],
                                           stdout=log, stderr=subprocess.STDOUT, cwd=ROOT), log)
    passed = failed = 0
    for sequence, (process, log) in runs.items():
        status = process.wait()
        log.close()
        lines = open(log.name).read().splitlines()
        for line in lines:
            if line.startswith(("PASS ", "FAIL ")):
                print(f"{line[:5]}reset_x_{kind}_{line[5:]}")
                if line.startswith("PASS "):
                    passed += 1
                else:
                    failed += 1
        trouble = [line for line in lines if not line.startswith(("PASS ", "FAIL "))
                   and ("error" in line.lower() or "warning" in line.lower())]
        if status != 0 or "RESET_X DONE" not in lines or trouble:
            reason = "timed out" if status == 124 else f"exit {status}" if status else "no verdict"
            if trouble:
                reason = trouble[0]
            print(f"FAIL reset_x_{kind}_{sequence}_run: {reason}, see {log.name}")
            failed += 1

    print(f"reset_x {kind}: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
