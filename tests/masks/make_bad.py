#!/usr/bin/env python3
"""Layout with one standard cell moved, for the mask list check."""
import argparse
import re
import sys

import klayout.db as db

# One placement site of the ASAP7 rows
SITE_WIDTH_UM = 0.054
# Fill, tap and decap cells carry no logic, so the moved cell is taken among the others
FILLER = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="GDS to copy")
    parser.add_argument("output", help="GDS to write")
    parser.add_argument("top", help="top cell")
    parser.add_argument("--instance", help="instance to move (default: the first logic cell by name)")
    options = parser.parse_args()

    # Read the layout
    layout = db.Layout()
    try:
        layout.read(options.source)
    except RuntimeError as error:
        sys.exit(f"make_bad: can't read {options.source}: {error}")
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"make_bad: {options.source} has no cell {options.top}")

    # Find the instance, named by the DEF reader's property 1
    candidates = []
    for instance in top.each_inst():
        master = instance.cell.name
        if not STANDARD_CELL.search(master):
            continue
        name = instance.property(1)
        if options.instance is not None:
            if name == options.instance:
                candidates.append((str(name), instance))
        elif name is not None and not FILLER.match(master):
            candidates.append((str(name), instance))
    if not candidates:
        sys.exit(f"make_bad: no standard-cell instance {options.instance or 'with logic'} in {options.top}")
    name, instance = min(candidates, key=lambda item: item[0])
    before = instance.dbbox()

    # Move it by one site in x
    instance.transform(db.DTrans(db.DVector(SITE_WIDTH_UM, 0)))
    layout.write(options.output)
    print(f"make_bad: moved {name} ({instance.cell.name}) from {before} to {instance.dbbox()}")
    print(f"make_bad: wrote {options.output}")


if __name__ == "__main__":
    main()
