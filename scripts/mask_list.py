#!/usr/bin/env python3
"""Mask list of a metal-only ECO."""
import argparse
import os
import re
import sys
import tempfile
import time
import tomllib
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# ASAP7 cells have their pins on M1, so a metal ECO may rewire from M1 up, and the metal layers are M1 with every
# via and metal that the technology's connectivity stacks on it. Every other layer of the kit's table counts as
# front end, because a change to it needs new base masks: well, fin, Gate, Dummy, GCut, Active, the implants
# Nselect and Pselect, the threshold-voltage layers, the local interconnect LIG and LISD with SDT and V0 under M1,
# and the cell BOUNDARY.
BOTTOM_METAL = "M1"
# Layers that carry no mask: labels and the die outline
MARKERS = {"TEXT", "Die Area"}
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
TILE_UM = 20.0


class CheckError(Exception):
    pass


STARTED = time.monotonic()


def say(message):
    print(f"mask_list: {time.monotonic() - STARTED:5.0f} s  {message}", flush=True)


def read_technology(path):
    """Load the flow's KLayout technology and find the folder its relative paths start from."""
    if not os.path.isfile(path):
        raise CheckError(f"technology file {path} is missing")
    technology = db.Technology()
    technology.load(path)
    here = os.path.dirname(os.path.abspath(path))
    base = os.path.normpath(technology.explicit_base_path or ".")
    if base == ".":
        root = here
    elif here.endswith(os.sep + base):
        root = here[: -len(base) - 1]
    else:
        raise CheckError(f"{path} names base path {base}, which is not its own folder")
    return technology, root


def kit_layer_names(technology, root):
    """Name every GDS layer that the kit's layer table or the flow's stream-out gives a name."""
    names = {}

    # Take the layer table that the technology names
    table = os.path.normpath(os.path.join(root, technology.eff_layer_properties_file()))
    if not os.path.isfile(table):
        raise CheckError(f"layer table {table} is missing")
    for entry in ElementTree.parse(table).iter("properties"):
        source = entry.findtext("source") or ""
        label = entry.findtext("name") or ""
        found = re.match(r"^(\d+)/(\d+)@", source)
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", label).split()
        if not found or not words:
            continue
        key = (int(found.group(1)), int(found.group(2)))
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            names.setdefault(key, (" ".join(words[:-1]), words[-1].lower()))
        else:
            names.setdefault(key, (" ".join(words), "drawing"))

    # Add the DEF reader's map, which the flow's stream-out used
    options = technology.load_layout_options
    config = options.lefdef_config
    def_names = {}
    for line in config.layer_map.to_string().splitlines():
        found = re.match(r"^\s*([^:\s]+)\s*:\s*(\d+)/(\d+)", line)
        if not found:
            continue
        logical, layer, datatype = found.groups()
        key = (int(layer), int(datatype))
        def_names[logical] = key
        base, _, suffix = logical.partition(".")
        names.setdefault(key, (base, suffix.lower() or "drawing"))

    # Read a small DEF through the same technology for the placement blockage layer. The DEF reader numbers that
    # layer itself, and the number depends on the tech LEF's layers, so it is asked rather than written down.
    lef_files = [os.path.join(root, lef) for lef in config.lef_files]
    missing = [lef for lef in lef_files if not os.path.isfile(lef)]
    if missing:
        raise CheckError(f"tech LEF {missing[0]} is missing")
    config.lef_files = lef_files
    options.lefdef_config = config
    with tempfile.TemporaryDirectory() as folder:
        probe = os.path.join(folder, "probe.def")
        with open(probe, "w") as out:
            out.write("VERSION 5.8 ;\nDESIGN probe ;\nUNITS DISTANCE MICRONS 4000 ;\n"
                      "DIEAREA ( 0 0 ) ( 4000 4000 ) ;\n"
                      "BLOCKAGES 1 ;\n  - PLACEMENT RECT ( 40 40 ) ( 80 80 ) ;\nEND BLOCKAGES\nEND DESIGN\n")
        layout = db.Layout()
        layout.read(probe, options)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.name:
                names.setdefault((info.layer, info.datatype), (info.name, "drawing"))
                def_names.setdefault(info.name, (info.layer, info.datatype))
    return names, def_names, table


def metal_stack(technology):
    """Collect M1 and every via and metal that the connectivity stacks above it."""
    if "connectivity" not in technology.component_names():
        raise CheckError("the technology has no connectivity to stack the metals")
    connections = []
    for group in technology.component("connectivity").each():
        for connection in group.each_connection():
            connections.append((connection.layer_a(), connection.via_layer(), connection.layer_b()))
    stack = {BOTTOM_METAL}
    grown = True
    while grown:
        grown = False
        for lower, via, upper in connections:
            if lower in stack and not {via, upper} <= stack:
                stack |= {via, upper}
                grown = True
    if len(stack) == 1:
        raise CheckError(f"the connectivity stacks nothing on {BOTTOM_METAL}")
    return stack


