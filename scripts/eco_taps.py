#!/usr/bin/env python3
"""Tap nets of the metal-only ECO, found by their function in the routed netlist of release 1.2."""
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", help="Verilog netlist written from the routed database")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
parser.add_argument("--taps", required=True, help="Tcl file of the taps to write")
parser.add_argument("--report", required=True, help="report to write")
parser.add_argument("--words", type=int, default=8192, help="random vectors")
options = parser.parse_args()
mask = (1 << options.words) - 1
report = open(options.report, "w")


def say(text):
    print(f"eco_taps: {text}")
    report.write(text + "\n")


# Read the output functions of every cell
functions = {}
for path in options.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        start = cell.end()
        following = text.find("\n  cell (", start)
        body = text[start:following if following > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
            found = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
            direction = re.search(r"\bdirection\s*:\s*(\w+)", pin.group(2))
            if direction and direction.group(1) == "output":
                pins[pin.group(1)] = found.group(1) if found else None
        functions[cell.group(1)] = pins
say(f"read the functions of {len(functions)} cells")


# Translate a Liberty function into Python on bit vectors
def translate(expression):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|']|\S", expression)
    out = []
    for token in tokens:
        if token == "!":
            out.append("NOT ")
        elif token in ("*", "&"):
            out.append(" & ")
        elif token in ("+", "|"):
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token in ("(", ")"):
            out.append(token)
        elif token in ("0", "1"):
            out.append("0" if token == "0" else "mask")
        elif re.match(r"[A-Za-z_]", token):
            out.append(f"v['{token}']")
        else:
            sys.exit(f"eco_taps: can't read function {expression}")
    code = "".join(out)
    # NOT binds to the next operand only
    code = re.sub(r"NOT (v\['\w+'\])", r"(mask ^ \1)", code)
    while "NOT (" in code:
        index = code.index("NOT (")
        depth = 0
        for end in range(index + 4, len(code)):
            depth += code[end] == "("
            depth -= code[end] == ")"
            if depth == 0:
                break
        code = code[:index] + "(mask ^ " + code[index + 4:end + 1] + ")" + code[end + 1:]
    return compile(code, expression, "eval")


# Read the netlist
text = open(options.netlist).read()
instances = []
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "inout"):
        continue
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
    instances.append((master, name.lstrip("\\").strip(), pins))
inputs = re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)", text, re.M)
say(f"read {len(instances)} instances and {len(inputs)} input ports")

# Find each net's driver; sequential cells, macros and ties start the logic
driver = {}
sources = {}
register_output = {}
for master, name, pins in instances:
    cell = functions.get(master)
    if cell is None:
        for pin, net in pins.items():
            if net:
                sources.setdefault(net, (name, pin))
        continue
    for pin, function in cell.items():
        net = pins.get(pin)
        if not net:
            continue
        if function is None or master.startswith(("SDF", "DFF", "ICG", "DHL", "DLL")):
            sources[net] = (name, pin)
            if master.startswith(("SDF", "DFF")):
                register_output[re.sub(r"\$.*$", "", name)] = (net, pin)
        else:
            driver[net] = (master, pins, translate(function), sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function))))
random.seed(1)
values = {}


# Give the registers that the decodes read a biased start, so that every decode is hit often
def stored(register, bits):
    net, pin = register_output[register]
    values[net] = bits if pin == "Q" else mask ^ bits


address_zero = random.getrandbits(options.words)
for bit in range(10):
    bits = random.getrandbits(options.words)
    stored(f"u_regs.u_core.access_address[{bit}]", bits if bit < 3 else bits & (mask ^ address_zero))
for net in sources:
    values.setdefault(net, random.getrandbits(options.words))
for port in inputs:
    values.setdefault(port, random.getrandbits(options.words))
for constant, bits in (("1'b0", 0), ("1'b1", mask)):
    values[constant] = bits


# Evaluate a net, without recursion
def evaluate(net):
    stack = [net]
    while stack:
        top = stack[-1]
        if top in values:
            stack.pop()
            continue
        if top not in driver:
            values[top] = random.getrandbits(options.words)
            stack.pop()
            continue
        master, pins, code, reads = driver[top]
        pending = [pins[pin] for pin in reads if pins.get(pin) and pins[pin] not in values]
        if pending:
            stack.extend(pending)
            continue
        values[top] = eval(code, {"mask": mask}, {"v": {pin: values[pins[pin]] for pin in reads}}) & mask
        stack.pop()
    return values[net]


def register(name):
    net, pin = register_output[name]
    bits = evaluate(net)
    return bits if pin == "Q" else mask ^ bits


def port(name):
    return values[name]


# Target functions
address = [register(f"u_regs.u_core.access_address[{bit}]") for bit in range(10)]
valid = register("u_regs.u_core.access_valid")
write = register("u_regs.u_core.access_write")


def address_is(value, low=0):
    bits = mask
    for bit in range(low, 10):
        bits &= address[bit] if (value >> bit) & 1 else mask ^ address[bit]
    return bits


synchronized = register("u_reset_sync.stage1")
test_mode = port("test_mode")
reset = mask ^ ((test_mode & port("rst_n")) | ((mask ^ test_mode) & synchronized))
targets = {
    "core_reset": reset,
    "upper_zero": address_is(0, 3),
    "upper_zero_4": address_is(0, 4),
    "id_read": address_is(0),
    "irq_status_address": address_is(4),
    "irq_enable_address": address_is(5),
    "irq_status_write": valid & write & address_is(4),
    "irq_enable_write": valid & write & address_is(5),
    "register_write": valid & write,
    "register_read": valid & (mask ^ write),
}

# Name a net as the layout does: without the escape of an escaped identifier, and brackets escaped for two
# readings as a Tcl list
def layout_name(net):
    if net.startswith("\\"):
        net = net[1:].replace("[", "\\\\[").replace("]", "\\\\]")
    return net


# Compare every driven net with the targets
matches = defaultdict(list)
for net in list(driver):
    bits = evaluate(net)
    for name, target in targets.items():
        if bits == target:
            matches[name].append((net, "true"))
        elif bits == mask ^ target:
            matches[name].append((net, "inverted"))
with open(options.taps, "w") as output:
    output.write("# Generated by scripts/eco_taps.py from the routed netlist of release 1.2; do not edit\n")
    for name in targets:
        found = sorted(matches[name])
        say(f"{name}: {len(found)} nets" + "".join(f"\n  {net} {polarity} {driver[net][0]}" for net, polarity in found[:12]))
        entries = " ".join("{" + layout_name(net) + " " + polarity + "}" for net, polarity in found)
        output.write(f"dict set ::tap_nets {name} {{{entries}}}\n")
