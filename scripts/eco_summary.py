#!/usr/bin/env python3
"""Table of the post-route ECO's slack before and after, in both modes."""
import sys
from pathlib import Path

FIGURES = ["setup_slow", "setup_fast", "hold_slow", "hold_fast", "setup_tns_slow", "hold_tns_fast"]


def read_figures(path):
    """Read the name-value lines that the timing script writes."""
    if not path.is_file():
        sys.exit(f"eco_summary: {path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"eco_summary: can't read '{line}' in {path}")
        figures[fields[0]] = float(fields[1])
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"eco_summary: {path} has no {', '.join(missing)}")
    return figures


def main():
    reports = Path(sys.argv[1])
    changes = [Path(name) for name in sys.argv[2:]] or [reports / "eco_changes.txt"]
    for path in changes:
        if not path.is_file():
            sys.exit(f"eco_summary: {path} is missing")

    # Slack table
    lines = ["ECO, slack in ps with the sign-off constraints of each mode", ""]
    lines.append(f"{'mode':<6} {'figure':<15} {'before':>9} {'after':>9}")
    for mode in ["func", "shift"]:
        before = read_figures(reports / f"before_{mode}.txt")
        after = read_figures(reports / f"after_{mode}.txt")
        for name in FIGURES:
            lines.append(f"{mode:<6} {name:<15} {before[name]:9.2f} {after[name]:9.2f}")

    # What the repair did
    lines.append("")
    for path in changes:
        lines += [line for line in path.read_text().splitlines()
                  if not line.startswith(("added ", "resized ", "removed ", "rerouted net "))]
    text = "\n".join(lines) + "\n"
    (reports / "eco_summary.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
