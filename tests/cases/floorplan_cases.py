#!/usr/bin/env python3
import copy
import os

FOLDER = os.path.dirname(os.path.abspath(__file__))
DBU = 1000
DIE = (200.0, 100.0)
CORE = 1.08
ROW_HEIGHT = 0.27
SITE = 0.054
NORTH = [["l2_req_valid", "l2_req_addr[2]", "l2_rsp_valid", "l2_rsp_data[0]"],
         ["req_fetch_valid", "req_fetch_ready"], ["rsp_fetch_valid", "rsp_fetch_paddr[0]"],
         ["req_load0_valid", "req_load0_ready"], ["rsp_load0_valid", "rsp_load0_paddr[0]"],
         ["req_load1_valid", "req_load1_ready"], ["rsp_load1_valid", "rsp_load1_paddr[0]"],
         ["req_store_valid", "req_store_ready"], ["rsp_store_valid", "rsp_store_paddr[0]"],
         ["sb_cmd_valid", "sb_rsp_valid"]]
WEST = ["ahb_hsel", "ahb_hrdata[0]", "clk", "fab_clk", "rst_n", "fab_rst_n", "scan_en",
        "scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"]
OUTPUTS = {"l2_req_valid", "l2_req_addr[2]", "req_fetch_ready", "rsp_fetch_valid", "rsp_fetch_paddr[0]",
           "req_load0_ready", "rsp_load0_valid", "rsp_load0_paddr[0]", "req_load1_ready", "rsp_load1_valid",
           "rsp_load1_paddr[0]", "req_store_ready", "rsp_store_valid", "rsp_store_paddr[0]", "sb_rsp_valid",
           "ahb_hrdata[0]", "scan_out[0]", "scan_out[1]"}
MACROS = {"fakeram_256x64": (16.72, 42.0), "fakeram7_256x32": (8.36, 42.0), "fakeram7_64x28": (14.63, 6.0)}


def good():
    design = {"pins": {}, "components": {}, "nets": {}, "special": ["M5", "M6", "M7"]}
    slots = sum(len(group) for group in NORTH) + len(NORTH[0])
    pitch = (DIE[0] - 4.0) / (slots - 1)
    slot = 0
    for group in NORTH:
        for name in group:
            design["pins"][name] = ("M5", 2.0 + slot * pitch, DIE[1])
            slot += 1
    for index, name in enumerate(WEST):
        design["pins"][name] = ("M4", 0.0, DIE[1] - 2.0 - index * 8.0)

    # macro row as the flow lays it out
    load_middle = (design["pins"]["rsp_load0_paddr[0]"][1] + design["pins"]["req_load1_valid"][1]) / 2
    row = [("u_pdc0.u_macro", "fakeram7_64x28", "S", 0.0), ("u_pdc1.u_macro", "fakeram7_64x28", "FS", 8.0)]
    ways = [("u_way0.u_macro", "S", 0.0), ("u_way1.u_macro", "FS", 12.0), ("u_way2.u_macro", "S", 0.0),
            ("u_way3.u_macro", "FS", 12.0)]
    x = CORE
    channels = []
    for name, master, orient, gap in row:
        x += gap
        design["components"][name] = (master, x, CORE, orient, "FIXED")
        if gap:
            channels.append((x - gap, x, 6.0))
        x += MACROS[master][0]
    x = load_middle - (4 * 16.72 + 24.0) / 2
    for name, orient, gap in ways:
        x += gap
        design["components"][name] = ("fakeram_256x64", x, CORE, orient, "FIXED")
        if gap:
            channels.append((x - gap, x, 42.0))
        x += 16.72
    x += 10.0
    design["components"]["u_desc_tag.u_macro"] = ("fakeram7_256x32", x, CORE, "S", "FIXED")
    x += 8.36 + 10.0
    channels.append((x - 10.0, x, 42.0))
    design["components"]["u_desc_data.u_macro"] = ("fakeram_256x64", x, CORE, "FS", "FIXED")
    design["blockages"] = [(low, CORE, high, CORE + height + 5.4) for low, high, height in channels]

    # registers, a clock gate and a synchroniser
    core_flops = [f"core_q[{index}]" for index in range(6)]
    for index, name in enumerate(core_flops):
        design["components"][name] = ("SDFHx1_ASAP7_75t_R", 20.0 + 3.0 * index, 60.0, "N", "PLACED")
    for index, name in enumerate(["fab_q[0]", "fab_q[1]"]):
        design["components"][name] = ("SDFHx1_ASAP7_75t_R", 5.0, 60.0 + 3.0 * index, "N", "PLACED")
    design["components"]["u_sync.stage1"] = ("SDFHx1_ASAP7_75t_R", 10.0, 70.0, "N", "PLACED")
    design["components"]["u_sync.stage2"] = ("SDFHx1_ASAP7_75t_R", 12.0, 70.0, "N", "PLACED")
    design["components"]["u_rst.stage1"] = ("DFFASRHQNx1_ASAP7_75t_R", 5.0, 80.0, "N", "PLACED")
    design["components"]["u_gate.u_icg"] = ("ICGx1_ASAP7_75t_R", 30.0, 65.0, "N", "PLACED")
    design["components"]["u_cross.held_q"] = ("SDFHx1_ASAP7_75t_R", 14.0, 70.0, "N", "PLACED")
    design["components"]["u_cross.gate"] = ("AND2x2_ASAP7_75t_R", 16.0, 70.0, "N", "PLACED")
    design["components"]["enable_buffer"] = ("BUFx4_ASAP7_75t_R", 8.0, 75.0, "N", "PLACED")
    # held handshake data from the fabric clock ends the first chain
    design["chains"] = [core_flops[:3] + ["u_sync.stage1", "u_sync.stage2"] + core_flops[3:] + ["u_cross.held_q"],
                        ["fab_q[0]", "fab_q[1]"]]
    return design


