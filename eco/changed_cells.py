#!/usr/bin/env python3
"""Standard cells that an ECO added, removed, resized or moved, against the database it started from."""
import argparse
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
# Fill, taps and macros are not standard cells of the logic.
SKIP = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)|^fakeram")


def components(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"changed cells: {path} has no COMPONENTS section")
    declared = int(text[start:].split()[1])
    cells = {}
    read = 0
    for match in COMPONENT.finditer(text[start:end]):
        read += 1
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if place is None:
            raise SystemExit(f"changed cells: {name} in {path} is not placed")
        if not SKIP.match(master):
            cells[name] = (master, place.group(2), place.group(3), place.group(4))
    if read != declared:
        raise SystemExit(f"changed cells: {path} declares {declared} components, {read} were read")
    return cells


def flavourless(master):
    return re.sub(r"_(SL|L|R)$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the database the ECO started from")
    parser.add_argument("final", help="DEF of the ECO's result")
    parser.add_argument("--max-pct", type=float, required=True, help="largest share of changed standard cells")
    parser.add_argument("--list", help="file that gets every changed cell")
    parser.add_argument("--flavour-only", action="store_true",
                        help="fail unless every change is a cell swapped in place for another flavour of itself")
    parser.add_argument("--only-added", metavar="PREFIX",
                        help="fail unless every change is an added cell whose name starts with PREFIX")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    moved = sorted(name for name in set(start) & set(final)
                   if start[name][0] == final[name][0] and start[name][1:] != final[name][1:])
    # A resized cell that also moved counts once, as resized, and is named again here.
    resized_moved = [name for name in resized if start[name][1:] != final[name][1:]]
    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / len(start)

    print(f"standard cells at the start: {len(start)}")
    print(f"added:   {len(added)}")
    print(f"removed: {len(removed)}")
    print(f"resized: {len(resized)}")
    print(f"moved:   {len(moved)}")
    print(f"resized and moved: {len(resized_moved)} (counted as resized)")
    print(f"changed: {changed} ({share:.2f}%, at most {args.max_pct:g}%)")
    if args.list:
        with open(args.list, "w") as handle:
            for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                                ("resized-moved", resized_moved)):
                for name in names:
                    before = start.get(name, ("-",))[0]
                    after = final.get(name, ("-",))[0]
                    handle.write(f"{kind}\t{name}\t{before}\t{after}\n")
    if args.flavour_only:
        other = added + removed + moved + resized_moved
        other += [name for name in resized if flavourless(start[name][0]) != flavourless(final[name][0])]
        if other:
            print(f"FAIL: {len(other)} changes are not flavour swaps in place, the first {sorted(other)[0]}")
            return 1
    if args.only_added:
        other = [name for name in added if not name.startswith(args.only_added)] + removed + resized + moved
        if other:
            print(f"FAIL: {len(other)} changes are not cells added as {args.only_added}*, the first {sorted(other)[0]}")
            return 1
    if share > args.max_pct:
        print(f"FAIL: {share:.2f}% of the standard cells changed")
        return 1
    print("changed cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
