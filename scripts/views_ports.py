#!/usr/bin/env python3
"""Port slacks of the Liberty model beside the block's own, by interface, at each corner."""
import sys

GROUPS = ["req_", "rsp_", "l2_", "sb_", "ahb_", "scan_"]


def read(path):
    clocks, ports = {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock":
            clocks[fields[1]] = float(fields[2])
        elif fields[0] == "port":
            name, direction, setup, hold = fields[1:]
            ports[name] = (direction, setup, hold)
    return clocks, ports


def group_of(name):
    for prefix in GROUPS:
        if name.startswith(prefix) and name not in ("scan_en", "scan_mode"):
            return prefix + "*"
    return name


def worst(values):
    timed = [float(value) for value in values if value != "untimed"]
    return f"{min(timed):8.1f}" if timed else "       -"


def spread(pairs):
    differences = [float(model) - float(block) for block, model in pairs if "untimed" not in (block, model)]
    if not differences:
        return "             -"
    return f"{min(differences):+6.1f}..{max(differences):+6.1f}"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: views_ports.py FOLDER CORNER...")
    folder, corners = sys.argv[1], sys.argv[2:]
    for corner in corners:
        clocks, block = read(f"{folder}/views_ports_{corner}_block.tsv")
        _, model = read(f"{folder}/views_ports_{corner}_model.tsv")
        arrivals = ", ".join(f"{name} {value:.1f} ps" for name, value in clocks.items())
        print(f"{corner}: mean clock arrival at the registers {arrivals}")
        print(f"{'ports':12} {'dir':6} | {'setup':>8} {'model':>8} {'model-block':>14} | "
              f"{'hold':>8} {'model':>8} {'model-block':>14} | {'untimed in model':>16}")
        rows = {}
        for name, (direction, setup, hold) in block.items():
            if name not in model:
                sys.exit(f"{corner}: the model wrapper lacks port {name}")
            rows.setdefault((group_of(name), direction), []).append((setup, hold) + model[name][1:])
        for (group, direction), entries in sorted(rows.items()):
            untimed = sum(1 for setup, hold, model_setup, model_hold in entries
                          if (setup != "untimed" and model_setup == "untimed")
                          or (hold != "untimed" and model_hold == "untimed"))
            print(f"{group:12} {direction:6} | {worst(entry[0] for entry in entries)} "
                  f"{worst(entry[2] for entry in entries)} {spread((entry[0], entry[2]) for entry in entries)} | "
                  f"{worst(entry[1] for entry in entries)} {worst(entry[3] for entry in entries)} "
                  f"{spread((entry[1], entry[3]) for entry in entries)} | {untimed:16d}")
        print()


if __name__ == "__main__":
    main()
