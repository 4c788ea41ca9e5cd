"""Summary of an endpoint slack report (scripts/endpoint_slacks.tcl): per path group and per endpoint class, the
number of endpoints, the worst slack and the counts under a few marks."""
import re
import sys
from collections import defaultdict

MARKS = (0, 25, 50, 100)

def endpoint_class(name):
    if not name.startswith("u_") and "/" not in name:
        return "port " + re.sub(r"_.*", "", name)
    unit = name.split("/")[0].split(".")[0]
    return unit

def main(path):
    groups = defaultdict(list)
    classes = defaultdict(list)
    group = None
    for line in open(path):
        match = re.match(r"max_delay/setup group (\S+)", line)
        if match:
            group = match.group(1)
            continue
        match = re.match(r"(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
        if match:
            if group is None:
                sys.exit(f"endpoint before any group: {line.strip()}")
            slack = float(match.group(5))
            groups[group].append(slack)
            if group == "clk":
                classes[endpoint_class(match.group(1))].append(slack)
    if not groups:
        sys.exit(f"no endpoint read from {path}")
    header = f"{'group or class':28s} {'endpoints':>9s} {'worst':>8s}" + "".join(f" {'<' + str(m):>6s}" for m in MARKS)
    print(header)
    for title, table in (("group", groups), ("clk class", classes)):
        for name, slacks in sorted(table.items(), key=lambda item: min(item[1])):
            counts = "".join(f" {sum(s < m for s in slacks):6d}" for m in MARKS)
            print(f"{title + ' ' + name:28s} {len(slacks):9d} {min(slacks):8.1f}{counts}")

main(sys.argv[1])