def read_frozen(path, def_names):
    """Map the configuration's frozen layers to the GDS layers that the DEF reader gives them."""
    try:
        with open(path, "rb") as source:
            settings = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"can't read {path}: {error}")
    frozen = settings.get("frozen")
    if not isinstance(frozen, dict):
        raise CheckError(f"{path} has no [frozen] table")
    layers = frozen.get("layers")
    keep = frozen.get("keep")
    if layers is None:
        raise CheckError(f"[frozen] in {path} has no layers")
    if not isinstance(layers, list) or not all(isinstance(name, str) for name in layers):
        raise CheckError(f"[frozen] layers in {path} is not a list of layer names")
    if not isinstance(keep, list):
        raise CheckError(f"[frozen] keep in {path} is not a list")
    mapped = {}
    for name in layers:
        keys = [key for logical, key in def_names.items() if logical == name or logical.startswith(name + ".")]
        if not keys:
            raise CheckError(f"frozen layer {name} is not in the technology's DEF layer map")
        for key in keys:
            mapped[key] = name
    return mapped, keep, layers


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"can't read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"can't read {path}: {error}")
    top = layout.cell(top_name)
    if top is None or not top.is_top():
        raise CheckError(f"{path} has no top cell {top_name}")
    return layout, top


def flat_counts(layout, top):
    """Count the flat shapes of each layer from each cell's own shapes and its number of placements."""
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        counts[(info.layer, info.datatype)] = sum(
            count * layout.cell(index).shapes(layer).size() for index, count in placements.items())
    return counts


def has_texts(layout, layer):
    for cell in layout.each_cell():
        for _ in cell.shapes(layer).each(db.Shapes.STexts):
            return True
    return False


def flat_texts(top, layer):
    iterator = top.begin_shapes_rec(layer)
    iterator.shape_flags = db.Shapes.STexts
    texts = []
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts.append((text.string, text.x, text.y))
        iterator.next()
    return sorted(texts)


def layer_label(names, key):
    base, purpose = names[key]
    return base if purpose == "drawing" else f"{base}.{purpose}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="GDS of the frozen release")
    parser.add_argument("new", help="GDS that the ECO leaves")
    parser.add_argument("top", help="top cell")
    parser.add_argument("config", help="sign-off configuration with a [frozen] table")
    parser.add_argument("report", help="report to write")
    flow_home = os.environ.get("FLOW_HOME")
    default_technology = flow_home and os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt")
    parser.add_argument("--technology", default=default_technology, help="the KLayout technology file of the kit")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    lines = []
    failures = []
    try:
        verdict = compare(options, lines, failures)
    except CheckError as error:
        failures.append(str(error))
        verdict = None
    except Exception as error:
        failures.append(f"the check stopped on {type(error).__name__}: {error}")
        verdict = None
    elapsed = time.monotonic() - STARTED

    # Write the report and the verdict
    lines.append(f"Run time: {elapsed:.0f} s with {options.threads} threads")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    if verdict is None:
        last = "mask_list: FAIL, the check could not run"
    elif failures:
        last = f"mask_list: FAIL, {verdict}"
    else:
        last = f"mask_list: PASS, {verdict}"
    lines.append(last)
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL: {failure}")
    say(f"report in {options.report}")
    print(last)
    sys.exit(1 if failures else 0)


