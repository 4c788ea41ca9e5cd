#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SYNCHRONISER_FILE = "mmu_reset_sync.sv"
FUNCTIONAL_MODE = {"scan_mode": 0}
CLOCK_PINS = ("CLK", "clk")
GATE_ENABLE = "ENA"
REGISTER_PREFIX = "$driver$"

# Kit flops with asynchronous pins, all active low: the output and the value that each pin forces on it.
KIT_ASYNC = {"DFFASRHQNx1_ASAP7_75t_L": ("QN", {"RESETN": 1, "SETN": 0})}

# FLOP TYPES AFTER PROC AND OPT_DFF
# Data pins, and the pins that force the flop whatever its enable, as (pin, polarity, forced value). The reset of a
# $sdffce acts only under the enable, so it is a data pin here.
FLOP_DATA = {
    "$dff": ("D",), "$dffe": ("D", "EN"), "$sdff": ("D",), "$sdffe": ("D", "EN"), "$sdffce": ("D", "EN", "SRST"),
    "$adff": ("D",), "$adffe": ("D", "EN"), "$aldff": ("D", "AD", "ALOAD"), "$aldffe": ("D", "EN", "AD", "ALOAD"),
    "$dffsr": ("D",), "$dffsre": ("D", "EN"), "$dlatch": ("D", "EN"), "$adlatch": ("D", "EN"),
    "$dlatchsr": ("D", "EN"), "$sr": (),
}
SET_CLEAR = (("SET", "SET_POLARITY", 1), ("CLR", "CLR_POLARITY", 0))
ASYNC_FORCE = {
    "$adff": (("ARST", "ARST_POLARITY", "ARST_VALUE"),), "$adffe": (("ARST", "ARST_POLARITY", "ARST_VALUE"),),
    "$adlatch": (("ARST", "ARST_POLARITY", "ARST_VALUE"),),
    "$dffsr": SET_CLEAR, "$dffsre": SET_CLEAR, "$dlatchsr": SET_CLEAR, "$sr": SET_CLEAR,
}
FLOP_FORCE = {
    "$sdff": (("SRST", "SRST_POLARITY", "SRST_VALUE"),), "$sdffe": (("SRST", "SRST_POLARITY", "SRST_VALUE"),),
    **ASYNC_FORCE,
}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}


class CheckError(Exception):
    pass


def run_yosys(top, files, models, includes, work):
    netlist = work / "reset_data.json"
    registers = work / "reset_data_registers.txt"
    log = work / "reset_data_yosys.log"
    blackboxes = set()
    for path in models:
        blackboxes.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE))
    options = [f"--blackboxed-module {name}" for name in sorted(blackboxes)] + [f"-I {path}" for path in includes]
    sources = [str(path) for path in models + files]
    flop_types = " ".join(f"t:{kind}" for kind in FLOP_DATA)

    # The register list is taken before opt_dff, whose slices lose the register names that the frontend gives.
    script = (f"read_slang --top {top} {' '.join(options + sources)}; hierarchy -top {top}; proc; flatten; memory; "
              f"opt_clean; tee -q -o {registers} select -list {flop_types}; opt_dff; opt_clean; write_json {netlist}")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    except OSError as error:
        raise CheckError(f"cannot run yosys: {error}")
    if result.returncode != 0:
        lines = log.read_text().splitlines() if log.is_file() else []
        lines = [line for line in lines if re.search(r"error", line, re.IGNORECASE)][:15]
        lines = lines or (result.stdout + result.stderr).strip().splitlines()[-15:]
        raise CheckError("yosys failed on the RTL\n  " + "\n  ".join(lines))
    with open(netlist) as handle:
        design = json.load(handle)
    if top not in design["modules"]:
        raise CheckError(f"yosys wrote no module {top}")
    names = set()
    for line in registers.read_text().splitlines():
        cell = line.split("/", 1)[-1]
        if cell.startswith(REGISTER_PREFIX):
            names.add(cell[len(REGISTER_PREFIX):])
    return design["modules"][top], names


def bit(vector, index, signed):
    if index < len(vector):
        return vector[index]
    if signed and vector:
        return vector[-1]
    return "0"


def either(values):
    if 1 in values:
        return 1
    return 0 if all(value == 0 for value in values) else None