def nets(design):
    """Clock, enable, data and scan nets of a design."""
    result = {}
    flops = [name for name, item in design["components"].items() if item[0].startswith("SDF")]
    fabric = [name for name in flops if name.startswith("fab_q")]
    core = [name for name in flops if name not in fabric]
    gated = [name for name in core if name in ("core_q[3]", "core_q[4]", "core_q[5]", "u_cross.held_q")]
    result["clk"] = [("PIN", "clk"), ("u_gate.u_icg", "CLK")] + [(name, "CLK") for name in core if name not in gated]
    result["gated_clk"] = [("u_gate.u_icg", "GCLK")] + [(name, "CLK") for name in gated]
    result["fab_clk"] = [("PIN", "fab_clk"), ("u_rst.stage1", "CLK")] + [(name, "CLK") for name in fabric]
    result["scan_en"] = [("PIN", "scan_en"), ("enable_buffer", "A"), ("u_gate.u_icg", "SE")]
    result["scan_en_buffered"] = [("enable_buffer", "Y")] + [(name, "SE") for name in flops]
    result["ahb_hsel"] = [("PIN", "ahb_hsel"), ("fab_q[0]", "D"), ("u_gate.u_icg", "ENA")]
    result["fab_rst_n"] = [("PIN", "fab_rst_n"), ("u_rst.stage1", "SETN")]
    result["l2_rsp_valid"] = [("PIN", "l2_rsp_valid"), ("core_q[0]", "D")]
    functional = {"fab_q[0]": ["fab_q[1]", "u_cross.held_q"], "fab_q[1]": ["u_sync.stage1"],
                  "u_sync.stage1": ["u_sync.stage2"], "u_sync.stage2": ["core_q[1]"],
                  "core_q[2]": ["core_q[3]"], "core_q[3]": ["core_q[4]"], "core_q[4]": ["core_q[5]"]}
    outputs = {name: [] for name in flops}
    for name, loads in functional.items():
        outputs[name] += [(load, "D") for load in loads]
    for index, chain in enumerate(design["chains"]):
        result[f"scan_in[{index}]"] = [("PIN", f"scan_in[{index}]"), (chain[0], "SI")]
        for before, after in zip(chain, chain[1:]):
            outputs[before].append((after, "SI"))
        outputs[chain[-1]].append(("PIN", f"scan_out[{index}]"))
    outputs["core_q[0]"].append(("u_cross.gate", "A"))
    outputs["u_cross.held_q"].append(("u_cross.gate", "B"))
    result["gate_y"] = [("u_cross.gate", "Y"), ("core_q[2]", "D")]
    for name, loads in outputs.items():
        result[f"{name}_q"] = [(name, "QN")] + loads
    return result


