#!/usr/bin/env python3
"""Hold buffers by endpoint class, from the expanded hold report that hold_breakdown.tcl writes."""
import argparse
import re
import statistics
import sys

POINT = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
CLASSES = ["port_input", "port_output", "sram_input", "scan_in", "same_gate", "ungated", "across_branches"]


def paths(text):
    block = []
    for line in text.splitlines():
        if line.startswith("Startpoint:") and block:
            yield block
            block = []
        block.append(line)
    if block:
        yield block


def clock_side(lines):
    gate, arrival = "root", None
    for line in lines:
        match = POINT.match(line)
        if match:
            arrival = float(match.group(2))
            if match.group(4).endswith("/GCLK"):
                gate = match.group(4).rsplit("/", 1)[0]
    return gate, arrival


def classify(block, prefix):
    arrival_index = next(i for i, line in enumerate(block) if "data arrival time" in line)
    launch, data = [], []
    in_data = False
    start_is_port = False
    external = any("input external delay" in line for line in block[:arrival_index])
    for line in block[:arrival_index]:
        if external and "input external delay" in line:
            start_is_port = True
            in_data = True
            continue
        match = POINT.match(line)
        if not match:
            continue
        if in_data:
            data.append(match)
            continue
        launch.append(line)
        if not external and re.search(r"/(CLK|clk)$", match.group(4)):
            in_data = True
    capture = []
    for line in block[arrival_index + 1:]:
        if re.search(r"clock uncertainty|library hold time|output external delay", line):
            break
        capture.append(line)
    end_point = data[-1] if data else None
    buffers = [m.group(4).rsplit("/", 1)[0] for m in data
               if m.group(4).rsplit("/", 1)[0].startswith(prefix) and m.group(4).endswith("/Y")]
    launch_gate, launch_time = clock_side(launch)
    capture_gate, capture_time = clock_side(capture)
    if start_is_port:
        kind = "port_input"
    elif end_point is not None and end_point.group(5) == "out":
        kind = "port_output"
    elif end_point is not None and end_point.group(4).endswith("/SI"):
        kind = "scan_in"
    elif end_point is not None and end_point.group(5).startswith("fakeram"):
        kind = "sram_input"
    elif launch_gate == capture_gate:
        kind = "ungated" if launch_gate == "root" else "same_gate"
    else:
        kind = "across_branches"
    spread = None
    if launch_time is not None and capture_time is not None and kind != "port_output":
        spread = capture_time - launch_time
    return kind, buffers, spread, launch_gate, capture_gate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--total", type=int, required=True, help="hold buffers in the database")
    parser.add_argument("--prefix", default="hold")
    args = parser.parse_args()

    counted = {}
    spreads = {kind: [] for kind in CLASSES}
    endpoints = {kind: 0 for kind in CLASSES}
    gates = {kind: {} for kind in CLASSES}
    parsed = 0
    with open(args.report) as handle:
        for block in paths(handle.read()):
            if not any("data arrival time" in line for line in block):
                continue
            parsed += 1
            kind, buffers, spread, launch_gate, capture_gate = classify(block, args.prefix)
            fresh = [name for name in buffers if name not in counted]
            if not fresh:
                continue
            for name in fresh:
                counted[name] = kind
            endpoints[kind] += 1
            if spread is not None:
                spreads[kind].append(spread)
            pair = f"{launch_gate} -> {capture_gate}"
            gates[kind][pair] = gates[kind].get(pair, 0) + len(fresh)
    if parsed == 0:
        print("hold breakdown: no path in the report", file=sys.stderr)
        return 1

    print(f"{'class':<16} {'buffers':>7} {'endpoints':>9} {'spread median':>13} {'spread max':>10}")
    for kind in CLASSES:
        count = sum(1 for value in counted.values() if value == kind)
        values = spreads[kind]
        median = f"{statistics.median(values):.1f}" if values else "-"
        largest = f"{max(values):.1f}" if values else "-"
        print(f"{kind:<16} {count:>7} {endpoints[kind]:>9} {median:>13} {largest:>10}")
    print(f"{'not on a path':<16} {args.total - len(counted):>7}")
    print(f"{'total':<16} {args.total:>7}   ({parsed} paths read)")
    for kind in ("across_branches", "ungated", "scan_in", "port_input"):
        top = sorted(gates[kind].items(), key=lambda item: -item[1])[:8]
        for pair, count in top:
            print(f"  {kind}: {count:5d} buffers  {pair}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
