#!/usr/bin/env python3
"""Power of a sign-off power run, by unit and by kind of cell.

Reads the per-instance power table that sign-off's power check writes
(power/instances.tsv) and the routed netlist that it ran on, and sums the
power by the block's units as the specification names them. Cells that
synthesis or the layout made without a unit's name (repair buffers, the
clock trees, the reset trees) are given to the unit of the named cells that
they feed: a buffer whose sinks, through further buffers, are only clock
pins belongs to the clock tree of the clock it carries, one whose sinks are
only asynchronous reset pins to the reset trees, and any other to the unit
of the first named cell that it drives.

    scripts/power_breakdown.py INSTANCES.tsv NETLIST.v [--by unit|kind|cell]
    scripts/power_breakdown.py INSTANCES.tsv NETLIST.v --activity ACTIVITY.tcl

With --activity (the activity file of the same power run) it reports, for
each clock, its sinks behind clock gates and the share of their cycles that
the gates take away, and the registers that are clocked every cycle while
their output changes in under 1% of the cycles, by unit.

Exits 1 when a file is missing or a line cannot be read, or when any cell of
the table is neither in the netlist nor a filler, tap or diode.
"""
import argparse
import collections
import re
import sys

OUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "dout0", "dout1"}
CLOCK_PINS = {"CLK", "GATE_N", "clk0", "clk1"}
RESET_PINS = {"RESET_B", "SET_B"}
PHYSICAL = re.compile(r"^(FILLER_|TAP_|PHY_|ANTENNA_)")


def unit_of(name):
    """The unit that a hierarchical instance name belongs to."""
    parts = name.split(".")
    if len(parts) == 1:
        return None
    top = parts[0]
    sub = re.sub(r"\[\d+\]", "", parts[1]) if len(parts) > 2 else ""
    if top == "u_acq":
        if sub == "g_correlator":
            return "acquisition correlators (32)"
        if sub in ("u_broadcast", "u_delay_line"):
            return "sample and chip broadcast"
        return "search grid control (peak, squarer, sweep)"
    if top == "u_track":
        return "tracking correlators and code NCO"
    if top in ("u_carrier", "u_frontend"):
        return "carrier NCO, mixer and loop"
    if top == "u_time":
        return "time transfer"
    if top in ("u_apb", "u_beat_smp", "u_beat_ref", "u_beat_pay", "u_beat_apb"):
        return "APB and bridges"
    if top in ("code", "grid0", "grid1", "rec", "snap0", "snap1"):
        return "SRAM " + top
    if top in ("u_snap", "u_code_port"):
        return "snapshot and code port logic"
    if top.startswith("u_rst") or "reset" in top:
        return "reset synchronizers"
    return "other named: " + top


def read_netlist(path):
    cells = {}
    drivers = {}
    sinks = collections.defaultdict(list)
    text = open(path).read()
    inst_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_re = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for m in inst_re.finditer(text):
        cell, name, body = m.group(1), m.group(2), m.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip()
        pins = {}
        for p in pin_re.finditer(body):
            net = p.group(2).strip().lstrip("\\").strip()
            pins[p.group(1)] = net
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUT_PINS:
                drivers[net] = name
            else:
                sinks[net].append((name, pin))
    if not cells:
        sys.exit("error: no cells read from " + path)
    return cells, drivers, sinks


