"""Shift a random pattern through every scan chain of a netlist in Icarus."""

import argparse
import os
import random
import re
import subprocess
import sys

import cell_models
import chain_report

ROOT = cell_models.ROOT
COMPARED_BITS = 64
PERIOD_NS = 10
# The flow times paths from scan_en over ten core_clk cycles
SCAN_EN_SETTLE_NS = 10
LATCH_MASTERS = r"D[HL]Lx\d+_ASAP7_75t_\w+"


def read_chains(path):
    """Chain index to chain, from the flow's chain report."""
    try:
        return chain_report.read(path)
    except chain_report.ReportError as error:
        raise SystemExit(f"FAIL scan_shift: {error}")


def module_text(netlist_files, module):
    """The text of one module, from the first netlist that holds it."""
    for path in netlist_files:
        match = re.search(rf"\bmodule\s+{re.escape(module)}\b.*?\bendmodule", open(path).read(), re.S)
        if match:
            return match.group(0)
    raise SystemExit(f"FAIL scan_shift: no module {module} in {netlist_files}")


def lockup_problems(text, chains):
    """How the latches of a module and the lockups of its chain report disagree."""
    latches = {}
    for master, name in re.findall(rf"^\s*({LATCH_MASTERS})\s+(\S+)\s*\(", text, re.M):
        latches[chain_report.plain(name.lstrip("\\"))] = master
    listed = {chain_report.plain(name): chain.index for chain in chains.values() for name in chain.lockups}
    registers = {chain_report.plain(name): chain.index for chain in chains.values() for name in chain.registers}
    problems = [f"chain {registers[name]} counts the latch {name} as a register" for name in latches
                if name in registers]
    problems += [f"chain {index} lists the lockup {name}, which is no latch of the netlist"
                 for name, index in listed.items() if name not in latches]
    problems += [f"the lockup {name} of chain {listed[name]} is a {master}, not open while the clock is low"
                 for name, master in latches.items() if name in listed and not master.startswith("DLL")]
    problems += [f"the latch {name} is on no chain of the report" for name in latches
                 if name not in listed and name not in registers]
    return problems, len(latches)


def module_ports(text):
    """Port name to (direction, width) of a module."""
    ports = {}
    for direction, bits, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        width = 1
        if bits:
            high, low = map(int, re.findall(r"\d+", bits))
            width = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def block_instances(text, block):
    """Instance names of the block inside the top, in the order of their numbers."""
    names = re.findall(rf"^\s*{re.escape(block)}\s+(\S+)\s*\(", text, re.M)
    return sorted(names, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])


