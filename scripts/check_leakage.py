#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from collections import Counter

from layout_files import CheckError, PHYSICAL, netlist_cells

CORNERS = ("SS", "TT", "FF")
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
# The parts and dates that flow/libraries.tcl reads.
PARTS = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
         "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
         "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")
MACROS = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28")
MICROWATTS = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3, "W": 1e6}

CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
GROUP = re.compile(r"\bleakage_power\s*\(\s*\)\s*\{(.*?)\}", re.S)


# LIBERTY
def cell_leakage(name, body, path):
    # The kit's cells have a leakage_power group for each input state and supply pin, and one group without a when
    # condition that holds the mean of the states. That group, summed over VDD and VSS (VSS is zero throughout), is
    # taken as the cell's leakage, since the netlist gives no state probabilities. The SRAM views have
    # cell_leakage_power alone.
    total = None
    for group in GROUP.findall(body):
        if re.search(r"\bwhen\s*:", group):
            continue
        value = re.search(r"\bvalue\s*:\s*\"?([-+\d.eE]+)", group)
        if value is None:
            raise CheckError(f"{name} in {path} has a leakage_power group without a value")
        total = (total or 0.0) + float(value[1])
    if total is None:
        value = re.search(r"\bcell_leakage_power\s*:\s*([-+\d.eE]+)", body)
        if value is None:
            raise CheckError(f"{name} in {path} has no leakage for the average state")
        total = float(value[1])
    return total


def read_liberty(path):
    """Leakage of every cell in uW, and the library's voltage and temperature."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    unit = re.search(r"leakage_power_unit\s*:\s*\"?([\d.]+)\s*([pnum]?W)\"?", text)
    if unit is None:
        raise CheckError(f"{path} has no leakage_power_unit")
    scale = float(unit[1]) * MICROWATTS[unit[2]]
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    starts = list(CELL.finditer(text))
    if not starts:
        raise CheckError(f"{path} holds no cells")
    cells = {}
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        cells[start[1]] = cell_leakage(start[1], text[start.end():end], path) * scale
    condition = (float(voltage[1]) if voltage else None, float(temperature[1]) if temperature else None)
    return cells, condition


def corner_cells(platform, corner):
    """Every standard cell of the corner: master to (flavour, uW)."""
    library = {}
    condition = None
    for vt, flavour in FLAVOURS.items():
        for part in PARTS:
            cells, condition = read_liberty(os.path.join(platform, "lib", "NLDM",
                                                         "asap7sc7p5t_" + part.format(vt=vt, corner=corner)))
            library.update({name: (flavour, leakage) for name, leakage in cells.items()})
    if not library:
        raise CheckError(f"no standard cells read at {corner}")
    return library, condition


# NETLIST
def masters(path):
    counts = Counter(master for master, name in netlist_cells(path))
    if not counts:
        raise CheckError(f"{path} has no cell instances")
    return counts


def leakage(counts, library, macros, path, corner):
    flavours = {flavour: [0, 0.0] for flavour in FLAVOURS.values()}
    sram = 0.0
    physical = 0
    for master, count in sorted(counts.items()):
        if master in library:
            flavour, value = library[master]
            flavours[flavour][0] += count
            flavours[flavour][1] += count * value
        elif master in macros:
            sram += count * macros[master]
        elif PHYSICAL.match(master):
            physical += count
        else:
            raise CheckError(f"{master} ({count} in {path}) is in no Liberty file read at {corner}")
    return sum(value for count, value in flavours.values()), sram, flavours, physical


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Standard-cell leakage of a routed netlist against an earlier one.")
    parser.add_argument("before", help="netlist of the earlier release")
    parser.add_argument("after", help="netlist of the new release")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--min-reduction", type=float, required=True,
                        help="lowest reduction of the standard-cell leakage at SS, in percent")
    args = parser.parse_args()

    try:
        before = masters(args.before)
        after = masters(args.after)
        macros = {}
        for macro in MACROS:
            cells, _ = read_liberty(os.path.join(args.platform, "lib", "NLDM", macro + ".lib"))
            macros.update(cells)
        results = {}
        for corner in CORNERS:
            library, condition = corner_cells(args.platform, corner)
            results[corner] = (condition, leakage(before, library, macros, args.before, corner),
                               leakage(after, library, macros, args.after, corner))
    except (CheckError, OSError, EOFError, ValueError, KeyError) as error:
        print(f"FAIL leakage: {error}")
        return 1

    print(f"before: {args.before}")
    print(f"after:  {args.after}")
    reduction = {}
    for corner, ((voltage, temperature), old, new) in results.items():
        if old[0] <= 0.0:
            print(f"FAIL leakage: {args.before} has no standard-cell leakage at {corner}")
            return 1
        reduction[corner] = 100.0 * (old[0] - new[0]) / old[0]
        print(f"\n{corner} ({voltage:g} V, {temperature:g} C)")
        print(f"  {'':28} {'before':>10} {'after':>10} {'reduction':>10}")
        print(f"  {'standard cells (uW)':28} {old[0]:10.1f} {new[0]:10.1f} {reduction[corner]:9.1f}%")
        print(f"  {'SRAM macros, typical (uW)':28} {old[1]:10.1f} {new[1]:10.1f}")
        print(f"  {'flavour of after':28} {'cells':>10} {'share':>10} {'uW':>10}")
        cells = sum(count for count, value in new[2].values())
        for flavour, (count, value) in new[2].items():
            print(f"  {flavour:28} {count:10d} {100.0 * count / cells:9.1f}% {value:10.1f}")
        print(f"  {'physical only, no leakage':28} {new[3]:10d}")

    print()
    if reduction["SS"] < args.min_reduction:
        print(f"FAIL leakage: standard cells at SS {reduction['SS']:.1f}% below before, under {args.min_reduction:g}%")
        return 1
    print(f"PASS leakage: standard cells at SS {reduction['SS']:.1f}% below before, at least {args.min_reduction:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
