#!/usr/bin/env python3
"""SRAM corner derates

Prints the delay ratios between the kit's corners that bound the SRAMs'
typical-only models, and the derates that the constraints set from them.
Reads the kit's Liberty files under $PDK_ROOT (default /opt/pdk).
"""

import math
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIB = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{{}}.lib"
SRAM_LIB = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lib/sram_1rw1r_32_256_8_sky130_{{}}.lib"

TYPICAL = "tt_025C_1v80"
CORNERS = {"ss_100C_1v60": "slow", "ff_n40C_1v95": "fast"}

# cell, output pin, related pin, table kind
DELAY_ARCS = [
    ("sky130_fd_sc_hd__dfxtp_1", "Q", "CLK", "cell_rise"),
    ("sky130_fd_sc_hd__dfxtp_1", "Q", "CLK", "cell_fall"),
    ("sky130_fd_sc_hd__buf_2", "X", "A", "cell_rise"),
    ("sky130_fd_sc_hd__buf_2", "X", "A", "cell_fall"),
    ("sky130_fd_sc_hd__nand2_1", "Y", "A", "cell_rise"),
    ("sky130_fd_sc_hd__nand2_1", "Y", "A", "cell_fall"),
    ("sky130_fd_sc_hd__inv_2", "Y", "A", "cell_rise"),
    ("sky130_fd_sc_hd__inv_2", "Y", "A", "cell_fall"),
]

# flip-flop checks, for the SRAMs' own setup and hold
CHECK_ARCS = [
    ("sky130_fd_sc_hd__dfxtp_1", "D", "CLK", "setup_rising", "rise_constraint"),
    ("sky130_fd_sc_hd__dfxtp_1", "D", "CLK", "setup_rising", "fall_constraint"),
    ("sky130_fd_sc_hd__dfxtp_1", "D", "CLK", "hold_rising", "rise_constraint"),
    ("sky130_fd_sc_hd__dfxtp_1", "D", "CLK", "hold_rising", "fall_constraint"),
]

# margins on top of the corner ratio: sign-off's 5% on every cell, and at
# least the 10% that a typical-only model gets at any corner
CELL_MARGIN = 0.05

# the SRAMs' own hold check, the same on every pin of the three kinds (ns)
SRAM_HOLD_NS = 0.056
TYPICAL_FLOOR = 0.10


def fail(message):
    print(f"sram_derates: FAILED: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing Liberty file {path}")
    with open(path) as handle:
        return handle.read()


