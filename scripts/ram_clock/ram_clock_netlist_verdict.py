#!/usr/bin/env python3
"""Verdict of the RAM clock check on a netlist: every edge at a macro's clock pin in the workload run falls in a
cycle in which its chip enable is high, every such cycle gets one edge, every macro is accessed, and the bench
passes."""
import argparse
import re
import sys

FIELDS = ["edges", "accesses", "edges_without_access", "idle_cycle_edges", "accesses_without_edge", "extra_edges"]
LINE = re.compile(r"^ram_clock_netlist: (\S+) " + " ".join(rf"{field} (\d+)" for field in FIELDS) + r"$")
# Exit status of the time limit around the simulation
TIMED_OUT = 124

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("macros", help="the macro instances found in the netlist, one 'instance cell' a line")
parser.add_argument("log", help="log of the simulation")
parser.add_argument("status", type=int, help="exit status of the simulation")
parser.add_argument("--limit", type=int, default=0, help="time limit of the simulation in seconds, for the message")
options = parser.parse_args()
faults = []

# Read the macros that the query found
macros = []
try:
    for line in open(options.macros).read().splitlines():
        fields = line.split()
        if len(fields) != 2:
            faults.append(f"unparsed line of {options.macros}: {line}")
            continue
        macros.append(fields[0])
except OSError as error:
    faults.append(f"no list of macros ({error.strerror})")
if not macros:
    faults.append("the netlist has no macro")

# Read the counters and the bench's result
counts = {}
bench_passed = False
errors = 0
try:
    lines = open(options.log, errors="replace").read().splitlines()
except OSError as error:
    lines = []
    faults.append(f"no log ({error.strerror})")
for line in lines:
    if line.strip() == "BENCH PASS":
        bench_passed = True
    if line.startswith("ERROR"):
        errors += 1
    if not line.startswith("ram_clock_netlist: "):
        continue
    match = LINE.match(line)
    if not match:
        faults.append(f"unparsed line: {line}")
        continue
    macro = match.group(1)
    if macro not in macros:
        faults.append(f"a count of {macro}, which the netlist's list does not hold")
    elif macro in counts:
        faults.append(f"{macro} reported twice")
    else:
        counts[macro] = dict(zip(FIELDS, (int(value) for value in match.groups()[1:])))

# Print one line per macro
width = max([len(macro) for macro in macros] + [5])
print(f"ram_clock_netlist: {'macro':<{width}} {'edges':>8} {'accesses':>9} {'edges without access':>21} "
      f"{'edges in idle cycles':>21} {'accesses without edge':>22} {'extra edges':>12}")
for macro in macros:
    if macro in counts:
        count = counts[macro]
        print(f"ram_clock_netlist: {macro:<{width}} {count['edges']:>8} {count['accesses']:>9} "
              f"{count['edges_without_access']:>21} {count['idle_cycle_edges']:>21} "
              f"{count['accesses_without_edge']:>22} {count['extra_edges']:>12}")
    else:
        print(f"ram_clock_netlist: {macro:<{width}} {'missing':>8}")


# Judge each macro
def where(test):
    return [macro for macro in macros if macro in counts and test(counts[macro])]


missing = [macro for macro in macros if macro not in counts]
checks = [
    ("edges exceed accesses at", where(lambda count: count["edges"] > count["accesses"])),
    ("accesses exceed edges at", where(lambda count: count["edges"] < count["accesses"])),
    ("edges without an access at", where(lambda count: count["edges_without_access"])),
    ("edges in cycles without an access at", where(lambda count: count["idle_cycle_edges"])),
    ("accesses without an edge at", where(lambda count: count["accesses_without_edge"])),
    ("more than one edge in a cycle at", where(lambda count: count["extra_edges"])),
    # The workload reads every RAM, so a macro that it never accesses or clocks points to a broken count
    ("no access at", where(lambda count: count["accesses"] == 0)),
    ("no edge at", where(lambda count: count["edges"] == 0)),
]
if missing:
    faults.append(f"no count of {', '.join(missing)}")
for text, found in checks:
    if found:
        faults.append(f"{text} {', '.join(found)}")
if options.status == TIMED_OUT:
    faults.append(f"the simulation did not finish within {options.limit} s")
elif options.status != 0:
    faults.append(f"the simulation exited with status {options.status}")
if errors:
    faults.append(f"{errors} ERROR lines in the log")
if not bench_passed:
    faults.append("no BENCH PASS in the log")

if faults:
    for fault in faults:
        print(f"ram_clock_netlist: {fault}")
    print("ram_clock_netlist: FAIL")
    sys.exit(1)
total = sum(count["edges"] for count in counts.values())
print(f"ram_clock_netlist: PASS, {len(counts)} macros, {total} edges at their clock pins, each in a cycle with the "
      "macro's chip enable high and one in each such cycle, and the bench passed")
