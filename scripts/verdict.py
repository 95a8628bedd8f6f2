#!/usr/bin/env python3
"""Verdict of a sign-off run: PASS, or OPEN where every open item is listed as a fault of the sign-off command,
or, with a list of checks, each of them passed."""
import json
import sys

report = json.load(open(sys.argv[1]))
verdict = report.get("verdict")
name = report.get("name")

# A run of some checks passes where each of them passed
if len(sys.argv) > 2:
    failed = []
    for check in sys.argv[2].split(","):
        status = report["checks"].get(check, {}).get("status", "not run")
        if status != "pass":
            failed.append(f"{check} ({status})")
    if failed:
        print(f"verdict: {name}: {', '.join(failed)}")
        sys.exit(1)
    print(f"verdict: {name}: {sys.argv[2].replace(',', ', ')} passed")
    sys.exit(0)
if verdict == "PASS":
    print(f"verdict: {name} SIGNOFF PASS")
    sys.exit(0)
if verdict != "OPEN":
    print(f"verdict: {name} SIGNOFF {verdict}")
    sys.exit(1)

# Sort the open items by the reason of their pending row
tool_rows = []
other = []
for check, entry in report["checks"].items():
    if entry.get("status") in ("pass", "n/a"):
        continue
    failing = [item for item in entry.get("items", []) if item.get("status") not in ("pass", "n/a")]
    if not failing:
        other.append(f"{check} ({entry.get('status')}, no failing item)")
    for item in failing:
        reason = item.get("pending") or ""
        label = f"{check}:{item.get('name')}"
        (tool_rows if reason.startswith("tool:") else other).append(label)
if other or not tool_rows:
    print(f"verdict: {name} SIGNOFF OPEN with items that are not faults of the sign-off command: {', '.join(other) or 'none listed'}")
    sys.exit(1)
print(f"verdict: {name} SIGNOFF OPEN on 'tool:' rows alone: {', '.join(tool_rows)}")
