#!/usr/bin/env python3
"""Verdict of the RAM clock check: every macro edge of the workload run is an access, every access gets an edge,
and the bench passes."""
import argparse
import re
import sys

# RAM wrappers of release 1.5; another build names its own with --rams
RELEASE_1_5_RAMS = [
    "u_cap_ref0", "u_cap_ref1", "u_cap_ref2", "u_cap_ref3",
    "u_cap_obs0", "u_cap_obs1", "u_cap_obs2", "u_cap_obs3",
    "u_spec_ref0", "u_spec_obs0", "u_spec_ref1", "u_spec_obs1",
    "u_corr_pow", "u_corr_ref", "u_weight",
]
FIELDS = ["edges", "accesses", "edges_without_access", "accesses_without_edge"]
LINE = re.compile(r"^ram_clock: teaberry_orx_tb\.dut\.(\w+)\.u_ram_clock " +
                  " ".join(rf"{field} (\d+)" for field in FIELDS) + r"$")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("log", help="log of the simulation")
parser.add_argument("status", type=int, help="exit status of the simulation")
parser.add_argument("--rams", help="comma-separated RAM wrapper instances of the build (default: release 1.5's)")
options = parser.parse_args()
RAMS = options.rams.split(",") if options.rams else RELEASE_1_5_RAMS

# Read the counters and the bench's result
counts = {}
faults = []
bench_passed = False
try:
    lines = open(options.log).read().splitlines()
except OSError as error:
    lines = []
    faults.append(f"no log ({error.strerror})")
for line in lines:
    if line.strip() == "BENCH PASS":
        bench_passed = True
    if not line.startswith("ram_clock: "):
        continue
    match = LINE.match(line)
    if not match:
        faults.append(f"unparsed line: {line}")
        continue
    ram = match.group(1)
    if ram not in RAMS:
        faults.append(f"unknown RAM {ram}")
    elif ram in counts:
        faults.append(f"{ram} reported twice")
    else:
        counts[ram] = dict(zip(FIELDS, (int(value) for value in match.groups()[1:])))

# Print one line per RAM
print(f"ram_clock: {'RAM':<12} {'edges':>8} {'accesses':>9} {'edges without access':>21} {'accesses without edge':>22}")
for ram in RAMS:
    if ram in counts:
        count = counts[ram]
        print(f"ram_clock: {ram:<12} {count['edges']:>8} {count['accesses']:>9} {count['edges_without_access']:>21} "
              f"{count['accesses_without_edge']:>22}")
    else:
        print(f"ram_clock: {ram:<12} {'missing':>8}")

# Judge each RAM
missing = [ram for ram in RAMS if ram not in counts]
more_edges = [ram for ram, count in counts.items() if count["edges"] > count["accesses"]]
fewer_edges = [ram for ram, count in counts.items() if count["edges"] < count["accesses"]]
unpaired_edges = [ram for ram, count in counts.items() if count["edges_without_access"]]
unpaired_accesses = [ram for ram, count in counts.items() if count["accesses_without_edge"]]
idle = [ram for ram, count in counts.items() if count["accesses"] == 0]
if missing:
    faults.append(f"no count of {', '.join(missing)}")
if more_edges:
    faults.append(f"edges exceed accesses at {', '.join(more_edges)}")
if fewer_edges:
    faults.append(f"accesses exceed edges at {', '.join(fewer_edges)}")
if unpaired_edges:
    faults.append(f"edges without an access at {', '.join(unpaired_edges)}")
if unpaired_accesses:
    faults.append(f"accesses without an edge at {', '.join(unpaired_accesses)}")

# The workload reads every RAM, so a RAM that it never accesses points to a broken count
if idle:
    faults.append(f"no access at {', '.join(idle)}")
if options.status != 0:
    faults.append(f"the simulation exited with status {options.status}")
if not bench_passed:
    faults.append("no BENCH PASS in the log")

if faults:
    for fault in faults:
        print(f"ram_clock: {fault}")
    print("ram_clock: FAIL")
    sys.exit(1)
total = sum(count["edges"] for count in counts.values())
print(f"ram_clock: PASS, {len(counts)} RAMs, {total} macro edges, each in a cycle with the macro's chip enable high, "
      "and the bench passed")
