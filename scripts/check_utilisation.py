#!/usr/bin/env python3
import argparse
import sys

from layout_files import CheckError, Def, PHYSICAL, kit_lef


def main():
    parser = argparse.ArgumentParser(description="Cell, tap and macro area of a DEF over its core.")
    parser.add_argument("def_file")
    parser.add_argument("--target", type=float, help="utilisation in percent that the DEF must show")
    parser.add_argument("--tolerance", type=float, default=1.0, help="points either side of the target")
    parser.add_argument("--max", type=float, help="highest utilisation in percent")
    parser.add_argument("--platform")
    args = parser.parse_args()
    if args.target is None and args.max is None:
        parser.error("give --target or --max")
    try:
        layout = Def(args.def_file)
        masters = {component["master"] for component in layout.components.values()}
        lef = kit_lef(masters, args.platform)
        core = layout.core(lef)
    except CheckError as error:
        print(f"FAIL utilisation: {error}")
        return 1

    cell_area = macro_area = 0.0
    for component in layout.components.values():
        macro = lef.macros[component["master"]]
        if macro.kind == "BLOCK":
            macro_area += macro.area
        elif not PHYSICAL.match(macro.name) or macro.name.startswith("TAPCELL"):
            cell_area += macro.area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * (cell_area + macro_area) / core_area
    print(f"utilisation: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"core {core_area:.1f} um2, {percent:.1f}%")
    if args.target is not None and abs(percent - args.target) > args.tolerance:
        print(f"FAIL utilisation: {percent:.1f}% is not within {args.tolerance} of {args.target}%")
        return 1
    if args.max is not None and percent > args.max:
        print(f"FAIL utilisation: {percent:.1f}% is over {args.max}%")
        return 1
    print("PASS utilisation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