def write(design, path):
    lines = ["# Generated by tests/cases/floorplan_cases.py; edit that script, not this file.", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN minuet_mmu ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {int(DIE[0] * DBU)} {int(DIE[1] * DBU)} ) ;"]
    rows = int((DIE[1] - 2 * CORE) / ROW_HEIGHT)
    sites = int((DIE[0] - 2 * CORE) / SITE)
    for index in range(rows):
        orient = "FS" if index % 2 else "N"
        lines.append(f"ROW ROW_{index} asap7sc7p5t {int(CORE * DBU)} {int(round((CORE + index * ROW_HEIGHT) * DBU))} {orient} "
                     f"DO {sites} BY 1 STEP {int(SITE * DBU)} 0 ;")
    lines.append(f"COMPONENTS {len(design['components'])} ;")
    for name, (master, x, y, orient, status) in design["components"].items():
        lines.append(f"    - {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {master} + {status} "
                     f"( {int(round(x * DBU))} {int(round(y * DBU))} ) {orient} ;")
    lines.append("END COMPONENTS")
    pins = dict(design["pins"])
    lines.append(f"PINS {len(pins) + 2} ;")
    for name, (layer, x, y) in pins.items():
        direction = "OUTPUT" if name in OUTPUTS else "INPUT"
        if layer == "M5":
            shape, centre = "( -12 -96 ) ( 12 96 )", (x, y - 0.096)
        elif layer == "M4":
            shape, centre = "( -96 -12 ) ( 96 12 )", (x + 0.096, y)
        else:
            shape, centre = "( -12 -96 ) ( 12 96 )", (x, y)
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n      + PORT\n"
                     f"        + LAYER {layer} {shape}\n        + FIXED ( {int(round(centre[0] * DBU))} {int(round(centre[1] * DBU))} ) N ;")
    for net in ("VDD", "VSS"):
        x = 20.0 if net == "VDD" else 22.0
        lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {'POWER' if net == 'VDD' else 'GROUND'}\n"
                     f"      + PORT\n        + LAYER M7 ( -272 -48000 ) ( 272 48000 )\n"
                     f"        + FIXED ( {int(x * DBU)} 50000 ) N ;")
    lines.append("END PINS")
    lines.append(f"BLOCKAGES {len(design['blockages'])} ;")
    for x0, y0, x1, y1 in design["blockages"]:
        lines.append(f"    - PLACEMENT + SOFT RECT ( {int(round(x0 * DBU))} {int(round(y0 * DBU))} ) "
                     f"( {int(round(x1 * DBU))} {int(round(y1 * DBU))} ) ;")
    lines.append("END BLOCKAGES")
    lines.append("SPECIALNETS 2 ;")
    for net in ("VDD", "VSS"):
        x = 20000 if net == "VDD" else 22000
        shapes = [f"      + ROUTED M7 544 + SHAPE STRIPE ( {x} 2000 ) ( {x} 98000 )"]
        for layer in design["special"]:
            if layer != "M7":
                shapes.append(f"      NEW {layer} 120 + SHAPE STRIPE ( {x + 2000} 2000 ) ( {x + 2000} 98000 )")
        lines.append(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}\n" + "\n".join(shapes) + " ;")
    lines.append("END SPECIALNETS")
    all_nets = nets(design)
    lines.append(f"NETS {len(all_nets)} ;")
    for name, members in all_nets.items():
        text = " ".join(f"( PIN {pin} )" if inst == "PIN" else
                        f"( {inst.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {pin} )" for inst, pin in members)
        lines.append(f"    - {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {text} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    # one good placement, and one fault in each of the others
    base = good()
    write(base, os.path.join(FOLDER, "floorplan_good.def"))

    case = copy.deepcopy(base)
    first, second = case["pins"]["rsp_fetch_valid"], case["pins"]["req_load0_valid"]
    case["pins"]["rsp_fetch_valid"], case["pins"]["req_load0_valid"] = second, first
    write(case, os.path.join(FOLDER, "floorplan_pin_order.def"))

    case = copy.deepcopy(base)
    case["pins"]["ahb_hrdata[0]"] = ("M4", DIE[0] - 0.192, 40.0)
    write(case, os.path.join(FOLDER, "floorplan_east_pin.def"))

    case = copy.deepcopy(base)
    master, x, y, orient, status = case["components"]["u_way1.u_macro"]
    case["components"]["u_way1.u_macro"] = (master, x, y, "N", status)
    write(case, os.path.join(FOLDER, "floorplan_way_orient.def"))

    case = copy.deepcopy(base)
    master, x, y, orient, status = case["components"]["u_way0.u_macro"]
    case["components"]["repair_buffer"] = ("BUFx2_ASAP7_75t_R", x + 16.72 + 0.3, 20.0, "N", "PLACED")
    write(case, os.path.join(FOLDER, "floorplan_keepout.def"))

    case = copy.deepcopy(base)
    chain = case["chains"][0]
    chain.remove("u_sync.stage1")
    chain.append("u_sync.stage1")
    write(case, os.path.join(FOLDER, "floorplan_chain_end.def"))

    case = copy.deepcopy(base)
    case["chains"][0].remove("core_q[5]")
    case["chains"][1].append("core_q[5]")
    write(case, os.path.join(FOLDER, "floorplan_chain_domain.def"))

    case = copy.deepcopy(base)
    extra = [f"core_q[{index}]" for index in range(6, 6 + 500)]
    for index, name in enumerate(extra):
        case["components"][name] = ("SDFHx1_ASAP7_75t_R", 40.0 + 1.4 * (index % 100), 50.0 + 0.27 * (index // 100), "N", "PLACED")
    case["chains"][0] += extra
    write(case, os.path.join(FOLDER, "floorplan_chain_long.def"))

    case = copy.deepcopy(base)
    case["special"].append("M8")
    write(case, os.path.join(FOLDER, "floorplan_m8.def"))


if __name__ == "__main__":
    main()
