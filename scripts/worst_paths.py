#!/usr/bin/env python3
"""Table of the worst paths of a timing report in OpenSTA's full format, with the stage that dominates each."""
import re
import sys

ROW = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack")
EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)")


def read_paths(text):
    """Split the report into paths and read each one's rows."""
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (.+)", block).group(1).strip()
        slack = None
        rows = []
        arrival_done = False
        launch = []
        capture = []
        capture_edge = 0.0
        for line in block.splitlines():
            if "data arrival time" in line:
                arrival_done = True
            edge = EDGE.match(line)
            if edge and arrival_done:
                capture_edge = float(edge.group(2))
            match = ROW.match(line)
            if match:
                row = {"delay": float(match.group(4)), "time": float(match.group(5)),
                       "pin": match.group(7), "cell": match.group(8), "fanout": match.group(1)}
                (capture if arrival_done else launch).append(row)
            found = SLACK.match(line)
            if found:
                slack = float(found.group(1))
        if slack is None or not launch:
            sys.exit(f"worst_paths: can't read the path from {start} to {end}")
        paths.append({"start": start, "end": end, "group": group, "slack": slack, "launch": launch, "capture": capture,
                      "capture_edge": capture_edge})
    return paths


def describe(path):
    """Launch and capture latency and the largest step of the data path."""
    start_instance = path["start"]
    clock_pin = next((i for i, row in enumerate(path["launch"]) if row["pin"].startswith(start_instance + "/")), None)
    if clock_pin is None:
        launch_latency = 0.0
        data = path["launch"]
    else:
        launch_latency = path["launch"][clock_pin]["time"]
        data = path["launch"][clock_pin + 1:]
    end_instance = path["end"].rsplit("/", 1)[0]
    capture_pins = [row for row in path["capture"] if row["pin"].startswith(end_instance + "/")]
    capture_latency = capture_pins[0]["time"] - path["capture_edge"] if capture_pins else None
    biggest = max(data, key=lambda row: row["delay"]) if data else None
    data_delay = data[-1]["time"] - launch_latency if data else 0.0
    return launch_latency, capture_latency, data_delay, biggest


def main():
    report, group, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
    paths = [path for path in read_paths(open(report).read()) if path["group"] == group][:count]
    if len(paths) < count:
        sys.exit(f"worst_paths: {report} has {len(paths)} paths in group {group}, {count} asked for")
    print(f"{'slack':>7} {'launch':>7} {'capture':>7} {'data':>7}  largest step of the data path  start -> end   (ps)")
    for path in paths:
        launch, capture, data, biggest = describe(path)
        step = f"{biggest['cell']} {biggest['delay'] * 1000:.1f}" if biggest else "none"
        capture_text = f"{capture * 1000:7.1f}" if capture is not None else "      -"
        print(f"{path['slack'] * 1000:7.1f} {launch * 1000:7.1f} {capture_text} {data * 1000:7.1f}  {step:<30} "
              f"{path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
