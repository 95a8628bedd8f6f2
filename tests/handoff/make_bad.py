# Bad hand-off views for the checks

import re
import sys

lef_path, lib_path, out_dir = sys.argv[1:4]


def replace_once(pattern, replacement, text, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"make_bad: {what} not found")
    return result


# Drop a pin and the M5 obstruction from the abstract
with open(lef_path) as lef:
    abstract = lef.read()
abstract = replace_once(r"  PIN cor_i\[3\]\n.*?  END cor_i\[3\]\n", "", abstract, "pin cor_i[3]")
abstract = replace_once(r"(  OBS\n.*?)    LAYER M5 ;\n(?:     RECT [^\n]*\n)+", r"\1", abstract, "M5 obstruction")
with open(f"{out_dir}/teaberry_orx.lef", "w") as lef:
    lef.write(abstract)
print("make_bad: abstract without pin cor_i[3] and without the M5 obstruction")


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


# Drop a pin and slow the clock-to-output of another by 5%
with open(lib_path) as lib:
    view = lib.read()
start, end = pin_group(view, "obs_q[2]")
view = view[:start] + view[end:]
start, end = pin_group(view, "cor_i[3]")
group = view[start:end]


def slower(match):
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) * 1.05:.2f}", match.group(2))
    return match.group(1) + values


group = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^)]*)", slower, group)
view = view[:start] + group + view[end:]
with open(f"{out_dir}/teaberry_orx_ss.lib", "w") as lib:
    lib.write(view)
print("make_bad: SS view without pin obs_q[2] and with cor_i[3] 5% slower")
