#!/usr/bin/env python3
"""Scan chains of a netlist."""
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
CORE_CHAINS = 7
BUFFER = re.compile(r"^(BUFx|HB)")
INVERTER = re.compile(r"^(INVx|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
AND_GATE = re.compile(r"^AND2x")
STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*")


class Netlist:
    """Instances, pin connections and net drivers of one flat module."""

    def __init__(self, netlist_path, model_paths):
        self.outputs = self.read_output_pins(model_paths)
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.ports = {}
        self.read(netlist_path)

    @staticmethod
    def read_output_pins(paths):
        outputs = defaultdict(set)
        for path in paths:
            module = None
            for line in open(path):
                found = re.match(r"\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", line)
                if found:
                    module = found.group(1)
                    continue
                # Take both port styles, "output A, B;" and "output reg [7:0] A,"
                found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*)", line)
                if found and module:
                    for name in found.group(1).split(","):
                        if name.strip():
                            outputs[module].add(name.strip())
        return outputs

    def read(self, path):
        text = open(path).read()
        body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S)
        if not body:
            sys.exit(f"trace_chains: no module in {path}")
        for statement in body.group(1).split(";"):
            statement = re.sub(r"//[^\n]*", "", statement).strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output"):
                found = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)", statement)
                direction, high, low, name = found.groups()
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            if keyword in ("wire", "reg"):
                continue
            if keyword == "assign":
                sys.exit(f"trace_chains: the netlist has an assign statement, which this script does not follow: {statement}")
            found = STATEMENT.match(statement)
            if not found:
                sys.exit(f"trace_chains: cannot read the statement '{statement[:120]}'")
            cell, name, connections = found.groups()
            name = name.lstrip("\\")
            if cell not in self.outputs:
                sys.exit(f"trace_chains: no model gives the pins of {cell} ({name})")
            self.cells[name] = cell
            self.pins[name] = self.read_connections(connections, name)
            for pin, net in self.pins[name].items():
                if pin in self.outputs[cell] and net:
                    if net in self.drivers:
                        sys.exit(f"trace_chains: net {net} has two drivers, {self.drivers[net][0]} and {name}")
                    self.drivers[net] = (name, pin)

    @staticmethod
    def read_connections(text, instance):
        connections = {}
        position = 0
        while True:
            found = PIN.search(text, position)
            if not found:
                break
            pin = found.group(1)
            position = found.end()
            if text[position] == "\\":
                end = re.search(r"\s", text[position:]).start() + position
                net = text[position + 1:end]
                close = text.index(")", end)
            else:
                close = text.index(")", position)
                net = text[position:close].strip()
            connections[pin] = net
            position = close + 1
        if not connections:
            sys.exit(f"trace_chains: {instance} has no named connections")
        return connections

    def source(self, net, through_gates=False):
        """Follow a net back through buffers and inverters to a port or another cell."""
        inversions = 0
        for _ in range(256):
            if self.ports.get(net) == "input":
                return ("port", net, inversions, None)
            if net not in self.drivers:
                return ("undriven", net, inversions, None)
            instance, pin = self.drivers[net]
            cell = self.cells[instance]
            if BUFFER.match(cell):
                net = self.pins[instance]["A"]
            elif INVERTER.match(cell):
                net = self.pins[instance]["A"]
                inversions += 1
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.pins[instance]["CLK"]
            else:
                return ("cell", instance, inversions, pin)
        sys.exit(f"trace_chains: net {net} passes more than 256 buffers")


