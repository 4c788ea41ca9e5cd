#!/usr/bin/env python3
"""A copy of a 1.4 netlist for the equivalence checker, with the CONTROL flops under the RTL register's name.

The CONTROL register stands on spare flops that keep their spare names in the layout (eco/control_eco.tcl). The checker
pairs registers by name first; under spare names it found no relation within its budget. Only the two instance names
change: the cells, pins and nets are those of the netlist.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="final netlist of a 1.4 level")
parser.add_argument("mapping", help="control_eco.tsv of that level")
parser.add_argument("output")
parser.add_argument("--register", default="u_cmd_unit.control_q[{}]$_DFFE_PP_",
                    help="the RTL register's name in the synthesised netlist, {} for the bit")
args = parser.parse_args()

spares = {}
for line in open(args.mapping).read().splitlines()[1:]:
    fields = line.split("\t")
    if len(fields) != 4:
        sys.exit(f"control_names: line not read in {args.mapping}: {line}")
    found = re.fullmatch(r"control_q_(\d+)", fields[0])
    if found:
        spares[fields[2]] = args.register.format(found.group(1))
if len(spares) != 2:
    sys.exit(f"control_names: {args.mapping} maps {len(spares)} CONTROL flops, not 2")

text = open(args.netlist).read()
for spare, register in spares.items():
    pattern = re.compile(r"^(\s*SDF\w+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
    text, count = pattern.subn(lambda m: m.group(1) + "\\" + register + " " + m.group(2), text)
    if count != 1:
        sys.exit(f"control_names: {spare} is instantiated {count} times in {args.netlist}, not once")
open(args.output, "w").write(text)
print(f"control_names: {', '.join(f'{s} as {r}' for s, r in sorted(spares.items()))}")
