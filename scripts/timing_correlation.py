#!/usr/bin/env python3
"""Slack of the flow's timing beside the sign-off's, endpoint by endpoint."""
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# Tables: mode, check, the sign-off's corner and the flow's corner
SETUP = ("func", "setup", "SS", "slow")
HOLD = ("func", "hold", "FF", "fast")
SHIFT_HOLD = ("shift", "hold", "FF", "fast")

FLOW_GROUP = re.compile(r"^(max|min)_delay/(setup|hold) group \S.*$")
FLOW_HEADERS = [re.compile(r"^\s+Required\s+Actual$"), re.compile(r"^Endpoint\s+Delay\s+Delay\s+Slack$"),
                re.compile(r"^-+$")]
FLOW_ROW = re.compile(r"^(\S+) \([^()]+\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
SIGNOFF_KINDS = {"max": {"setup", "output setup", "recovery"}, "min": {"hold", "output hold", "removal"}}


def fail(message):
    sys.exit(f"timing_correlation: error: {message}")


def read_flow_endpoints(path):
    """Worst slack in ps of each endpoint in an endpoint list of the flow's timing script."""
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or FLOW_GROUP.match(line) or any(header.match(line) for header in FLOW_HEADERS):
            continue
        row = FLOW_ROW.match(line)
        if not row:
            fail(f"unparsed line {number} of {path}: '{line}'")
        endpoint, slack = row.group(1), float(row.group(4))
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        fail(f"{path} lists no endpoint")
    return slacks


def read_flow_summary(path, name):
    """One figure of the flow's summary, in ps."""
    if not path.is_file():
        fail(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            fail(f"unparsed line {number} of {path}: '{line}'")
        if fields[0] == name:
            return float(fields[1])
    fail(f"{path} has no {name}")


def read_signoff_slacks(path, side):
    """Worst slack in ps of each endpoint on one side (max or min) of a sign-off timing table."""
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().split("\n")
    if lines[-1] == "":
        lines.pop()
    slacks = {}
    worst = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in SIGNOFF_KINDS or fields[2] not in SIGNOFF_KINDS[fields[1]]:
                fail(f"unparsed line {number} of {path}: '{line}'")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"unparsed line {number} of {path}: '{line}'")
            if fields[1] == side:
                endpoint = fields[5]
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
        elif fields[0] == "worst" and len(fields) == 3 and fields[1] == side:
            try:
                worst = float(fields[2]) * 1000.0
            except ValueError:
                fail(f"unparsed line {number} of {path}: '{line}'")
    if not lines or lines[-1] != "end":
        fail(f"{path} does not end with its end line, so it may be cut off")
    if not slacks:
        fail(f"{path} has no {side} slack")
    if worst is None:
        fail(f"{path} has no worst {side} slack")
    if abs(min(slacks.values()) - worst) > 0.001:
        fail(f"{path} gives worst {side} slack {worst:.3f} ps, but its endpoints {min(slacks.values()):.3f} ps")
    return slacks


def check_layout(signoff, name, layout_def, def_key):
    """The sign-off run must be the layout's, under the configuration expected."""
    report_path = signoff / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    if report.get("name") != name:
        fail(f"the sign-off run in {signoff} is of {report.get('name')}, not {name}")
    if not layout_def.is_file():
        fail(f"{layout_def} is missing")
    digest = hashlib.sha256(layout_def.read_bytes()).hexdigest()
    recorded = [value for key, value in report.get("inputs", {}).items() if key == def_key or key.endswith("/" + def_key)]
    if not recorded:
        fail(f"the sign-off run in {signoff} lists no input {def_key}")
    if digest not in recorded:
        fail(f"the sign-off run in {signoff} read another {def_key} ({recorded[0][:12]}, the layout's is {digest[:12]})")
    print(f"timing_correlation: {signoff} is the sign-off of {layout_def} (sha256 {digest[:12]})")


def read_table(flow, signoff, table):
    """Both sides' slack of every endpoint of one table, each checked against its own worst figure."""
    mode, check, corner, flow_corner = table
    side = "max" if check == "setup" else "min"
    flow_slacks = read_flow_endpoints(flow / f"flow_{mode}_{check}_endpoints.txt")
    flow_worst = read_flow_summary(flow / f"flow_{mode}.txt", f"{check}_{flow_corner}")
    if abs(min(flow_slacks.values()) - flow_worst) > 0.011:
        fail(f"the flow's {mode} {check} list gives {min(flow_slacks.values()):.2f} ps, its summary {flow_worst:.2f} ps")
    signoff_slacks = read_signoff_slacks(signoff / "timing" / mode / corner / "sta.tsv", side)
    print(f"timing_correlation: {mode} {check}: {len(flow_slacks)} flow endpoints at {flow_corner}, "
          f"{len(signoff_slacks)} sign-off endpoints at {corner}")
    return flow_slacks, signoff_slacks


def ranked(slacks):
    """Rank of each endpoint from the worst, 1 first."""
    order = sorted(slacks, key=lambda endpoint: (slacks[endpoint], endpoint))
    return {endpoint: rank for rank, endpoint in enumerate(order, 1)}


def compare(flow_slacks, signoff_slacks, count, table):
    """Rows of the sign-off's worst endpoints and then of the flow's worst that the sign-off ranks lower."""
    mode, check, corner, flow_corner = table
    flow_rank = ranked(flow_slacks)
    signoff_rank = ranked(signoff_slacks)
    chosen = [endpoint for endpoint in signoff_rank if signoff_rank[endpoint] <= count]
    chosen.sort(key=lambda endpoint: signoff_rank[endpoint])
    extra = [endpoint for endpoint in flow_rank if flow_rank[endpoint] <= count and endpoint not in chosen]
    extra.sort(key=lambda endpoint: flow_rank[endpoint])
    rows = []
    for endpoint in chosen + extra:
        if endpoint not in flow_slacks:
            fail(f"no flow slack for {endpoint}, {mode} {check} at {flow_corner}")
        if endpoint not in signoff_slacks:
            fail(f"no sign-off slack for {endpoint}, {mode} {check} at {corner}")
        flow_slack = round(flow_slacks[endpoint], 2)
        signoff_slack = round(signoff_slacks[endpoint], 2)
        difference = round(signoff_slack - flow_slack, 2) + 0.0
        rows.append((signoff_rank[endpoint], flow_rank[endpoint], endpoint, flow_slack, signoff_slack, difference))
    return rows


def table_text(rows, table, gap):
    """reStructuredText simple table of one comparison, with a line of figures above it."""
    mode, check, corner, flow_corner = table
    headers = ["Rank", "Endpoint", "Flow", "Sign-off", "Difference"]
    cells = [[f"{signoff}/{flow}", f"``{endpoint}``", f"{flow_slack:.2f}", f"{signoff_slack:.2f}",
              f"{difference:+.2f}" + (" *" if abs(difference) > gap else "")]
             for signoff, flow, endpoint, flow_slack, signoff_slack, difference in rows]
    widths = [max(len(text) for text in column) for column in zip(headers, *cells)]
    rule = "  ".join("=" * width for width in widths)
    over = sum(1 for row in rows if abs(row[5]) > gap)
    largest = max(rows, key=lambda row: abs(row[5]))
    lines = [f"{mode} {check}, flow at {flow_corner}, sign-off at {corner}: {len(rows)} endpoints, {over} differ by "
             f"more than {gap:g} ps (marked *), largest {largest[5]:+.2f} ps at {largest[2]}", "", rule]
    lines.append("  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    lines.append(rule)
    for row in cells:
        lines.append("  ".join([row[0].ljust(widths[0]), row[1].ljust(widths[1])]
                               + [text.rjust(width) for text, width in zip(row[2:], widths[2:])]).rstrip())
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, required=True, help="folder of the flow's timing reports")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off run folder of the same layout")
    parser.add_argument("--name", required=True, help="name of the sign-off configuration")
    parser.add_argument("--def", dest="layout_def", type=Path, required=True, help="the layout's DEF")
    parser.add_argument("--def-key", required=True, help="the DEF's path in the sign-off's list of inputs")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--gap", type=float, default=2.0, help="difference in ps that is marked")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    check_layout(args.signoff, args.name, args.layout_def, args.def_key)

    # Read every table before any comparison
    figures = {table: read_table(args.flow, args.signoff, table) for table in (SETUP, HOLD, SHIFT_HOLD)}

    # Shift-mode hold joins where it is worse than the functional mode's on either side
    tables = [SETUP, HOLD]
    worst = {table: (min(figures[table][0].values()), min(figures[table][1].values())) for table in (HOLD, SHIFT_HOLD)}
    shift_worse = worst[SHIFT_HOLD][0] < worst[HOLD][0] or worst[SHIFT_HOLD][1] < worst[HOLD][1]
    if shift_worse:
        tables.append(SHIFT_HOLD)
    shift_note = (f"Worst hold at FF, flow and sign-off: func {worst[HOLD][0]:.2f} and {worst[HOLD][1]:.2f} ps, "
                  f"shift {worst[SHIFT_HOLD][0]:.2f} and {worst[SHIFT_HOLD][1]:.2f} ps, so the shift-mode hold table is "
                  + ("listed." if shift_worse else "left out."))

    lines = ["Slack in ps of the flow's timing and of the sign-off, endpoint by endpoint",
             f"Sign-off run: {args.signoff}", f"Layout: {args.layout_def}",
             f"Rank is the sign-off's over the flow's; difference is sign-off minus flow. The sign-off's {args.count} "
             f"worst endpoints come first, then any of the flow's {args.count} worst that the sign-off ranks lower.",
             shift_note, ""]
    for table in tables:
        rows = compare(*figures[table], args.count, table)
        lines += table_text(rows, table, args.gap)
    text = "\n".join(lines)
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(text)
    print(text, end="")
    print(f"timing_correlation: wrote {args.report}")


if __name__ == "__main__":
    main()
