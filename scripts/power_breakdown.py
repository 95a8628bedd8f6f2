#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import gzip
import json
import os
import re
import sys
from collections import defaultdict

ROUNDING_MW = 0.01


class Failure(Exception):
    pass


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def unescape(name):
    return name.replace("\\", "")


# Sign-off figures

def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")
    figures = report.get("figures", {})
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
            "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
            "workload_ns", "period_clk_ns", "wire_capacitance_SS_pf", "wire_length_um"]
    missing = [key for key in keys if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Failure(f"{path}:1: unexpected header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            if abs(internal + switching + leakage - total) > 1e-9:
                raise Failure(f"{path}:{number}: total is not the sum of its parts")
            power[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3)
    return power


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# The file ends with the loop that applies the array to the design
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    tail = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line:
                continue
            match = ACTIVITY_LINE.match(line)
            if match and not tail:
                try:
                    activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed line {line[:80]!r}")
                continue
            if len(tail) < len(ACTIVITY_TAIL) and line == ACTIVITY_TAIL[len(tail)]:
                tail.append(line)
                continue
            raise Failure(f"{path}:{number}: unparsed line {line[:80]!r}")
    if len(tail) != len(ACTIVITY_TAIL):
        raise Failure(f"{path}: the closing loop is missing or cut short")
    return activity


# Liberty

def liberty_paths(folder):
    path = need(os.path.join(folder, "power", "power.tcl"))
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise Failure(f"{path}: no ::so::libs list")
    return [need(name) for name in re.findall(r'"([^"]+)"', match.group(1))]


def read_liberty(paths):
    directions = {}
    clock_energy = {}
    voltages = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        in_clock_power = False
        units = {}
        energies = []
        with opener(path, "rt") as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r"(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell, pin = name, None
                        directions[cell] = {}
                    else:
                        pin = name
                        in_clock_power = False
                    continue
                if text.startswith("direction") and cell and pin:
                    directions[cell][pin] = text.split(":")[1].strip(" ;")
                elif text.startswith("nom_voltage"):
                    units["voltage"] = float(text.split(":")[1].strip(" ;"))
                elif text.startswith("capacitive_load_unit"):
                    units["capacitance"] = text.split("(")[1].split(")")[0].replace(" ", "").lower()
                elif text.startswith("voltage_unit"):
                    units["voltage_unit"] = text.split(":")[1].strip(' ;"')
                elif cell and pin == "clk" and text.startswith("internal_power"):
                    in_clock_power = True
                elif in_clock_power and text.startswith("values"):
                    energies += [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text.split("(", 1)[1])]
        if energies:
            # A macro's clock-pin energy is taken from a flat table, so the clock slew doesn't matter
            if len(set(energies)) != 1 or units.get("capacitance") != "1,pf" or units.get("voltage_unit") != "1V":
                raise Failure(f"{path}: the clock pin's energy table is not one value in pJ")
            clock_energy[cell] = energies[0] * 1e-12
        elif "voltage" in units:
            voltages.add(units["voltage"])
    if len(voltages) != 1:
        raise Failure(f"the standard-cell libraries disagree on the supply: {sorted(voltages)}")
    return directions, clock_energy, voltages.pop()


# Layout

COMPONENT_LINE = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \S+)?"
                            r"(?: \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \S+)? ;$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
POINT = re.compile(r"\( (\S+) (\S+) \)")


class Net:
    __slots__ = ("name", "use", "pins", "length")

    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.pins = []
        self.length = 0.0


