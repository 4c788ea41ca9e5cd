#!/usr/bin/env python3
"""Chain list of a revision after a functional ECO, from its 1.0 chain list.

Each chain is walked in the 1.0 and the ECO netlist, from its scan_in port through each flop's scan input to the
scan_out port, across buffers and inverters. A chain keeps its 1.0 line with the length that the walk of the ECO
netlist gives, which must equal the 1.0 length less the 1.0 flops that the ECO removed from it; any other difference,
or a walk that does not reach its scan_out, fails.
"""
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "H", "L"}


def netlist(path):
    text = open(path).read()
    loads = defaultdict(list)
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name.lstrip("\\"), pin))
    return cells, loads


def walk(cells, loads, chain):
    """Flops of a chain in order: from each net, a search across buffers, inverters and hold cells finds the one
    scan input (or the chain's scan_out port) that it reaches."""
    net, flops, seen = f"scan_in[{chain}]", [], set()
    end = f"scan_out[{chain}]"
    while True:
        frontier, found = [net], None
        for _ in range(8):
            following = []
            for current in frontier:
                if current in seen:
                    raise SystemExit(f"scan chains: chain {chain} loops at {current}")
                seen.add(current)
                if current == end:
                    found = ("end", None)
                    break
                for name, pin in loads.get(current, []):
                    if pin == "SI":
                        if found is not None:
                            raise SystemExit(f"scan chains: chain {chain} forks at {current}")
                        found = ("flop", name)
                    elif pin == "A" and re.match(r"(BUF|INV|HB)", cells[name][0]) and "Y" in cells[name][1]:
                        following.append(cells[name][1]["Y"])
            if found is not None:
                break
            frontier = following
        if found is None:
            raise SystemExit(f"scan chains: chain {chain} stops after net {net}")
        if found[0] == "end":
            return flops
        name = found[1]
        flops.append(name)
        pins = cells[name][1]
        net = pins["QN"] if "QN" in pins else pins["Q"]


def main():
    chains_file, before_path, after_path = sys.argv[1:4]
    before = netlist(before_path)
    after = netlist(after_path)
    failed = False
    for line in open(chains_file):
        fields = line.split()
        if not fields:
            continue
        chain, length = int(fields[0]), int(fields[2])
        old = walk(*before, chain)
        new = walk(*after, chain)
        if len(old) != length:
            raise SystemExit(f"scan chains: chain {chain} of the 1.0 netlist has {len(old)} flops, its list says {length}")
        removed = [name for name in old if name not in after[0]]
        if len(new) != length - len(removed) or [n for n in old if n not in removed] != new:
            print(f"scan chains: FAIL chain {chain}: {len(new)} flops after, {length} before, {len(removed)} removed",
                  file=sys.stderr)
            failed = True
        if removed:
            print(f"scan chains: chain {chain} loses {', '.join(removed)}", file=sys.stderr)
        fields[2] = str(len(new))
        print(" ".join(fields))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
