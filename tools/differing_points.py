#!/usr/bin/env python3
"""Register inputs that differ between two netlists, from eqcheck's report of a register-by-register run.

eqcheck pairs the registers by name. Where the patched netlist has new registers, the run ends undecided
(unmatched-registers), and its diagnosis then lists every compared point that differs, with a counterexample.
Points that rest on the new registers are not compared; the ECO script takes those from the patched netlist's
cones. Anything else that the report shows, such as an undecided or open point, stops the ECO.
"""
import json
import sys

report_path, output_path = sys.argv[1:3]
try:
    report = json.load(open(report_path))
except (OSError, ValueError) as error:
    sys.exit(f"differing_points: error: no readable report at {report_path}: {error}")

verdict = report.get("verdict")
reasons = [reason.get("code") for reason in report.get("reasons") or []]
diagnosis = report.get("diagnosis") or {}
points = []
if verdict == "EQUIVALENT":
    pass
elif verdict == "INCONCLUSIVE" and reasons == ["unmatched-registers"]:
    if diagnosis.get("undecided") != 0 or diagnosis.get("open"):
        sys.exit(f"differing_points: error: the diagnosis left points undecided or open: {diagnosis.get('undecided')}, {diagnosis.get('open')}")
    unmatched = diagnosis.get("unmatched") or []
    if any(entry.get("design") != "golden" for entry in unmatched):
        sys.exit("differing_points: error: the frozen netlist has registers that the patched one lacks")
    for entry in diagnosis.get("failing") or []:
        golden, candidate = entry.get("golden", ""), entry.get("candidate", "")
        if golden != candidate or not golden.endswith(":data"):
            sys.exit(f"differing_points: error: unexpected point pair {golden} / {candidate}")
        points.append(golden[: -len(":data")] + ":D")
    if len(points) != diagnosis.get("failing_found"):
        sys.exit("differing_points: error: the diagnosis lists fewer points than it found")
    print(f"differing_points: new registers in the patched netlist: {', '.join(entry['register'] for entry in unmatched)}")
else:
    sys.exit(f"differing_points: error: verdict {verdict} ({', '.join(map(str, reasons))}) is not one that the ECO can read")

with open(output_path, "w") as output:
    for point in sorted(points):
        output.write(point + "\n")
print(f"differing_points: {len(points)} register inputs differ: {' '.join(sorted(points))}")