def bench(ports, top, cycles, pattern_file, chains, lead_ns):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    clocks = [name for name in ("core_clk", "reg_clk") if name in ports]
    connections = []
    for name, (direction, width) in ports.items():
        declared = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {declared}{name};")
        elif name in clocks:
            lines.append(f"  logic {name} = 1'b0;")
        elif name == "scan_mode":
            lines.append(f"  logic {name} = 1'b1;")
        elif name == "scan_en":
            lines.append(f"  logic {name} = 1'b0;")
        elif name == "scan_in":
            lines.append(f"  logic {declared}{name} = '0;")
        elif name in ("rst_n", "reg_rst_n"):
            lines.append(f"  logic {name} = 1'b1;")
        else:
            lines.append(f"  logic {declared}{name} = '0;")
        connections.append(f".{name}({name})")
    lines += [
        "",
        f"  logic [{chains - 1}:0] pattern [0:{cycles - 1}];",
        "",
        f"  {top} dut ({', '.join(connections)});",
        "",
        "  // scan_en rule of the flow's multicycle paths",
        "  realtime scan_en_change = -1.0e6;",
        "",
        "  always @(scan_en) begin",
        "    if ($realtime > 0.0) begin",
    ]
    if "scan_mode" in ports:
        lines += [
            "      if (scan_mode !== 1'b1)",
            '        $display("SCAN_EN_MODE scan_en changed to %b at %0.3f ns with scan_mode %b", scan_en, $realtime, scan_mode);',
        ]
    lines += [
        "      scan_en_change = $realtime;",
        "    end",
        "  end",
        "",
        f"  always @({' or '.join(f'posedge {clock}' for clock in clocks)}) begin",
        f"    if ($realtime - scan_en_change < {SCAN_EN_SETTLE_NS:.1f})",
        '      $display("SCAN_EN_SETTLE clock edge at %0.3f ns, %0.3f ns after scan_en changed", $realtime, $realtime - scan_en_change);',
        "  end",
        "",
        "  // Every clock shifts together; scan_out is read before each rising edge.",
        "  initial begin",
        f'    $readmemb("{pattern_file}", pattern);',
        "    #1;",
        "    scan_en = 1'b1;",
        f"    #{lead_ns - PERIOD_NS / 2};",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        f"      #{PERIOD_NS / 2};",
        '      $display("OUT %0d %b", cycle, scan_out);',
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += [f"      #{PERIOD_NS / 2};"]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["    end", '    $display("SCAN_SHIFT DONE");', "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain and compare scan_out.")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--top", required=True, help="module of the level under test")
    parser.add_argument("--chains", required=True, help="the level's chain report (scan_chains.txt)")
    parser.add_argument("--block", help="module of a hardened block inside the top, whose chains pass through it")
    parser.add_argument("--block-chains", help="the block's chain report")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    parser.add_argument("--scan-en-lead", type=float, default=SCAN_EN_SETTLE_NS,
                        help="ns from the rise of scan_en to the first clock edge")
    parser.add_argument("netlists", nargs="+", help="netlists of the level, and of the block inside it")
    args = parser.parse_args()
    if args.scan_en_lead < PERIOD_NS / 2:
        parser.error(f"--scan-en-lead must be at least {PERIOD_NS / 2} ns")

    missing = [path for path in args.netlists if not os.path.isfile(path)]
    if missing:
        print(f"FAIL scan_shift_{args.top}: missing {missing}")
        sys.exit(1)
    os.makedirs(args.out, exist_ok=True)

    # Expected depth of every chain. Block chains follow the top's own, in
    # the order of the block instances' numbers.
    chains = read_chains(args.chains)
    top_text = module_text(args.netlists, args.top)
    lockup_checks = [(args.top, lockup_problems(top_text, chains))]
    own = len(chains)
    if args.block:
        block_chains = read_chains(args.block_chains)
        lockup_checks.append((args.block, lockup_problems(module_text(args.netlists, args.block), block_chains)))
        instances = block_instances(top_text, args.block)
        if not instances:
            print(f"FAIL scan_shift_{args.top}: no instance of {args.block}")
            sys.exit(1)
        for position, _ in enumerate(instances):
            for index, chain in block_chains.items():
                chains[own + position * len(block_chains) + index] = chain

    ports = module_ports(top_text)
    if "scan_in" not in ports or "scan_out" not in ports:
        print(f"FAIL scan_shift_{args.top}: no scan_in or scan_out port")
        sys.exit(1)
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width or sorted(chains) != list(range(width)):
        print(f"FAIL scan_shift_{args.top}: {width} scan ports, chain reports give chains {sorted(chains)}")
        sys.exit(1)

    # Pattern and bench
    cycles = max(chain.depth for chain in chains.values()) + COMPARED_BITS + 1
    generator = random.Random(width * 7919 + cycles)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = os.path.join(os.path.abspath(args.out), "pattern.mem")
    with open(pattern_file, "w") as out:
        for row in pattern:
            out.write("".join(str(bit) for bit in reversed(row)) + "\n")
    bench_file = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench_file, "w") as out:
        out.write(bench(ports, args.top, cycles, pattern_file, width, args.scan_en_lead))

    binary = os.path.join(args.out, "scan_shift.vvp")
    build_log = os.path.join(args.out, "build.log")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb"] + args.netlists
    command += cell_models.model_files(args.out) + [bench_file]
    with open(build_log, "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    errors = [line for line in open(build_log) if "error:" in line.lower() or "error(s)" in line.lower()]
    if built.returncode != 0 or errors:
        print("".join(errors[:10]), end="")
        print(f"FAIL scan_shift_{args.top}: the bench did not build, see {build_log}")
        sys.exit(1)

    run_log = os.path.join(args.out, "run.log")
    with open(run_log, "w") as log:
        status = subprocess.run(["timeout", str(args.timeout), "vvp", "-n", binary],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    outputs = {}
    for line in open(run_log):
        match = re.match(r"OUT (\d+) ([01xz]+)$", line.strip())
        if match:
            outputs[int(match.group(1))] = match.group(2)[::-1]
    done = any(line.strip() == "SCAN_SHIFT DONE" for line in open(run_log))
    if status != 0 or not done or len(outputs) != cycles:
        print(f"FAIL scan_shift_{args.top}: simulation ended with status {status} after {len(outputs)} of "
              f"{cycles} cycles, see {run_log}")
        sys.exit(1)

    # scan_en timing
    scan_en_errors = [line.strip() for line in open(run_log) if line.startswith("SCAN_EN_")]
    for line in scan_en_errors[:5]:
        print(f"FAIL scan_shift_scan_en_{args.top}: {line}")

    # Each register of an SDFH chain inverts and a lockup latch does not, so a
    # chain of odd depth returns the pattern inverted.
    failed = 0
    for index in sorted(chains):
        chain = chains[index]
        length = chain.depth
        inverted = length % 2
        wrong = [cycle for cycle in range(cycles - length)
                 if outputs[cycle + length][index] != str(pattern[cycle][index] ^ inverted)]
        measured = None
        for delay in range(1, cycles - COMPARED_BITS):
            if all(outputs[cycle + delay][index] == str(pattern[cycle][index] ^ (delay % 2))
                   for cycle in range(cycles - delay)):
                measured = delay
                break
        compared = cycles - length
        lockups = len(chain.lockups)
        described = (f"chain {index} on {chain.clock}, depth {length} with {lockups} "
                     f"lockup{'' if lockups == 1 else 's'}")
        if wrong:
            failed += 1
            print(f"FAIL scan_shift_{args.top}: {described}, {len(wrong)} of {compared} bits wrong after "
                  f"{length} shift edges, first at cycle {wrong[0] + length}, "
                  f"pattern found {'nowhere' if measured is None else f'after {measured} edges'}")
        else:
            print(f"PASS scan_shift_{args.top}: {described}, {compared} bits out after {length} shift edges, "
                  f"{'inverted' if inverted else 'upright'}")

    # Latches of the netlist against the lockups of the chain reports
    for module, (problems, latches) in lockup_checks:
        if problems:
            failed += 1
            print(f"FAIL scan_shift_lockups_{module}: {'; '.join(problems[:4])}")
        else:
            print(f"PASS scan_shift_lockups_{module}: {latches} latches in the netlist, the same cells as "
                  f"the lockups of the chain report")

    if scan_en_errors:
        failed += 1
    else:
        print(f"PASS scan_shift_scan_en_{args.top}: scan_en rose {args.scan_en_lead} ns before the first clock edge "
              f"and changed only with scan_mode high")
    print(f"scan_shift {args.top}: {len(chains) + len(lockup_checks) + 1 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
