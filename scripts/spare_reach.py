#!/usr/bin/env python3
# Spare cell reach
"""Derive each spare kind's reach and grid pitch from the slow corner's Liberty.

usage: spare_reach.py --kinds "KIND.." [--buffers "KIND.."] [--flops "KIND.."]
                      [--liberty LIB] [--rc SETRC] [--sdc SDC]
                      [--input-transition NS] [--margin UM] [-o FILE]

A kind's reach is the wire it can drive within the constraints' transition
limit: the load at which its worst output transition reaches the limit,
less one typical input pin, over the wire capacitance per micron of the
flow's estimates. Exit 1 on anything that cannot be read.
"""

import argparse
import os
import pathlib
import re
import statistics
import sys

LIBRARY = "sky130_fd_sc_hd__"
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}();:,"\\]+|[{}();:,]')


def stop(message):
    print(f"spare_reach: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# Liberty groups
def parse_group(tokens, index):
    """Parse 'name (args) { ... }' from tokens[index] at the name; return the group and the next index."""
    name = tokens[index]
    if tokens[index + 1] != "(":
        stop(f"Liberty: '(' expected after {name}")
    index += 2
    args = []
    while tokens[index] != ")":
        if tokens[index] != ",":
            args.append(tokens[index].strip('"'))
        index += 1
    index += 1
    group = {"name": name, "args": args, "attributes": {}, "groups": []}
    if tokens[index] == ";":
        return group, index + 1
    if tokens[index] != "{":
        stop(f"Liberty: '{{' expected after {name} ({', '.join(args)})")
    index += 1
    while tokens[index] != "}":
        key = tokens[index]
        if tokens[index + 1] == ":":
            value = tokens[index + 2].strip('"')
            group["attributes"][key] = value
            index += 3
            if tokens[index] == ";":
                index += 1
        elif tokens[index + 1] == "(":
            child, index = parse_group(tokens, index)
            group["groups"].append(child)
        else:
            stop(f"Liberty: cannot read '{key} {tokens[index + 1]}' in {name}")
    return group, index + 1


def read_cells(path, names):
    """The cell groups named, parsed from the library text."""
    text = pathlib.Path(path).read_text()
    cells = {}
    for name in names:
        start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(name)}"?\s*\)\s*{{', text, re.M)
        if not start:
            stop(f"no cell {name} in {path}")
        depth = 0
        for end in range(start.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[start.start():end + 1].replace("\\\n", " ")
        tokens = TOKEN.findall(body)
        cells[name], _ = parse_group(tokens, tokens.index("cell"))
    return cells


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table(group):
    index_1 = index_2 = values = None
    for child in group["groups"]:
        if child["name"] == "index_1":
            index_1 = numbers(",".join(child["args"]))
        elif child["name"] == "index_2":
            index_2 = numbers(",".join(child["args"]))
        elif child["name"] == "values":
            values = [numbers(row) for row in child["args"]]
    if not (index_1 and index_2 and values):
        stop(f"table {group['name']} lacks its indices or values")
    return index_1, index_2, values


def between(axis, value):
    """Index of the axis interval that holds value, ends extrapolated."""
    for index in range(len(axis) - 2):
        if value <= axis[index + 1]:
            return index
    return len(axis) - 2


def load_at(group, input_transition, limit):
    """Load at which the table's transition reaches the limit, as the timer interpolates it."""
    slews, loads, values = table(group)
    low = between(slews, input_transition)
    share = (input_transition - slews[low]) / (slews[low + 1] - slews[low])
    column = [values[low][index] + share * (values[low + 1][index] - values[low][index])
              for index in range(len(loads))]
    if column[0] >= limit:
        return 0.0
    for index in range(len(loads) - 1):
        if column[index + 1] >= limit:
            step = (limit - column[index]) / (column[index + 1] - column[index])
            return loads[index] + step * (loads[index + 1] - loads[index])
    stop(f"the transition never reaches {limit} ns within the table")


# Inputs
def transition_limit(path):
    for line in open(path):
        found = re.match(r"\s*set_max_transition\s+([\d.]+)\s+\[current_design\]", line)
        if found:
            return float(found.group(1))
    stop(f"no set_max_transition on the design in {path}")


def wire_capacitance(path):
    layers = {}
    signal = None
    for line in open(path):
        found = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if found:
            layers[found.group(1)] = float(found.group(2))
        found = re.match(r"\s*set_wire_rc\s+-signal\s+-layer\s+(\S+)", line)
        if found:
            signal = found.group(1)
    if signal is None or signal not in layers:
        stop(f"no signal wire layer with a capacitance in {path}")
    return signal, layers[signal]


def main():
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd"
    parser = argparse.ArgumentParser(prog="spare_reach.py")
    parser.add_argument("--kinds", required=True, help="gate kinds, one grid each")
    parser.add_argument("--buffers", default="", help="buffer kinds, whose grid must let them repeat")
    parser.add_argument("--flops", default="", help="flop and clock gate kinds, reach only")
    parser.add_argument("--liberty", default=str(kit / "sky130_fd_sc_hd__ss_100C_1v60.lib"))
    parser.add_argument("--rc", default=str(platform / "setRC.tcl"))
    parser.add_argument("--sdc", default="constraints/digne_orr_func.sdc")
    parser.add_argument("--input-transition", type=float, default=0.3)
    parser.add_argument("--margin", type=float, default=15.0, help="um kept off a gate's reach for its pitch")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    for path in (args.liberty, args.rc, args.sdc):
        if not pathlib.Path(path).is_file():
            stop(f"{path} is missing")
    gates = args.kinds.split()
    buffers = args.buffers.split()
    flops = args.flops.split()
    if not gates:
        stop("no gate kinds given")
    limit = transition_limit(args.sdc)
    layer, per_um = wire_capacitance(args.rc)
    print(f"spare_reach: {pathlib.Path(args.liberty).name}, limit {limit} ns, "
          f"wire {per_um:.4e} pF/um on {layer}", file=sys.stderr)
    cells = read_cells(args.liberty, [LIBRARY + kind for kind in gates + buffers + flops])

    # Worst arc of each kind's outputs
    loads = {}
    pins = {}
    for kind in gates + buffers + flops:
        cell = cells[LIBRARY + kind]
        worst = None
        for pin in cell["groups"]:
            if pin["name"] != "pin":
                continue
            direction = pin["attributes"].get("direction")
            if direction == "input" and pin["attributes"].get("clock") != "true":
                pins.setdefault(kind, []).append(float(pin["attributes"]["capacitance"]))
            if direction != "output":
                continue
            for timing in pin["groups"]:
                if timing["name"] != "timing":
                    continue
                for group in timing["groups"]:
                    if group["name"] in ("rise_transition", "fall_transition"):
                        load = load_at(group, args.input_transition, limit)
                        worst = load if worst is None else min(worst, load)
        if worst is None:
            stop(f"{kind} has no output transition table")
        loads[kind] = worst

    # One typical input pin: the median over the gate kinds' inputs
    pin_load = statistics.median(value for kind in gates + buffers for value in pins.get(kind, []))
    lines = [
        "# Generated by scripts/spare_reach.py (make spare-reach); edit that script or its settings, not this file",
        f"# liberty {pathlib.Path(args.liberty).name}",
        f"# limit {limit:.2f} ns, input transition {args.input_transition:.2f} ns, "
        f"pin load {pin_load:.4f} pF, wire {per_um:.4e} pF/um ({layer}), margin {args.margin:.0f} um",
        "# kind          role     load_pf  reach_um  pitch_um",
    ]
    for kind in gates + buffers + flops:
        reach = max(0.0, (loads[kind] - pin_load) / per_um)
        if kind in flops:
            role, pitch = "flop", "-"
        elif kind in buffers:
            role, pitch = "buffer", f"{reach / 2:.1f}"
        else:
            role, pitch = "gate", f"{reach - args.margin:.1f}"
        if role != "flop" and float(pitch) <= 0:
            stop(f"{kind} reaches {reach:.1f} um, too little for a grid")
        lines.append(f"{kind:15} {role:8} {loads[kind]:7.4f}  {reach:8.1f}  {pitch:>8}")
    text = "\n".join(lines) + "\n"
    if args.output:
        pathlib.Path(args.output).write_text(text)
        print(f"spare_reach: wrote {args.output}, {len(gates + buffers + flops)} kinds", file=sys.stderr)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
