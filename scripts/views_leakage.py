#!/usr/bin/env python3
"""Writes the block's leakage at one corner into the cell of its timing model."""
import argparse
import os
import re
import sys

from check_leakage import MACROS, corner_cells, leakage, masters, read_liberty
from layout_files import CheckError


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist of the block")
    parser.add_argument("model", help="Liberty timing model of the block, rewritten in place")
    parser.add_argument("corner")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    try:
        macros = {}
        for macro in MACROS:
            cells, _ = read_liberty(os.path.join(args.platform, "lib", "NLDM", macro + ".lib"))
            macros.update(cells)
        library, _ = corner_cells(args.platform, args.corner)
        cells_uw, sram_uw, _, _ = leakage(masters(args.netlist), library, macros, args.netlist, args.corner)
    except (CheckError, OSError, EOFError, ValueError) as error:
        print(f"FAIL views leakage: {error}")
        return 1

    text = open(args.model).read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1pW"?\s*;', text)
    cell = list(re.finditer(r"^([ \t]*)cell\s*\(\s*\"?\w+\"?\s*\)\s*\{\n", text, re.M))
    if unit is None or len(cell) != 1 or "cell_leakage_power" in text:
        print(f"FAIL views leakage: {args.model} needs a 1pW leakage unit, one cell and no leakage yet")
        return 1

    # State-average leakage of the standard cells with the SRAMs' typical-only figure, as the leakage check takes it.
    total_pw = (cells_uw + sram_uw) * 1e6
    indent = cell[0][1] + "  "
    line = f"{indent}cell_leakage_power : {total_pw:.1f} ;\n"
    with open(args.model, "w") as handle:
        handle.write(text[:cell[0].end()] + line + text[cell[0].end():])
    print(f"views: {args.corner} leakage {cells_uw:.1f} uW of standard cells and {sram_uw:.1f} uW of SRAMs in {args.model}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