def both(values):
    if 0 in values:
        return 0
    return 1 if all(value == 1 for value in values) else None


def number(parameter):
    return int(parameter, 2) if isinstance(parameter, str) else parameter


class Netlist:
    def __init__(self, module, registers):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.registers = registers
        self.names = {}
        for name, net in module["netnames"].items():
            if name.startswith("$"):
                continue
            for net_bit in net["bits"]:
                if isinstance(net_bit, int):
                    self.names.setdefault(net_bit, []).append(name)
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                for index, net_bit in enumerate(cell["connections"][pin]):
                    if not isinstance(net_bit, int):
                        continue
                    if direction == "input":
                        self.loads.setdefault(net_bit, []).append((name, pin))
                    else:
                        self.driver[net_bit] = (name, pin, index)
        self.functional = {net_bit: value for port, value in FUNCTIONAL_MODE.items() if port in self.ports
                           for net_bit in self.ports[port]["bits"]}
        self.functional_memo = {}
        self.cones = {}

    # NAMES
    # A flop goes by the register that the frontend named its driver after, and otherwise by its deepest name. A reset
    # net goes by its top name.
    def name_of(self, bits, deepest=True):
        names = [name for net_bit in bits if isinstance(net_bit, int) for name in self.names.get(net_bit, [])]
        if not names:
            return None
        if deepest:
            names = [name for name in names if name in self.registers] or names
        depth = 1 if deepest else -1
        return max(names, key=lambda name: (depth * name.count("."), -len(name), name))

    # The top name of a net as the logic sees it in functional mode, behind buffers and the scan mux.
    def reset_name(self, start):
        seen = {start}
        pending = [start]
        while pending:
            net_bit = pending.pop()
            for name, pin in self.loads.get(net_bit, []):
                cell = self.cells[name]
                if cell["type"] == "$mux" and pin in ("A", "B"):
                    select = self.value(cell["connections"]["S"][0], self.functional, self.functional_memo)
                    if select != (pin == "B"):
                        continue
                elif cell["type"] not in ("$buf", "$pos"):
                    continue
                for index, input_bit in enumerate(cell["connections"][pin]):
                    output_bit = cell["connections"]["Y"][index]
                    if input_bit == net_bit and output_bit not in seen:
                        seen.add(output_bit)
                        pending.append(output_bit)
        return self.name_of(list(seen), deepest=False) or str(start)

    def in_synchroniser(self, cell):
        return Path(cell["attributes"].get("src", "").split(":")[0]).name == SYNCHRONISER_FILE

    def combinational_driver(self, net_bit):
        found = self.driver.get(net_bit)
        if not found:
            return None
        cell = self.cells[found[0]]
        if cell["type"] in FLOP_DATA or not cell["type"].startswith("$"):
            return None
        return cell, found[2]

    def fanin(self, cell, index):
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]
        if kind in BITWISE:
            return [bit(connections[name], index, number(parameters.get(f"{name}_SIGNED", 0)))
                    for name in ("A", "B") if name in connections]
        if kind == "$mux":
            select = self.value(connections["S"][0], self.functional, self.functional_memo)
            if select is not None:
                return [connections["B" if select else "A"][index]]
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        if kind == "$pmux":
            width = len(connections["A"])
            return [connections["A"][index]] + connections["B"][index::width] + connections["S"]
        return [net_bit for name, direction in cell["port_directions"].items() if direction == "input"
                for net_bit in connections[name]]

    # SOURCES IN A COMBINATIONAL CONE
    # A bit mask over the source list. The scan mode inputs are held at their functional values.
    def cone(self, start, sources):
        pending = [(start, False)]
        open_bits = set()
        while pending:
            net_bit, expanded = pending.pop()
            if net_bit in self.cones:
                continue
            found = self.combinational_driver(net_bit)
            fanin = []
            if found and net_bit not in self.functional:
                fanin = [b for b in self.fanin(*found) if isinstance(b, int)]
            if expanded:
                mask = sources.get(net_bit, 0)
                for fanin_bit in fanin:
                    mask |= self.cones[fanin_bit]
                self.cones[net_bit] = mask
                open_bits.discard(net_bit)
                continue
            if net_bit in open_bits:
                raise CheckError(f"combinational loop through {self.name_of([net_bit]) or net_bit}")
            open_bits.add(net_bit)
            pending.append((net_bit, True))
            pending.extend((fanin_bit, False) for fanin_bit in fanin if fanin_bit not in self.cones)
        return self.cones[start]

    def cone_of(self, bits, sources):
        mask = 0
        for net_bit in bits:
            if isinstance(net_bit, int):
                mask |= self.cone(net_bit, sources)
        return mask

    # VALUES WITH A RESET ASSERTED
    # 0, 1 or None for unknown. Cells other than simple gates, compares and muxes give unknown, so that a flop behind
    # them never counts as cleared.
    def value(self, net_bit, held, memo):
        if net_bit in ("0", "1"):
            return int(net_bit)
        if not isinstance(net_bit, int):
            return None
        if net_bit in held:
            return held[net_bit]
        if net_bit not in memo:
            memo[net_bit] = None
            found = self.combinational_driver(net_bit)
            if found:
                memo[net_bit] = self.evaluate(found[0], found[1], held, memo)
        return memo[net_bit]

    def evaluate(self, cell, index, held, memo):
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]

        def operand(name, position=index):
            signed = number(parameters.get(f"{name}_SIGNED", 0))
            return self.value(bit(connections[name], position, signed), held, memo)

        def values(name):
            return [self.value(net_bit, held, memo) for net_bit in connections[name]]

        if kind in ("$pos", "$buf"):
            return operand("A")
        if kind == "$not":
            a = operand("A")
            return None if a is None else 1 - a
        if kind in ("$and", "$or"):
            combine = both if kind == "$and" else either
            return combine([operand("A"), operand("B")])
        if kind in ("$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or", "$reduce_bool"):
            if index > 0:
                return 0
            if kind == "$reduce_and":
                return both(values("A"))
            if kind == "$logic_not":
                a = either(values("A"))
                return None if a is None else 1 - a
            if kind in ("$reduce_or", "$reduce_bool"):
                return either(values("A"))
            combine = both if kind == "$logic_and" else either
            return combine([either(values("A")), either(values("B"))])
        if kind in ("$eq", "$ne"):
            if index > 0:
                return 0
            same = []
            for position in range(max(len(connections["A"]), len(connections["B"]))):
                a, b = operand("A", position), operand("B", position)
                same.append(None if None in (a, b) else int(a == b))
            equal = both(same)
            if equal is None or kind == "$eq":
                return equal
            return 1 - equal
        if kind == "$mux":
            select = self.value(connections["S"][0], held, memo)
            a = self.value(connections["A"][index], held, memo)
            b = self.value(connections["B"][index], held, memo)
            if select is None:
                return a if a == b else None
            return b if select else a
        return None

    def active(self, bits, polarity, held, memo):
        levels = [self.value(net_bit, held, memo) for net_bit in bits]
        return both([None if level is None else int(level == polarity) for level in levels])

    # ASYNCHRONOUS PINS
    # (pin bits, active level, forced value of each output bit, output bits)
    def async_pins(self, cell):
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]
        if kind in KIT_ASYNC:
            output, pins = KIT_ASYNC[kind]
            return [(connections[pin], 0, [value], connections[output]) for pin, value in pins.items()
                    if pin in connections]
        found = []
        for pin, polarity, value in ASYNC_FORCE.get(kind, ()):
            width = len(connections["Q"])
            if isinstance(value, str):
                forced = [int(level) if level in "01" else None
                          for level in reversed(parameters[value].rjust(width, "0")[-width:])]
            else:
                forced = [value] * width
            found.append((connections[pin], number(parameters[polarity]), forced, connections["Q"]))
        return found

    # CLEARED BY A RESET
    # A flop is cleared by a net when, with the net asserted and everything else unknown, its next state is a known
    # constant: a reset pin is forced active, or the enable is forced on and every D bit is known. A clock gate is
    # cleared when the net forces it open and clears every flop on its gated clock.
    def cleared(self, name, held):
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]
        memo = {}

        def known(pin):
            return all(self.value(net_bit, held, memo) is not None for net_bit in connections[pin])

        if not kind.startswith("$"):
            forces = [self.active(bits, level, held, memo) for bits, level, _, _ in self.async_pins(cell)]
            if 1 in forces:
                return True
            if None in forces:
                return False
            if GATE_ENABLE in connections:
                flops = [load for net_bit in connections.get("GCLK", []) if isinstance(net_bit, int)
                         for load, pin in self.loads.get(net_bit, []) if pin in CLOCK_PINS]
                return (self.active(connections[GATE_ENABLE], 1, held, memo) == 1 and bool(flops)
                        and all(self.cleared(flop, held) for flop in flops))
            return "D" in connections and known("D")

        forces = [self.active(connections[pin], number(parameters[polarity]), held, memo)
                  for pin, polarity, _ in FLOP_FORCE.get(kind, ())]
        if 1 in forces:
            return True
        if None in forces or kind.startswith("$ald") or kind == "$sr":
            return False
        if "EN" in connections and self.active(connections["EN"], number(parameters["EN_POLARITY"]), held, memo) != 1:
            return False
        if kind == "$sdffce":
            reset = self.active(connections["SRST"], number(parameters["SRST_POLARITY"]), held, memo)
            if reset is None:
                return False
            if reset == 1:
                return True
        return known("D")

    def clock_of(self, net_bit):
        for _ in range(16):
            if not isinstance(net_bit, int):
                return "?"
            for name, port in self.ports.items():
                if port["direction"] == "input" and net_bit in port["bits"]:
                    return name
            found = self.driver.get(net_bit)
            if not found:
                return "?"
            cell = self.cells[found[0]]
            pins = [pin for pin in CLOCK_PINS if pin in cell["connections"]]
            if cell["type"].startswith("$") or not pins:
                return self.name_of([net_bit]) or "?"
            net_bit = cell["connections"][pins[0]][0]
        return "?"


