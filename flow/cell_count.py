"""Cell counts of a synthesized netlist, from Yosys's stat -json."""

import json
import sys
from collections import Counter


def main():
    stat_file, design = sys.argv[1], sys.argv[2]
    text = open(stat_file).read()
    module = json.loads(text[text.index("{"):])["modules"][f"\\{design}"]
    cells = Counter(module["num_cells_by_type"])

    def count(*prefixes):
        return sum(n for name, n in cells.items() if name.startswith(prefixes))

    total = sum(cells.values())
    buffers = count("BUF")
    ties = count("TIEHI", "TIELO")
    rows = [
        ("cells", total),
        ("buffers", buffers),
        ("ties", ties),
        ("cells without buffers and ties", total - buffers - ties),
        ("flops", count("DFF", "SDF")),
        ("clock gates", count("ICG")),
        ("SRAMs", count("fakeram")),
        ("hardened blocks", count("nsrm_")),
    ]
    for label, value in rows:
        print(f"{design} {label:32s} {value:8d}")


if __name__ == "__main__":
    main()