def compare(options, lines, failures):
    if not options.technology:
        raise CheckError("no technology file: give --technology or set FLOW_HOME")
    if options.threads < 1:
        raise CheckError("--threads must be at least 1")

    # Name the kit's layers
    say(f"reading layer names from {options.technology}")
    technology, root = read_technology(options.technology)
    names, def_names, table = kit_layer_names(technology, root)
    stack = metal_stack(technology)
    frozen, keep, frozen_names = read_frozen(options.config, def_names)
    reader = technology.load_layout_options
    config = reader.lefdef_config
    outline_layers = {config.cell_outline_layer, config.placement_blockage_layer, config.region_layer}

    def layer_class(key):
        base = names[key][0]
        if base in stack:
            return "metal"
        if base in MARKERS or base in outline_layers:
            return "marker"
        return "front end"

    front_end = []
    for key in sorted(names):
        base = names[key][0]
        if base not in stack and base not in MARKERS and base not in outline_layers and base not in front_end:
            front_end.append(base)

    # Read both layouts
    say(f"reading {options.start}")
    start, start_top = read_layout(options.start, options.top)
    say(f"reading {options.new}")
    new, new_top = read_layout(options.new, options.top)
    if abs(start.dbu - new.dbu) > 1e-12:
        raise CheckError(f"the database units differ: {start.dbu} um against {new.dbu} um")

    # Name every layer of either file
    keys = sorted({(start.get_info(index).layer, start.get_info(index).datatype) for index in start.layer_indexes()}
                  | {(new.get_info(index).layer, new.get_info(index).datatype) for index in new.layer_indexes()})
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        raise CheckError(f"no name in the kit for GDS layer {', '.join(unnamed)}")

    # Count the shapes
    say("counting shapes")
    start_counts = flat_counts(start, start_top)
    new_counts = flat_counts(new, new_top)

    # XOR the merged layers tile by tile
    say(f"comparing {len(keys)} layers in tiles of {TILE_UM:g} um with {options.threads} threads")
    processor = db.TilingProcessor()
    processor.threads = options.threads
    processor.dbu = start.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    differences = {}
    script = []
    for number, key in enumerate(keys):
        processor.input(f"start{number}", start_top.begin_shapes_rec(start.layer(*key)))
        processor.input(f"new{number}", new_top.begin_shapes_rec(new.layer(*key)))
        differences[key] = db.Region()
        processor.output(f"difference{number}", differences[key])
        script.append(f"_output(difference{number}, (start{number} ^ new{number}) & _tile)")
    processor.queue("; ".join(script))
    processor.execute("mask list XOR")

    # Compare the labels
    say("comparing texts")
    text_differs = {}
    for key in keys:
        if not has_texts(start, start.layer(*key)) and not has_texts(new, new.layer(*key)):
            continue
        start_texts = flat_texts(start_top, start.layer(*key))
        new_texts = flat_texts(new_top, new.layer(*key))
        if start_texts != new_texts:
            start_count, new_count = Counter(start_texts), Counter(new_texts)
            text_differs[key] = sum(((start_count - new_count) + (new_count - start_count)).values())

    # Tabulate the layers
    lines.append(f"Mask list of {options.top}")
    lines.append("")
    lines.append(f"Start: {options.start}")
    lines.append(f"New: {options.new}")
    lines.append(f"Layer names: {table} and the DEF layer map of {options.technology}")
    lines.append(f"Frozen layers ({options.config}): "
                 + ", ".join(f"{name} ({', '.join(f'{k[0]}/{k[1]}' for k in sorted(frozen) if frozen[k] == name)})"
                             for name in frozen_names))
    lines.append(f"Frozen items: {', '.join(keep)}")
    lines.append(f"Metal layers: {', '.join(sorted(stack, key=stack_order))}")
    lines.append(f"Front-end layers: {', '.join(front_end)}")
    lines.append(f"Marker layers: {', '.join(sorted(MARKERS | outline_layers))}")
    lines.append("")
    header = f"{'Layer':<16} {'GDS':>7}  {'Class':<9} {'Start shapes':>12} {'New shapes':>12}  Result"
    lines.append(header)
    lines.append("-" * len(header))
    differing = []
    same = []
    for key in keys:
        label = layer_label(names, key)
        kind = layer_class(key)
        region = differences[key].merged()
        result = "same"
        if not region.is_empty() or key in text_differs:
            parts = []
            if not region.is_empty():
                area = region.area() * start.dbu * start.dbu
                box = region.bbox().to_dtype(start.dbu)
                pieces = region.count()
                parts.append(f"XOR {pieces} polygon{'s' if pieces > 1 else ''}, {area:.4f} um2 in {box}")
            if key in text_differs:
                parts.append(f"{text_differs[key]} text{'s' if text_differs[key] > 1 else ''}")
            result = "differs: " + "; ".join(parts)
            differing.append(label)
            if kind == "front end":
                failures.append(f"front-end layer {label} ({key[0]}/{key[1]}) differs")
            if key in frozen:
                failures.append(f"layer {label} ({key[0]}/{key[1]}) differs, and [frozen] keeps {frozen[key]}")
        else:
            same.append(label)
        lines.append(f"{label:<16} {key[0]:>3}/{key[1]:<3}  {kind:<9} {start_counts.get(key, 0):>12} "
                     f"{new_counts.get(key, 0):>12}  {result}")
    masks = []
    for key in keys:
        base = names[key][0]
        if layer_label(names, key) in differing and layer_class(key) != "marker" and base not in masks:
            masks.append(base)
    lines.append("")
    lines.append(f"Layers that differ: {', '.join(differing) or 'none'}")
    lines.append(f"Masks to make: {', '.join(masks) or 'none'}")
    lines.append(f"Layers that are the same: {', '.join(same) or 'none'}")

    kinds = {layer_class(key) for key in keys if layer_label(names, key) in differing}
    scope = "metal only" if kinds <= {"metal"} else ", ".join(sorted(kinds))
    verdict = f"{len(differing)} layer{'s differ' if len(differing) != 1 else ' differs'}"
    if differing:
        verdict += f": {', '.join(differing)} ({scope})"
    return verdict


def stack_order(name):
    found = re.match(r"^([A-Za-z]+)(\d*)$", name)
    if not found:
        return (99, 0, name)
    return (int(found.group(2) or 99), 0 if found.group(1) == "M" else 1, name)


if __name__ == "__main__":
    main()
