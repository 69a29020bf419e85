"""Chain reports of the scan stitch (scan_chains.txt), with or without lockup latches."""

import os
import re

HEADER = re.compile(r"chain (\d+) (\S+) (\d+)(?: lockups (\d+))?$")
LOCKUP = re.compile(r"lockup (\S+)$")
REGISTER = re.compile(r"\S+$")


class ReportError(Exception):
    pass


class Chain:
    """One chain in shift order, as a list of ("register", name) and ("lockup", name).
    A lockup latch is open while the clock is low, so the bit launched at one
    rising edge reaches the capture register before the next. It adds no shift
    edge, and the shift depth is the register count."""

    def __init__(self, index, clock, count, lockup_count):
        self.index = index
        self.clock = clock
        self.count = count
        self.lockup_count = lockup_count
        self.cells = []

    @property
    def registers(self):
        return [name for kind, name in self.cells if kind == "register"]

    @property
    def lockups(self):
        return [name for kind, name in self.cells if kind == "lockup"]

    @property
    def depth(self):
        return len(self.registers)


def read(path):
    """Chain index to Chain. A header without a lockup count is the format
    from before lockups, and its chain may hold none."""
    if not os.path.isfile(path):
        raise ReportError(f"no chain report {path}")
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        header = HEADER.match(line.rstrip())
        if header:
            index = int(header.group(1))
            if index in chains:
                raise ReportError(f"{path} line {number}: chain {index} listed twice")
            current = Chain(index, header.group(2), int(header.group(3)), int(header.group(4) or 0))
            chains[index] = current
        elif line.startswith("  ") and current is not None and LOCKUP.match(text):
            current.cells.append(("lockup", LOCKUP.match(text).group(1)))
        elif line.startswith("  ") and current is not None and REGISTER.match(text):
            current.cells.append(("register", text))
        elif text:
            raise ReportError(f"{path} line {number} not understood: {text}")
    if not chains:
        raise ReportError(f"{path} lists no chain")

    for index, chain in sorted(chains.items()):
        if chain.depth != chain.count:
            raise ReportError(f"{path} chain {index} says {chain.count} registers and lists {chain.depth}")
        if len(chain.lockups) != chain.lockup_count:
            raise ReportError(f"{path} chain {index} says {chain.lockup_count} lockups and lists "
                              f"{len(chain.lockups)}")
        for position, (kind, name) in enumerate(chain.cells):
            if kind != "lockup":
                continue
            before = chain.cells[position - 1][0] if position > 0 else None
            after = chain.cells[position + 1][0] if position + 1 < len(chain.cells) else None
            if before != "register" or after != "register":
                raise ReportError(f"{path} chain {index}: lockup {name} does not sit between two registers")
    return chains


def plain(name):
    """An instance name without the escapes of the database, as in a netlist."""
    return name.replace("\\", "")
