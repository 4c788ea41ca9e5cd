#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

from layout_files import CheckError, Def, kit_lef, matches, read_text, tcl_list, tcl_settings, transform

# TARGETS
ASPECT = (1.8, 2.2)                       # die width over height, about 2:1
START_UTILISATION = 0.50
NORTH_ORDER = ["l2_*", "req_fetch_*", "rsp_fetch_*", "req_load0_*", "rsp_load0_*",
               "req_load1_*", "rsp_load1_*", "req_store_*", "rsp_store_*", "sb_*"]
RESERVED = "l2_*"                         # its width again stays free at the east end
WEST_ORDER = ["ahb_*", "clk", "fab_clk", "rst_n", "fab_rst_n", "scan_*"]   # north to south
CHAINS_MAX = 20
CHAIN_LENGTH_MAX = 500
ASYNCHRONOUS = {"rst_n", "fab_rst_n"}
TRACKS_PER_UM = 37.0                      # free vertical tracks on M3, M5 and M7 in a channel
EDGE_TOLERANCE = 0.5


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def item(self, ok, text):
        if ok:
            self.passes += 1
            print(f"ok   {text}")
        else:
            self.failures += 1
            print(f"FAIL {text}")
        return ok


def level(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found[1]) if found else 99


# NETLIST VIEW OF THE DEF
class Netlist:
    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        self.net_of = {}
        self.members = layout.nets
        for net, members in layout.nets.items():
            for inst, pin in members:
                self.net_of[(inst, pin)] = net
        for name, pin in layout.pins.items():
            self.net_of[("PIN", name)] = pin["net"]

    def master(self, inst):
        return self.lef.macros[self.layout.components[inst]["master"]]

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.layout.pins[pin]["direction"] == "INPUT" else "INPUT"
        return self.master(inst).pins.get(pin, {}).get("direction", "")

    def driver(self, net):
        for inst, pin in self.members.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None, None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.members.get(net, []) if self.direction(inst, pin) == "INPUT"]

    def is_register(self, inst):
        return inst != "PIN" and "CLK" in self.master(inst).pins and not self.master(inst).name.startswith("ICG")

    def is_repeater(self, inst):
        if inst == "PIN":
            return False
        master = self.master(inst)
        return "CLK" not in master.pins and len(master.inputs()) == 1 and len(master.outputs()) == 1

    def clock_root(self, inst, seen=None):
        seen = seen or set()
        net = self.net_of.get((inst, "CLK"))
        while net is not None and net not in seen:
            seen.add(net)
            source, pin = self.driver(net)
            if source is None:
                return None
            if source == "PIN":
                return pin
            master = self.master(source)
            if master.name.startswith("ICG"):
                net = self.net_of.get((source, "CLK"))
            elif self.is_repeater(source):
                net = self.net_of.get((source, master.inputs()[0]))
            else:
                return None
        return None

    def data_source(self, net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source, pin = self.driver(net)
            if source is None:
                return None, None
            if source == "PIN":
                return "port", pin
            if self.is_register(source):
                return "register", source
            if not self.is_repeater(source):
                return "logic", source
            net = self.net_of.get((source, self.master(source).inputs()[0]))
        return None, None

    def reach(self, net):
        """Loads behind a net through repeaters: pins of other cells and output ports."""
        found = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads(current):
                if self.is_repeater(inst):
                    todo.append(self.net_of.get((inst, self.master(inst).outputs()[0])))
                else:
                    found.append((inst, pin))
        return found


# OUTLINE AND UTILISATION
def check_outline(report, layout, lef, settings):
    x0, y0, x1, y1 = layout.die
    aspect = (x1 - x0) / (y1 - y0)
    report.item(ASPECT[0] <= aspect <= ASPECT[1],
                f"outline {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.2f} (target {ASPECT[0]} to {ASPECT[1]})")
    start = float(settings.get("start_utilisation", "nan"))
    report.item(abs(start - START_UTILISATION) < 1e-6,
                f"starting utilisation setting {start} (target {START_UTILISATION})")
    aspect_setting = float(settings.get("core_aspect", "nan"))
    report.item(ASPECT[0] <= aspect_setting <= ASPECT[1], f"core aspect setting {aspect_setting}")


# KEEP-OUTS
def macro_boxes(layout, lef):
    boxes = {}
    for name, component in layout.components.items():
        macro = lef.macros[component["master"]]
        if macro.kind != "BLOCK":
            continue
        if component["x"] is None:
            raise CheckError(f"macro {name} is not placed")
        boxes[name] = (component["x"], component["y"], component["x"] + macro.width, component["y"] + macro.height)
    return boxes


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_keepouts(report, layout, lef, settings, boxes, channels):
    halo = float(settings.get("macro_halo", "0"))
    report.item(halo > 0, f"macro halo setting {halo} um")
    intruders = []
    for name, component in layout.components.items():
        macro = lef.macros[component["master"]]
        if macro.kind == "BLOCK" or component["x"] is None:
            continue
        box = (component["x"], component["y"], component["x"] + macro.width, component["y"] + macro.height)
        for macro_name, macro_box in boxes.items():
            grown = (macro_box[0] - halo + 1e-3, macro_box[1] - halo + 1e-3, macro_box[2] + halo - 1e-3, macro_box[3] + halo - 1e-3)
            if overlap(box, grown):
                intruders.append(f"{name} at {macro_name}")
    report.item(not intruders, f"no cell within {halo} um of a macro" + (f": {intruders[:3]}" if intruders else ""))
    for low, high, top in channels:
        covered = any(blockage["kind"] == "PLACEMENT" and blockage["rect"][0] <= low + 1e-3 and blockage["rect"][2] >= high - 1e-3
                      and blockage["rect"][3] > top for blockage in layout.blockages)
        report.item(covered, f"placement blockage over the channel {low:.2f} to {high:.2f} um and its mouth")


# PINS
def pin_centre(pin):
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    return (x0 + x1) / 2, (y0 + y1) / 2, layer


def check_pins(report, layout, settings, top_layer, l2_east=False):
    x0, y0, x1, y1 = layout.die
    north, west, elsewhere, unplaced = [], [], [], []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            unplaced.append(name)
            continue
        x, y, layer = pin_centre(pin)
        if level(layer) > level(top_layer):
            elsewhere.append(f"{name} on {layer}")
        elif abs(max(shape[4] for shape in pin["shapes"]) - y1) < EDGE_TOLERANCE:
            north.append((x, name))
        elif abs(min(shape[1] for shape in pin["shapes"]) - x0) < EDGE_TOLERANCE:
            west.append((y, name))
        else:
            elsewhere.append(name)
    report.item(not unplaced, "every port has a pin" + (f": {unplaced[:3]}" if unplaced else ""))
    report.item(not elsewhere, "pins only on the north and west edges, at or under " + top_layer
                + (f": {elsewhere[:3]}" if elsewhere else ""))

    def order(pins, groups, edge):
        labels = []
        for position, name in sorted(pins):
            group = next((pattern for pattern in groups if matches(name, pattern)), None)
            labels.append(group)
        runs = [label for index, label in enumerate(labels) if index == 0 or labels[index - 1] != label]
        ok = runs == groups
        report.item(ok, f"{edge} edge order {' '.join(str(run) for run in runs) if not ok else ' '.join(groups)}")
        return ok

    reserved = [x for x, name in north if matches(name, RESERVED)]
    if l2_east:
        # B0: the L2 group has taken the reserved slots at the east end.
        order(north, NORTH_ORDER[1:] + [RESERVED], "north")
        others = [x for x, name in north if not matches(name, RESERVED)]
        report.item(bool(reserved) and bool(others) and min(reserved) > max(others),
                    "L2 group east of every other north pin")
    else:
        order(north, NORTH_ORDER, "north")
    order([(-y, name) for y, name in west], WEST_ORDER, "west")
    last = max(x for x, name in north) if north else x1
    if reserved and len(north) > 1 and not l2_east:
        pitch = (last - min(x for x, name in north)) / (len(north) - 1)
        needed = (max(reserved) - min(reserved)) + pitch
        free = x1 - last
        report.item(free >= needed - 1e-3, f"east end free over {free:.2f} um for the L2 group's {needed:.2f} um")
    report.item(tcl_list(settings.get("north_groups", "")) == NORTH_ORDER, "north groups setting in the target order")
    report.item(tcl_list(settings.get("west_groups", "")) == WEST_ORDER, "west groups setting in the target order")
    return north


# MACROS
def pin_side(layout, lef, name):
    """The edge that a macro's signal pins face and whether rd_out comes out at the north end."""
    component = layout.components[name]
    macro = lef.macros[component["master"]]
    xs, read_ys = [], []
    for pin_name, pin in macro.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, *rect in pin["rects"]:
            box = transform(rect, component["x"], component["y"], component["orient"], macro.width, macro.height)
            xs.append((box[0] + box[2]) / 2)
            if pin_name.startswith("rd_out"):
                read_ys.append((box[1] + box[3]) / 2)
    centre_x = component["x"] + macro.width / 2
    centre_y = component["y"] + macro.height / 2
    side = "west" if sum(xs) / len(xs) < centre_x else "east"
    return side, bool(read_ys) and min(read_ys) > centre_y, len(xs)


def check_macros(report, layout, lef, settings, north, boxes):
    core = layout.core(lef)
    way_pattern = settings.get("way_pattern", "*way*")
    way_master = settings.get("way_master", "fakeram_256x64")
    ways = sorted((box[0], name) for name, box in boxes.items()
                  if layout.components[name]["master"] == way_master and matches(name, way_pattern))
    report.item(len(ways) == 4, f"{len(ways)} unified-TLB ways found (4)")
    south = [name for name, box in boxes.items() if abs(box[1] - core[1]) > EDGE_TOLERANCE]
    report.item(not south, "macros in one row on the south edge of the core" + (f": {south}" if south else ""))
    sides = {name: pin_side(layout, lef, name) for name in boxes}
    wrong = [name for name, (side, read_north, count) in sides.items() if not read_north]
    report.item(not wrong, "read data at the north end of every macro" + (f": {wrong}" if wrong else ""))

    row = sorted((box[0], name) for name, box in boxes.items())
    channels = []
    for index, (x, name) in enumerate(row):
        side, read_north, count = sides[name]
        if side == "east":
            neighbour = row[index + 1][1] if index + 1 < len(row) else None
            low = boxes[name][2]
            high = boxes[neighbour][0] if neighbour else core[2]
        else:
            neighbour = row[index - 1][1] if index > 0 else None
            low = boxes[neighbour][2] if neighbour else core[0]
            high = boxes[name][0]
        facing = neighbour is not None and sides[neighbour][0] == ("west" if side == "east" else "east")
        wires = count + (sides[neighbour][2] if facing else 0)
        needed = wires / TRACKS_PER_UM
        report.item(high - low >= needed - 1e-3,
                    f"{name} pins face {side} onto {high - low:.2f} um of channel (needs {needed:.2f} for {wires} pins)")
        if facing and side == "east":
            channels.append((low, high, max(boxes[name][3], boxes[neighbour][3])))
    if len(ways) == 4:
        names = [name for x, name in ways]
        paired = all(sides[names[pair]][0] == "east" and sides[names[pair + 1]][0] == "west"
                     and boxes[names[pair + 1]][0] > boxes[names[pair]][2] for pair in (0, 2))
        report.item(paired, "ways mirrored in two pairs, each facing its own channel")
        centre = (boxes[names[0]][0] + boxes[names[3]][2]) / 2
        load0 = [x for x, name in north if matches(name, "rsp_load0_*")]
        load1 = [x for x, name in north if matches(name, "req_load1_*")]
        if load0 and load1:
            middle = (max(load0) + min(load1)) / 2
            width = layout.die[2] - layout.die[0]
            report.item(abs(centre - middle) <= 0.1 * width,
                        f"ways centred at {centre:.1f} um under the load0 and load1 pins at {middle:.1f} um")
        others = [name for name in boxes if name not in names]
        west_of = [name for name in others if layout.components[name]["master"] == settings.get("pdc_master", "fakeram7_64x28")]
        east_of = [name for name in others if name not in west_of]
        report.item(all(boxes[name][2] <= boxes[names[0]][0] for name in west_of), "page-directory macros west of the ways")
        report.item(all(boxes[name][0] >= boxes[names[3]][2] for name in east_of), "descriptor cache macros east of the ways")
    return channels


# SCAN
def check_scan(report, layout, lef, settings):
    netlist = Netlist(layout, lef)
    report.item(int(settings.get("scan_chain_count", "0")) <= CHAINS_MAX, f"chain count setting at most {CHAINS_MAX}")
    report.item(int(settings.get("scan_chain_max", "0")) <= CHAIN_LENGTH_MAX, f"chain length setting at most {CHAIN_LENGTH_MAX}")
    # An unused spare flop (release 1.4: named spare_*, with no net on its output) holds no state of the design and
    # is left out of the chains, so that a base changes no chain; it is counted apart. A spare flop that a change uses
    # is a register like any other and must be in a chain.
    spares = {name for name in layout.components if name.startswith("spare_") and netlist.is_register(name)
              and netlist.net_of.get((name, "QN")) is None and netlist.net_of.get((name, "Q")) is None}
    registers = [name for name in layout.components if netlist.is_register(name) and name not in spares]
    if spares:
        print(f"note {len(spares)} unused spare flops set aside")
    scan = [name for name in registers if netlist.master(name).name.startswith("SDF")]
    plain = [name for name in registers if name not in scan and not netlist.master(name).name.startswith("DFFASR")]
    report.item(not plain, f"{len(scan)} scan flops, no plain flop left" + (f": {plain[:3]}" if plain else ""))
    enable = [name for name in scan if netlist.data_source(netlist.net_of.get((name, "SE"))) != ("port", "scan_en")]
    report.item(not enable, "every scan enable on scan_en" + (f": {enable[:3]}" if enable else ""))

    domain = {name: netlist.clock_root(name) for name in registers}
    # A synchroniser's first stage takes another clock or an asynchronous input
    # and feeds one register alone, its scan successor or scan output aside.
    first_stages = set()
    for name in registers:
        kind, source = netlist.data_source(netlist.net_of.get((name, "D")))
        if not ((kind == "port" and source in ASYNCHRONOUS) or (kind == "register" and domain.get(source) != domain[name])):
            continue
        loads = [(inst, pin) for inst, pin in netlist.reach(netlist.net_of.get((name, "QN")))
                 if pin != "SI" and not (inst == "PIN" and pin.startswith("scan_out"))]
        if len(loads) == 1 and loads[0][1] == "D" and netlist.is_register(loads[0][0]):
            first_stages.add(name)

    chained = {}
    index = 0
    chains = 0
    while f"scan_in[{index}]" in layout.pins:
        port = f"scan_in[{index}]"
        chain = []
        net = netlist.net_of.get(("PIN", port))
        ended = False
        while net is not None:
            reached = netlist.reach(net)
            inputs = [inst for inst, pin in reached if pin == "SI"]
            outputs = [pin for inst, pin in reached if inst == "PIN"]
            if len(inputs) > 1:
                report.item(False, f"chain {index} forks after {len(chain)} flops")
                break
            if not inputs:
                ended = f"scan_out[{index}]" in outputs
                break
            if inputs[0] in chained or inputs[0] in chain:
                report.item(False, f"chain {index} meets {inputs[0]} twice")
                break
            chain.append(inputs[0])
            net = netlist.net_of.get((inputs[0], "QN"))
        for name in chain:
            chained[name] = index
        if chain:
            chains += 1
            domains = {domain.get(name) for name in chain}
            report.item(ended, f"chain {index} ends on scan_out[{index}]")
            report.item(len(chain) <= CHAIN_LENGTH_MAX, f"chain {index} has {len(chain)} flops (at most {CHAIN_LENGTH_MAX})")
            report.item(len(domains) == 1 and None not in domains, f"chain {index} on one clock: {sorted(map(str, domains))}")
            report.item(chain[-1] not in first_stages, f"chain {index} end {chain[-1]} is no synchroniser first stage")
        index += 1
    report.item(0 < chains <= CHAINS_MAX, f"{chains} chains (at most {CHAINS_MAX})")
    loose = [name for name in scan if name not in chained]
    report.item(not loose, f"every scan flop in a chain" + (f": {len(loose)} are not, such as {loose[0]}" if loose else ""))


# LAYERS
def check_layers(report, layout, settings, limits):
    routing = limits.get("routing", {})
    top = routing.get("top_layer", "M7")
    supply = routing.get("top_supply_layer", top)
    report.item(settings.get("top_layer") == top, f"top layer setting {settings.get('top_layer')} ({top})")
    for name in ("signal_layers", "clock_layers"):
        value = settings.get(name, "")
        ends = value.split("-")
        report.item(len(ends) == 2 and level(ends[1]) <= level(top) and level(ends[0]) >= 1, f"{name} setting {value} within M1-{top}")
    above = [name for name in settings if re.fullmatch(r"(macro_)?strap_m(\d+)", name)
             and int(re.fullmatch(r"(macro_)?strap_m(\d+)", name)[2]) > level(supply)]
    report.item(not above, f"no straps set above {supply}" + (f": {above}" if above else ""))
    used = layout.wire_layers | layout.special_layers | layout.via_layers
    high = sorted(layer for layer in used if level(layer) > level(top))
    report.item(not high, f"nothing drawn above {top}" + (f": {high}" if high else ""))
    for net in ("VDD", "VSS"):
        layers = {shape[0] for pin in layout.pins.values() if pin["net"] == net for shape in pin["shapes"]}
        report.item(supply in layers and all(level(layer) <= level(supply) for layer in layers),
                    f"{net} pins on {supply}: {sorted(layers)}")


def main():
    parser = argparse.ArgumentParser(description="A placed DEF and the flow's settings against the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/minuet_mmu.limits.toml")
    parser.add_argument("--platform")
    parser.add_argument("--l2-east", action="store_true", help="B0: the L2 group at the east end of the north edge")
    args = parser.parse_args()
    report = Report()
    try:
        settings = tcl_settings(args.settings)
        limits = tomllib.loads(read_text(args.limits))
        layout = Def(args.def_file)
        lef = kit_lef({component["master"] for component in layout.components.values()}, args.platform)
        boxes = macro_boxes(layout, lef)
        check_outline(report, layout, lef, settings)
        north = check_pins(report, layout, settings, limits.get("routing", {}).get("top_layer", "M7"), args.l2_east)
        channels = check_macros(report, layout, lef, settings, north, boxes)
        check_keepouts(report, layout, lef, settings, boxes, channels)
        check_scan(report, layout, lef, settings)
        check_layers(report, layout, settings, limits)
    except (CheckError, KeyError, ValueError, IndexError, ZeroDivisionError) as error:
        print(f"FAIL floorplan: cannot judge {args.def_file}: {type(error).__name__} {error}")
        return 1
    print(f"floorplan: {report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