def trace_chain(netlist, chain):
    """Walk one chain from scan_out back to scan_in and return its flops in shift order."""
    net = f"scan_out[{chain}]"
    if netlist.ports.get(net) != "output":
        sys.exit(f"trace_chains: the netlist has no output {net}")

    # Find the gate in front of scan_out
    kind, gate, inversions, _ = netlist.source(net)
    if kind != "cell" or not AND_GATE.match(netlist.cells[gate]):
        sys.exit(f"trace_chains: chain {chain}: scan_out is driven by {kind} {gate}, not by an AND gate")
    chain_pin = None
    for pin in ("A", "B"):
        other = netlist.source(netlist.pins[gate][pin])
        if other[0] == "port" and other[1] == "test_mode" and other[2] % 2 == 0:
            chain_pin = "B" if pin == "A" else "A"
    if chain_pin is None:
        sys.exit(f"trace_chains: chain {chain}: the gate {gate} in front of scan_out is not enabled by test_mode")

    # Walk back through the flops
    flops = []
    seen = set()
    net = netlist.pins[gate][chain_pin]
    while True:
        kind, name, path_inversions, pin = netlist.source(net)
        inversions += path_inversions
        if kind == "port":
            if name != f"scan_in[{chain}]":
                sys.exit(f"trace_chains: chain {chain} starts at port {name}, not at scan_in[{chain}]")
            break
        if kind == "undriven":
            sys.exit(f"trace_chains: chain {chain} is cut: net {name} has no driver, after {len(flops)} flops from scan_out")
        cell = netlist.cells[name]
        if not SCAN_FLOP.match(cell) or pin != "QN":
            sys.exit(f"trace_chains: chain {chain} passes through pin {pin} of {name}, a {cell}")
        if name in seen:
            sys.exit(f"trace_chains: chain {chain} loops at {name}")
        seen.add(name)
        flops.append(name)
        inversions += 1
        net = netlist.pins[name].get("SI", "")
        if not net:
            sys.exit(f"trace_chains: chain {chain} is cut: {name} has no scan input")
    flops.reverse()
    return flops, inversions % 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist with stitched chains")
    parser.add_argument("--models", nargs="+", required=True, help="model files that give the cells' output pins")
    parser.add_argument("--report", required=True, help="chain report to write")
    parser.add_argument("--plusargs", required=True, help="file of the bench's plusargs to write")
    parser.add_argument("--lengths", help="expected flops of each chain, comma separated, where the chains are not "
                        "the stitch's even shares (after a functional ECO)")
    options = parser.parse_args()

    # Read the netlist
    netlist = Netlist(options.netlist, options.models)
    scan_flops = sorted(name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell))
    other_flops = sorted(name for name, cell in netlist.cells.items() if re.match(r"^(DFF|DHL|DLL|SDFL)", cell))
    print(f"trace_chains: {options.netlist}: {len(netlist.cells)} cells, {len(scan_flops)} scan flops")
    errors = []
    if other_flops:
        errors.append(f"{len(other_flops)} flops or latches are not scan flops, first {other_flops[0]}")

    # Count the scan flops of each clock
    # A flop's clock is followed back through buffers, inverters and clock gates to a port.
    domain = {}
    for flop in scan_flops:
        kind, name, inversions, _ = netlist.source(netlist.pins[flop]["CLK"], through_gates=True)
        if kind != "port" or name not in ("clk", "pclk") or inversions % 2:
            errors.append(f"{flop} is clocked from {kind} {name} with {inversions} inversions")
        domain[flop] = name
    core_flops = sum(1 for flop in scan_flops if domain[flop] == "clk")
    apb_flops = sum(1 for flop in scan_flops if domain[flop] == "pclk")
    print(f"trace_chains: {core_flops} scan flops on clk, {apb_flops} on pclk")

    # Check every scan enable
    for flop in scan_flops:
        kind, name, inversions, _ = netlist.source(netlist.pins[flop]["SE"])
        if kind != "port" or name != "scan_en" or inversions % 2:
            errors.append(f"the scan enable of {flop} comes from {kind} {name} with {inversions} inversions")

    # Trace each chain
    # The stitch shares the clk flops evenly over chains 0 to 6 and puts every pclk flop on chain 7. A
    # functional ECO stitches its new flops into chains of its own choice, so it gives the lengths.
    lengths = None
    if options.lengths:
        lengths = [int(length) for length in options.lengths.split(",")]
        if len(lengths) != CHAINS:
            sys.exit(f"trace_chains: error: --lengths gives {len(lengths)} chains, not {CHAINS}")
    chains = {}
    owner = {}
    for chain in range(CHAINS):
        flops, invert = trace_chain(netlist, chain)
        chains[chain] = (flops, invert)
        clock = "pclk" if chain == CORE_CHAINS else "clk"
        if lengths:
            expected = {lengths[chain]}
        elif chain < CORE_CHAINS:
            expected = {core_flops // CORE_CHAINS, -(-core_flops // CORE_CHAINS)}
        else:
            expected = {apb_flops}
        if len(flops) not in expected:
            errors.append(f"chain {chain} has {len(flops)} flops, expected {' or '.join(map(str, sorted(expected)))}")
        for flop in flops:
            if flop in owner:
                errors.append(f"{flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain
            if domain.get(flop) != clock:
                errors.append(f"chain {chain} holds {flop}, clocked from {domain.get(flop)}, not {clock}")
        print(f"trace_chains: chain {chain} on {clock}: {len(flops)} flops, {'inverting' if invert else 'not inverting'}, "
              f"from {flops[0]} to {flops[-1]}")
    missing = [flop for flop in scan_flops if flop not in owner]
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")

    # Write the report and the bench's settings
    with open(options.report, "w") as out:
        out.write(f"Scan chains of {options.netlist}, written by scripts/scan_shift/trace_chains.py\n")
        out.write(f"{len(scan_flops)} scan flops: {core_flops} on clk, {apb_flops} on pclk\n\n")
        for chain in range(CHAINS):
            flops, invert = chains[chain]
            out.write(f"chain {chain}: {len(flops)} flops, {'inverting' if invert else 'not inverting'}\n")
        for chain in range(CHAINS):
            out.write(f"\nchain {chain}, from scan_in to scan_out\n")
            for position, flop in enumerate(chains[chain][0]):
                out.write(f"{chain} {position} {flop}\n")
    with open(options.plusargs, "w") as out:
        for chain in range(CHAINS):
            out.write(f"+length{chain}={len(chains[chain][0])} +invert{chain}={chains[chain][1]}\n")
    print(f"trace_chains: wrote {options.report} and {options.plusargs}")

    for error in errors[:20]:
        print(f"trace_chains: error: {error}")
    if errors:
        sys.exit(f"trace_chains: FAIL, {len(errors)} errors")
    print("trace_chains: every scan flop is on one chain of its own clock")


if __name__ == "__main__":
    main()
