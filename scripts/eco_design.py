#!/usr/bin/env python3
"""Design description of the patched sources: the RTL and bench files are taken from the patched copy."""
import json
import sys

source, folder, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    """Name the copy of a file of rtl/ or tb/; other files stay where they are."""
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{folder}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"eco_design: {target} names {len(design['files'])} RTL and {len(design['bench']['files'])} bench files under {folder}")
