#!/usr/bin/env python3
"""Design description of the wide-memory derivative: the copy's description with the 256 x 256 wrapper and macro in
place of the 256 x 128 ones."""
import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="design description of the copy, rewritten in place")
options = parser.parse_args()
design = json.load(open(options.design))

# Swap the wrapper in the file list
old_wrapper = [path for path in design["files"] if path.endswith("/rtl/orx_sram_256x128.sv")]
if len(old_wrapper) != 1:
    sys.exit(f"wideram_design: {options.design} names {len(old_wrapper)} 256 x 128 wrappers, not one")
position = design["files"].index(old_wrapper[0])
design["files"][position] = old_wrapper[0].replace("orx_sram_256x128.sv", "orx_sram_256x256.sv")

# Swap the macro
if "fakeram_256x128" not in design["macros"]:
    sys.exit(f"wideram_design: {options.design} lists no fakeram_256x128")
design["macros"] = ["fakeram7_256x256" if name == "fakeram_256x128" else name for name in design["macros"]]

with open(options.design, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"wideram_design: {options.design} names {design['files'][position]} and the macros {', '.join(design['macros'])}")
