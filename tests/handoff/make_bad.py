# Bad hand-off views and constraints for the checks

import re
import sys

handoff_dir, out_dir = sys.argv[1:3]
top = "teaberry_orx"


def replace_once(pattern, replacement, text, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"make_bad: {what} not found")
    return result


def read(name):
    with open(f"{handoff_dir}/{name}") as source:
        return source.read()


def write(name, text, what):
    with open(f"{out_dir}/{name}", "w") as copy:
        copy.write(text)
    print(f"make_bad: {name} {what}")


# Drop a pin and the M5 obstruction from the abstract
abstract = read(f"{top}.lef")
abstract = replace_once(r"  PIN cor_i\[3\]\n.*?  END cor_i\[3\]\n", "", abstract, "pin cor_i[3]")
abstract = replace_once(r"(  OBS\n.*?)    LAYER M5 ;\n(?:     RECT [^\n]*\n)+", r"\1", abstract, "M5 obstruction")
write(f"{top}.lef", abstract, "without pin cor_i[3] and without the M5 obstruction")


# Find the group of a Liberty pin, braces included
def pin_group(text, name):
    start = text.find(f'pin("{name}")')
    if start < 0:
        sys.exit(f"make_bad: pin {name} not found")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return start, position + 1
    sys.exit(f"make_bad: pin {name} has no end")


# Drop one pin of a view and slow the clock-to-output of another by 5%
def slower(match):
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) * 1.05:.2f}", match.group(2))
    return match.group(1) + values


def bad_view(name, dropped, slowed):
    view = read(name)
    start, end = pin_group(view, dropped)
    view = view[:start] + view[end:]
    start, end = pin_group(view, slowed)
    group, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^)]*)", slower, view[start:end])
    if not count:
        sys.exit(f"make_bad: pin {slowed} of {name} has no delay table")
    write(name, view[:start] + group + view[end:], f"without pin {dropped} and with {slowed} 5% slower")


bad_view(f"{top}_func_ss.lib", "obs_q[2]", "cor_i[3]")
bad_view(f"{top}_shift_ss.lib", "scan_in[3]", "scan_out[5]")


# Move one budget of the stand-alone constraints by 10 ps
def bad_constraints(name, command, side, ports, change):
    constraints = read(name)
    pattern = rf"^({command} -clock \w+ -{side} )(-?[\d.]+)( \${ports})$"
    moved = lambda match: f"{match.group(1)}{float(match.group(2)) + change:.2f}{match.group(3)}"
    constraints, count = re.subn(pattern, moved, constraints, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"make_bad: {command} -{side} ${ports} not found in {name}")
    write(name, constraints, f"with the -{side} delay of ${ports} {abs(change)} ps {'longer' if change > 0 else 'shorter'}")


bad_constraints(f"{top}_func.sdc", "set_input_delay", "max", "observation", -10.0)
bad_constraints(f"{top}_shift.sdc", "set_input_delay", "min", "core_scan_in", 10.0)