def read_design(path, root):
    with open(path) as handle:
        design = json.load(handle)
    files = [root / name for name in design["files"]]
    includes = [root / name for name in design.get("inc", [])]
    models = [root / "models" / "asap7_cells.sv"]
    models += [root / "models" / f"{macro}.sv" for macro in design.get("macros", [])]
    for file in files + models:
        if not file.is_file():
            raise CheckError(f"{file} does not exist")
    resets = [(entry["port"], 0 if entry.get("active", "low") == "low" else 1)
              for entry in [design["reset"]] + design.get("more_resets", []) if not entry.get("sync")]
    return design["top"], files, models, includes, resets


# ASYNCHRONOUSLY ASSERTED NETS
# The reset pins, and the output of every flop that one of them sets or clears asynchronously, repeated until no more
# are found. With scan mode held off, a synchroniser's output is one of them only when its last stage has an
# asynchronous pin.
def find_sources(netlist, reset_pins, top):
    sources = []
    for pin, level in reset_pins:
        if pin not in netlist.ports or netlist.ports[pin]["direction"] != "input":
            raise CheckError(f"reset pin {pin} is not an input of {top}")
        sources.extend((net_bit, level, f"{pin} (pin)") for net_bit in netlist.ports[pin]["bits"])

    found = True
    while found:
        found = False
        masks = {net_bit: 1 << position for position, (net_bit, _, _) in enumerate(sources)}
        known = set(masks)
        netlist.cones = {}
        for name, cell in netlist.cells.items():
            for bits, level, forced, outputs in netlist.async_pins(cell):
                mask = netlist.cone_of(bits, masks)
                for index, output_bit in enumerate(outputs):
                    if not mask or not isinstance(output_bit, int) or output_bit in known:
                        continue
                    value = None
                    for position, (source_bit, source_level, _) in enumerate(sources):
                        held = {**netlist.functional, source_bit: source_level}
                        if mask >> position & 1 and netlist.active(bits, level, held, {}) == 1:
                            value = forced[index] if index < len(forced) else forced[0]
                    owner = name if not cell["type"].startswith("$") else netlist.name_of(outputs)
                    label = f"{netlist.reset_name(output_bit)} ({owner})"
                    sources.append((output_bit, value, label))
                    known.add(output_bit)
                    found = True
    netlist.cones = {}
    return sources


