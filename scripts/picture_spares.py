#!/usr/bin/env python3
import argparse
import re
import sys

from picture_swaps import BACKGROUND, KEPT, MACRO, flavour, read_def, write_png

# COLOURS
UNUSED = (40, 90, 200)
USED = (200, 30, 30)
TIE = (30, 150, 60)
OUTLINE = (0, 0, 0)

MAPPING_HEADER = ["gate", "cell", "spare", "distance_um"]


def read_used(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != MAPPING_HEADER:
            return None
        return {line.split("\t")[2] for line in handle if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("mapping")
    parser.add_argument("png")
    parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--marker", type=int, default=3, help="side of a spare's marker, in pixels")
    args = parser.parse_args()

    # INPUTS
    units, die, cells = read_def(args.def_file)
    ties = {name for name in cells if re.match(r"spare_[^_]+_tie_", name)}
    spares = {name for name in cells if name.startswith("spare_") and name not in ties}
    if not spares:
        print(f"FAIL: {args.def_file} has no spare cell (spare_*)", file=sys.stderr)
        return 1
    used = read_used(args.mapping)
    if used is None:
        print(f"FAIL: {args.mapping} does not begin with the header {' '.join(MAPPING_HEADER)}", file=sys.stderr)
        return 1
    missing = sorted(used - spares)
    if missing:
        print(f"FAIL: {len(missing)} used spares of {args.mapping} are not spare cells of {args.def_file}: "
              f"{' '.join(missing[:5])}{' ...' if len(missing) > 5 else ''}", file=sys.stderr)
        return 1

    # CANVAS
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(x, y, columns, rows, colour):
        left = int((x - die[0]) * scale)
        bottom = height - 1 - int((y - die[1]) * scale)
        for row in range(max(bottom - rows + 1, 0), min(bottom + 1, height)):
            for column in range(max(left, 0), min(left + columns, width)):
                pixels[row * width + column] = colour

    # MACROS AND OTHER CELLS
    sizes = {}
    for name, (master, x, y) in cells.items():
        if master.startswith("fakeram"):
            if master not in sizes:
                lef = open(f"{args.lef_dir}/{master}.lef").read()
                sizes[master] = [float(value) * units * scale
                                 for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef).groups()]
            fill(x, y, int(sizes[master][0]), int(sizes[master][1]), MACRO)
        elif flavour(master) and not master.startswith(("FILLER", "TAPCELL")) and not name.startswith("spare_"):
            fill(x, y, 1, 1, KEPT)

    # SPARES
    # Used spares go last and a little larger, so that the markers of their unused neighbours never hide them.
    markers = ((ties, TIE, args.marker), (spares - used, UNUSED, args.marker), (used, USED, args.marker + 2))
    for group, colour, size in markers:
        for name in sorted(group):
            _, x, y = cells[name]
            fill(x, y, size, size, colour)

    # DIE OUTLINE
    for column in range(width):
        pixels[column] = pixels[(height - 1) * width + column] = OUTLINE
    for row in range(height):
        pixels[row * width] = pixels[row * width + width - 1] = OUTLINE
    write_png(args.png, width, height, pixels)

    # COUNTS BY ISLAND
    islands = {}
    for name in spares:
        counts = islands.setdefault(name.split("_")[1], [0, 0])
        counts[0] += 1
        counts[1] += name in used
    for island, (placed, taken) in sorted(islands.items()):
        print(f"{island:<8} placed {placed:4d}  used {taken:4d}  left {placed - taken:4d}")
    print(f"{'total':<8} placed {len(spares):4d}  used {len(used):4d}  left {len(spares) - len(used):4d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
