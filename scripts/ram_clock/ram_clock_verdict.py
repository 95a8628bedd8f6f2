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
parser.add_argument("--schedule", choices=["release-1.5", "release-1.6"],
                    help="also hold each RAM's accesses to the schedule of the build's one capture and update")
options = parser.parse_args()
RAMS = options.rams.split(",") if options.rams else RELEASE_1_5_RAMS

# Accesses of one capture and update, from the specification's schedule
# The workload run captures once and updates once. A 256-point transform has 8 stages of 256 accesses to each
# RAM of its pair, and a capture of 2,048 samples is read once by stage 0 of the eight forward frames.
FRAMES = 8
BINS = 256
SPECTRA_A = (FRAMES + 1) * 8 * BINS                      # stages 0 to 7 of each forward frame and of the inverse
SPECTRA_B = FRAMES * (7 * BINS + BINS) + 7 * BINS + 3    # stages 1 to 7, the accumulator's reads, the inverse's
                                                         # stages 1 to 7 and the three tap-pair loads
CORRELATION = BINS + (FRAMES - 1) * 2 * BINS + 2 * BINS  # frame 0 writes, read and write-back in frames 1 to 7,
                                                         # the solver's summing and solving reads
WEIGHT = 2 * BINS                                        # the solver's writes and the inverse's reads
SCHEDULE = {
    "release-1.5": dict(
        {f"u_cap_{stream}{index}": (2048 // 2 + 2048) // 4 for stream in ("ref", "obs") for index in range(4)},
        u_spec_ref0=SPECTRA_A, u_spec_obs0=SPECTRA_A, u_spec_ref1=SPECTRA_B, u_spec_obs1=SPECTRA_B,
        u_corr_pow=CORRELATION, u_corr_ref=CORRELATION, u_weight=WEIGHT),
    "release-1.6": dict(
        u_cap_ref=2048 // 8 + 2048, u_cap_obs=2048 // 8 + 2048,
        u_spec_ref0=SPECTRA_A, u_spec_obs0=SPECTRA_A, u_spec_ref1=SPECTRA_B, u_spec_obs1=SPECTRA_B,
        u_corr=CORRELATION, u_weight=WEIGHT),
}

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

# Hold each RAM to the schedule, where one is given
if options.schedule:
    schedule = SCHEDULE[options.schedule]
    if set(schedule) != set(RAMS):
        faults.append(f"the schedule of {options.schedule} names other RAMs than the build")
    off_schedule = [ram for ram, count in counts.items() if ram in schedule and count["accesses"] != schedule[ram]]
    for ram in off_schedule:
        print(f"ram_clock: {ram} has {counts[ram]['accesses']} accesses, the schedule {schedule[ram]}")
    if off_schedule:
        faults.append(f"accesses off the schedule at {', '.join(off_schedule)}")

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
held = f", each RAM's accesses as the schedule of {options.schedule} gives them" if options.schedule else ""
print(f"ram_clock: PASS, {len(counts)} RAMs, {total} macro edges, each in a cycle with the macro's chip enable high{held}, "
      "and the bench passed")