def group_body(text, start):
    """Return the text between the brace after start and its match."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    fail("unbalanced braces")


def groups(text, kind, name=None):
    """Yield (argument, body) of each top-level group of a kind in text."""
    pattern = re.compile(r"\b" + kind + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        body = group_body(text, match.start())
        end = text.index("{", match.start()) + len(body) + 2
        if name is None or match.group(1) == name:
            yield match.group(1), body
        position = end


def numbers(body, key):
    match = re.search(r"\b" + key + r"\s*\((.*?)\)\s*;", body, re.S)
    if not match:
        return None
    rows = re.findall(r'"([^"]*)"', match.group(1))
    return [[float(value) for value in row.split(",")] for row in rows]


def table(body, kind):
    """Index and values of the named table in a timing group."""
    for _, table_body in groups(body, kind):
        index_1 = numbers(table_body, "index_1")
        index_2 = numbers(table_body, "index_2")
        values = numbers(table_body, "values")
        if values is None:
            fail(f"table {kind} without values")
        return (index_1, index_2), values
    return None, None


def timing_tables(library, cell, pin, related, kind, timing_type=None):
    cells = list(groups(library, "cell", cell))
    if not cells:
        fail(f"cell {cell} not found")
    cell_body = cells[0][1]
    for pin_name, pin_body in groups(cell_body, "pin"):
        if pin_name != pin:
            continue
        for _, timing_body in groups(pin_body, "timing"):
            related_match = re.search(r'related_pin\s*:\s*"?(\w+)"?', timing_body)
            type_match = re.search(r'timing_type\s*:\s*"?(\w+)"?', timing_body)
            if not related_match or related_match.group(1) != related:
                continue
            if timing_type and (not type_match or type_match.group(1) != timing_type):
                continue
            index, values = table(timing_body, kind)
            if values is not None:
                return index, values
    fail(f"no {kind} table for {cell}/{pin} from {related}")


def middle(values):
    row = values[len(values) // 2]
    return row[len(row) // 2]


def interpolate(points, values, x):
    """Linear interpolation along one index, inside its range only."""
    if not points[0] <= x <= points[-1]:
        return None
    for k in range(len(points) - 1):
        if points[k] <= x <= points[k + 1]:
            share = (x - points[k]) / (points[k + 1] - points[k])
            return values[k] + share * (values[k + 1] - values[k])
    return values[-1]


def lookup(index, values, x, y):
    """Value of a one- or two-index table at (x, y)."""
    index_1, index_2 = index
    if index_2 is None:
        return interpolate(index_1[0], values[0] if len(values) == 1 else [row[0] for row in values], x)
    column = [interpolate(index_2[0], row, y) for row in values]
    if None in column:
        return None
    return interpolate(index_1[0], column, x)


def ratios(typical, corner):
    """Corner-to-typical ratio at the typical table's middle point, and the
    least and greatest over the central points (the middle and its
    neighbours) that lie inside the corner's table. Tables that give no
    index of their own share their template and are compared point by point."""
    (typical_index, typical_values), (corner_index, corner_values) = typical, corner
    if typical_index[0] is None or typical_index == corner_index:
        flat = [c / t for t_row, c_row in zip(typical_values, corner_values) for t, c in zip(t_row, c_row)]
        return middle(corner_values) / middle(typical_values), min(flat), max(flat)
    index_1, index_2 = typical_index
    xs = index_1[0]
    ys = index_2[0] if index_2 else [None]
    found = []
    middle_ratio = None
    for i, x in enumerate(xs):
        for j, y in enumerate(ys):
            if abs(i - len(xs) // 2) > 1 or (index_2 and abs(j - len(ys) // 2) > 1):
                continue
            base = typical_values[i][j] if index_2 else typical_values[0][i]
            other = lookup(corner_index, corner_values, x, y)
            if other is None or base <= 0:
                continue
            found.append(other / base)
            if i == len(xs) // 2 and j == len(ys) // 2:
                middle_ratio = other / base
    if middle_ratio is None or not found:
        fail("the middle of the typical table lies outside the corner's table")
    return middle_ratio, min(found), max(found)


def main():
    libraries = {corner: read_text(CELL_LIB.format(corner)) for corner in [TYPICAL, *CORNERS]}

    print("Standard-cell delay ratios to tt_025C_1v80 (middle of the typical 7x7 table; least and greatest over its central 3x3 points)")
    print(f"{'arc':44s} {'corner':14s} {'middle':>7s} {'least':>7s} {'greatest':>8s}")
    middles = {corner: [] for corner in CORNERS}
    for cell, pin, related, kind in DELAY_ARCS:
        typical = timing_tables(libraries[TYPICAL], cell, pin, related, kind)
        for corner in CORNERS:
            at_corner = timing_tables(libraries[corner], cell, pin, related, kind)
            ratio, least, greatest = ratios(typical, at_corner)
            middles[corner].append(ratio)
            label = f"{cell.split('__')[1]} {related}->{pin} {kind.split('_')[1]}"
            print(f"{label:44s} {corner:14s} {ratio:7.3f} {least:7.3f} {greatest:8.3f}")

    print()
    print("Standard-cell temperature alone: tt_100C_1v80 to tt_025C_1v80 (middle of the table)")
    warm = read_text(CELL_LIB.format("tt_100C_1v80"))
    for cell, pin, related, kind in DELAY_ARCS:
        typical = timing_tables(libraries[TYPICAL], cell, pin, related, kind)
        ratio, _, _ = ratios(typical, timing_tables(warm, cell, pin, related, kind))
        label = f"{cell.split('__')[1]} {related}->{pin} {kind.split('_')[1]}"
        print(f"{label:44s} {ratio:7.3f}")

    print()
    print("Flip-flop check values in ns (middle of the 3x3 table)")
    print(f"{'check':44s} {TYPICAL:>14s} {'ss_100C_1v60':>14s} {'ff_n40C_1v95':>14s}")
    for cell, pin, related, timing_type, kind in CHECK_ARCS:
        row = []
        for corner in [TYPICAL, *CORNERS]:
            _, values = timing_tables(libraries[corner], cell, pin, related, kind, timing_type)
            row.append(middle(values))
        label = f"{cell.split('__')[1]} {pin} {timing_type} {kind.split('_')[0]}"
        print(f"{label:44s} " + " ".join(f"{value:14.4f}" for value in row))

    print()
    print("Older 32x256 SRAM characterization: dout0 delay from clk0, ratio to TT 1.8 V 25 C (greatest over the table)")
    sram_typical = read_text(SRAM_LIB.format("TT_1p8V_25C"))
    typical = timing_tables(sram_typical, "sram_1rw1r_32_256_8_sky130", "dout0[31:0]", "clk0", "cell_rise")
    for variant in ["SS_1p8V_25C", "FF_1p8V_25C", "TT_1p7V_25C", "TT_1p9V_25C", "TT_1p8V_0C", "TT_1p8V_100C"]:
        other = timing_tables(read_text(SRAM_LIB.format(variant)), "sram_1rw1r_32_256_8_sky130", "dout0[31:0]", "clk0", "cell_rise")
        ratio, least, greatest = ratios(typical, other)
        print(f"  {variant:14s} middle {ratio:6.3f}  least {least:6.3f}  greatest {greatest:6.3f}")

    print()
    print("Derates for the SRAM instances, as the constraints set them")
    # Delays: the worst of every arc's middle ratio and the flip-flop's
    # clock-to-output over its central points, with sign-off's 5% on top,
    # rounded outward to 0.01
    dfxtp_slow = [ratios(timing_tables(libraries[TYPICAL], *arc), timing_tables(libraries["ss_100C_1v60"], *arc))[2]
                  for arc in DELAY_ARCS if arc[0].endswith("dfxtp_1")]
    dfxtp_fast = [ratios(timing_tables(libraries[TYPICAL], *arc), timing_tables(libraries["ff_n40C_1v95"], *arc))[1]
                  for arc in DELAY_ARCS if arc[0].endswith("dfxtp_1")]
    late_slow = math.ceil(max(middles["ss_100C_1v60"] + dfxtp_slow) * (1.0 + CELL_MARGIN) * 100) / 100
    early_fast = math.floor(min(middles["ff_n40C_1v95"] + dfxtp_fast) * (1.0 - CELL_MARGIN) * 100) / 100

    # Checks: the flip-flop's setup growth at ss, and its hold shrinking
    # towards zero at ff, applied to the SRAMs' own values
    checks = {}
    for cell, pin, related, timing_type, kind in CHECK_ARCS:
        values = {}
        for corner in [TYPICAL, *CORNERS]:
            _, table_values = timing_tables(libraries[corner], cell, pin, related, kind, timing_type)
            values[corner] = middle(table_values)
        checks.setdefault(timing_type, []).append(values)
    setup_slow = max(v["ss_100C_1v60"] / v[TYPICAL] for v in checks["setup_rising"])
    check_late_slow = math.ceil(setup_slow * (1.0 + CELL_MARGIN) * 100) / 100
    hold_fast = min(v["ff_n40C_1v95"] / v[TYPICAL] for v in checks["hold_rising"]) * (1.0 - CELL_MARGIN)
    sram_hold = SRAM_HOLD_NS
    margin_fast = math.ceil(sram_hold * (1.0 - hold_fast) * 1000) / 1000
    margin_floor = math.ceil(sram_hold * TYPICAL_FLOOR * 1000) / 1000

    print(f"  {'corner':14s} {'delay early':>11s} {'delay late':>10s} {'check late':>10s} {'hold margin ns':>14s}")
    rows = {
        "tt_025C_1v80": (1.0 - TYPICAL_FLOOR, 1.0 + TYPICAL_FLOOR, 1.0 + TYPICAL_FLOOR, margin_floor),
        "ss_100C_1v60": (1.0 - TYPICAL_FLOOR, late_slow, check_late_slow, margin_floor),
        "ff_n40C_1v95": (early_fast, 1.0 + TYPICAL_FLOOR, 1.0 + TYPICAL_FLOOR, margin_fast),
    }
    for corner, (early, late, check, margin) in rows.items():
        print(f"  {corner:14s} {early:11.2f} {late:10.2f} {check:10.2f} {margin:14.3f}")


if __name__ == "__main__":
    main()