def classify(cells, sinks):
    """Give every cell a unit: named ones by name, others by what they feed."""
    memo = {}

    def outputs(name):
        return [n for p, n in cells[name][1].items() if p in OUT_PINS and n]

    def walk(name, depth=0):
        if name in memo:
            return memo[name]
        memo[name] = None  # cut loops
        cell = cells[name][0]
        u = unit_of(name)
        if u is not None:
            memo[name] = u
            return u
        kinds = collections.Counter()
        for net in outputs(name):
            if "clk" in net and name.startswith("clkbuf"):
                pass
            for sink, pin in sinks.get(net, []):
                if pin in CLOCK_PINS:
                    kinds["clock"] += 1
                elif pin in RESET_PINS:
                    kinds["reset"] += 1
                else:
                    su = walk(sink, depth + 1) if sink in cells else None
                    if su in ("clock tree", "reset trees"):
                        kinds[su.split()[0]] += 1
                    elif su:
                        kinds["unit:" + su] += 1
                    else:
                        kinds["port"] += 1
        if not kinds:
            res = "ties and unconnected cells"
        elif set(kinds) <= {"clock"}:
            res = "clock tree"
        elif set(kinds) <= {"reset"}:
            res = "reset trees"
        else:
            units = [(c, k) for k, c in kinds.items() if k.startswith("unit:")]
            if units:
                res = max(units)[1][5:]
            elif "clock" in kinds:
                res = "clock tree"
            elif "reset" in kinds:
                res = "reset trees"
            else:
                res = "ports"
        memo[name] = res
        return res

    sys.setrecursionlimit(100000)
    return {n: walk(n) for n in cells}


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("instances")
    ap.add_argument("netlist")
    ap.add_argument("--by", default="unit", choices=["unit", "kind", "cell"])
    ap.add_argument("--macro-allowance-mw", type=float, default=0.0,
                    help="added to each SRAM, as sign-off's [power] macro_mw")
    ap.add_argument("--activity")
    a = ap.parse_args()
    cells, drivers, sinks = read_netlist(a.netlist)
    units = classify(cells, sinks)
    if a.activity:
        activity_report(a, cells, drivers, units)
        return
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    missing = 0
    with open(a.instances) as f:
        head = f.readline().rstrip("\n").split("\t")
        if head[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("error: unexpected header " + repr(head))
        for ln, line in enumerate(f, 2):
            row = line.rstrip("\n").split("\t")
            if len(row) != 6:
                sys.exit("error: line %d: %r" % (ln, line))
            name, cell = row[0], row[1]
            i, s, l = (float(x) for x in row[2:5])
            if PHYSICAL.match(name):
                key = "fill, taps and diodes"
            elif name not in cells:
                missing += 1
                print("error: %s not in the netlist" % name, file=sys.stderr)
                continue
            elif a.by == "unit":
                key = units[name]
            elif a.by == "kind":
                key = kind_of(cell)
            else:
                key = cell
            if "sram" in cell:
                i += a.macro_allowance_mw * 1e-3
            t = sums[key]
            t[0] += i
            t[1] += s
            t[2] += l
            t[3] += 1
    if missing:
        sys.exit("error: %d instances not in the netlist" % missing)
    total = sum(v[0] + v[1] + v[2] for v in sums.values())
    print("%-44s %7s %9s %9s %9s %9s %6s" % ("group", "cells", "intern_mW", "switch_mW", "leak_mW", "total_mW", "share"))
    for k, v in sorted(sums.items(), key=lambda kv: -(kv[1][0] + kv[1][1] + kv[1][2])):
        t = v[0] + v[1] + v[2]
        print("%-44s %7d %9.3f %9.3f %9.4f %9.3f %5.1f%%" % (k, v[3], v[0] * 1e3, v[1] * 1e3, v[2] * 1e3, t * 1e3, 100 * t / total))
    print("%-44s %7d %9s %9s %9s %9.3f" % ("total", sum(v[3] for v in sums.values()), "", "", "", total * 1e3))


def read_activity(path):
    """Transitions per second and duty of each pin or net of the run."""
    act = {}
    line_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as f:
        for ln, line in enumerate(f, 1):
            if line.startswith("foreach "):
                break  # the loop that applies the table ends the file
            m = line_re.match(line.strip())
            if not m:
                sys.exit("error: %s line %d not read: %r" % (path, ln, line[:80]))
            name = m.group(1).replace("\\", "")
            act[name] = (float(m.group(2)), float(m.group(3)))
    if not act:
        sys.exit("error: no activity in " + path)
    return act


def clock_root(cells, drivers, net, gated=False, depth=0):
    """Follow a clock net back through buffers and gates to its port."""
    name = drivers.get(net)
    if name is None:
        return net, gated
    cell, pins = cells[name]
    if depth > 64:
        sys.exit("error: clock path from %s too deep" % net)
    if re.search(r"__s?dlclkp", cell):
        return clock_root(cells, drivers, pins["CLK"], True, depth + 1)
    if re.search(r"__(clk)?(buf|inv|dlygate|dlymetal)", cell):
        pin = "A"
        return clock_root(cells, drivers, pins[pin], gated, depth + 1)
    return "%s (driven by %s)" % (net, cell), gated


def activity_report(a, cells, drivers, units):
    act = read_activity(a.activity)
    power = {}
    with open(a.instances) as f:
        f.readline()
        for line in f:
            row = line.rstrip("\n").split("\t")
            power[row[0]] = float(row[5])
    per_clock = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    idle = collections.defaultdict(lambda: [0, 0.0])
    missing = 0
    for name, (cell, pins) in cells.items():
        if "sram" in cell:
            clk_pins = [p for p in ("clk0", "clk1") if pins.get(p) and pins[p] not in ("1'b0", "1'b1")]
        elif re.search(r"__s?df|__s?edf", cell):
            clk_pins = ["CLK"]
        else:
            continue
        for pin in clk_pins:
            net = pins[pin]
            root, gated = clock_root(cells, drivers, net)
            if root.endswith("sky130_fd_sc_hd__conb_1)"):
                continue  # a tied clock pin: an unused port or a spare
            key = "%s.%s" % (name, pin)
            if key not in act or root not in act:
                missing += 1
                print("error: no activity for %s or its clock %s" % (key, root), file=sys.stderr)
                continue
            rate = act[key][0] / act[root][0] if act[root][0] else 0.0
            t = per_clock[root]
            t[0] += 1
            if gated:
                t[1] += 1
                t[2] += 1.0 - rate
            t[3] += rate
            q = act.get(name + ".Q")
            if pin == "CLK" and q is not None and rate > 0.99 and act[root][0] and q[0] < 0.01 * act[root][0] / 2:
                u = idle[units.get(name, "?")]
                u[0] += 1
                u[1] += power.get(name, 0.0)
    if missing:
        sys.exit("error: %d clock pins without activity" % missing)
    print("%-12s %7s %7s %10s %10s" % ("clock", "sinks", "gated", "gated_off", "all_off"))
    for root, t in sorted(per_clock.items()):
        print("%-12s %7d %7d %9.1f%% %9.1f%%" % (root, t[0], t[1], 100 * t[2] / max(t[1], 1), 100 * (1 - t[3] / t[0])))
    print()
    print("registers clocked every cycle whose output changes in under 1% of the cycles")
    print("%-44s %7s %9s" % ("unit", "flops", "power_mW"))
    for k, v in sorted(idle.items(), key=lambda kv: -kv[1][1]):
        print("%-44s %7d %9.3f" % (k, v[0], v[1] * 1e3))
    print("%-44s %7d %9.3f" % ("total", sum(v[0] for v in idle.values()), sum(v[1] for v in idle.values()) * 1e3))


def kind_of(cell):
    c = cell.replace("sky130_fd_sc_hd__", "")
    c = re.sub(r"_\d+$", "", c)
    if "sram" in cell:
        return "SRAM"
    if c.startswith("clkbuf") or c.startswith("clkinv"):
        return "clock buffers and inverters"
    if c.startswith("sdlclkp") or c.startswith("dlclkp"):
        return "clock gates"
    if re.match(r"s?df|s?edf|dl", c):
        return "flip-flops and latches"
    if c.startswith("buf") or c.startswith("inv") or c.startswith("dlygate") or c.startswith("dlymetal"):
        return "buffers, inverters, delay cells"
    if c in ("conb", "diode", "decap", "fill", "tapvpwrvgnd"):
        return "ties and physical"
    return "logic gates"


if __name__ == "__main__":
    main()
