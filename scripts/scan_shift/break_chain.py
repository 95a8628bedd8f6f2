#!/usr/bin/env python3
"""Broken copies of a stitched netlist."""
import argparse
import re
import sys


def read_chains(report):
    chains = {}
    for line in open(report):
        found = re.match(r"^(\d) (\d+) (\S+)$", line)
        if found:
            chains.setdefault(int(found.group(1)), []).append(found.group(3))
    return chains


def statement_span(text, instance):
    """Start and end of an instance's statement."""
    name = instance if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else "\\" + instance + " "
    found = re.search(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not found:
        sys.exit(f"break_chain: no instance {instance}")
    return found.start(), text.index(";", found.end())


def scan_input(text, instance):
    start, end = statement_span(text, instance)
    found = re.search(r"\.SI\(\s*(\\\S+\s|[^)\s]+)\s*\)", text[start:end])
    if not found:
        sys.exit(f"break_chain: {instance} has no scan input")
    return found.group(1)


def connect_scan_input(text, instance, net):
    start, end = statement_span(text, instance)
    statement = re.sub(r"\.SI\(\s*(\\\S+\s|[^)\s]+)\s*\)", lambda _: f".SI({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("report", help="the chain report of the good netlist")
    parser.add_argument("fault", choices=["cut", "swap"])
    parser.add_argument("output")
    options = parser.parse_args()
    text = open(options.netlist).read()
    chains = read_chains(options.report)
    if sorted(chains) != list(range(8)):
        sys.exit(f"break_chain: {options.report} lists chains {sorted(chains)}")

    if options.fault == "cut":
        # Skip one flop in the middle of chain 3
        # The flop after it takes the skipped flop's scan input, so the chain is one shorter.
        chain = chains[3]
        position = len(chain) // 2
        skipped, after = chain[position], chain[position + 1]
        text = connect_scan_input(text, after, scan_input(text, skipped))
        print(f"break_chain: chain 3 skips {skipped} at position {position}")
    else:
        # Swap a flop of chain 6 with one of chain 7
        # Both chains keep their lengths, but each now holds a flop of the other clock.
        core, apb = chains[6], chains[7]
        core_position, apb_position = len(core) // 2, len(apb) // 2
        core_flop, apb_flop = core[core_position], apb[apb_position]
        core_next, apb_next = core[core_position + 1], apb[apb_position + 1]
        core_in, apb_in = scan_input(text, core_flop), scan_input(text, apb_flop)
        core_out, apb_out = scan_input(text, core_next), scan_input(text, apb_next)
        text = connect_scan_input(text, core_flop, apb_in)
        text = connect_scan_input(text, apb_flop, core_in)
        text = connect_scan_input(text, core_next, apb_out)
        text = connect_scan_input(text, apb_next, core_out)
        print(f"break_chain: {core_flop} moves to chain 7 and {apb_flop} to chain 6")

    with open(options.output, "w") as out:
        out.write(text)
    print(f"break_chain: wrote {options.output}")


if __name__ == "__main__":
    main()
