#!/usr/bin/env python3
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("chains", help="chain list written by scan stitching")
parser.add_argument("netlist", help="placed netlist with the chains stitched")
parser.add_argument("models", nargs="+", help="files that hold a module for every cell and macro")
args = parser.parse_args()

failures = []

# CHAIN LIST
lengths = {}
for line in open(args.chains):
    fields = line.split()
    if fields:
        lengths[int(fields[0])] = int(fields[2])

# NETLIST
text = open(args.netlist).read()
instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
masters = collections.Counter(master for master in instance.findall(text) if master != "module")
scan_flops = sum(count for master, count in masters.items() if master.startswith("SDF"))
# An unused spare flop (release 1.4: named spare_*, with no connection on its output) holds no state of the design and
# is in no chain; a spare flop that a change uses must be in one.
spare = re.compile(r"^\s*(SDF\w+)\s+(spare_\w+)\s*\(([^;]*)\);", re.M)
unused_spares = [name for master, name, body in spare.findall(text) if not re.search(r"\.QN?\(\s*[^\s)]", body)]
scan_flops -= len(unused_spares)

port = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", text, re.M)
ports = int(port.group(1)) + 1 if port else 0

# CHAINS AGAINST THE NETLIST
if sorted(lengths) != list(range(ports)):
    failures.append(f"the chain list names chains {sorted(lengths)}, the netlist has {ports} scan inputs")
if sum(lengths.values()) != scan_flops:
    failures.append(f"the chains hold {sum(lengths.values())} flops, the netlist has {scan_flops} scan flops")

# MODELS
# Every cell must have a model, or the simulator would leave its outputs floating.
modelled = set()
for path in args.models:
    modelled.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", open(path).read(), re.M))
for master in sorted(set(masters) - modelled):
    failures.append(f"no model for {master} ({masters[master]} instances)")

for failure in failures:
    print(f"scan: {failure}", file=sys.stderr)
if failures:
    sys.exit(1)

print(f"scan: {scan_flops} scan flops in {len(lengths)} chains ({len(unused_spares)} unused spare flops set aside), "
      f"{len(masters)} cell types, each with a model", file=sys.stderr)
for chain in sorted(lengths):
    print(f"+scan_length_{chain}={lengths[chain]}")
