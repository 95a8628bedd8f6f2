#!/usr/bin/env python3
"""Copy of a placed DEF with one pin moved along its edge, a bad input for the floorplan check."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", help="placed DEF")
parser.add_argument("pin", help="pin to move")
parser.add_argument("x", type=float, help="new x of the pin's centre, in um")
parser.add_argument("output", help="DEF written")
options = parser.parse_args()

with open(options.def_file) as source:
    text = source.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
if not units:
    sys.exit(f"wideram_moved_pin: {options.def_file} has no UNITS line")
scale = int(units.group(1))

# Move the pin's placement point, keeping its y and orientation
pattern = re.compile(r"(^    - " + re.escape(options.pin) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", flags=re.M | re.S)
found = pattern.search(text)
if not found:
    sys.exit(f"wideram_moved_pin: no placed pin {options.pin} in {options.def_file}")
new_x = round(options.x * scale)
moved = text[:found.start(2)] + str(new_x) + text[found.end(2):]
with open(options.output, "w") as out:
    out.write(moved)
print(f"wideram_moved_pin: {options.pin} moved from x {int(found.group(2)) / scale:.3f} to {new_x / scale:.3f} um in {options.output}")
