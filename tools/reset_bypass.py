#!/usr/bin/env python3
"""Rewrite the scan bypass of each reset synchroniser in a synthesised netlist as a plain two-term multiplexer.

Synthesis builds the bypass (scan_mode ? reset pin : second stage) of an asynchronous reset as a hazard-free
multiplexer, with the consensus term of pin and second stage. Case analysis on scan_mode cannot remove that term,
so in functional mode the raw reset pin would still reach the registers behind the synchroniser. The consensus term
is redundant, so the cell loses it: AO222 becomes AO22 and OA222 becomes OA22, of the same drive and flavour."""
import re
import sys

SYNCHRONISERS = ("u_core_reset", "u_fabric_reset", "u_fabric_reset_edge", "u_core_reset_fabric")
TWO_TERM = {"AO222": "AO22", "OA222": "OA22"}
CELL = re.compile(r"^(  )(\S+)(\s+)(\S+)( \(\n)((?:    \.\w+\(.*?\),?\n)+)(  \);)$", re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)")


def net(name):
    return f"{name} " if name.startswith("\\") else name


def rewrite(match, changed, seen):
    master, name, pin_text = match.group(2), match.group(4), match.group(6)
    pins = dict((pin, value.strip()) for pin, value in PIN.findall(pin_text))
    output = pins.get("Y", "")
    target = [sync for sync in SYNCHRONISERS if output == f"\\{sync}.rst_sync_n"]
    if not target:
        return match.group(0)
    seen.add(target[0])
    kind = re.match(r"((AO|OA)\d+)x", master)
    if not kind:
        sys.exit(f"FAIL reset_bypass: {target[0]}.rst_sync_n is driven by {master} {name}, not a known multiplexer form")
    if len(kind.group(1)) == 4:
        print(f"reset_bypass: {target[0]}: {master} {name} has two terms, left as it is")
        return match.group(0)
    if kind.group(1) not in TWO_TERM:
        sys.exit(f"FAIL reset_bypass: {target[0]}.rst_sync_n is driven by {master} {name}, not a known multiplexer form")
    terms = [(pins[f"{group}1"], pins[f"{group}2"]) for group in "ABC"]
    for index, term in enumerate(terms):
        others = [terms[other] for other in range(3) if other != index]
        if (term[0] in others[0] and term[1] in others[1]) or (term[0] in others[1] and term[1] in others[0]):
            new_master = master.replace(kind.group(1), TWO_TERM[kind.group(1)], 1)
            lines = [f"    .Y({net(output)})"]
            for group, (first, second) in zip("AB", others):
                lines += [f"    .{group}1({net(first)})", f"    .{group}2({net(second)})"]
            changed.append(f"reset_bypass: {target[0]}: {master} {name} loses its consensus term "
                           f"{terms[index][0]} and {terms[index][1]}, now {new_master}")
            return f"  {new_master}{match.group(3)}{name} (\n" + ",\n".join(lines) + "\n  );"
    sys.exit(f"FAIL reset_bypass: {master} {name} on {target[0]}.rst_sync_n has no consensus term")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: reset_bypass.py NETLIST")
    path = sys.argv[1]
    text = open(path).read()
    changed = []
    drivers = sum(f".Y(\\{sync}.rst_sync_n )" in text for sync in SYNCHRONISERS)
    if drivers != len(SYNCHRONISERS):
        sys.exit(f"FAIL reset_bypass: {drivers} of {len(SYNCHRONISERS)} synchroniser outputs found as kept nets in {path}")
    seen = set()
    text = CELL.sub(lambda match: rewrite(match, changed, seen), text)
    if len(seen) != len(SYNCHRONISERS):
        missing = ", ".join(sorted(set(SYNCHRONISERS) - seen))
        sys.exit(f"FAIL reset_bypass: the driver of {missing}.rst_sync_n is not a cell in the form that the netlist writes")
    for line in changed:
        print(line)
    with open(path, "w") as netlist:
        netlist.write(text)
    print(f"reset_bypass: {len(changed)} of {len(SYNCHRONISERS)} bypass cells rewritten in {path}")


if __name__ == "__main__":
    main()
