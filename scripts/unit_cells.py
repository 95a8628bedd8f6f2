#!/usr/bin/env python3
"""Cell counts by unit of a flat netlist."""
import re
import sys
from collections import Counter

BUFFERS = re.compile(r"^(BUF|HB|TIEHI|TIELO)")


def main():
    netlist, report = sys.argv[1], sys.argv[2]
    logic = Counter()
    flops = Counter()
    others = Counter()
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            found = pattern.match(line)
            if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            cell, name = found.groups()
            name = name.lstrip("\\")
            unit = name.split(".")[0] if "." in name else "(top)"
            if cell.startswith("fakeram"):
                continue
            if BUFFERS.match(cell):
                others[unit] += 1
            else:
                logic[unit] += 1
                if cell.startswith(("DFF", "SDF")):
                    flops[unit] += 1
    rows = sorted(logic, key=lambda unit: -logic[unit])
    with open(report, "w") as out:
        out.write(f"Cell counts by unit of {netlist}, written by scripts/unit_cells.py\n")
        out.write("Logic cells exclude buffers and tie cells, and the SRAM macros.\n\n")
        out.write(f"{'unit':<20} {'logic':>8} {'flops':>8} {'buffers':>8}\n")
        for unit in rows:
            out.write(f"{unit:<20} {logic[unit]:>8} {flops[unit]:>8} {others[unit]:>8}\n")
        out.write(f"{'total':<20} {sum(logic.values()):>8} {sum(flops.values()):>8} {sum(others.values()):>8}\n")
    print(open(report).read())


if __name__ == "__main__":
    main()
