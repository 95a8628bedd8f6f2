#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional ECO changes or adds.

Both netlists are flat gate-level Verilog from the same synthesis script. The registers of the patched
netlist that the frozen one lacks are new. The changed ones are those whose next state differs, as an
equivalence run found, and every register whose cone reads a new one. Their cones in the patched netlist,
down to register, macro and port outputs, are written for the layout script with their cell types and the
outputs at which each cone starts.
"""
import argparse
import re
import sys

sys.setrecursionlimit(100000)

# Cells that hold state or stand as black boxes: a cone stops at their outputs
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
CLOCK_GATE = re.compile(r"^ICG")


def read_lef_pins(paths):
    """Pin directions of every cell in the LEF files."""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def tcl_value(value):
    """A Tcl dictionary or word, with every word in braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(value[key])}" for key in sorted(value)) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if any(character in text for character in "{}\\"):
        raise SystemExit(f"eco_cones: error: the name {text} can't be written in braces")
    return "{" + text + "}"


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    """A flat netlist: ports, cells and the driver of each net."""

    def __init__(self, path, directions):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        text = open(path).read()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = unescape(name)
                bits = [name]
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        cell_pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        pin_pattern = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
        for master, name, body in cell_pattern.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            if master not in directions:
                raise SystemExit(f"eco_cones: error: {path}: cell {unescape(name)} is a {master}, which no LEF holds")
            pins = {}
            for pin, net in pin_pattern.findall(body):
                if net.startswith("{"):
                    # A bus pin takes a concatenation, most significant bit first
                    bits = [unescape(bit) for bit in net.strip("{} ").split(" , ")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = unescape(net)
            self.cells[unescape(name)] = (master, pins)
        self.driver = {}
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: error: {path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
        self.directions = directions

    def is_stateful(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def input_pins(self, name):
        master, pins = self.cells[name]
        return sorted(pin for pin in pins if self.directions[master].get(pin) != "OUTPUT")

    def cone(self, net, gates, leaves):
        """Gates of the cone that drives a net, and the nets at which it starts."""
        driver = self.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: error: {self.path}: net {net} in a cone has no driver")
        if driver[0] == "port":
            leaves[net] = {"kind": "port", "name": driver[1]}
            return
        name, pin = driver[1], driver[2]
        if self.is_stateful(name):
            master = self.cells[name][0]
            leaves[net] = {"kind": "macro" if master.startswith("fakeram") else "register", "name": name, "pin": pin}
            return
        if name in gates:
            return
        gates.add(name)
        master, pins = self.cells[name]
        for item in self.input_pins(name):
            self.cone(pins[item], gates, leaves)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--frozen", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--differ", required=True, help="register inputs whose function differs, one a line")
    parser.add_argument("--cones", required=True, help="Tcl dictionary written for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = open(args.report, "w")

    def say(text):
        print(f"eco_cones: {text}")
        report.write(text + "\n")

    def fail(text):
        say(f"error: {text}")
        raise SystemExit(1)

    directions = read_lef_pins(args.lef)
    print(f"eco_cones: reading {args.frozen}")
    frozen = Netlist(args.frozen, directions)
    print(f"eco_cones: reading {args.patched}")
    patched = Netlist(args.patched, directions)
    if frozen.inputs != patched.inputs or frozen.outputs != patched.outputs:
        fail("the patched netlist has other ports")

    # Registers of both netlists
    def state_cells(netlist):
        return {name for name in netlist.cells if netlist.is_stateful(name)}
    before = state_cells(frozen)
    after = state_cells(patched)
    for name in sorted(before - after):
        fail(f"{name} is gone from the patched netlist")
    added = sorted(after - before)
    for name in added:
        if not patched.cells[name][0].startswith("DFF"):
            fail(f"new cell {name} is a {patched.cells[name][0]}, not a flop")

    # Registers whose next state differs, and those whose cone reads a new register
    differ = set()
    for line in open(args.differ):
        line = line.strip()
        if not line:
            continue
        name, _, pin = line.rpartition(":")
        if name not in after or not patched.cells[name][0].startswith("DFF") or pin != "D":
            fail(f"differing point {line} is not the D pin of a flop of the patched netlist")
        differ.add(name)
    for name in sorted(after):
        if patched.cells[name][0].startswith("DFF") and name not in added:
            gates, leaves = set(), {}
            patched.cone(patched.cells[name][1]["D"], gates, leaves)
            if any(leaf.get("name") in added for leaf in leaves.values()):
                differ.add(name)
    registers = {}
    for name in added:
        registers[name] = {"status": "new", "master": patched.cells[name][0], "pins": dict(patched.cells[name][1])}
    for name in sorted(differ):
        registers[name] = {"status": "changed", "master": patched.cells[name][0], "pins": dict(patched.cells[name][1])}

    # A new register may feed only flops' D pins, which are rewired, and must sit behind a clock gate
    for name in added:
        output = patched.cells[name][1]["QN"]
        for other, (master, pins) in patched.cells.items():
            for pin, net in pins.items():
                if net != output or directions[master].get(pin) == "OUTPUT" or not SEQUENTIAL.match(master):
                    continue
                if other not in registers or pin != "D":
                    fail(f"new register {name} drives {other} {pin}, which the ECO does not rewire")
        if output in patched.outputs:
            fail(f"new register {name} drives an output port")
        clock = patched.driver[patched.cells[name][1]["CLK"]]
        if clock[0] != "cell" or not CLOCK_GATE.match(patched.cells[clock[1]][0]):
            fail(f"new register {name} is not clocked by a clock gate")
        registers[name]["clock_gate"] = clock[1]

    # Cones of the new and changed registers
    gates = set()
    leaves = {}
    for name, entry in registers.items():
        patched.cone(entry["pins"]["D"], gates, leaves)
    say(f"{len(registers)} registers: {len(added)} new, {len(differ)} changed")
    say(f"their cones hold {len(gates)} gates and start at {len(leaves)} nets")
    for name in sorted(registers):
        say(f"register {registers[name]['status']} {name} {registers[name]['master']}")
    masters = {}
    for name in gates:
        masters[patched.cells[name][0]] = masters.get(patched.cells[name][0], 0) + 1
    for master in sorted(masters):
        say(f"cone cells {master} {masters[master]}")
    cones = {
        "registers": registers,
        "gates": {name: {"master": patched.cells[name][0], "pins": patched.cells[name][1]} for name in sorted(gates)},
        "leaves": leaves,
        "outputs": {name: sorted(pin for pin in patched.cells[name][1]
                                 if directions[patched.cells[name][0]].get(pin) == "OUTPUT") for name in sorted(gates)},
    }
    with open(args.cones, "w") as output:
        output.write("# Cones of the functional ECO, generated by scripts/eco_cones.py; do not edit\n")
        output.write(tcl_value(cones)[1:-1] + "\n")
    say(f"cones written to {args.cones}")


if __name__ == "__main__":
    main()
