#!/usr/bin/env python3
"""Cell and macro area of a flat netlist, from the LEF sizes of its masters."""
import argparse
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                    continue
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = float(found.group(1)) * float(found.group(2))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()
    sizes = lef_sizes(options.lef)
    instance = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    area = 0.0
    count = 0
    with open(options.netlist) as text:
        for line in text:
            found = instance.match(line)
            if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master = found.group(1)
            if master not in sizes:
                sys.exit(f"netlist_area: {master} has no size in the LEF files")
            area += sizes[master]
            count += 1
    if not count:
        sys.exit(f"netlist_area: {options.netlist} holds no instances")
    print(f"{area:.3f} {count}")


if __name__ == "__main__":
    main()