def main():
    parser = argparse.ArgumentParser(description="Flops and clock gates that read an asynchronously asserted reset "
                                                 "as data and are not cleared by it.")
    parser.add_argument("--design", default="design.json", help="design description with top, files and resets")
    parser.add_argument("--root", default=".", help="folder that the design's file names are relative to")
    parser.add_argument("--work", help="folder for the yosys log and netlist (default: a temporary one)")
    args = parser.parse_args()
    sys.setrecursionlimit(50000)

    try:
        try:
            top, files, models, includes, reset_pins = read_design(args.design, Path(args.root))
        except (OSError, ValueError, KeyError) as error:
            raise CheckError(f"cannot read {args.design}: {error}")
        if args.work:
            Path(args.work).mkdir(parents=True, exist_ok=True)
            module, registers = run_yosys(top, files, models, includes, Path(args.work))
        else:
            with tempfile.TemporaryDirectory() as folder:
                module, registers = run_yosys(top, files, models, includes, Path(folder))
        netlist = Netlist(module, registers)

        synchronisers = sorted({name.rsplit(".", 1)[0] for name, cell in netlist.cells.items()
                                if not cell["type"].startswith("$") and netlist.in_synchroniser(cell)})
        if not synchronisers:
            raise CheckError(f"no reset synchroniser ({SYNCHRONISER_FILE}) in {top}")
        sources = find_sources(netlist, reset_pins, top)
        masks = {net_bit: 1 << position for position, (net_bit, _, _) in enumerate(sources)}
        pin_bits = {net_bit for pin, _ in reset_pins for net_bit in netlist.ports[pin]["bits"]}

        # ENDPOINTS
        # Every flop, kit cell and macro outside the synchronisers, through each of its data pins. A reset pin also
        # releases between edges, so a flop that reads one is listed even where the pin clears it.
        endpoints = set()
        opened_gates = set()
        counts = {"flops": 0, "clock gates": 0, "other cells": 0}
        for name, cell in netlist.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if (kind.startswith("$") and kind not in FLOP_DATA) or netlist.in_synchroniser(cell):
                continue
            if kind.startswith("$"):
                counts["flops"] += 1
                label = netlist.name_of(connections["Q"]) or name
                data_pins = [pin for pin in FLOP_DATA[kind] if pin in connections]
            else:
                directions = cell.get("port_directions")
                if not directions:
                    raise CheckError(f"no port directions for {name} ({kind})")
                if GATE_ENABLE in connections:
                    counts["clock gates"] += 1
                else:
                    counts["flops" if "D" in connections else "other cells"] += 1
                label = name
                asynchronous = set(KIT_ASYNC.get(kind, ("", {}))[1])
                data_pins = [pin for pin, direction in directions.items()
                             if direction == "input" and pin not in CLOCK_PINS and pin not in asynchronous]
            clock = next((connections[pin][0] for pin in CLOCK_PINS if pin in connections), None)
            for pin in data_pins:
                mask = netlist.cone_of(connections[pin], masks)
                for position, (source_bit, level, source_label) in enumerate(sources):
                    if not mask >> position & 1:
                        continue
                    at_edge = source_bit not in pin_bits and level is not None
                    if at_edge and netlist.cleared(name, {**netlist.functional, source_bit: level}):
                        if pin == GATE_ENABLE:
                            opened_gates.add(label)
                        continue
                    endpoints.add((label, pin, netlist.clock_of(clock), source_label))
        if counts["flops"] == 0:
            raise CheckError(f"no flops in {top}")
    except CheckError as error:
        print(f"FAIL reset-data: {error}")
        return 1

    print(f"reset-data: {top}, " + ", ".join(f"{count} {group}" for group, count in counts.items())
          + f", {len(synchronisers)} reset synchronisers ({', '.join(synchronisers)})")
    for label in dict.fromkeys(label for _, _, label in sources):
        print(f"  asynchronously asserted: {label}")
    print(f"  {len(opened_gates)} clock gates opened by a reset that clears every flop behind them")
    if endpoints:
        width = max(len("endpoint"), *(len(endpoint[0]) for endpoint in endpoints))
        print(f"{'endpoint':<{width}}  {'pin':<5}  {'clock':<8}  reset")
        for label, pin, clock, source_label in sorted(endpoints):
            print(f"{label:<{width}}  {pin:<5}  {clock:<8}  {source_label}")
        print(f"endpoints: {len({endpoint[0] for endpoint in endpoints})} ({len(endpoints)} pins and resets)")
        print("FAIL reset-data: flops or clock gates read an asynchronously asserted reset and are not cleared by it")
        return 1
    print("endpoints: 0")
    print("PASS reset-data: no flop or clock gate reads an asynchronously asserted reset without being cleared by it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