def read_def(path):
    need(path)
    units = 1000.0
    die = None
    cells = {}
    nets = {}
    section = None
    declared = {}
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [float(value) / units for value in re.findall(r"-?\d+", text)]
                    die = values
                elif re.match(r"^(COMPONENTS|NETS) \d+ ;$", text):
                    section = text.split()[0]
                    declared[section] = int(text.split()[1])
                continue
            if text == f"END {section}":
                section = None
                net = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT_LINE.match(text)
                if not match:
                    raise Failure(f"{path}:{number}: unparsed component {text[:80]!r}")
                name, master, x, y = match.groups()
                position = (float(x) / units, float(y) / units) if x is not None else None
                cells[unescape(name)] = (master, position)
                continue

            # Nets
            if text.startswith("- "):
                name = text.split()[1]
                net = Net(unescape(name))
                nets[net.name] = net
                text = text[2 + len(name):]
            elif net is None:
                raise Failure(f"{path}:{number}: unparsed net line {text[:80]!r}")
            body = text.rstrip(";").strip()
            if body.startswith("+ ROUTED") or body.startswith("NEW"):
                layer_and_rest = body.split(None, 3 if body.startswith("+") else 2)
                rest = layer_and_rest[-1]
                rest = rest.replace("TAPER ", "")
                points = POINT.findall(rest.split("RECT")[0])
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    net.length += (abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))) / units
                elif len(points) != 1:
                    raise Failure(f"{path}:{number}: unparsed wire {text[:80]!r}")
                continue
            head, _, options = body.partition("+")
            for instance, pin in CONNECTION.findall(head):
                net.pins.append((unescape(instance), unescape(pin)))
            if CONNECTION.sub("", head).strip():
                raise Failure(f"{path}:{number}: unparsed connection {text[:80]!r}")
            match = re.search(r"USE (\w+)", options)
            if match:
                net.use = match.group(1)
            elif options.strip() and not options.strip().startswith(("NONDEFAULTRULE", "SOURCE", "WEIGHT")):
                raise Failure(f"{path}:{number}: unparsed net option {text[:80]!r}")
    for section, count in declared.items():
        found = len(cells) if section == "COMPONENTS" else len(nets)
        if found != count:
            raise Failure(f"{path}: {section} declares {count} and holds {found}")
    if die is None or set(declared) != {"COMPONENTS", "NETS"}:
        raise Failure(f"{path}: no DIEAREA, COMPONENTS or NETS")
    return die, cells, nets


def read_macro_sizes(folder, masters):
    sizes = {}
    for master in masters:
        path = need(os.path.join(folder, "macros", master, "shapes.tsv"))
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 3 and fields[1] == "the size":
                    width, height = (float(value) / 1000.0 for value in fields[2].split())
                    sizes[master] = (width, height)
        if master not in sizes:
            raise Failure(f"{path}: no size")
    return sizes


# Tables

def table(headers, rows, aligns):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for position, row in enumerate(cells):
        parts = []
        for index, value in enumerate(row):
            parts.append(value.rjust(widths[index]) if aligns[index] == "r" and position else value.ljust(widths[index]))
        lines.append("  ".join(parts).rstrip())
        if position == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def heading(title):
    print(title)
    print("~" * len(title))
    print()


def mw(value):
    return f"{value:,.2f}"


def count(value):
    return f"{value:,}"


# Analysis

PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_EDGE)")


