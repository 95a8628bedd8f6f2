#!/usr/bin/env python3
"""Design description of the patched sources: the RTL and bench files are taken from the patched copy, and a
speed grade gives a clock its own period."""
import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source", help="design description of the frozen sources")
parser.add_argument("folder", help="folder of the patched copy, from the project's root")
parser.add_argument("target", help="design description to write")
parser.add_argument("--clock", action="append", default=[], help="PORT=PS: period and target of a clock")
options = parser.parse_args()
design = json.load(open(options.source))


def moved(path):
    """Name the copy of a file of rtl/ or tb/; other files stay where they are."""
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{options.folder}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

# Set each clock's period
for setting in options.clock:
    port, period = setting.split("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        sys.exit(f"eco_design: the design has no clock {port}")
    clocks[0]["period_ns"] = round(float(period) / 1000, 6)
    clocks[0]["target_ns"] = clocks[0]["period_ns"]
    print(f"eco_design: {port} at {clocks[0]['period_ns']} ns")

with open(options.target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"eco_design: {options.target} names {len(design['files'])} RTL and {len(design['bench']['files'])} bench files under {options.folder}")
