#!/usr/bin/env python3
"""Picture of where the threshold-voltage swap changed cells, from the final DEF and the swap list."""
import argparse
import re
import struct
import sys
import zlib

# COLOURS
BACKGROUND = (255, 255, 255)
MACRO = (150, 150, 150)
KEPT = (225, 225, 225)
SWAP_COLOURS = {("SL", "R"): (200, 30, 30), ("SL", "L"): (240, 150, 0), ("L", "R"): (40, 90, 200)}

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return match[1] if match else None


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for record in section.split(";"):
        match = COMPONENT.search(record)
        if match:
            name, master, x, y, _ = match.groups()
            cells[name] = (master, int(x), int(y))
    return units, die, cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("swap_list")
    parser.add_argument("png")
    parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    units, die, cells = read_def(args.def_file)
    swaps = {}
    for line in open(args.swap_list):
        if line.startswith("#") or not line.strip():
            continue
        name, before, after = line.split()[:3]
        swaps[name] = (flavour(before), flavour(after))
    missing = [name for name in swaps if name not in cells]
    if not cells or missing:
        print(f"FAIL: {len(missing)} swapped cells are not placed in {args.def_file}", file=sys.stderr)
        return 1

    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def paint(x, y, colour, size=1):
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale)
        for dy in range(size):
            for dx in range(size):
                if 0 <= column + dx < width and 0 <= row - dy < height:
                    pixels[(row - dy) * width + column + dx] = colour

    # MACROS AND KEPT CELLS
    sizes = {}
    for name, (master, x, y) in cells.items():
        if master.startswith("fakeram"):
            if master not in sizes:
                lef = open(f"{args.lef_dir}/{master}.lef").read()
                sizes[master] = [float(value) * units for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef).groups()]
            for step_x in range(int(sizes[master][0] * scale)):
                for step_y in range(int(sizes[master][1] * scale)):
                    paint(x + step_x / scale, y + step_y / scale, MACRO)
        elif flavour(master) and not master.startswith(("FILLER", "TAPCELL")) and name not in swaps:
            paint(x, y, KEPT)

    # SWAPPED CELLS
    counts = {}
    for name, kinds in swaps.items():
        _, x, y = cells[name]
        paint(x, y, SWAP_COLOURS[kinds], 2)
        counts[kinds] = counts.get(kinds, 0) + 1
    write_png(args.png, width, height, pixels)
    for (before, after), count in sorted(counts.items()):
        print(f"{before} to {after}: {count} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
