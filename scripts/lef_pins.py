#!/usr/bin/env python3
"""Compare the size and signal pins of two abstracts of the block."""
import re
import sys


def read(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S)
    if not size or not pins:
        sys.exit(f"lef_pins: can't read the size or the pins of {path}")
    return size.groups(), pins


start_size, start_pins = read(sys.argv[1])
new_size, new_pins = read(sys.argv[2])
print(f"lef_pins: {sys.argv[1]}: {len(start_pins)} pins, size {' by '.join(start_size)}")
print(f"lef_pins: {sys.argv[2]}: {len(new_pins)} pins, size {' by '.join(new_size)}")
failed = False
if start_size != new_size:
    print("lef_pins: FAIL the sizes differ")
    failed = True
if [name for name, _ in start_pins] != [name for name, _ in new_pins]:
    print("lef_pins: FAIL the pins differ in name or order")
    failed = True
for (name, body), (_, other) in zip(start_pins, new_pins):
    if body != other:
        print(f"lef_pins: FAIL pin {name} differs")
        failed = True
if failed:
    sys.exit(1)
print("lef_pins: PASS, the same size and pins in the same order")
