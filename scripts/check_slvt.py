#!/usr/bin/env python3
import argparse
import sys

from layout_files import CheckError, Def, PHYSICAL, netlist_cells, vt_of


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or DEF.")
    parser.add_argument("design", help="a flat Verilog netlist (.v) or a DEF")
    parser.add_argument("--max", type=float, default=32.0, help="highest SLVT share in percent")
    args = parser.parse_args()
    try:
        if args.design.endswith(".def"):
            masters = [component["master"] for component in Def(args.design).components.values()]
        else:
            masters = [master for master, name in netlist_cells(args.design)]
    except CheckError as error:
        print(f"FAIL slvt: {error}")
        return 1

    counts = {}
    for master in masters:
        vt = vt_of(master)
        if vt is None or PHYSICAL.match(master):
            continue
        counts[vt] = counts.get(vt, 0) + 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL slvt: no kit cells in {args.design}")
        return 1
    share = 100.0 * counts.get("SL", 0) / total
    print("slvt: " + ", ".join(f"{vt} {counts[vt]}" for vt in sorted(counts)) + f", SLVT {share:.1f}% of {total} cells")
    if share > args.max:
        print(f"FAIL slvt: {share:.1f}% of the cells are SLVT, over {args.max}%")
        return 1
    print("PASS slvt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
