#!/usr/bin/env python3
"""Bad copy of a netlist for the RAM clock check: the clock gate that drives one macro's clock pin gets its
enable tied high, so that the gate stays open."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s{},]+)\s*\)")
# Cells that pass a clock from pin A to pin Y: buffers and inverters of the tree
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")


def fail(message):
    sys.exit(f"tie_gate_enable: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the flat netlist of the final layout")
    parser.add_argument("macros", help="the macro instances found in the netlist, one 'instance cell' a line")
    parser.add_argument("output", help="the bad netlist to write")
    parser.add_argument("--macro", help="the macro whose gate is tied open (default: the first by name)")
    parser.add_argument("--record", required=True, help="file for the macros behind the tied gate, one a line")
    options = parser.parse_args()
    macros = {line.split()[0]: line.split()[1] for line in open(options.macros) if line.strip()}
    if not macros:
        fail(f"{options.macros} lists no macro")
    macro = options.macro or sorted(macros)[0]
    if macro not in macros:
        fail(f"{macro} is not a macro of {options.macros}")

    # Read every instance's cell and connections
    text = open(options.netlist).read()
    instances = {}
    drivers = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip().lstrip("\\")
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        instances[name] = (cell, pins, match)
        for pin, net in pins.items():
            if (PASSING.match(cell) and pin == "Y") or (GATE.match(cell) and pin == "GCLK"):
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)

    # Trace the macro's clock pin back through the tree's buffers to its gate
    if macro not in instances:
        fail(f"no instance {macro} in {options.netlist}")
    net = instances[macro][1].get("clk")
    path = []
    gate = None
    while net in drivers and len(path) < 50:
        name = drivers[net]
        cell, pins, _ = instances[name]
        path.append(f"{name} ({cell})")
        if GATE.match(cell):
            gate = name
            break
        net = pins.get("A")
    if gate is None:
        fail(f"no clock gate drives {macro}'s clock pin; traced {' <- '.join(path) or 'nothing'}")
    print(f"tie_gate_enable: {macro} <- {' <- '.join(path)}")

    # Find every macro behind the gate
    behind = []
    nets = [instances[gate][1]["GCLK"]]
    while nets:
        for name in loads.get(nets.pop(), []):
            cell, pins, _ = instances[name]
            if name in macros:
                behind.append(name)
            elif PASSING.match(cell) and "Y" in pins:
                nets.append(pins["Y"])
    if macro not in behind:
        fail(f"the trace from {gate} forward misses {macro}")

    # Tie the gate's enable high
    cell, pins, match = instances[gate]
    if "ENA" not in pins:
        fail(f"{gate} ({cell}) has no ENA connection")
    statement = match.group(0)
    tied, count = re.subn(r"\.ENA\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".ENA(1'b1)", statement)
    if count != 1:
        fail(f"{gate} has {count} ENA connections")
    text = text[:match.start()] + tied + text[match.end():]
    with open(options.output, "w") as out:
        out.write(text)
    with open(options.record, "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(behind)))
    print(f"tie_gate_enable: {gate} ({cell}) had ENA on {pins['ENA']}, now 1'b1; it clocks {', '.join(sorted(behind))}")
    print(f"tie_gate_enable: wrote {options.output}")


if __name__ == "__main__":
    main()
