#!/usr/bin/env python3
"""Port timing of the Liberty models: the early clock arcs widened, and the slacks read beside sign-off's."""
import argparse
import hashlib
import json
import os
import re
import sys

GROUPS = ["req_", "rsp_", "l2_", "sb_", "ahb_"]
# Sign-off writes its figures in ns to six places, the timer here in ps to two.
AGREEMENT_PS = 0.1
FAULTS_SHOWN = 20


class Fault(Exception):
    pass


def number(text):
    return None if text in ("untimed", "-") else float(text)


def read_session(path):
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    references, ports, arrivals = {}, {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in ("reference", "signoff_reference"):
            references[(fields[0], fields[1])] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] == "port":
            name, direction, clock, setup, hold, reset = fields[1:]
            ports[name] = (direction, clock, number(setup), number(hold), number(reset))
        elif fields[0] == "arrival":
            arrivals[fields[1]] = float(fields[2])
    if not references or not ports:
        raise Fault(f"{path} holds no references or no ports")
    return references, ports, arrivals


# WIDENING
# The model is written with its clock pins driven ideally, so the first net of each tree is inside every arc. In the
# core a driver also sees that net's whole capacitance at the pin, which puts the model's clock a few ps after the
# block's. The early clock-to-output arcs are lowered and the setup checks raised by the clock driver's whole delay
# into the pin, and each hold check raised by its own input's driver delay, so that the model never reads the clock
# later, or an input earlier, than the block does.
def widen(text, clock_delay, arrivals):
    counts = {"early arcs": 0, "setup checks": 0, "hold checks": 0}
    input_delay = {}
    lines = text.split("\n")
    out = []
    pin = None
    at = 0
    while at < len(lines):
        found = re.match(r'\s*pin\("(.+)"\)\s*\{', lines[at])
        if found:
            pin = found.group(1)
        if not re.match(r"\s*timing\(\)\s*\{", lines[at]):
            out.append(lines[at])
            at += 1
            continue

        group = []
        depth = 0
        while True:
            group.append(lines[at])
            depth += lines[at].count("{") - lines[at].count("}")
            at += 1
            if depth == 0:
                break
        body = "\n".join(group)
        related = re.search(r'related_pin\s*:\s*"(\w+)"', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        clock = related.group(1) if related else None
        tables, shift = (), 0.0
        if clock in clock_delay and kind:
            # The layout tool writes the early times of an arc into the group that has an sdf_cond.
            if kind.group(1) == "rising_edge" and "sdf_cond" in body:
                tables, shift, key = ("cell_rise", "cell_fall"), -clock_delay[clock], "early arcs"
            elif kind.group(1) == "setup_rising":
                tables, shift, key = ("rise_constraint", "fall_constraint"), clock_delay[clock], "setup checks"
            elif kind.group(1) == "hold_rising":
                # Every minimum input delay is 0, so an input's early arrival behind its clock's is its driver's delay.
                if pin not in arrivals:
                    raise Fault(f"no arrival at pin {pin}")
                # An input whose driver is faster than its clock's (scan_in[18] of A0 1.5, by 0.32 ps) keeps the
                # model's own check, which is never lowered; the port table then holds the model to sign-off.
                input_delay[pin] = max(0.0, arrivals[pin] - clock_delay[clock])
                tables, shift, key = ("rise_constraint", "fall_constraint"), input_delay[pin], "hold checks"
        if tables:
            counts[key] += 1
            inside = False
            for index, line in enumerate(group):
                header = re.match(r"\s*(\w+)\(", line)
                if header and header.group(1) in tables:
                    inside = True
                elif inside and line.strip() == "}":
                    inside = False
                elif inside and '"' in line:
                    group[index] = re.sub(r'"([^"]*)"', lambda values: '"' + ",".join(
                        f"{float(value) + shift:.2f}" for value in values.group(1).split(",")) + '"', line)
        out.extend(group)
    return "\n".join(out), counts, input_delay


def widen_model(model, session):
    references, _, arrivals = read_session(session)
    clock_delay = {}
    for _, clock in references:
        if clock not in arrivals:
            raise Fault(f"{session} gives no arrival at the clock pin {clock}")
        clock_delay[clock] = arrivals[clock]

    text = open(model).read()
    comment = re.search(r'^(\s*)comment\s*:\s*"(.*)"\s*;', text, re.M)
    if comment is None or comment.group(2):
        raise Fault(f"{model} needs an empty library comment, so that it is widened once")
    note = "early clock arcs and checks widened by the drivers of the SDC view: " + ", ".join(
        f"{clock} {delay:.2f} ps" for clock, delay in sorted(clock_delay.items()))
    text = text[:comment.start()] + f'{comment.group(1)}comment : "{note}";' + text[comment.end():]

    text, counts, input_delay = widen(text, clock_delay, arrivals)
    if not all(counts.values()):
        raise Fault(f"{model}: found {counts}, none may be 0")
    with open(model, "w") as handle:
        handle.write(text)
    spread = sorted(input_delay.values())
    print(f"views: {model}: {note}; " + ", ".join(f"{count} {key}" for key, count in counts.items())
          + f"; hold checks by {spread[0]:.2f} to {spread[-1]:.2f} ps")


# TABLE
def signoff_figures(run, corner):
    path = os.path.join(run, "timing", "func", corner, "sta.tsv")
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    slacks, references = {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[3] == "1":
            key = (fields[1], fields[5])
            slacks[key] = min(float(fields[4]) * 1000, slacks.get(key, float("inf")))
        elif fields[0] == "reference":
            references[fields[1]] = (fields[2], float(fields[3]) * 1000)
    return slacks, references


def check_layout(run, layout):
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        raise Fault(f"{report} is missing")
    recorded = json.load(open(report)).get("inputs", {}).get(os.path.normpath(layout))
    digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
    if recorded != digest:
        raise Fault(f"sign-off run {run} did not time {layout} as it is now")
    return digest


def group_of(name):
    return next((prefix for prefix in GROUPS if name.startswith(prefix)), None)


def corner_table(folder, run, corner, faults):
    lines = []
    block_references, block, _ = read_session(os.path.join(folder, f"views_ports_{corner}_block.tsv"))
    model_references, model, _ = read_session(os.path.join(folder, f"views_ports_{corner}_model.tsv"))
    slacks, signoff_references = signoff_figures(run, corner)

    # Sign-off counts the budgets from its reference register, which the open timer takes at its late arrival for
    # setup and its early arrival for hold. The block's own helper may pick a neighbour of that register, whose spread
    # differs, so its figures are moved to sign-off's register first. The model counts from its clock pin.
    moves, offsets = {}, {}
    for clock, (signoff_pin, signoff_middle) in sorted(signoff_references.items()):
        found = [block_references.get(("signoff_reference", clock)), block_references.get(("reference", clock)),
                 model_references.get(("reference", clock))]
        if None in found:
            raise Fault(f"{corner}: the sessions lack a reference of {clock}")
        (_, early, late), (own_pin, own_early, own_late), (model_pin, model_early, model_late) = found
        if abs((early + late) / 2 - signoff_middle) > AGREEMENT_PS:
            faults.append(f"{corner} {clock}: the block times {signoff_pin} at {(early + late) / 2:.2f} ps, "
                          f"sign-off at {signoff_middle:.2f} ps")
        moves[clock] = (early - own_early, late - own_late)
        offsets[clock] = (early - model_early, late - model_late)
        lines.append(f"  {clock}: sign-off's reference register {signoff_pin}, clocked at {early:.1f} (early) and "
                     f"{late:.1f} ps (late); the model's clock pin at {model_early:.1f} and {model_late:.1f} ps; "
                     f"offsets {offsets[clock][0]:.1f} (hold) and {offsets[clock][1]:.1f} ps (setup). The block's "
                     f"own helper took {own_pin}, {own_early - early:+.2f} and {own_late - late:+.2f} ps off it.")

    def moved(table, name, shifts):
        direction, clock, setup, hold, reset = table[name]
        if clock == "-" or (setup is None and hold is None):
            return {"setup": reset, "hold": hold}
        if clock not in shifts:
            raise Fault(f"{corner} {name}: no reference for clock {clock}")
        hold_shift, setup_shift = shifts[clock]
        sign = 1 if direction == "input" else -1
        figures = {"setup": None if setup is None else setup - sign * setup_shift,
                   "hold": None if hold is None else hold + sign * hold_shift}
        if reset is not None:
            figures["setup"] = reset if figures["setup"] is None else min(figures["setup"], reset)
        return figures

    # The block stands for sign-off at the inputs, whose slacks sign-off records only at the registers, once it
    # gives sign-off's figure at every output.
    compared, largest = 0, 0.0
    for name, entry in block.items():
        if entry[0] != "output":
            continue
        figures = moved(block, name, moves)
        for check, side in (("setup", "max"), ("hold", "min")):
            recorded = slacks.get((side, name))
            if (figures[check] is None) != (recorded is None):
                faults.append(f"{corner} {name} {check}: block {figures[check]}, sign-off {recorded}")
            elif recorded is not None:
                compared += 1
                largest = max(largest, abs(figures[check] - recorded))
                if abs(figures[check] - recorded) > AGREEMENT_PS:
                    faults.append(f"{corner} {name} {check}: block {figures[check]:.2f} ps, sign-off {recorded:.2f} ps")
    lines.append(f"  The block equals sign-off's {compared} output figures to {largest:.2f} ps, and gives the inputs' "
                 f"figures.")

    rows = {}
    for name, entry in sorted(block.items()):
        group = group_of(name)
        if group is None:
            continue
        if name not in model:
            faults.append(f"{corner} {name}: not in the model's session")
            continue
        if entry[0] == "input":
            signoff = moved(block, name, moves)
        else:
            signoff = {"setup": slacks.get(("max", name)), "hold": slacks.get(("min", name))}
        read = moved(model, name, offsets)
        for check in ("setup", "hold"):
            if read[check] is None and signoff[check] is None:
                continue
            if read[check] is None or signoff[check] is None:
                faults.append(f"{corner} {name} {check}: no figure in the "
                              + ("model" if read[check] is None else "sign-off run"))
                continue
            difference = round(read[check] - signoff[check], 2)
            row = rows.setdefault((group, entry[0], check), [float("inf"), float("inf"), float("-inf"), "", 0])
            row[0] = min(row[0], read[check])
            row[1] = min(row[1], signoff[check])
            row[4] += 1
            if difference > row[2]:
                row[2], row[3] = difference, name
            if difference > 0:
                faults.append(f"{corner} {name} {check}: the model reads {read[check]:.2f} ps, "
                              f"{difference:.2f} ps more than sign-off's {signoff[check]:.2f} ps (optimistic)")

    lines.append(f"  {'ports':8} {'dir':7} {'check':6} {'count':>5} {'model':>9} {'sign-off':>9} "
                 f"{'model - sign-off, worst port':>30}")
    order = {key: index for index, key in enumerate(GROUPS + ["input", "output", "setup", "hold"])}
    for (group, direction, check), (read, signoff, difference, name, count) in sorted(
            rows.items(), key=lambda item: [order[part] for part in item[0]]):
        lines.append(f"  {group + '*':8} {direction:7} {check:6} {count:5d} {read:9.1f} {signoff:9.1f} "
                     f"{difference:+9.1f} {name}")
    for group in GROUPS:
        if not any(key[0] == group for key in rows):
            faults.append(f"{corner}: no timed port in group {group}*")
    return lines, sum(row[4] for row in rows.values())


def table(folder, layout, run, corners):
    faults = []
    digest = check_layout(run, layout)
    print(f"Ports of the timing models against sign-off run {run} of {layout} (sha256 {digest[:12]}). Model slacks "
          f"are read in the open timer from the model in a wrapper under the functional SDC view, and moved by the "
          f"offsets from its clock pin to sign-off's reference register. Figures in ps.")
    checked = 0
    for corner in corners:
        print(f"\n{corner}:")
        lines, count = corner_table(folder, run, corner, faults)
        checked += count
        print("\n".join(lines))
    print()
    for fault in faults[:FAULTS_SHOWN]:
        print(f"FAIL {fault}")
    if len(faults) > FAULTS_SHOWN:
        print(f"FAIL and {len(faults) - FAULTS_SHOWN} more")
    if faults:
        print(f"views-ports: {len(faults)} fault{'' if len(faults) == 1 else 's'}")
        return 1
    print(f"views-ports: no port is optimistic against sign-off ({checked} port checks at {' '.join(corners)})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    widening = commands.add_parser("widen", help="widen a model in place by the drivers that a session gives")
    widening.add_argument("model")
    widening.add_argument("session", help="the model's port session, with the arrival at each input pin")
    tabling = commands.add_parser("table", help="the models' port slacks beside sign-off's, by interface")
    tabling.add_argument("folder", help="folder of the block's and the model's port sessions")
    tabling.add_argument("layout", help="the DEF that the sign-off run must have timed")
    tabling.add_argument("run", help="sign-off's output folder")
    tabling.add_argument("corners", nargs="+")
    args = parser.parse_args()
    try:
        if args.command == "widen":
            widen_model(args.model, args.session)
            return 0
        return table(args.folder, args.layout, args.run, args.corners)
    except (Fault, OSError, ValueError) as error:
        print(f"FAIL views-ports: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
