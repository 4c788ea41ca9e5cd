#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("chains", help="chain list written by scan stitching")
parser.add_argument("netlist", help="placed netlist with the chains stitched")
parser.add_argument("output", help="copy of the netlist with two links swapped")
parser.add_argument("--pair", type=int, nargs=2, default=[3, 12], help="the two chains")
args = parser.parse_args()

# LAST FLOP OF EACH CHAIN
# The chain list gives it as a Tcl word, braced and with its brackets escaped.
last_flop = {}
for line in open(args.chains):
    fields = re.findall(r"\{[^}]*\}|\S+", line)
    if fields:
        last_flop[int(fields[0])] = fields[4].strip("{}").replace("\\", "")

# SWAP THE SCAN INPUTS OF THE TWO LAST FLOPS
# Each chain then ends on the other's last flop, so both stay whole and driven but carry
# the other's data from one link before their ends.
text = open(args.netlist).read()
connections = []
for chain in args.pair:
    name = re.escape("\\" + last_flop[chain])
    match = re.search(name + r"\s+\([^;]*?\.SI\(([^)]*)\)", text)
    if not match:
        sys.exit(f"scan case: no SI pin found on {last_flop[chain]}")
    connections.append((match.start(1), match.end(1), match.group(1)))

first, second = sorted(connections)
text = text[:first[0]] + second[2] + text[first[1]:second[0]] + first[2] + text[second[1]:]
open(args.output, "w").write(text)
print(f"scan case: SI of {last_flop[args.pair[0]]} (chain {args.pair[0]}) and "
      f"{last_flop[args.pair[1]]} (chain {args.pair[1]}) swapped")