def main():
    parser = argparse.ArgumentParser(description="Power by unit and by cell class from a sign-off run")
    parser.add_argument("signoff", help="sign-off output folder (report.json, power/, activity/)")
    parser.add_argument("layout", help="DEF of the signed-off layout")
    parser.add_argument("--delay-line", default=r"^u_fir\.line\[",
                        help="pattern of the FIR delay-line flops")
    arguments = parser.parse_args()

    progress(f"reading {arguments.signoff}")
    figures = read_report(arguments.signoff)
    power = read_instances(arguments.signoff)
    progress(f"{len(power)} instances in the power table")
    activity = read_activity(arguments.signoff)
    progress(f"{len(activity)} pin activities")
    directions, clock_energy, supply = read_liberty(liberty_paths(arguments.signoff))
    progress(f"{len(directions)} Liberty cells, supply {supply} V")
    progress(f"reading {arguments.layout}")
    die, cells, nets = read_def(arguments.layout)
    progress(f"{len(cells)} components, {len(nets)} nets")

    # Match the power table to the layout
    if set(power) != set(cells):
        only_power = sorted(set(power) - set(cells))[:3]
        only_layout = sorted(set(cells) - set(power))[:3]
        raise Failure(f"power table and layout differ: {only_power} only in the table, {only_layout} only in the layout")
    for name, (master, _) in cells.items():
        if power[name][0] != master:
            raise Failure(f"{name} is {master} in the layout and {power[name][0]} in the power table")

    # Check the table against the figures
    sums = [sum(entry[index] for entry in power.values()) for index in (1, 2, 3)]
    for label, value, key in zip(("internal", "switching", "leakage"), sums,
                                 ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if abs(value - figures[key]) > ROUNDING_MW:
            raise Failure(f"{label} power sums to {value:.4f} mW, the figure {key} is {figures[key]:.4f} mW")
    table_total = sum(sums)
    macros = sorted(name for name, (master, _) in cells.items() if master in clock_energy)
    if not macros:
        raise Failure("no macro in the layout has a Liberty clock-pin energy")
    estimate = figures["power_mw"] - table_total
    macro_table = sum(sum(power[name][1:]) for name in macros)
    if abs(figures["macro_power_mw"] - macro_table - estimate) > ROUNDING_MW:
        raise Failure(f"power_mw less the table ({estimate:.4f} mW) is not macro_power_mw less the macros' rows "
                      f"({figures['macro_power_mw'] - macro_table:.4f} mW)")
    per_macro = estimate / len(macros)
    progress(f"table {table_total:.3f} mW, figure {figures['power_mw']:.3f} mW, "
             f"{per_macro:.3f} mW added to each of {len(macros)} macros")

    # Pin directions and drivers
    def direction(instance, pin):
        master = cells[instance][0]
        pins = directions.get(master)
        if pins is None:
            raise Failure(f"no Liberty cell {master} for {instance}")
        base = pin.split("[")[0]
        if base not in pins:
            raise Failure(f"no pin {pin} on {master}")
        return pins[base]

    driver = {}
    sinks = {}
    output_nets = defaultdict(list)
    input_nets = defaultdict(list)
    for net in nets.values():
        drivers = []
        loads = []
        for instance, pin in net.pins:
            if instance == "PIN":
                drivers.append(("PIN", pin))
                continue
            if instance not in cells:
                raise Failure(f"net {net.name} connects to unknown {instance}")
            if direction(instance, pin) == "output":
                drivers.append((instance, pin))
                output_nets[instance].append(net.name)
            else:
                loads.append((instance, pin))
                input_nets[instance].append((pin, net.name))
        driver[net.name] = drivers[0] if len(drivers) == 1 else None
        sinks[net.name] = loads

    def is_flop(master):
        return re.match(r"^(SDF|DFF)", master) is not None

    def is_buffer(master):
        return master.startswith("BUF")

    # Units
    units = sorted({name.split(".")[0] for name in cells if "." in name and name.startswith("u_")},
                   key=len, reverse=True)
    unit_rows = [
        ("u_fir", "FIR"), ("u_solver", "solver"), ("u_fft", "FFT engine"),
        ("u_xspec", "cross-spectrum accumulator"), ("u_capture", "capture"), ("u_regs", "register file"),
        ("u_sequencer", "sequencer"), ("u_cap_*", "capture RAM wrappers"), ("u_spec_*", "spectra RAM wrappers"),
        ("u_corr*", "correlation RAM wrappers"), ("u_weight", "weight RAM wrapper"),
        ("u_reset_sync", "reset synchronizer"), ("top level", "port registers and glue"),
        ("clock tree", "clkbuf on clk and pclk"), ("hold buffers", "hold*"),
        ("repair buffers", "rebuffer*, load_slew*, split*"), ("port buffers", "input*, output*"),
        ("spare cells", "spare_*"), ("physical cells", "fillers, decaps, taps"),
    ]

    def unit_of(name):
        if PHYSICAL.match(name) or re.match(r"^DECAP", cells[name][0]):
            return "physical cells"
        if "." in name and name.startswith("u_"):
            prefix = name.split(".")[0]
        elif name.startswith("clkbuf_"):
            # A buffer of a unit's gated tree carries the gated net's name
            padded = name + "_"
            prefix = next((unit for unit in units if f"_{unit}_" in padded), "clock tree")
        elif re.match(r"^hold\d+$", name):
            return "hold buffers"
        elif re.match(r"^(rebuffer|load_slew|split|wire|max_length)\d+$", name):
            return "repair buffers"
        elif re.match(r"^(input|output)\d+$", name):
            return "port buffers"
        elif name.startswith("spare_"):
            return "spare cells"
        else:
            return "top level"
        for group in ("u_cap_", "u_spec_", "u_corr"):
            if prefix.startswith(group):
                return group + "*"
        return prefix

    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    unit_of_cell = {}
    for name in cells:
        unit = unit_of(name)
        unit_of_cell[name] = unit
        entry = by_unit[unit]
        entry[0] += 1
        for index in (1, 2, 3):
            entry[index] += power[name][index]
    known = {row for row, _ in unit_rows}
    unknown = sorted(set(by_unit) - known)
    if unknown:
        raise Failure(f"cells of no unit row: {unknown}")

    rows = []
    for unit, content in unit_rows:
        entry = by_unit.get(unit, [0, 0.0, 0.0, 0.0])
        label = f"``{unit}``" if unit.startswith("u_") else unit
        rows.append([label, count(entry[0]), mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(sum(entry[1:]))])
    rows.append([f"SRAM estimate, {len(macros)} x {per_macro:.2f} mW", "", "", "", "", mw(estimate)])
    grand = [sum(entry[index] for entry in by_unit.values()) for index in range(4)]
    rows.append(["total", count(grand[0]), mw(grand[1]), mw(grand[2]), mw(grand[3]),
                 mw(sum(grand[1:]) + estimate)])
    heading("Power by unit")
    print(table(["Unit", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW"], rows,
                "lrrrrr"))
    print()

    # Cell classes
    progress("classifying cells")
    clock_drivers = set()
    for net in nets.values():
        if net.use == "CLOCK" and driver[net.name] and driver[net.name][0] != "PIN":
            clock_drivers.add(driver[net.name][0])

    def from_flop(instance):
        seen = set()
        while instance not in seen:
            seen.add(instance)
            master = cells[instance][0]
            if is_flop(master):
                return True
            if not is_buffer(master):
                return False
            inputs = [net for pin, net in input_nets[instance]]
            if len(inputs) != 1 or not driver.get(inputs[0]) or driver[inputs[0]][0] == "PIN":
                return False
            instance = driver[inputs[0]][0]
        return False

    feeds_scan = {}

    def only_scan(instance, depth=0):
        if instance in feeds_scan:
            return feeds_scan[instance]
        feeds_scan[instance] = False
        outputs = output_nets[instance]
        result = bool(outputs) and depth < 64
        for net in outputs:
            loads = sinks[net]
            if not loads or any(instance_pin[0] == "PIN" for instance_pin in nets[net].pins):
                result = False
            for load, pin in loads:
                master = cells[load][0]
                if is_flop(master) and pin == "SI":
                    continue
                if is_buffer(master) and only_scan(load, depth + 1):
                    continue
                result = False
        feeds_scan[instance] = result
        return result

    classes = {}
    for name, (master, _) in cells.items():
        if name in clock_energy or master in clock_energy:
            kind = "macros"
        elif unit_of_cell[name] == "spare cells":
            kind = "spare cells"
        elif unit_of_cell[name] == "physical cells":
            kind = "fillers, decaps and taps"
        elif master.startswith("ICG"):
            kind = "clock gates"
        elif name in clock_drivers:
            kind = "clock buffers"
        elif is_flop(master):
            kind = "flops"
        elif is_buffer(master) and from_flop(name) and only_scan(name):
            kind = "scan-link buffers"
        elif unit_of_cell[name] == "hold buffers":
            kind = "hold buffers"
        else:
            kind = "other combinational"
        classes[name] = kind

    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, kind in classes.items():
        entry = by_class[kind]
        entry[0] += 1
        for index in (1, 2, 3):
            entry[index] += power[name][index]
    scan_links = [name for name, kind in classes.items() if kind == "scan-link buffers"]
    scan_hold = sum(1 for name in scan_links if unit_of_cell[name] == "hold buffers")

    # Macro split
    clock_pin = {}
    for name in macros:
        toggles = activity.get(f"{name}.clk")
        if toggles is None:
            raise Failure(f"no activity for {name}.clk")
        clock_pin[name] = toggles[0] * clock_energy[cells[name][0]] * 1e3
    macro_internal = sum(power[name][1] for name in macros)
    macro_switching = sum(power[name][2] for name in macros)
    macro_leakage = sum(power[name][3] for name in macros)
    clock_pin_total = sum(clock_pin.values())

    rows = []
    rows.append(["SRAM macros, estimate", count(len(macros)), mw(estimate)])
    rows.append(["SRAM macros, clock-pin internal", "", mw(clock_pin_total)])
    rows.append(["SRAM macros, other pins' internal", "", mw(macro_internal - clock_pin_total)])
    rows.append(["SRAM macros, output switching", "", mw(macro_switching)])
    rows.append(["SRAM macros, leakage", "", mw(macro_leakage)])
    order = ["clock buffers", "clock gates", "flops", "scan-link buffers", "hold buffers", "spare cells",
             "other combinational", "fillers, decaps and taps"]
    for kind in order:
        entry = by_class.get(kind, [0, 0.0, 0.0, 0.0])
        rows.append([kind, count(entry[0]), mw(sum(entry[1:]))])
    class_total = estimate + sum(sum(entry[1:]) for entry in by_class.values())
    rows.append(["total", count(len(cells)), mw(class_total)])
    heading("Power by cell class")
    print(table(["Class", "Cells", "mW"], rows, "lrr"))
    print()
    spare_flops = sum(sum(power[name][1:]) for name, kind in classes.items()
                      if kind == "spare cells" and is_flop(cells[name][0]))
    clock_classes = sum(by_class["clock buffers"][1:]) + sum(by_class["clock gates"][1:])
    print(f"The rows sum to {class_total:.3f} mW and the report's power_mw is {figures['power_mw']:.3f} mW "
          f"(difference {class_total - figures['power_mw']:+.3f} mW). The clock buffers and gates "
          f"({clock_classes:.3f} mW) compare with clock_power_mw ({figures['clock_power_mw']:.3f} mW), "
          f"and the flops and spare flops ({sum(by_class['flops'][1:]) + spare_flops:.3f} mW) with "
          f"sequential_power_mw ({figures['sequential_power_mw']:.3f} mW). {scan_hold} of the "
          f"{len(scan_links)} scan-link buffers are hold buffers.")
    print()
    if abs(class_total - figures["power_mw"]) > ROUNDING_MW:
        raise Failure(f"cell classes sum to {class_total:.4f} mW against power_mw {figures['power_mw']:.4f} mW")

    # Flops by unit and clock
    def gated(flop):
        nets_in = [net for pin, net in input_nets[flop] if pin == "CLK"]
        instance = driver[nets_in[0]][0] if nets_in and driver.get(nets_in[0]) else "PIN"
        for _ in range(64):
            if instance == "PIN":
                return False
            if cells[instance][0].startswith("ICG"):
                return True
            inputs = [net for pin, net in input_nets[instance]]
            if len(inputs) != 1 or not driver.get(inputs[0]):
                return False
            instance = driver[inputs[0]][0]
        raise Failure(f"clock path of {flop} does not end")

    flop_rows = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, kind in classes.items():
        if kind != "flops":
            continue
        entry = flop_rows[unit_of_cell[name]]
        offset = 0 if gated(name) else 2
        entry[offset] += 1
        entry[offset + 1] += sum(power[name][1:])
    rows = []
    for unit, _ in unit_rows:
        if unit in flop_rows:
            entry = flop_rows[unit]
            label = f"``{unit}``" if unit.startswith("u_") else unit
            rows.append([label, count(entry[0]), mw(entry[1]), count(entry[2]), mw(entry[3])])
    totals = [sum(entry[index] for entry in flop_rows.values()) for index in range(4)]
    rows.append(["total", count(totals[0]), mw(totals[1]), count(totals[2]), mw(totals[3])])
    heading("Flops by unit and clock")
    print(table(["Unit", "Gated flops", "mW", "Free-clock flops", "mW"], rows, "lrrrr"))
    print()

    # SRAM cycles
    cycles = figures["workload_ns"] / figures["period_clk_ns"]
    rows = []
    idle = 0.0
    for name in macros:
        enable = activity.get(f"{name}.ce_in")
        clock = activity.get(f"{name}.clk")
        if enable is None:
            raise Failure(f"no activity for {name}.ce_in")
        access = enable[1] * cycles
        clocked = clock[0] / 2 * figures["workload_ns"] * 1e-9
        idle += clock_pin[name] * (1 - access / clocked)
        rows.append([f"``{name.split('.')[0]}``", cells[name][0], f"{access:,.0f}", f"{clocked:,.0f}",
                     f"{access / clocked * 100:.1f}%", f"{clock_pin[name]:.3f}",
                     f"{clock_pin[name] * (1 - access / clocked):.3f}"])
    accesses = sum(activity[f"{name}.ce_in"][1] for name in macros) * cycles
    clocked_all = sum(activity[f"{name}.clk"][0] for name in macros) / 2 * figures["workload_ns"] * 1e-9
    rows.append(["total", "", f"{accesses:,.0f}", f"{clocked_all:,.0f}", f"{accesses / clocked_all * 100:.1f}%",
                 f"{clock_pin_total:.2f}", f"{idle:.2f}"])
    heading("SRAM access and clock")
    print(table(["SRAM", "Macro", "Access cycles", "Clocked cycles", "Ratio", "Clock pin mW", "Idle cycles mW"],
                rows, "llrrrrr"))
    print()
    print(f"The workload runs {figures['workload_ns']:,.3f} ns at {figures['period_clk_ns']} ns, "
          f"{cycles:,.1f} cycles.")
    print()

    # FIR
    progress("reading the FIR")
    delay_line = re.compile(arguments.delay_line)
    fir = [name for name in cells if unit_of_cell[name] == "u_fir"]
    line_flops = [name for name in fir if delay_line.search(name) and is_flop(cells[name][0])]
    if not line_flops:
        raise Failure(f"no flop matches {arguments.delay_line}")

    # Follow each delay-line net through the repair buffers that the flow put on it
    line_nets = []
    repair = []
    frontier = list(line_flops)
    seen = set(frontier)
    while frontier:
        instance = frontier.pop()
        for net in output_nets[instance]:
            line_nets.append(net)
            for load, _ in sinks[net]:
                if load in seen:
                    continue
                if unit_of_cell[load] in ("hold buffers", "repair buffers") and \
                        re.match(r"^(BUF|INV)", cells[load][0]):
                    seen.add(load)
                    repair.append(load)
                    frontier.append(load)

    def share(names, index):
        return sum(power[name][index] for name in names)

    fir_total = sum(sum(power[name][1:]) for name in fir)
    line_internal = share(line_flops, 1) + share(line_flops, 3)
    line_switching = share(line_flops, 2)
    repair_switching = share(repair, 2)
    repair_other = share(repair, 1) + share(repair, 3)
    line_length = sum(nets[net].length for net in line_nets)
    rows = [
        ["delay-line flops, internal and leakage", count(len(line_flops)), mw(line_internal)],
        ["delay-line nets, switching at the flops", count(len(line_flops)), mw(line_switching)],
        ["rest of ``u_fir``", count(len(fir) - len(line_flops)), mw(fir_total - line_internal - line_switching)],
        ["``u_fir`` total", count(len(fir)), mw(fir_total)],
        ["repair buffers on delay-line nets, switching", count(len(repair)), mw(repair_switching)],
        ["repair buffers on delay-line nets, internal and leakage", "", mw(repair_other)],
    ]
    heading("FIR power")
    print(table(["Part", "Cells", "mW"], rows, "lrr"))
    print()
    print(f"The delay line drives {len(line_nets)} nets of {line_length:,.0f} um routed wire.")
    print()

    # Regions from the macros
    sizes = read_macro_sizes(arguments.signoff, sorted({cells[name][0] for name in macros}))
    boxes = {}
    for name in macros:
        master, (x, y) = cells[name]
        width, height = sizes[master]
        boxes[name.split(".")[0]] = (x, y, x + width, y + height)
    middle = (die[1] + die[3]) / 2
    south = [box for box in boxes.values() if box[3] < middle]
    north = [box for box in boxes.values() if box[1] > middle]
    band = (max(box[3] for box in south), min(box[1] for box in north))
    # The solver channel ends at the first correlation RAM east of weight: corr_ref, or release 1.6's corr
    west_correlation = next((name for name in ("u_corr_ref", "u_corr") if name in boxes), None)
    if "u_weight" not in boxes or west_correlation is None:
        raise Failure("no u_weight or correlation macro to bound the solver channel")
    solver = (boxes["u_weight"][2], boxes[west_correlation][0])

    def region(position):
        x, y = position
        if band[0] <= y < band[1]:
            return "stream band"
        if y >= band[1]:
            return "north tier"
        if solver[0] <= x < solver[1]:
            return "solver channel"
        return "south tier, other"

    placed = [name for name in fir if cells[name][1] is not None]
    xs = [cells[name][1][0] for name in placed]
    ys = [cells[name][1][1] for name in placed]
    by_region = defaultdict(lambda: [0, 0.0])
    for name in placed:
        entry = by_region[region(cells[name][1])]
        entry[0] += 1
        entry[1] += sum(power[name][1:])
    rows = []
    for label in ("stream band", "solver channel", "south tier, other", "north tier"):
        entry = by_region.get(label, [0, 0.0])
        rows.append([label, count(entry[0]), f"{entry[0] / len(placed) * 100:.1f}%", mw(entry[1])])
    line_regions = defaultdict(int)
    for name in line_flops:
        line_regions[region(cells[name][1])] += 1
    heading("FIR placement")
    print(table(["Region", "FIR cells", "Share", "mW"], rows, "lrrr"))
    print()
    print(f"The FIR's cells lie in x {min(xs):.1f} to {max(xs):.1f} um and y {min(ys):.1f} to {max(ys):.1f} um. "
          f"The band runs over y {band[0]:.1f} to {band[1]:.1f} um and the solver channel over x "
          f"{solver[0]:.1f} to {solver[1]:.1f} um below it. The delay-line flops stand "
          + ", ".join(f"{number} in the {label}" for label, number in sorted(line_regions.items())) + ".")
    print()

    # Fence estimate
    # Wire power comes from each net's routed length at the run's mean wire capacitance. A fence moves
    # every FIR cell into the band, so each net's length is scaled by its half-perimeter with the FIR
    # pins drawn into the band over the half-perimeter as placed.
    capacitance = figures["wire_capacitance_SS_pf"] * 1e-12 / figures["wire_length_um"]
    fir_set = set(fir)
    wire = 0.0
    saved = 0.0
    outside_nets = 0
    switching = share(fir, 2)
    for net in nets.values():
        source = driver[net.name]
        if not source or source[0] not in fir_set:
            continue
        density = activity.get(f"{source[0]}.{source[1]}")
        if density is None:
            raise Failure(f"no activity for {source[0]}.{source[1]}")
        net_wire = 0.5 * capacitance * net.length * supply ** 2 * density[0] * 1e3
        wire += net_wire
        points = []
        moved = []
        for instance, _ in net.pins:
            if instance == "PIN" or cells[instance][1] is None:
                continue
            x, y = cells[instance][1]
            points.append((x, y))
            if instance in fir_set:
                y = min(max(y, band[0]), band[1])
            moved.append((x, y))
        if len(points) < 2:
            continue
        before = max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)
        after = max(p[0] for p in moved) - min(p[0] for p in moved) + max(p[1] for p in moved) - min(p[1] for p in moved)
        if before > after:
            outside_nets += 1
            saved += net_wire * (1 - after / before)
    heading("FIR fence estimate")
    rows = [
        ["switching of the nets that FIR cells drive", mw(switching)],
        ["of which wire, from routed length", mw(wire)],
        [f"wire saved by drawing FIR pins into the band ({outside_nets} nets)", mw(saved)],
    ]
    print(table(["Item", "mW"], rows, "lr"))
    print()
    print(f"Wire capacitance {capacitance * 1e18:.1f} aF/um (the run's wire capacitance over its wire length), "
          f"supply {supply} V.")
    progress("done")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_breakdown: error: {failure}", file=sys.stderr)
        sys.exit(1)
